Adour-PCX integration notes
===========================

Adour-PCX is one flat block, `adour_pcx`, with its own clock switch, reset
synchronizers and configuration ring. You place four instances on the base die,
each serving 16 pseudo-channels, and each instance's outline is 208.116 x
131.760 um. This note gives what the chip must provide and what it can rely on.
Ports, handshakes and the ring map are in the interface specification, and the
port budgets and timing exceptions in the timing constraints. The block is
signed off (the README gives the build and its figures).

Clocks
------

==========  =========  ================================================
clock       period     source
==========  =========  ================================================
clk_a       1.250 ns   base-die PLL A, the FAST source
clk_b       1.876 ns   PLL B, asynchronous to clk_a, the SLOW source
clk_ring    10 ns      ring clock, asynchronous to the others
clk_scan    10 ns      tester clock, held low outside test
==========  =========  ================================================

clk_a and clk_b must both run whenever `scan_mode` is low. Each source clocks
its own half of the switch, and a source's gate opens only while that source
holds the token, which the other source hands over only after closing its own
gate. If the new source of a switch is stopped, the core clock stops with it.
clk_ring must run while you program the ring and
while `ring_rst_n` is low.

Every input of the block was timed as driven by a BUFx4_ASAP7_75t_R and every
output as loading 10 fF, clock ports included.

Forwarded clock
~~~~~~~~~~~~~~~

`clk_core_out` is the core clock after the switch, through one buffer, and the
adapter and PHY tiles clock their interface registers from it. The block's
constraints define it in every mode as a generated clock on its own output
port, divided by one from clk_core, which follows clk_a in FAST, clk_b in SLOW
and clk_scan in shift. Define it the same way at the instance pin in the chip
constraints.

The tiles' interface registers must be balanced to the mean clock arrival at
this block's registers, at each corner, within 25 ps either way, because
every host and PHY port budget counts from that arrival. Their tree after
`clk_core_out` is therefore the mean arrival less the latency of
`clk_core_out` at that corner, and the table of figures below gives both.
The insertion limit of 350 ps from a source port is split as follows, so that
the tiles' tree may be at most 200 ps.

=============================================  ==========
segment                                        budget
=============================================  ==========
source port to `clk_core_out`, in this block   150 ps
`clk_core_out` to the tiles' registers         200 ps at most
tiles' registers against the mean arrival      25 ps either way
=============================================  ==========

The tolerance of 25 ps is the slack that the tightest port window leaves,
the host inputs in FAST at SS, once the specification's uncertainty is taken
(the timing constraints derive it, section Interface timing with the tiles).
The flow keeps it on every host and PHY port, and the interface check runs at
both of its ends.

The figures below come from the token-switch build (runs/token-build.rst),
with the sign-off command's parasitics, one corner a session. The mean
arrival is the sign-off command's own measure, which the port budgets count
from, and the tiles' target is that mean less the midpoint of the latency of
`clk_core_out`. Insertion and skew include the clock pins of the queue macros
and are estimates. TT follows in a table of its own.

======================================  ======  ===========  ===========  ===========  ===========
figure                                  budget  FAST, SS     FAST, FF     SLOW, SS     SLOW, FF
======================================  ======  ===========  ===========  ===========  ===========
`clk_core_out` latency, late            150 ps  100.0 ps     54.0 ps      99.9 ps      54.3 ps
`clk_core_out` latency, midpoint                98.1 ps      53.0 ps      98.2 ps      53.5 ps
mean arrival at this block's registers          243.4 ps     163.3 ps     243.6 ps     163.8 ps
tiles' tree after `clk_core_out`        200 ps  145.3 ps     110.3 ps     145.4 ps     110.3 ps
  (the tiles' target)
insertion at this block's registers     350 ps  270.6 ps     184.2 ps     270.4 ps     184.5 ps
skew within clk_core                    80 ps   36.7 ps      28.5 ps      36.7 ps      28.5 ps
port registers against the mean         62.5    13.4 ps      10.6 ps      13.4 ps      10.6 ps
                                        (FAST)
======================================  ======  ===========  ===========  ===========  ===========

The port-register figures come from the sign-off command's clocks check, the
latencies and the insertion from scripts/clock_insertion.tcl, and the mean
arrival from scripts/interface_timing.tcl's measuring session.

At TT the same scripts, with the command's TT parasitics, gave these figures
(make final-interface and final-insertion after release 1.0, on the same
database; runs/release-1.0.rst). The port-register figure was not measured
at TT.

======================================  ======  ===========  ===========
figure                                  budget  FAST, TT     SLOW, TT
======================================  ======  ===========  ===========
`clk_core_out` latency, late            150 ps  70.3 ps      70.3 ps
`clk_core_out` latency, midpoint                69.0 ps      69.3 ps
mean arrival at this block's registers          190.4 ps     190.7 ps
tiles' tree after `clk_core_out`        200 ps  121.4 ps     121.4 ps
  (the tiles' target)
insertion at this block's registers     350 ps  213.0 ps     213.1 ps
skew within clk_core                    80 ps   30.9 ps      30.9 ps
======================================  ======  ===========  ===========

Interface timing
~~~~~~~~~~~~~~~~

The block's own sign-off sees only its side of the host and PHY interfaces.
scripts/interface_timing.tcl times both sides as the chip clocks them, in FAST
or SLOW at one corner a session, with extracted parasitics. It clocks the
adapter's and the PHY's registers at this block's mean register arrival plus
an offset (`TILE_OFFSET`), through a tree after `clk_core_out` that is taken
5% early and late. It then gives every host and PHY port the specification's
window from those registers, with the core clock's uncertainty, and checks
setup and hold of every port. It fails on a negative slack, on a tiles' tree
over 200 ps, on a port without a check and on an input that starts from any
clock other than `clk_core_out`. `make final-interface` runs it at -25 and
+25 ps in both modes at SS and FF.

Switching the core clock
------------------------

Software switches the core clock over the ring, at run time, under traffic and
without a reset. To move the core to clk_b:

#. Shift in all 309 ring bits with bit 308 (clock select) at 1 and every other
   setting at its applied value.
#. Pulse `ring_update` for one clk_ring cycle.
#. Wait eight clk_ring cycles (80 ns) before the next shift or update.

To return to clk_a, you do the same with bit 308 at 0. The interface
specification gives the bit order and the update timing (section Configuration
ring).

The core loads the select a few core cycles after the update. The old source
then gives two more edges at `clk_core_out`, which stays low until the first
edge of the new source. With Ta and Tb the two periods, a switch takes at most
3 Ta + 3 Tb (9.38 ns) in either direction, about 9.7 ns with the crossing
wires and flop delays (design plan, section Clocks), against the
specification's six clk_b cycles (11.26 ns). The gate-level switch run on the
routed netlist of the token-switch build measured at most 9.381 ns in 20
switches, and 9.296 ns where the switch was loaded at the first edge after a
core reset (runs/token-build.rst). With the layout's delays on the switch
and the clock port buffers, the runs at SS and FF passed in all three cases,
with at most 10.628 ns as the run counts it, at SS, where the core loaded the
select one clk_a period later than the run's count assumes (9.378 ns from the
loading edge, runs/release-1.0.rst). Each figure is an upper bound, because
the run cannot see the core edge that changes the select and starts counting
at the earliest edge that can.

The core and the tiles see one longer gap between two clock edges. Host ready
and command valid hold across it, every pulse is whole (the narrowest phase in
the switch run was 0.625 ns, half a clk_a period, and 0.595 ns with the
layout's delays at SS), and no request is lost,
repeated or reordered. Bank busy times are programmed in cycles of the 800 MHz
clock and the refresh interval in cycles of the 533 MHz clock, so both are
safe in either mode and nothing is reprogrammed at a switch.

PHY sequencer
-------------

Each PHY command port must accept the commands that still follow a fall of
`phy<c>_ready`, whose number the interface specification gives (section
Handshakes). The refreshes of every bank come from the block, as commands with
bit 1 set and only the bank field filled, at the interval programmed in the
ring.

Resets
------

Each reset can be asserted alone, at any time and under traffic. Each is
synchronized in assertion and release in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - reset
     - resets
     - keeps
   * - `core_rst_n`
     - the core domain. Requests not yet issued are discarded, credits return
       to 32, every bank timer restarts at the longest busy time that can be
       programmed, refresh restarts at bank 0, and the applied settings return
       to their defaults (clk_a, identity hash, default timings).
     - the ring shift register and everything on clk_ring
   * - `ring_rst_n`
     - the ring shift register, to the default settings, and its update
       request
     - the applied settings, traffic and the core clock

While `core_rst_n` is low, the clock select is forced to clk_a by the port
itself, and the core clock moves to clk_a through the switch. It carries whole
pulses only, and it can pause while the switch hands the token over, also
when it was on clk_a already. From 17.9 ns after `core_rst_n` falls it runs on
clk_a without a gap (a bound derived in the design plan, not a measured
figure). The interface
specification gives the minimum widths of both resets, the edges at which host
ready and command valid fall and rise, and the first command after a core
reset (sections Order and outcomes, and Resets).

After a core reset the applied settings are the defaults, but the ring still
holds the settings last shifted in. One `ring_update` pulse applies them
again. If the ring was reset in the meantime, you shift them in first.

At power-up, hold both resets low while clk_a, clk_b and clk_ring run, with
`scan_mode`, `scan_en` and `clk_scan` low, and then release them. The switch
flops power up in any state. With `core_rst_n` low the clk_b gate is closed
from the third clk_b edge, so `clk_core_out` carries only whole clk_a pulses
from the end of the second clk_b pulse, 1.5 clk_b cycles (2.8 ns) after the
first clk_b edge once clk_a runs. Until then it can carry the OR of both
sources, and the tiles must be held in reset. The clk_a gate can still pause
while the switch settles its tokens, and the clock runs steadily on clk_a at
most 17.9 ns after both sources run (the specification, section Resets). The
four-state reset run releases both resets together after the minimum width.

Scan
----

Flops are swapped to SDFHx1 scan flops and stitched after global placement
into 17 chains, ordered by the clock tree's leaf groups. An SDFHx1 drives only QN, so every stage inverts, and a chain of odd
length delivers its input inverted at its output.

=======  ==================================  =========  ================================
chain    ports                               clock      flops
=======  ==================================  =========  ================================
0..15    `scan_in[c]` to `scan_out[c]`       clk_scan   875 (chains 0 and 8) or 876
16       `scan_in[16]` to `scan_out[16]`     clk_ring   310, the configuration ring
=======  ==================================  =========  ================================

The lengths are those of the token-switch build's placed and routed netlists. The chain
order report of the stitch step (scan_chains.txt among the flow's reports)
lists every chain flop by flop for the netlist at hand. The tester runs a
session as the scan shift run does:

#. Hold `clk_scan` low and both resets high. Set `scan_mode` to 1 and keep it
   there for the whole session. Keep `clk_scan` low for at least four clk_b
   cycles (7.5 ns) after `scan_mode` rises, while clk_a and clk_b run, so that
   the switch closes both functional gates (within three edges of each source)
   before the first clk_scan pulse. clk_a and clk_b may run on.
#. Set `scan_en` to 1 and shift, with `clk_scan` and `clk_ring` driven as one
   10 ns tester clock so that chain 16 moves with the core chains. Change the
   inputs and sample the outputs at the falling edge.
#. Capture with `scan_en` at 0 for exactly one tester pulse, then set it back
   to 1.
#. Shift the response out while the next pattern goes in.

In scan mode the reset synchronizers pass `core_rst_n` and `ring_rst_n`
straight to the registers, and a low reset port resets them at the next tester
edge. Every clock gate below the switch is open while `scan_en` is high. The
three gates of the switch have their test enables tied low, and only clk_scan
reaches the core tree. In shift every data port has the tester's budget of
4 ns.
While `scan_mode` is low, gates at both ends of every chain ignore `scan_in`
and hold `scan_out` at zero.

The queue macros are in no chain. An entry that was never written holds no
defined value, and the command registers capture it. Write the macros first
or mask those response bits. The switch's handshake flops, the reset
synchronizers and the synchronizers of the ring crossing are non-scan, because
their data comes from another clock domain.

To leave test mode, hold `clk_scan` low, set `scan_en` to 0, assert both
resets, and set `scan_mode` to 0 with clk_a and clk_b running. The clk_scan
gate then closes without a pulse, and the clk_a gate reopens on a clk_a edge
within four clk_a cycles. Keep `clk_scan` low from then on, and hold
`core_rst_n` low for at least 16 clk_b cycles after `scan_mode` falls, because
the switch settles its tokens only in a core reset outside scan mode. Release
the resets as at power-up. From the reset to its end, host ready and command
valid stay low (interface specification, section Resets), on release 1.4. On
releases 1.0 to 1.2 they can rise for two core edges after `scan_mode` falls,
so keep host valid low and ignore the PHY command ports until the core reset
has ended. The testbench's `core_reset` run leaves test mode four times with a
request offered on every port, and its `switch` run once after a session under
traffic, on the RTL and in the sign-off command's gate-level runs.

Pins and layers
---------------

flow/pins.tcl places the signal pins on the M4 and M5 tracks, and flow/pdn.tcl
builds the supply pins. Signals use M1 to M7, and M8 and M9 carry only the
supply.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - pins
     - layer
     - place
   * - `host<i>_valid`, `host<i>_data`, `host<i>_ready`
     - M5
     - north edge, each port's 66 pins spread over one eighth of the core
       width, port 0 at the west
   * - `phy<c>_cmd`, `phy<c>_ready`
     - M5
     - south edge, each channel's 49 pins spread over its own sixteenth of the
       core width, channel 0 at the west
   * - clocks, resets, ring, `scan_mode`, `scan_en`
     - M4
     - middle of the west edge, 0.96 um apart, from north to south:
       `ring_out`, `ring_update`, `ring_shift`, `ring_in`, `ring_rst_n`,
       `clk_ring`, `clk_scan`, `clk_a`, `clk_b`, `clk_core_out`,
       `core_rst_n`, `scan_mode`, `scan_en`
   * - `scan_in[16:0]`
     - M4
     - west edge below the middle group, `scan_in[0]` nearest the south
   * - `scan_out[16:0]`
     - M4
     - west edge above the middle group, `scan_out[0]` nearest the north
   * - VDD, VSS
     - M8, M9
     - straps over the whole block, 1.5 um wide, every 5 um for each net, M9
       running north to south

Power and IR drop
-----------------

The sign-off command's power check measured 112.9 mW at the typical corner in
FAST, on the routed netlist of the token-switch build with its extracted parasitics and
the activity of the testbench's sustained workload (test=workload, eight
requests a cycle on distinct channels, each channel's banks in turn). The
sign-off configuration sets no window on the run, and the reset at its start and the
wait for the bank timers after it count in the average.

Most of this figure is the queue macros, and most of their share comes from
their abstract views rather than from the specification. The Liberty view of
`fakeregfile_32x46` gives each instance 4.45 mW on the workload, nearly all of
it internal power at the clock pins (4.31 mW) and leakage (0.13 mW). The
sign-off limits set the command's `macro_mw` to 1.2 mW for that macro, the
specification's figure for one queue SRAM at 800 MHz, and the command adds it
to each instance on top of the view's own power rather than in its place. The
16 macros therefore count 5.64 mW each, 90.3 mW in all, against the 19.2 mW
that the specification assumes.

The parts below are those of ECO 1's release run on this outline
(eco1-base-release-2 at commit c4ba2b5), whose total is the token-switch
build's to within 0.01 mW, and whose record run eco1-base-3 gave the same
figures. The token-switch build's run also gave 90.3 mW for the macros
(runs/token-build.rst). Part (a) is the sum of the command's clock, register
and combinational figures, and part (b) the sum of the 16 macro instances in
the run's per-instance power table. Figures that rest on the abstract views
are estimates.

==================================================  ==========
part                                                power, TT
==================================================  ==========
logic and clock tree (a)                            22.54 mW
queue macros' abstract views (b, estimate)          71.12 mW
specification's 1.2 mW per queue macro (c)          19.20 mW
total as signed off, a + b + c (estimate)           112.86 mW
block at the specification's macro figure, a + c    41.74 mW
==================================================  ==========

Part (a) is 7.66 mW in the clock tree, 8.62 mW in the registers and 6.26 mW
in combinational logic. Budget each instance at 41.7 mW (a + c) at chip level,
and replace part (c) with the real macro's power on this workload once that is
known.

The static drop is judged at the command's higher figure, 112.9 mW with every
macro at 5.64 mW. It was not computed at 41.7 mW, where it can only be
smaller. The drop is computed from feed points that stand for the base die's
bumps, one per rail on a 40 um grid on M9, with the two rails offset by half a
pitch (15 points on VDD and 20 on VSS). scripts/power_sources.tcl places them
on the M9 straps of the floorplan database and writes them into
signoff/adour_pcx_base.power.toml, which the sign-off configuration includes.

Because the drops of the chip's levels add up, the specification's limit of 3%
per rail is divided between the levels. It applies to this block's own share,
from the feed points down. The drop in the base die's grid and bumps above
those points is outside it and must be budgeted at chip level. The sign-off run
of the token-switch build found 2.15% (15.1 mV) on VDD and 2.47% (17.3 mV) on
VSS, worst at the queue macros, so the block keeps its share.

Compact outline
---------------

Release 1.1 is the same block in a smaller outline, the compact variant
(``FLOW_VARIANT=compact``). Its ports, clocks, resets, ring, scan and timing
budgets are those above. What differs is the outline and what follows from
it: pin positions, the offset on the bump grid, the tiles' tree target, power
and drop. The figures come from the compact build (runs/compact-build.rst)
with the sign-off command's parasitics, one corner a session.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 188.190 x 119.340 um (22,459 um2), with a core of 183.870 x
115.020 um 2.16 um inside it. Pins keep their layers and order, spread over
the shorter edges:

=====================  ======================================================
pins                   position (um from the die's south-west corner)
=====================  ======================================================
`host<i>_*` (66 each)  north edge, port i over x = 2.3 + 22.98 i to
                       25.0 + 22.98 i, port 0 at the west
`phy<c>_*` (49 each)   south edge, channel c over x = 2.3 + 11.49 c to
                       13.5 + 11.49 c
clocks, resets, ring   west edge, y = 55.8 (`core_rst_n`) to 65.4
                       (`ring_out`), 0.96 um apart in the order of release 1.0
`scan_mode`,           west edge, y = 54.9 and 53.9
`scan_en`
`scan_in[16:0]`        west edge, y = 11.2 to 50.2
`scan_out[16:0]`       west edge, y = 69.1 to 108.1
=====================  ======================================================

Bump grid and drop
~~~~~~~~~~~~~~~~~~

The block needs each rail's bumps on the base die's 40 um grid at this offset
from its own origin (the die's south-west corner):

========  ==========================  ===================================
rail      first bump (x, y) in um     bumps in the block
========  ==========================  ===================================
VDD       (15.660, 11.910)            5 columns by 3 rows, 15
VSS       (13.160, 31.910)            5 columns by 3 rows, 15
========  ==========================  ===================================

Every bump then lands on an M9 strap of its rail and overlaps an M8 strap of
the same rail by 0.25 um, so that its current enters the grid below at once.
Place the block to within 0.25 um of this offset in y. The drop was measured
on the routed layout at four row heights, each with the sign-off command's ir
check:

====================  ==================================  ======  ======
first VDD row         where the feed points sit           VDD     VSS
====================  ==================================  ======  ======
9.67 um               VDD on its M8 straps, VSS 0.01 um   2.12%   4.66%
                      off them
8.16 um               VSS on, VDD between straps          3.33%   2.26%
12.41 um              VSS on, VDD 0.25 um off             3.27%   2.57%
11.91 um (the block)  both on, by 0.25 um                 2.12%   2.63%
====================  ==================================  ======  ======

The power is 112.5 mW at TT on the workload test (an estimate), and every
macro counts its abstract view's power and the specification's 1.2 mW, as in
release 1.0. The parts are those of ECO 1's release run on this outline
(eco1-compact-release-2 at commit 2a7c660), whose total equals the compact
build's, and whose record run eco1-compact-3 gave the same figures.

==================================================  ==========
part                                                power, TT
==================================================  ==========
logic and clock tree (a)                            22.22 mW
queue macros' abstract views (b, estimate)          71.12 mW
specification's 1.2 mW per queue macro (c)          19.20 mW
total as signed off, a + b + c (estimate)           112.54 mW
block at the specification's macro figure, a + c    41.42 mW
==================================================  ==========

Part (a) is 7.46 mW in the clock tree, 8.58 mW in the registers and 6.18 mW
in combinational logic. Budget each instance at 41.4 mW (a + c). Over its die
the block draws 5.0 W/mm2 at the command's figure and 1.8 W/mm2 at the
specification's, against 4.1 and 1.5 W/mm2 on the base outline. The drops in
the table above are judged at the command's figure. As for release 1.0, the
3% is the block's share from the feed points down.

Tiles' clock targets
~~~~~~~~~~~~~~~~~~~~

The shorter tree moves the tiles' target tree, the mean arrival at this
block's registers less the midpoint of the latency of `clk_core_out`. Build
the tiles' interface registers to these figures within 25 ps either way:

==========================================  ======  =========  =========  =========
figure, FAST                                budget  SS         TT         FF
==========================================  ======  =========  =========  =========
`clk_core_out` latency, late                150 ps  98.3 ps    69.4 ps    53.6 ps
`clk_core_out` latency, midpoint                    96.3 ps    68.0 ps    52.5 ps
mean arrival at this block's registers              239.9 ps   187.9 ps   161.2 ps
tiles' tree after `clk_core_out` (the       200 ps  143.5 ps   119.9 ps   108.6 ps
tiles' target, FAST and SLOW)
insertion at this block's registers         350 ps  267.1 ps   213.4 ps   186.4 ps
skew within clk_core                        80 ps   36.3 ps    34.2 ps    33.9 ps
==========================================  ======  =========  =========  =========

In SLOW the latency of `clk_core_out` is 100.0, 70.6 and 54.7 ps late and
the mean arrival 241.9, 189.4 and 162.6 ps at SS, TT and FF, which gives the
same tiles' tree within 0.1 ps. The targets are 1.5 to 1.7 ps below release
1.0's (145.3, 121.4 and 110.3 ps), so tiles built for release 1.0 sit inside
the tolerance of this block too. The interface check at 25 ps either side
of these targets passed in both modes at every corner, least +4.2 ps (host
inputs, setup, FAST at SS, +25 ps) and +4.5 ps (PHY outputs, hold, FF,
+25 ps).

Spare cells
-----------

Release 1.3 carries spare gates in the base layers of both outlines, so that a
later functional change that fits them can be made in metal only. One spare
module sits in each tile of a grid over the core (8 x 5 tiles of about 25 um
on the base outline, 7 x 5 on the compact one). A module holds 19 cells:

=============================  =====
master                         count
=============================  =====
``INVx2_ASAP7_75t_R``          2
``BUFx2_ASAP7_75t_R``          2
``NAND2x1_ASAP7_75t_R``        2
``NOR2x1_ASAP7_75t_R``         2
``AND2x2_ASAP7_75t_R``         1
``OR2x2_ASAP7_75t_R``          1
``AOI21x1_ASAP7_75t_R``        1
``OAI21x1_ASAP7_75t_R``        1
``AOI22x1_ASAP7_75t_R``        1
``OAI22x1_ASAP7_75t_R``        1
``XOR2x1_ASAP7_75t_R``         1
``XNOR2x1_ASAP7_75t_R``        1
``SDFHx1_ASAP7_75t_L``         1
``TIELOx1_ASAP7_75t_R``        1
``TIEHIx1_ASAP7_75t_R``        1
=============================  =====

A cell is named ``spare_R_C_TYPE_N``, with R and C the tile's row and column
from the south-west, TYPE the master without its suffix and N counting from 0
within a type, and the module's tie net is ``spare_R_C_tie``. The TIELOx1
drives every input of the module, the flop's clock, data, scan input and scan
enable included. Every output is open, the TIEHIx1's too. Every spare and tie
net is dont_touch, and the spares are FIRM. The hand-off views carry the spare
list, ``adour_pcx_spares.txt``, with each spare's name, master, origin,
orientation and tile.

To use spares in a metal-only change, take the nearest spare of each type by
name or place, disconnect the inputs that the change needs from the tie net,
and connect them and the outputs by routing on the metal and via layers only.
Keep the spare flop's clock on the tie net unless the change needs a register,
in which case connect it to the nearest clock tree leaf of its domain, and
scan it into a chain or tie its scan enable low. Sign the change off with a
``[frozen]`` table that keeps ``base_layers`` (the same cells in the same
places, fill included) in addition to ``placement``, so that the command
holds the masks below the first metal unchanged. The spare flops carry no
clock today, so the insertion check leaves their clock pins out and prints
their count; a spare flop put into use must then be clocked, or the check
fails.

Estimates
---------

The queue macros are the platform's abstract register file
(`fakeregfile_32x46`), with a typical timing view only, which the constraints
derate by 10% at every corner. These figures rest on them and are estimates:

* power and static IR drop
* timing of the paths into and out of the macros
* clock insertion and skew, whose sinks include the macros' clock pins
* area and utilization, which count the macros' abstract outline

Views
-----

`make views` writes the hand-off views into build/views: GDS, an abstract LEF,
Liberty for FAST and SLOW at SS, TT and FF, the netlist, SPEF for each corner
and SDC for FAST, SLOW and shift. doc/views.rst says how each is written and
what the read-back checks. The block is one flat level. At chip level you time it from its Liberty view against the port
budgets of the timing constraints.
