Clean build of the frozen RTL
=============================

This run is `RECORD=1 make signoff` on a fresh clone with an empty build folder,
on 12 threads. It started at commit f79b0f3, which holds the new clock tree
(a leaf driver for every sink), the scan chains ordered by leaf group, the
flow's hold margin of 10 ps, grid g3 and the ECO as a stage of the chain. The
chain stopped twice in the ECO's detailed routing. Each time the cause was
fixed in a commit of its own and the chain was started again in the same
folder, where it went on from the ECO because no earlier stage's inputs had
changed. The build's commit is b284394 on branch clean-build, which is f79b0f3
with those two commits. The same two commits are on main as b814ad4 and
d66d766. The clock switch of this build is the one before the token handshake
(design review S6), and the flow's host input budget is the specification's.
Figures that involve the queue macros rest on their abstract views and are
estimates.

Stages
------

Times are wall-clock on 12 threads, from the stage logs.

======================  =======  ==========================================================
stage                   time     figures
======================  =======  ==========================================================
synthesis               5 min    77,822 instances at the floorplan
floorplan, placement    19 min   81,006 instances in global placement
clock tree and repair   10 min   1,523 leaf drivers; 1,501 hold endpoints, 2,968 hold
                                 buffers (+1.6% area); setup WNS +26.5 ps, hold WNS
                                 +10.0 ps in the flow's mode
global route            23 min   0 overflow, 24.3% of the tracks (M2 45.3%, M3 37.1%,
                                 M5 11.0%, M7 0.6%); 198 hold endpoints, 81,176 cells;
                                 setup WNS +0.4 ps
detailed route          106 min  37,569, 7,195, 6,036, 326, 11, 3, 3 and 0 violations in
                                 eight iterations; 519,886 um of wire, 955,568 vias,
                                 0 antenna violations; 52% utilization
extraction              5 min    82,348 nets (OpenRCX, the kit's rules)
sign-off ECO            n/a      see below
======================  =======  ==========================================================

The hold buffers at the tree fell from 13,736 in variant p2
(runs/scan-order.rst) to 2,968, with the leaf drivers, the chain order and the
10 ps margin together.

The ECO's routing
-----------------

The first ECO ran its extraction inside its own session. Detailed routing then
started from guides for every net and reported 1,175,956 violations at 30% of
its first iteration and 2,602,882 at 80%, so the run was stopped. In a test
session on the routed database, ``extract_parasitics`` shrank the wires'
encoding from 9,690,808 to 4,399,831 entries over the same 82,348 nets, and
the detailed router no longer recognized them as routes. The extraction is
now a stage of its own (``make extract``, flow/eco_extract.tcl), and the ECO
reads the untouched routed database and the SPEF.

The second ECO stopped after 9 minutes of routing with::

    [ERROR DRT-1231] Pin g_ingress\[1\].u_ingress.head_channel\[12\]$_DFF_P_/SE does not have access point

on a net that the ECO had not changed. The sign-off command's closing help
gives the cure, and the ECO now removes the wires of every net on that cell
and on its neighbours within 1.5 um and routes again, at most four times. The
third ECO did so once::

    eco_signoff: routing attempt 1 stopped at g_ingress\[1\].u_ingress.head_channel\[12\]$_DFF_P_/SE
    eco_signoff: 115 wires removed around g_ingress[1].u_ingress.head_channel[12]$_DFF_P_, 60 cells

The ECO's repair, with the extracted parasitics in the flow's mode::

    eco_signoff: before            setup WNS +2.77 ps, hold WNS +0.35 ps
    eco_signoff: 30 ports buffered
    eco_signoff: clk_a drives 2 flops through eco_clk_a_buffer
    eco_signoff: clk_b drives 2 flops through eco_clk_b_buffer
    [INFO RSZ-0038] Inserted 10 buffers in 9 nets.
    [INFO RSZ-0032] Inserted 10 hold buffers.
    eco_signoff: after repair      setup WNS +2.77 ps, hold WNS +5.04 ps
    eco_signoff: 82402 nets, 50 wires removed, 52 instances added

One slew violation remained in that session (``load_slew11646/A``, 0.93 ps
over 320 ps), on a net that the repair had just made and that therefore had no
parasitics yet.

The flow's own port buffering again left 30 ports to the ECO (``scan_mode``,
scan inputs and outputs), although the flow's mode now leaves ``scan_mode``
free. Why ``buffer_ports`` passes them by was not traced.

Sign-off
--------

The sign-off command ran on the final database of the chain (commit b284394)
in 54 minutes and ended::

    SIGNOFF FAIL adour_pcx (not signed off): 24 passed; failed: ir, slack; open: electrical

Its checks in the order that they ended::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    12 of 12 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   10 of 19 items passed
    FAIL  slack        54 of 57 items passed
    PASS  corners      14 of 14 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           2 of 4 items passed
    PASS  routing      5 of 5 items passed
    PASS  clocks       24 of 24 items passed
    PASS  sdc          32 of 32 items passed
    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  goals        3 of 3 items passed

Every timing item passed. The slack check failed only on three pending rows
under which nothing fails any more (the bound on clk_core_out, its hold in
shift and the reset inputs' hold in shift), and the ir check only on its two
pending rows. Those five rows are removed. Worst slacks in ns from the
command's reports:

=====  ========  ========  ========  ========  ========  ========
mode   setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=====  ========  ========  ========  ========  ========  ========
fast   0.000971  0.199513  0.307855  0.020740  0.011439  0.005274
slow   0.608971  0.807513  0.915855  0.020740  0.011439  0.005274
shift  0.951574  1.055257  1.111900  0.020740  0.011439  0.005274
=====  ========  ========  ========  ========  ========  ========

The static drop with one feed point per rail on a 40 um grid was 2.16% on VDD
(15.1 mV) and 2.47% on VSS (17.3 mV), against 3%, with grid g3
(runs/grid.rst), which gave 2.17% and 2.47% on p2f's layout regridded. These
rest on the macros' abstract views and are estimates.

Slew missed on 19 to 22 pins in every mode and corner, worst 0.3456 ns at SS
on ``_092120_/C2`` against 0.32 ns. The two worst pins are on ``net6286``, a
net of 50 pins, which the ECO's repair with the extracted wires did not report.
Why was not traced.

DRC passed on the 59 windows that the deck ran on, and the routing check
passed, although the ECO's router had ended with 122 violations of its own.
Which of those the deck's windows covered was not checked. With the five
pending rows removed, slew is the one sign-off class that this layout still
misses. The command's power figure was 112.7 mW (an estimate on the macros'
abstract views), and its recorded figures are in runs/signoff.csv.

Own checks
----------

The chain's own checks start after the sign-off command. The same scripts of
commit b284394 were run by hand on the chain's final database and the
command's SPEF while the command ran, with their outputs kept apart. Figures
at SS unless named.

==============================  ==================================================  ======
check                           result                                              verdict
==============================  ==================================================  ======
insertion and skew, FAST        262.5 ps and 32.4 ps (SS), 179.8 ps and 27.0 ps     pass
                                (FF); derated, not judged: 275.6 ps, spread
                                70.6 ps (SS)
insertion and skew, SLOW        261.9 ps and 32.4 ps (SS), 179.8 ps and 27.0 ps     pass
                                (FF)
clk_core_out latency            97.7 ps (FAST, SS), 53.5 ps (FAST, FF), 97.1 ps     pass
                                (SLOW, SS), against 150 ps
interface with the tiles,       host input setup -43.7 ps; PHY output hold          fail
FAST                            +17.7 ps (SS); host and PHY output hold -24.5 ps
                                and -62.1 ps (FF)
interface with the tiles,       every group met at SS (PHY output hold +17.7 ps     fail
SLOW                            the least); host and PHY output hold -24.5 ps
                                and -62.1 ps (FF)
utilization                     52.3% (cells, taps and macros over the core)        n/a
SLVT share                      15.8% of 81,237 cells                               pass
four-state reset run            no control output unknown                           pass
scan shift run                  17 chains shift and capture (1,517 s)               pass
switch run, case switch         longest switch 9.371 ns, narrowest phase 0.625 ns   pass
switch run, case resets         longest switch 9.070 ns                             pass
switch run, case reset_switch   both gates open at 728.065 ns (``clk_core_out       fail
                                falls without clk_a after a rise from clk_a``)
==============================  ==================================================  ======

The tile check's host input setup is what the flow's new host budget of 620 ps
(commit 8e58ea3) addresses. This build predates it. Case reset_switch fails
on this build's switch as it did on the RTL of this build: a core reset inside
a switch opens both gates, which is design review S6. The token switch, which
no layout has yet, passes the same case on its RTL and synthesized netlist.
The switch run with the layout's delays at SS (case switch) passed: longest
switch 10.454 ns, narrowest phase 0.656 ns high and 0.594 ns low at
``clk_core_out``, 2,477 s. The run at FF was not made.

Pictures
--------

clean-build_tree_layout.png and clean-build_tree_congestion.png show the tree
stage's database and its global route (``make pictures``), and
clean-build_routed.png the final database (scripts/layout_images.tcl with
``ROUTED=1``).
