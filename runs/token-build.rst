Clean build of the token switch
===============================

This run is `RECORD=1 make signoff` on a fresh clone with an empty build folder,
on 12 threads, in one session. It holds the token-handshake clock switch
(design review S6, S10 to S17), the test ports buffered before routing, the
ECO's split of nets that the routed wires take over the slew limit, the ECO's
second routing of its violation nets, the chain's own slew check after the
ECO (stage ecocheck), and the flow's host and PHY windows widened by the tiles'
25 ps balance tolerance. Figures that involve the queue macros rest on their
abstract views and are estimates.

The chain started at commit 7743563. While it routed, two commits changed the
ECO script (1fbaa09: the violation nets' second route goes through the same
recovery from a pin without access, and nets are found by their escaped
names) and one the own checks' Makefile targets (9d95eba: sessions side by
side). The clone was brought to 9d95eba before its ECO stage started, so the
stages from synthesis to extraction ran at 7743563 and the ECO and everything
after it at 9d95eba. No stage's inputs changed after it had run.

Placed netlist
--------------

Before routing, the switch run was made on the chain's placed netlist
(3_place.odb, written by scripts/write_netlist.tcl), so that a fault of the
token switch in the layout's netlist would show in minutes:

==============  =======  ======  =================================================
case            time     result  figures
==============  =======  ======  =================================================
switch          743 s    PASS    longest switch 9.381 ns against 11.256 ns,
                                 narrowest phase 0.625 ns at ``clk_core_out``
resets          178 s    PASS    longest switch 8.876 ns
reset_switch    1487 s   PASS    18 core resets inside switches, longest switch
                                 9.296 ns (loaded at the first edge after a reset)
==============  =======  ======  =================================================

Stages
------

Times are wall-clock on 12 threads, from the stage logs.

======================  =======  ==========================================================
stage                   time     figures
======================  =======  ==========================================================
synthesis               5 min    77,806 instances at the floorplan
floorplan, placement    16 min   35 test ports buffered beside their pins after
                                 stitching (``port_buffers.tcl: 35 test ports buffered``);
                                 17 chains of 875 or 876 flops and one of 310
clock tree and repair   10 min   1,534 leaf drivers; 1,796 hold endpoints, 3,528 hold
                                 buffers (+1.9% area); hold left 5.6 ps short of its
                                 10 ps margin at a host input (RSZ-0064)
global route            16 min   0 overflow, 24.3% of the tracks (M2 45.6%, M3 37.4%,
                                 M5 11.4%, M7 0.5%); setup WNS from -73.1 to +0.011 ps,
                                 227 more hold buffers (3,755 in all)
detailed route          97 min   38,190, 7,340, 5,978, 223, 10, 3, 3 and 0 violations in
                                 eight iterations; 519,734 um of wire, 962,464 vias,
                                 0 antenna violations
extraction              1 min    82,758 nets (OpenRCX, the kit's rules)
sign-off ECO            49 min   see below
ECO check               3 min    0 slew and 0 capacitance violations at SS and FF
final report, GDS       8 min
sign-off command        38 min
own checks              n/a      see below
======================  =======  ==========================================================

The flow's hold repair after the tree added 3,528 buffers, 560 more than in
the clean build of commit b284394, because the flow now also holds the tiles'
25 ps tolerance on the host and PHY inputs and outputs.

The ECO
-------

The ECO found nothing left to buffer or split, and repaired setup against the
flow's wider port windows with the extracted wires::

    eco_signoff: before            setup WNS -9.87 ps, hold WNS +3.26 ps
    eco_signoff: 0 ports buffered
    eco_signoff: clk_a drives 11 flops through eco_clk_a_buffer
    eco_signoff: clk_b drives 7 flops through eco_clk_b_buffer
    eco_signoff: 0 nets over a limit with their routed wires, 0 buffers inserted
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO RSZ-0051] Resized 10 instances: 1 up, 0 up match, 0 down, 9 VT
    eco_signoff: after repair      setup WNS +0.80 ps, hold WNS +5.04 ps
    eco_signoff: 82764 nets, 25 wires removed, 4 instances added
    [INFO DRT-0199]   Number of violations = 159.   (then 20, 11 and 0)
    eco_signoff: the router left 0 violations on 0 nets

The slacks in the flow's mode include the 25 ps of the tiles' tolerance on
every host and PHY port. The ECO's router ended with no violation after four
iterations, so the second route of violation nets did not run. The chain's
check of the ECO's database (stage ecocheck) then read::

    eco_check: 0 slew and 0 capacitance violations (0 pins listed in .../eco_check.rpt)
    eco_check: no slew or capacitance violation at SS or FF

The same check on the clean build of commit b284394 (its ECO's 6_1_fill.odb)
failed as it must::

    eco_check: 22 slew and 0 capacitance violations (22 pins listed in .../eco_check.rpt)
    Error: eco_check.tcl, 58 eco_check: the ECO's database breaks the slew or capacitance limit

On that build's routed database the ECO's new split step took the three nets
that the timer, with the extracted wires, still found over the slew limit
after repair_design, ``net6286`` among them (49 loads in 8 groups, 12
buffers in all), and left no violator in its session. That trial was not
routed.

Sign-off
--------

The first sign-off run of this database stopped its electrical check on the
pending slew row, under which nothing failed any more::

    FAIL  electrical   19 of 20 items passed, 591 s
            fail pending/slew/*: nothing fails under the pending row adour_pcx:electrical:slew/*: remove the row

The row was removed (commit 9ae912a), the run was stopped, and `RECORD=1 make
signoff` was started again in the same folder. No stage's inputs had changed,
so it went straight to the sign-off command, which ended::

    SIGNOFF PASS adour_pcx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in the build's own clone, which has no locked copy of
the limits beside it. A run with ``--release`` on the same database, from the
project folder at commit 52f7b99, where the locked limits lie beside it and
runs/signoff.csv holds this build's figures, ended::

    SIGNOFF PASS adour_pcx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults Worst slacks in ns from the command's reports:

=====  ========  ========  ========  ========  ========  ========
mode   setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=====  ========  ========  ========  ========  ========  ========
fast   0.029002  0.102838  0.145406  0.029887  0.014636  0.005044
slow   0.029722  0.102859  0.145378  0.029887  0.014636  0.005044
shift  0.120552  0.164496  0.188589  0.020969  0.012556  0.004345
=====  ========  ========  ========  ========  ========  ========

======================  ==============================================================
path                    ends
======================  ==============================================================
setup, FAST, SS         ``host6_data[14]`` to ``g_ingress[6].u_ingress.head_channel[12]``
setup, SLOW, SS         ``u_config.clock_select`` to ``u_clock_switch.u_select_sync_a.meta``
                        (a crossing bounded at 250 ps); the worst core path has
                        +637 ps
hold, FAST, FF          ``u_crossbar.g_lane[13].lane_entry[43]`` to a scheduler
                        record flop's SI
======================  ==============================================================

The FAST setup slack at SS went from +0.97 ps in the clean build of commit
b284394 to +29.0 ps, on the host input path, which the flow now times 25 ps
tighter than the specification. The static drop was 2.15% on VDD (15.1 mV) and
2.47% on VSS (17.3 mV). Slew met everywhere, worst 0.3149 ns at SS on an
ingress clock gate clone's enable, and capacitance 15.6 fF of 23.0 fF. DRC
passed on the deck's 258 rules, routing with 0 opens and 0 shorts, and the
port-register skew was 13.4 ps at SS against 62.5 ps. The power estimate was
112.9 mW at TT on the workload test (90.3 mW of it the queue macros: their
abstract views' power and the specification's 1.2 mW each, which the command
adds, doc/integration.rst, section Power and IR drop). runs/signoff.csv holds the run's recorded figures.

Own checks
----------

The chain ran its own checks after the command, on the final database and the
command's SPEF. Figures at SS unless named.

==============================  ==================================================  ======
check                           result                                              verdict
==============================  ==================================================  ======
insertion and skew, FAST        270.6 ps and 36.7 ps (SS), 184.2 ps and 28.5 ps     pass
                                (FF)
insertion and skew, SLOW        270.4 ps and 36.7 ps (SS), 184.5 ps and 28.5 ps     pass
                                (FF)
clk_core_out latency            100.0 ps (FAST, SS), 54.0 ps (FAST, FF), 99.9 ps    pass
                                (SLOW, SS), 54.3 ps (SLOW, FF), against 150 ps
interface with the tiles,       every group at -25 and +25 ps in FAST and SLOW at   pass
both modes                      SS and FF (table below)
utilization                     52.5% (cells, taps and macros over the core)        n/a
SLVT share                      16.4% of 81,599 cells                               pass
four-state reset run            no control output unknown, first clean              pass
                                ``clk_core_out`` edge at 14.375 ns
scan shift run                  17 chains shift and capture, 0 unknown response     pass
                                bits (556 s)
switch run, case switch         longest switch 9.381 ns, narrowest phase 0.625 ns   pass
                                (474 s)
switch run, case resets         longest switch 8.876 ns (188 s)                     pass
switch run, case reset_switch   18 core resets inside switches, longest switch      pass
                                9.296 ns (931 s)
switch run with the layout's    case switch at SS passed, at FF failed (see         fail
delays (make final-switch-sdf)  below)
==============================  ==================================================  ======

The chain therefore ended ``signoff: FAIL in own-checks``, on
final-switch-sdf alone.

The interface check's tiles' tree, the mean arrival of clk_core less the
midpoint of ``clk_core_out``'s latency, was 145.3 ps at SS (243.4 less
98.1 ps) and 110.3 ps at FF (163.3 less 53.0 ps) in FAST. Its worst slacks in
ps, in FAST (SLOW has more setup slack and the same hold slack):

======  ======  =====  ===========  ============  ==========  ===========
corner  offset  check  host inputs  host outputs  PHY inputs  PHY outputs
======  ======  =====  ===========  ============  ==========  ===========
SS      -25     setup  61.3         122.5         556.8       132.7
SS      -25     hold   33.2         131.3         60.0        97.3
SS      +25     setup  8.8          170.0         504.3       180.2
SS      +25     hold   80.7         78.8          107.5       44.8
FF      -25     setup  343.2        367.2         678.0       385.3
FF      -25     hold   8.8          80.7          10.6        54.5
FF      +25     setup  290.7        414.7         625.5       432.8
FF      +25     hold   56.3         28.2          58.1        2.0
======  ======  =====  ===========  ============  ==========  ===========

Outside the tolerance the check fails, on this database::

    TILE_OFFSET=35, FAST, FF:  phy_outputs hold slack -8.5 ps FAIL
    TILE_OFFSET=40, FAST, SS:  host_inputs setup slack -6.9 ps FAIL

Switch run with the layout's delays
-----------------------------------

``make final-switch-sdf`` writes an SDF at SS (late values) and at FF (early
values) from the command's SPEF and runs case switch with the delays of the
switch's cells and the clock port buffers. Cases resets and reset_switch were
run by hand with the same script and SDF (tests/switch/run.sh with ``CASE``,
``SDF``, ``SDF_VALUE`` and ``SDF_SCOPE`` as the target sets them).

==============  ======  ======  ======  =================================================
case            corner  time    result  figures
==============  ======  ======  ======  =================================================
switch          SS      1682 s  PASS    longest switch 10.628 ns (see below), narrowest
                                        phase 0.655 ns high, 0.595 ns low
switch          FF      1576 s  FAIL    2 errors at 4860.4 ns; narrowest phase 0.640 ns
                                        high, 0.610 ns low
resets          SS      522 s   PASS    longest switch 9.063 ns
resets          FF      640 s   PASS    longest switch 8.882 ns
reset_switch    SS      3038 s  FAIL    2 errors at 2577.9 ns; longest switch 9.323 ns
reset_switch    FF      3042 s  FAIL    2 errors at 2577.9 ns; longest switch 9.232 ns
==============  ======  ======  ======  =================================================

Every error reads ``clk_core_out falls without clk_a after a rise from clk_a``
(and the same for the core tree clock), at an edge where clk_a and clk_b rose
within 7 to 12 ps of each other: 4859.375 and 4859.382 ns in case switch,
2576.875 and 2576.863 ns in case reset_switch. With the layout's delays both
rises fall inside the window in which the testbench accepts a rise as
following either source, and it takes the rise for clk_a's. The fall that
follows is clk_b's, so the testbench reports it.

A probe run of case reset_switch at FF, the same netlist, SDF and seed with a
monitor of the switch's enables and gated clocks added, shows that the clk_a
gate had closed 5.6 ns before that edge and that the pulse was clk_b's alone::

    probe 2571.263 clk_a=0 clk_b=1 en_a=0 en_b=0 gated_a=0 gated_b=0 out=1
    probe 2575.048 clk_a=0 clk_b=1 en_a=0 en_b=1 gated_a=0 gated_b=0 out=0
    probe 2576.863 clk_a=0 clk_b=1 en_a=0 en_b=1 gated_a=0 gated_b=0 out=0
    probe 2576.875 clk_a=1 clk_b=1 en_a=0 en_b=1 gated_a=0 gated_b=0 out=0
    probe 2576.876 clk_a=1 clk_b=1 en_a=0 en_b=1 gated_a=0 gated_b=1 out=0
    probe 2576.913 clk_a=1 clk_b=1 en_a=0 en_b=1 gated_a=0 gated_b=1 out=1
    probe 2577.814 clk_a=0 clk_b=0 en_a=0 en_b=1 gated_a=0 gated_b=0 out=1
    probe 2577.866 clk_a=0 clk_b=0 en_a=0 en_b=1 gated_a=0 gated_b=0 out=0

So the errors in that run come from the testbench's attribution of a rise
when both sources rise together, not from the switch. The probe was run for
case reset_switch at FF only; the other two failing runs have the same edge
coincidence and were not probed. The runs stay failing as they are with that
testbench.

An earlier version of this record read the 10.628 ns of switch 13 in case
switch at SS as the same misattribution, 8.752 ns by the edges. That reading
was wrong. The testbench with the gate checks (Release 1.0 runs, section Switch
runs with the layout's delays) settles every coincident rise from the gate
outputs and gives the same 10.628 ns. In that switch the old source gave
three rises after the third rise from the update, where the core loads at the
third, so the core loaded the select at the fourth rise and the figure holds
one clk_a period that the specified time does not (9.378 ns from the fourth
rise).

Pictures
--------

token-build_tree_layout.png and token-build_tree_congestion.png show the tree
stage's database and its global route (scripts/layout_images.tcl with
``ROUTE=1``), and token-build_routed.png the final database (``make
final-pictures``, reduced to 720 pixels).
