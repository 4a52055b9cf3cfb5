Release 1.4 layout
==================

Release 1.4 is ECO 2's patched copy (design plan, section ECO 2) laid out from
synthesis with ``LAYOUT=r14``, in folders ``r14_base`` and ``r14_compact``,
12 threads. Timing figures from the flow are in its mode (FAST with scan_mode
and scan_en free, the tiles' tolerance on the host and PHY windows) with both
corners in one session. Figures that involve the queue macros rest on their
abstract views and are estimates.

Base outline
------------

``make gds FLOW_VARIANT=base LAYOUT=r14``:

- Synthesis: 77,970 cells (``reports/.../r14_base/synth_stat.txt``), against
  77,827 for ECO 2's netlist on release 1.2 and 77,790 for release 1.0.
- Clock tree stage: the timing repair found 1,778 hold endpoints and inserted
  one buffer. It stayed on one endpoint, host0_data[14] into
  ``g_ingress[0].u_ingress.skid_entry[1]``, at -15.9 ps for 2,280 passes
  (RSZ-0064). A scratch session on the global-route database with placement
  parasitics repaired that endpoint and the four others left with six buffers,
  so the stop is the repair's, not the path's.
- Global route: no overflow, 24.12% of the tracks. The repair stayed on the
  same endpoint (-21.3 ps) and inserted one buffer.
- Detailed route: 37,599 violations after the first pass, 0 at the end, 47
  minutes, 32.8 GB.
- Sign-off ECO (``flow/r14_eco_signoff.tcl``), flow mode with the routed
  wires' parasitics: before repair setup -6.19 ps and hold -17.62 ps, after it
  +0.37 ps and +6.00 ps. It added 18 cells (9 repair buffers in 5 nets, 7
  hold buffers and the two source-clock buffers) and removed 20 wires.
- ECO check: no slew or capacitance violation at SS or FF.

Sign-off ECO routing
~~~~~~~~~~~~~~~~~~~~

On a rebuild of release 1.0 with the installed OpenROAD (runs/eco2.rst,
section Rebuild), ``flow/eco_signoff.tcl`` stopped with 13 routing violations
after three more routes: 12 spacing violations between the supply rails and
``clk_core``, ``clknet_0_clk_core``, ``clk_ring``, ``clknet_0_clk_ring`` and
``clk_a``, and a VDD short with ``net1162`` on M3. Two scratch sessions on that
rebuild's routed database showed where they come from:

- the router's DRC on ten windows of 4 um around the violations found none
  in the routed database, and none after the ECO's power grid was built
  again from ``flow/pdn.tcl``;
- the ECO removed the wires of 39 nets (``clk_a``, ``clk_b``, the new
  buffers' nets, port and repair nets), and none of the four double-spaced
  nets was among them.

So the router moved wires of nets that the ECO had not touched. Three ways to
hold wires during the r14 ECO's routes were run on the base outline:

1. Every other wire held (ECO 1's ``route_with_others_held``): the first route
   left three shorts on M2 (``net7170``/``net12442``,
   ``_053888_``/``net12438``, ``net8116``/``net12449``), each between a new
   cell's net and a held wire over that cell. The next route, with the two
   nets freed, stopped with DRT-0218 on the held net's restored guides.
2. Every clock net held (1,708 nets): the router found no access point at
   ``g_channel[0].u_channel.u_scheduler.g_entry[3].slot_q[0]/SE`` (DRT-1231),
   and the held nets stayed special after the error. The run was stopped.
3. Only the four double-spaced nets held, and their wires given back after a
   router error: the same DRT-1231 came first, the ECO script freed the pin
   (103 wires around 53 cells), and the next route ended with 0 violations
   (499, 34, 25, 0). The held nets took their wires back unchanged.

The third, with one change (next section), is the stage's script.

A routing session for each route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the compact outline the same script (commit ae5b4e9) stopped three times
with DRT-1231 at scan enable pins
(``g_ingress[5].u_ingress.head_entry[7]``,
``g_channel[15].u_channel.u_scheduler.g_bank[0].timer_q[1]`` and
``g_channel[11].u_channel.u_scheduler.bank_free_q[4]``), freeing 185, 139 and
119 wires around them. The fourth route, in the same session, started at
11,999 violations and left 3,182 on 818 nets (shorts and end-of-line
keep-outs on M2 to M4, clustered around x 90 to 120 um, y 40 to 60 um and
along y 100 to 115 um), with the count unchanged through every pass. Routing
those 816 signal nets again from no wire left the same 3,182 twice, starting
at 11,999 and 11,832. The run was stopped in its last round. ECO 1's routing
had already recorded that a second router call in one session works on the
design that the router read first (flow/eco1_route.tcl).

``flow/r14_eco_signoff.tcl`` now writes the database before each route and
runs the router in a child OpenROAD session (``flow/r14_route_session.tcl``,
same threads), which holds the four nets, routes, and writes the routed
database. The ECO session takes every signal net's wire from it and checks
that each wire's length and shape count came over unchanged. A router error
in the child comes back as the ECO session's error, so flow/eco_signoff.tcl
frees pins as before. The held nets' wires no longer need giving back after an
error, since the ECO session never holds them.

On the compact outline the three DRT-1231 stops came again at the same pins,
and the fourth route, in a session of its own, went 5,125, 699, 457, 31, 0
violations; 83,120 wires came back into the ECO session.

Sign-off of the base outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first record run (``make signoff-command FLOW_VARIANT=base LAYOUT=r14
RECORD=1``, run r14-base-1, 23 minutes) ended::

    SIGNOFF FAIL adour_pcx-r14-base (not signed off): 27 passed; failed: constrained; not applicable: frozen, antenna, rebuilt, levels, faults, record

with::

    fail loops/fast: 2 arcs, at which the timer cuts a loop, have no set_disable_timing: u_config.u_ring_reset_sync.u_exit_set/B to u_config.u_ring_reset_sync.u_exit_set/Y, u_core_reset_sync.u_exit_set/B to u_core_reset_sync.u_exit_set/Y

and the same in slow and shift. Its modes read
constraints/eco2_exit_latch.sdc, which disables every arc of both clear
gates; the timer still broke each loop at the set gate's arc from the clear
gate's output. The sign-off modes now read constraints/r14_exit_latch.sdc
(signoff/adour_pcx_r14.modes.toml): the same cut, that arc disabled too, and
a guard that the arc's only driver is the clear gate. The guard stopped a
scratch OpenSTA session on a copy of the synthesized netlist whose
``u_core_reset_sync.u_exit_set`` B pin took ``scan_mode_n``
("u_core_reset_sync.u_exit_set/B is not driven by
u_core_reset_sync.u_exit_clear/Y alone"), and let the unchanged netlist pass.
``signoff run signoff/adour_pcx_r14.toml --only constrained --out
build/signoff/r14_constrained_try`` then passed 26 of 26 items. The flow's
constraints (constraints/r14.sdc) still read constraints/eco2_exit_latch.sdc,
a stage input of the layout; its comment names ``u_exit_merge``, a gate of the
retired layout patch that the synthesized netlist does not have.

The second record run (``make signoff-command FLOW_VARIANT=base LAYOUT=r14
RECORD=1``, run r14-base-2, 19 minutes) ended::

    SIGNOFF PASS adour_pcx-r14-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +27.1 ps (FAST, SS, host1_data[11] into an ingress register), hold
+6.0 ps (FF), shift setup +119.2 ps, IR drop 2.15% (VDD) and 2.47% (VSS),
112.9 mW at TT (estimates), 0 DRC violations and 0 router violations. Its
16 figures went into runs/signoff.csv. The release run at commit 160aca8
(``signoff run signoff/adour_pcx_r14.toml -D variant=base --release --out
build/signoff/r14_release_base``, 20 minutes) ended::

    SIGNOFF PASS adour_pcx-r14-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with record 18 of 18 items passed.

Own checks on the base database (those before the second record run used
run r14-base-1's parasitics, which the second run wrote again from the same
database):

- utilization 52.5% (81,959 cells, 11,884 um2; taps 127 um2; macros
  1,634 um2 of a 25,972 um2 core); SLVT share 14.2% (11,626 cells);
- four-state reset run and the scan shift run (17 chains, 0 unknown
  response bits) pass on the routed netlist;
- switch runs on the routed netlist pass: longest switch 9.381 ns (switch),
  8.876 ns (resets), 9.296 ns (reset_switch) against 11.256 ns, narrowest
  clk_core_out phase 0.625 ns;
- switch runs with the layout's delays (make final-switch-sdf): all six
  pass; longest switch 10.628 ns at SS as the bench counts it, narrowest
  clk_core_out phase 0.594 ns at SS and 0.609 ns at FF;
- insertion (make final-insertion): clk_core 266.0, 209.5 and 181.8 ps at
  SS, TT and FF in FAST with skew 34.4, 29.2 and 27.6 ps; clk_core_out
  98.9, 69.4 and 53.2 ps (FAST), 98.0, 69.0 and 53.2 ps (SLOW); all six
  sessions pass;
- interface with the tiles (make final-interface), against release 1.0's
  published tile targets (145.3, 121.4 and 110.3 ps; 143.9, 120.0 and 109.0
  ps measured on this layout): all 12 sessions pass, least slack +0.9 ps
  (PHY output hold at FF with the tiles 25 ps late), then +5.4 ps (host
  input setup at SS, +25 ps).

Base outline with a routing session for each route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new ECO script changed the stage's inputs, so ``make gds
FLOW_VARIANT=base LAYOUT=r14`` ran the sign-off ECO again from the same
routed database: the same repair (-6.19/-17.62 ps before, +0.37/+6.00 ps
after, 18 cells), the same DRT-1231 at the same pin, and the same route in
its own session (499, 34, 25, 0 violations; 83,123 wires taken back). The
netlist written from the new final database is byte-identical to the one
before, and the SS parasitics that the sign-off command extracted differ from
the earlier ones only in their date line.

Record run r14-base-3 (``make signoff-command FLOW_VARIANT=base LAYOUT=r14
RECORD=1``, beside the compact record run) ended::

    SIGNOFF PASS adour_pcx-r14-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the same 16 figures as r14-base-2 (runs/signoff.csv unchanged).
The release run at commit cc14e32 (``signoff run signoff/adour_pcx_r14.toml
-D variant=base --release --out build/signoff/r14_release_base``) ended::

    SIGNOFF PASS adour_pcx-r14-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with record 18 of 18. Run again on the new database, with r14-base-3's
parasitics: utilization 52.5% and SLVT share 14.2% (the same counts), the
four-state reset run (pass), insertion (the same figures, all six sessions
pass) and the interface check (all 12 sessions pass, least +0.9 ps, then
+5.4 ps, as before). The scan shift run, the switch runs and the annotated
switch runs were not run again: they ran on the byte-identical netlist, and
the annotated runs on SDF from parasitics that differ only in their date.

Views (``make views FLOW_VARIANT=base LAYOUT=r14``): each mode's SDC view
carries the four ``set_disable_timing`` lines of the exit latch cuts; six
Liberty views, one session a corner; every read-back passed, the flat timing
in FAST at SS with setup +26.3 ps and hold +28.8 ps; the GDS top cell is
208.116 x 131.760 um with ``fakeregfile_32x46`` its only empty cell.

Compact outline
---------------

``make gds FLOW_VARIANT=compact LAYOUT=r14``:

- Synthesis: the same 77,970 cells.
- Clock tree stage: 1,906 hold endpoints found, 7 buffers inserted; the
  repair stopped on ``g_ingress[7].u_ingress.skid_entry[17]`` at -9.5 ps
  (RSZ-0064).
- Global route: no overflow, 28.58% of the tracks; hold within its margin
  after one buffer (+9.8 ps against 10 ps).
- Detailed route: the first run was stopped by hand when the base outline's
  sign-off ECO had to run again. The second was killed by the kernel for lack
  of memory in its third pass (40,528, 8,287, then 7,573 violations), while
  the base outline's annotated switch runs wrote their SDF beside it. The
  third, beside a CI run, ended at 0 violations (40,528, 8,287, 7,196, 433,
  24, 3, 3, 0) in 51 minutes, at 30.7 GB.
- Sign-off ECO: the first, at commit ae5b4e9, left 3,182 violations (section
  A routing session for each route) and was stopped. With each route in its
  own session: before repair setup -19.81 ps and hold +2.53 ps, after it
  +0.44 ps and +5.53 ps; 17 cells added (8 repair buffers in 6 nets, 7 hold
  buffers, the two source-clock buffers) and 104 resized, 92 of them to
  another Vt; three DRT-1231 stops, then 0 violations.
- ECO check: no slew or capacitance violation at SS or FF.

Record run r14-compact-1 (``make signoff-command FLOW_VARIANT=compact
LAYOUT=r14 RECORD=1``, 28 minutes beside r14-base-3) ended::

    SIGNOFF PASS adour_pcx-r14-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +20.5 ps (FAST, SS, ``u_config.clock_select`` into the switch's
select synchronizer), hold +5.2 ps (FF, an ingress skid register into its
head register), shift setup +117.9 ps, port-register skew 24.0 ps at SS,
IR drop 2.12% (VDD) and 2.63% (VSS), 112.7 mW at TT (estimates), die area
22,458.6 um2 against the goal of 22,459.3 um2, 0 DRC and 0 router
violations. Its 16 figures went into runs/signoff.csv. The release run at
commit cc14e32 (``signoff run signoff/adour_pcx_r14_compact.toml -D
variant=compact --release --out build/signoff/r14_release_compact``) ended::

    SIGNOFF PASS adour_pcx-r14-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with record 18 of 18.

Own checks on the compact database, with r14-compact-1's parasitics, all
passing:

- utilization 64.4% (81,948 cells, 11,875 um2; taps 114 um2; macros
  1,634 um2 of a 21,149 um2 core); SLVT share 14.3% (11,688 cells);
- four-state reset run, and the scan shift run (17 chains, 0 unknown
  response bits), on the routed netlist;
- switch runs on the routed netlist: longest switch 9.381 ns (switch),
  8.876 ns (resets) and 9.296 ns (reset_switch), narrowest clk_core_out phase
  0.625 ns;
- switch runs with the layout's delays: all six pass; longest switch
  10.631 ns at SS as the bench counts it, narrowest clk_core_out phase
  0.593 ns at SS and 0.610 ns at FF;
- insertion: clk_core 279.2, 223.9 and 196.2 ps at SS, TT and FF in FAST
  with skew 46.3, 42.7 and 41.7 ps; clk_core_out 98.1, 68.9 and 52.9 ps
  (FAST), 100.1, 70.2 and 54.0 ps (SLOW); all six sessions pass;
- interface with the tiles, against the targets published for the compact
  outline (143.5, 119.9 and 108.6 ps; 146.8, 122.8 and 111.4 ps measured
  here): all 12 sessions pass, least slack +6.6 ps (PHY output hold at FF,
  tiles 25 ps late), then +6.7 ps (host input hold at FF, 25 ps early).

Views (``make views FLOW_VARIANT=compact LAYOUT=r14``): the same set as the
base outline's, every read-back passed; the GDS top cell is 188.190 x
119.340 um.

The layout picture of each outline's final database is in
runs/r14_base_routed.png and runs/r14_compact_routed.png (M1 to M7,
scripts/layout_images.tcl at 500 pixels wide).
