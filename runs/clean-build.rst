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
sign-off ECO            see below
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

The sign-off command ran on the final database of the chain (commit b284394).
The checks that had ended when this record was written::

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

Every timing item passed. The slack check failed only on three pending rows
under which nothing fails any more (the bound on clk_core_out, its hold in
shift and the reset inputs' hold in shift), and those rows are removed. Worst
slacks in ns from the command's reports:

=====  ========  ========  ========  ========  ========  ========
mode   setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=====  ========  ========  ========  ========  ========  ========
fast   0.000971  0.199513  0.307855  0.020740  0.011439  0.005274
slow   0.608971  0.807513  0.915855  0.020740  0.011439  0.005274
shift  0.951574  1.055257  1.111900  0.020740  0.011439  0.005274
=====  ========  ========  ========  ========  ========  ========

Slew missed on 19 to 22 pins in every mode and corner, worst 0.3456 ns at SS
on ``_092120_/C2`` against 0.32 ns. The two worst pins are on ``net6286``, a
net of 50 pins, which the ECO's repair with the extracted wires did not report.
Why was not traced. The checks that were still running (drc, routing, ir,
power, clocks, sdc, constrained, exceptions, gatesim, rtl, mutants and the
rest) and the own checks are not in this record.

Pictures
--------

clean-build_tree_layout.png and clean-build_tree_congestion.png show the tree
stage's database and its global route (``make pictures``).
