Trial placement and clock tree at WINDOW 8
==========================================

This run sized the outline and tried the first clock tree. It used the RTL as
it stood before freeze, WINDOW 8, the flow constraints and the flow settings of
this repository, on 8 threads. Figures that involve the queue macros rest on
the platform's abstract register file and are estimates.

Size
----

Trial synthesis gave well over the planned 48,000 cells at every window
depth, so WINDOW 8 was taken as the nearest and the outline was derived from
its netlist (``make outline``).

======  =================  ==============  =================  ==============
WINDOW  cells, first RTL   flops, first    cells, later RTL   flops, later
======  =================  ==============  =================  ==============
8       98,388             19,600          77,806             14,336
12      113,574            22,096          87,772             15,616
16      134,813            25,616          100,314            17,408
======  =================  ==============  =================  ==============

Cell area with the macros' Liberty area at WINDOW 8 was 14,621 um2 on the
first RTL and 11,648 um2 on the later one. The rest of this record is the run
on the first RTL.

ABC's area script at WINDOW 8 gave 97,322 cells, so the count is not a mapping
effect. About 10,800 of the cells are inverters behind the flops, because the
kit's flops drive only QN. The overflow FIFOs hold 7,200 of the flops.

The outline counts every flop as SDFHx1 (14,732 um2), adds 8% for repair
(1,179 um2), one BUFx2 for every 4 flops and 5 for every macro input as hold
buffers (707 um2), taps (111 um2) and the macros (1,634 um2), and divides by
0.53. The core is 235.494 x 147.420 um.

Placement
---------

Global placement took 11 minutes. Timing-driven placement removed 6,963 of the
netlist's buffers and repair added 3,201, so the placed design came out at
47.4% (97,306 cells, 4,983 taps, 16 macros) against the 53% that the outline
allows for. SLVT cells are 15.2% of the total.

Repair therefore adds no net area up to detailed placement (the placed cells
are 99.5% of the scan netlist), and the outline script no longer allows 8% for
it. Later RTL at WINDOW 8 synthesizes to 77,806 cells and 14,336 flops, and
the outline in the flow settings was derived again from that netlist:

=============================  ==================  ==================
item                           trial netlist       current netlist
=============================  ==================  ==================
cells with scan flops          14,732 um2          11,375 um2
repair allowance               8%, 1,179 um2       0
hold buffers                   9,700, 707 um2      8,384, 611 um2
taps and macros                1,745 um2           1,730 um2
core at 53%                    235.494 x 147.420   203.526 x 127.440
=============================  ==================  ==================

Before the clock tree the placed design should then read 53% less the hold
allowance, 50.6%.

With ideal clocks at SS every functional path met timing::

    fast  host7_data[21] -> g_ingress[7].head_channel[14]         +6.6 ps
    fast  bank_free_q[15] -> g_bank[10].timer_q[4] (pick loop)  +240.9 ps
    fast  u_core_reset_sync.held -> host5_ready                 +162.7 ps
    fast  u_core_reset_sync.held -> phy14_cmd[0]                +133.3 ps
    slow  host7_data[21] -> g_ingress[7].head_channel[14]       +614.6 ps

Clock tree
----------

The first tree failed both clock limits. Measured with the first version of
``scripts/clock_insertion.tcl`` on the tree before repair, which counted from
the switch output and so left out about 150 ps of source latency at SS (see
tree-window8.rst):

=====  ======  =========  =======  =========
mode   corner  insertion  skew     limit
=====  ======  =========  =======  =========
fast   SS      564 ps     256 ps   350 / 80
fast   FF      443 ps     212 ps   350 / 80
slow   SS      569 ps     258 ps   350 / 80
slow   FF      448 ps     214 ps   350 / 80
=====  ======  =========  =======  =========

The clock path to the earliest flop shows where the time went::

    clk_a (in)                          5.2
    clkbuf_0_clk_a, clkbuf_1_0__f_clk_a 44.6
    u_clock_switch.u_gate_a/GCLK       100.0   cap 21.7 fF, slew 236 ps
    u_clock_switch.u_merge/Y            44.8
    delaybuf_77 .. delaybuf_81         109.8
    clkbuf_regs_2 .. clkbuf_leaf_67    190.6
    u_core_reset_sync.held/CLK         515.4

The merge gate had been moved from the clock pins to the middle of the block
(119.9, 68.9 um), so the SLVT clock gate drove a 117 um wire. Timing-driven
placement had also removed the forward buffer, which left clk_core_out on the
root net. The floorplan now fixes every switch cell at the west middle and
marks it dont_touch. The tree builder then balanced the 882 clock gates,
which it treats as macros, against the register tree with 82 delay buffers,
five of them in series at the root. Flops alone spread from 438 to 543 ps and
the macros, hung on leaf nets, reach 564 ps.

After setup repair only clk_core_out failed (-244 ps). Hold repair started
from 18,118 failing endpoints (TNS -70 ns), mostly scan hops between flops on
different gated branches, and had inserted 1,338 buffers when the run was
stopped, because the switch fix had to go into the next run.

Global route
------------

A global route of the tree database in a session of its own, with the flow's
layer adjustment of 0.25 on M2 to M7, had no overflow::

    Total          5091564       1119122           21.98%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 835167 um

The congestion picture (trial-window8_congestion.png) is hottest over the
macros, whose obstructions cover M1 to M4, and in the middle of the south half
above them. The north band, which the plan sized for the crossbar's
horizontal wires, is no more crowded than the rest, so no placement region was
added for it.

Not checked
-----------

No run reached detailed routing, so DRC and IR drop are not known. The shift
mode was not timed here. The hold repair was stopped before it finished.
