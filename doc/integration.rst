Adour-PCX integration notes
===========================

Adour-PCX is one flat block, `adour_pcx`, with its own clock switch, reset
synchronizers and configuration ring. You place four instances on the base die,
each serving 16 pseudo-channels. This note lists what the chip must provide and
what it can rely on. Ports and protocols are in the interface specification, and
the timing budgets are in the timing constraints.

Clocks
------

clk_a (800 MHz) and clk_b (533 MHz) come from the base-die PLLs and may be
asynchronous to each other. Both must run whenever the block is out of scan
mode, because each source clocks its own half of the switch. clk_ring runs at
100 MHz and clk_scan only on the tester.

The adapter and PHY tiles clock their interface registers from `clk_core_out`.
The block bounds `clk_core_out` at 150 ps from the active source port. Your
chip wiring and the tiles' own trees get the rest of the 350 ps insertion
budget, 200 ps, and the tiles' registers must be balanced to the mean clock
arrival at this block's registers, because every port budget counts from that
arrival. In the chip SDC, define `clk_core_out` as a generated clock of the
block's active source with a division of one.

Resets
------

`core_rst_n` and `ring_rst_n` may be asserted and released at any time, with
these rules:

* hold `core_rst_n` low for at least 16 clk_b cycles (30 ns);
* do not assert `core_rst_n` within 10 ns after a ring update that selects
  clk_b, while that clock switch is in progress;
* after a core reset, the applied settings are the defaults, so repeat the
  last ring update if you need other settings.

Both resets are synchronized in assertion and release, so the tiles see host
ready and command valid fall and rise on core clock edges, and the core clock
keeps running on clk_a.

PHY sequencer
-------------

Each command port can deliver four commands after `phy<c>_ready` falls,
counting the command launched at the edge where ready falls. The PHY must
accept them. Bank busy times are programmed in cycles of the 800 MHz clock and
the refresh interval in cycles of the 533 MHz clock, so both stay safe after a
clock switch without reprogramming.

Power
-----

The block has its supply pins on M8 and M9 straps. Its static IR drop limit of
3% is this block's own share, computed from feed points on a 40 um grid on M9
that stand for the base die's bumps. The drop in the base die's own grid above
those points is outside this share and must be budgeted at chip level. Figures
that rest on the queue macros' abstract views (1.2 mW each at 800 MHz) are
estimates.

Timing across levels
--------------------

The block is one flat level, so timing across a hierarchy of hardened blocks
does not apply inside it. At chip level it is timed from its own Liberty view
and the interface budgets above.
