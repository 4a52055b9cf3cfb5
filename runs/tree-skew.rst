Clock tree skew
===============

These runs changed how insertion delay and skew are measured and then rebuilt
the core clock tree so that every flop sits one leaf driver below the tree.
Trials t1 to t5 built the tree alone on the placement of variant p2
(``3_place.odb``, frozen RTL and outline), three threads each, with
``PCX_TREE_ONLY=1``: the tree is the one the full step builds, but hold repair
was skipped. Run t6 was the full tree step with hold repair. Every figure is
from ``scripts/clock_insertion.tcl``, one corner a session, on ``4_1_tree.odb``
with placement parasitics, so the tree figures are estimates. Figures that
involve the queue macros rest on their abstract views and are estimates too.

The measure
-----------

The check used to judge the latest late arrival against the earliest early
arrival with the 5% OCV derate on both, which put about 35 ps of derate into
the skew at SS. The derate belongs to the timing checks. The check now judges
the arrivals of the late analysis without derate, at one corner, and prints
the derated spread beside them, marked as not judged.

It also counted the port and the switch twice. The timer's clock arrivals
already start at the source port, as the expanded clock path of a launch flop
shows (t2, SS, no derate)::

     0.00    0.00   clock source latency
    10.41   10.41 ^ clk_a (in)
    15.32   25.73 ^ u_clock_switch.u_gate_a/GCLK (ICGx1_ASAP7_75t_SL)
    34.25   59.98 ^ u_clock_switch.u_merge/Y (OR3x4_ASAP7_75t_SL)
    ...
     6.97  279.62 ^ g_ingress[6].u_ingress.skid_entry[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The timer's latency report on the same database lists that arrival as
network latency and adds the switch part again::

    55.80   59.98 source latency
            279.62 network latency g_ingress[6].u_ingress.skid_entry[20]$_DFF_P_/CLK
    286.66  339.60 latency

The script had added the same source latency to each arrival, so its
insertion figures were 55 to 64 ps high at SS and 29 to 34 ps high at FF. It
now takes the arrival as it stands and fails if the arrival at the switch
output differs from the timer's source latency by more than 0.5 ps. It also
measures the latency of ``clk_core_out`` at its port against 150 ps.

On the routed variant p2f, with the SPEF of its sign-off run:

============  ================================  ================================
mode, corner  before (derated, counted twice)   now (no derate), derated spread
============  ================================  ================================
FAST, SS      348.0 / 116.4 ps                  279.6 / 71.5 ps, 107.5 ps
SLOW, SS      348.5 / 115.3 ps                  279.8 / 71.5 ps, 107.0 ps
FAST, FF      233.1 / 85.0 ps                   194.4 / 56.8 ps, 80.4 ps
SLOW, FF      234.0 / 84.2 ps                   194.8 / 56.8 ps, 80.0 ps
============  ================================  ================================

Figures are insertion / skew within ``clk_core``. The latency of
``clk_core_out`` on p2f is 95.1 ps (FAST) and 95.3 ps (SLOW) at SS, 52.0 and
52.5 ps at FF.

The check was seen to fail on three bad inputs (FAST at SS):

* the t5 tree with the constraints of commit b4e0ed1, where ``clk_core_out``
  is no clock:
  ``clock_insertion: FAIL no latency of clk_core_out at slow``, exit status 1;
* the t5 tree with the present constraints and ``set_clock_latency -source
  50`` on clk_a:
  ``clk_core_out latency  156.6 ps  FAIL``, insertion 324.6 ps, exit status 1;
* the placed database of p2, which has no tree: ``clk_core insertion 10887.2
  ps skew 8798.8 ps FAIL`` and ``clk_core_out latency 2720.6 ps FAIL``, exit
  status 1.

Cause
-----

On the tree of p2 (rebuilt as t1) a clock gate hangs on a leaf net, so its
flops arrive one gate delay after the free flops on the same leaf. Late
arrivals at SS without derate:

=====================================  ===============
sinks                                  arrival at SS
=====================================  ===============
t1, earliest (a free flop)             231 ps
t1, latest (a gated flop)              296 ps
t2, behind cluster buffers             245 to 273 ps
t2, behind clock gates                 248 to 280 ps
t2, behind macro buffers               261 to 275 ps
=====================================  ===============

Fix
---

Every flop and macro clock pin now gets a leaf driver: its clock gate, a
cluster buffer for up to 16 free flops, or a buffer for the macro. The
builder sees a proxy flop at each driver's place and balances the drivers'
inputs, and each driver takes its proxy's leaf net after the build
(``flow/cts_pre.tcl``, ``flow/cts_post.tcl``). A gated flop and a free flop
then pass the same number of stages. The trials tuned the drivers:

=====  ==================================================================
run    tree
=====  ==================================================================
t1     the tree of p2 (gates on their proxies' leaf nets, 240 clones)
t2     leaf drivers for gates, free flops (BUFx4f, 16 within 24 um) and
       macros (one BUFx16f each), every gate of more than 16 flops cloned
       (271 clones), 1,414 sinks for the builder, 118 leaf buffers
t3     as t2, builder clusters of 30 within 60 um: 48 leaf buffers, one
       level fewer
t4     as t2, gates with flops over more than 24 um also cloned (422
       clones), cluster buffers BUFx2, BUFx3 or BUFx4f by group size
t5     as t4, groups of four flops or fewer left whole (396 clones, 237
       clusters), a BUFx16f for each macro clock pin: 1,546 sinks, 130 leaf
       buffers
=====  ==================================================================

Insertion and skew within ``clk_core`` without derate, the figures that are
judged (limits 350 ps and 80 ps):

=====  ==============  ==============  ==============  ==============
run    FAST, SS        SLOW, SS        FAST, FF        SLOW, FF
=====  ==============  ==============  ==============  ==============
t1     295.9 / 64.6    295.9 / 64.6    200.0 / 47.2    200.3 / 47.2
t2     279.6 / 34.6    279.7 / 34.6    186.3 / 23.6    186.6 / 23.6
t3     286.8 / 46.0    286.9 / 46.0    197.4 / 40.7    197.7 / 40.7
t4     276.4 / 30.1    276.5 / 30.1    186.3 / 23.1    186.6 / 23.1
t5     274.6 / 27.9    274.6 / 27.9    184.6 / 22.1    184.9 / 22.1
=====  ==============  ==============  ==============  ==============

The same with the 5% derate (latest late arrival / spread against the
earliest early arrival), printed and not judged:

=====  ==============  ==============  ==============  ==============
run    FAST, SS        SLOW, SS        FAST, FF        SLOW, FF
=====  ==============  ==============  ==============  ==============
t1     310.7 / 103.2   310.7 / 102.6   210.0 / 72.0    210.4 / 71.6
t2     293.6 / 74.3    293.7 / 73.7    195.6 / 49.4    195.9 / 49.0
t3     301.1 / 87.9    301.2 / 87.3    207.3 / 68.5    207.6 / 68.1
t4     290.3 / 70.2    290.4 / 69.6    195.6 / 49.4    195.9 / 48.9
t5     288.3 / 67.6    288.4 / 67.0    193.8 / 47.7    194.2 / 47.3
=====  ==============  ==============  ==============  ==============

The latency of ``clk_core_out`` was 106.6 to 107.9 ps at SS and 58.1 to
58.9 ps at FF in every trial, against 150 ps.

Fewer, larger builder clusters (t3) saved one buffer level but made the leaf
nets slow enough to lose 7 ps of insertion and 11 ps of skew. On t5 the leaf
buffers' outputs spread over 16 ps (their inputs over 11 ps, their fanout
from 6 to 22) and the leaf drivers add 19 to 36 ps. The builder's own
spread is now about half of the skew.

Result
------

The tree of t5 is the one left in the flow. At SS it reaches the latest pin in
275 ps with 28 ps of skew, a margin of 75 ps and 52 ps, and at FF in 185 ps
with 22 ps. The tree of p2 grew 7 ps of skew and lost 16 ps of insertion
between the estimate and the routed design with the sign-off SPEF (t1 against
p2f), so the margins should hold after routing. Under the new measure the
routed p2f itself meets both limits, by 70 ps and 8.5 ps at SS.

Full tree step
--------------

Run t6 was the full tree step of the t5 tree with hold repair, on three
threads. It took 51.6 minutes, 2,799 s of them in repair::

    [INFO RSZ-0046] Found 12361 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10159 hold buffers.

Repair left the tree as it was: ``4_cts.odb`` gives the same insertion and
skew as ``4_1_tree.odb`` to 0.1 ps in every mode and corner. Against the tree
step of p2, timed now with ``scripts/report_timing.tcl`` and the present
constraints (placement parasitics):

=================================  ==================  ==================
item                               p2                  t6
=================================  ==================  ==================
hold WNS before repair (margin     -42.0 ps            -28.6 ps
20 ps)
hold buffers                       13,736              10,159
setup WNS, FAST at SS              +34.5 ps            +36.0 ps
hold WNS, FAST at FF               +7.4 ps             +10.4 ps
setup WNS, SLOW at SS              not run             +644.0 ps
=================================  ==================  ==================

p2 repaired against the constraints of its day, in which ``clk_core_out``
was timed as data, so its repair figures are not strictly comparable.

Not checked
-----------

* No tree of this kind has been routed, extracted or signed off. All trial
  figures are placement estimates.
* The 156 more gate clones than p2 load the gate enables. Their setup was
  timed only in t6 with placement parasitics, where the worst setup path of
  FAST at SS is a host input (+36.0 ps), so every enable path has at least
  that.
* Scan shift, where clk_scan drives the same tree, was not measured.
  ``clock_insertion.tcl`` judges FAST and SLOW only. Run in mode shift on t1
  and t5 alike, it reports the 11,909 gated flops as seeing no clock, which
  was not traced.
* The ``insertion`` target of the Makefile was not used, because the trial
  variants have no stage stamps. The script was run by hand with the same
  variables, one mode and corner a session.
* The trials used p2's placement of the frozen netlist. The working tree
  holds a change to ``rtl/pcx_clock_switch.sv`` that none of them saw.
