Trial clock tree on the current outline
=======================================

This run built the clock tree on the detailed placement of the WINDOW 8 RTL
(77,806 cells, outline 203.526 x 127.440 um), with the switch fixed at the west
middle and the forward buffer taken off the core clock net during the build. It
stopped before timing repair (``PCX_TREE_ONLY=1``), because the tree itself
was to be judged. The queue macros were hung on the leaf nets of their nearest
flops after the build. Figures that involve the macros rest on their abstract
views and are estimates.

Measurement
-----------

The insertion script first took each sink's arrival from the switch output,
where clk_core is generated, and so left out the path from the source port
through the switch. The figures of the earlier trial (trial-window8.rst) were
made that way and are about 150 ps low at SS. The script now adds the timer's
source latency of clk_core, and each corner is timed in a session of its own,
because with two corners loaded the generated clock's latencies mixed. The
timer's own report on the same database agrees::

    144.375 165.947 source latency
    379.716         network latency u_config.channel_mask[109]$_SDFF_PP0_/CLK
            580.328 network latency g_channel[13].u_channel.u_queue.u_macro/rclk
    524.091 746.275 latency

Results
-------

``scripts/clock_insertion.tcl`` on the tree, from clk_a in FAST and clk_b in
SLOW:

=====  ======  =========  ======  =====================  ==================
mode   corner  insertion  skew    source latency         limit
=====  ======  =========  ======  =====================  ==================
fast   SS      746 ps     222 ps  144 to 166 ps          350 ps / 80 ps
fast   FF      442 ps     139 ps  76 to 87 ps            350 ps / 80 ps
slow   SS      747 ps     221 ps  145 to 166 ps          350 ps / 80 ps
slow   FF      443 ps     138 ps  77 to 88 ps            350 ps / 80 ps
=====  ======  =========  ======  =====================  ==================

clk_ring reaches its flops in 193 ps with 44 ps of skew at SS. A second build
with ``-no_insertion_delay`` gave 696 ps and 220 ps at SS in FAST, and one with
``-delay_buffer_derate 0`` built the same tree as the first.

Cause
-----

The latencies by group of flops (SS, network part only) show three causes:

=====================================  ==============
group                                  network latency
=====================================  ==============
ungated control flops                  380 to 420 ps
scheduler, gated by entry and timer    467 to 525 ps
crossbar lanes and ingress entries     467 to 509 ps
applied settings in the ring block     497 to 537 ps
macro clock pins on leaf nets          up to 580 ps
=====================================  ==============

* The tree builder balanced the 882 clock gates with 79 delay buffers at the
  root, which raise every sink by about 110 ps, and the gated branches still
  arrive 80 to 140 ps after the free ones.
* The OR3x1 merge gate drove the root buffer with a 104 ps slew, which cost
  about 40 ps in the gate and 68 ps in the root buffer. The tree builder also
  put two buffers on the 3-sink clk_a net ahead of the switch.
* Each macro adds 50 fF of clock pin load to the leaf net it is hung on, which
  made the macros the latest sinks.

Fix
---

Three changes followed:

* The merge gate is OR3x4 (RTL).
* Each macro gets its own clock buffer beside its anchor flop's leaf buffer,
  driven from the leaf's input net (``flow/cts_post.tcl``).
* The insertion script counts from the source port and times one corner a
  session.

The clock gates remain the main cause. The tree needs gated branches that
arrive with the free ones without delay buffers at the root, for example by
placing the gates of a channel near the top of its column and building its
tree below them, and this is the work of the first full pass.

Second tree
-----------

The same flow from a clean clone of commit 15c3f3c (OR3x4 merge gate, a clock
buffer per macro, the corrected script) built the tree again on its own
placement. The tree builder still inserted 70 delay buffers for the clock gates:

=====  ======  =========  ======  ===============  ==================
mode   corner  insertion  skew    source latency   limit
=====  ======  =========  ======  ===============  ==================
fast   SS      601 ps     179 ps  93 to 107 ps     350 ps / 80 ps
fast   FF      376 ps     115 ps  53 to 61 ps      350 ps / 80 ps
slow   SS      602 ps     177 ps  93 to 107 ps     350 ps / 80 ps
slow   FF      376 ps     114 ps  54 to 61 ps      350 ps / 80 ps
=====  ======  =========  ======  ===============  ==================

The merge gate took about 55 ps off the source latency. The latest sink is
still a macro clock pin (channel 0) and the earliest the clock select register,
so the macro buffers did not bring the macros in line, and the gated branches
remain the main cause. Both limits are still missed.

Global route
------------

A global route of this database in a session of its own (M2 to M7 for signals,
M4 to M7 for the clock, 0.25 layer adjustment) had no overflow::

    M2              624570        263579           42.20%             0 /  0 /  0
    M3              888449        298998           33.65%             0 /  0 /  0
    Total          3796958        877234           23.10%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 658209 um

The congestion picture (tree-window8_congestion.png) is hottest over the macros,
whose obstructions cover M1 to M4, and its colours are relative to the most
used cell, not overflow. The layout picture (tree-window8_layout.png) shows
placement density, with the macro rows near the south edge.
