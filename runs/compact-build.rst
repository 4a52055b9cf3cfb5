Compact build
=============

This run is the first build of the compact variant, release 1.0's netlist in
a die of 188.190 x 119.340 um at 65% starting utilization, from an empty
build folder on 12 threads: ``make cts``, ``make grt`` and ``make route``
with ``FLOW_VARIANT=compact``, each read before the next started, then
``make signoff FLOW_VARIANT=compact``, which ran the extraction, the
sign-off ECO, the ECO check, the final report and GDS, the sign-off command
and the own checks. The stage inputs are those of commit 17e6e07 and every
later commit, whose stage hashes are equal. Figures that involve the queue
macros rest on their abstract views and are estimates.

Release 1.0's figures in the tables come from its token-switch build
(runs/token-build.rst), and the tree and congestion figures of the same stage
from release 1.0's stages rebuilt at commit 2aa3128 up to the clock tree, with
stage hashes equal to the release's and the same 3,528 hold buffers.

Stages
------

Times are wall-clock on 12 threads, from the stage logs.

======================  =======  ======================================================
stage                   time     figures
======================  =======  ======================================================
synthesis               2 min    77,790 cells, netlist identical to the base
                                 variant's byte for byte
floorplan, placement    6 min    placed utilization 61.9% against 62.1% (65% less the
                                 2.9 points of hold buffers still to come)
clock tree and repair   4 min    1,500 leaf drivers; 1,824 hold endpoints, 3,499 hold
                                 buffers (release 1.0: 1,796 and 3,528), hold met
                                 within its 10 ps margin (release 1.0 left 5.6 ps)
global route            6.5 min  0 overflow, 28.4% of the tracks; setup WNS from
                                 -64.6 to +0.16 ps, 178 more hold buffers (3,677)
detailed route          46 min   42,230, 8,675, 7,129, 346, 4 and 0 violations in six
                                 iterations; 490,269 um of wire, 966,006 vias
extraction              1 min
sign-off ECO            21 min   see below
ECO check               1.5 min  0 slew and 0 capacitance violations at SS and FF
final report, GDS       3.5 min
sign-off command        19 min   SIGNOFF FAIL on ir (VSS 4.66%) and record
own checks                       see below
======================  =======  ======================================================

Global route by layer, in the flow's own global route with timing repair:

=====  ============  ============
layer  compact       release 1.0
=====  ============  ============
M2     51.6%         45.6%
M3     43.2%         37.4%
M4     29.3%         not recorded
M5     14.8%         11.4%
M6     11.8%         not recorded
M7     0.75%         0.5%
all    28.4%         24.3%
=====  ============  ============

Congestion by region
--------------------

The lost height comes out of the channel columns, so congestion was read by
region on the clock tree database of each outline, with the picture script's
own global route (``make pictures``, M2 to M7 at an adjustment of 0.25) and
its map summed over four bands. Neither outline has a cell over 100%:

================  ================  ================  =================
region            compact, mean     release 1.0,      cells over 100%
                                    mean              (both)
================  ================  ================  =================
south band        56.5%             55.7%             0
macro rows        69.2%             66.3%             0
channel columns   67.4%             63.5%             0
north band        59.5%             54.4%             0
================  ================  ================  =================

The densest cells lie just above the upper macro row in the middle of the
block, where the channel columns meet the macros, as in release 1.0
(compact-build_tree_congestion.png beside token-build_tree_congestion.png).
The columns gained 3.9 points and the north band 5.1, which stay well inside
what the router cleared in six iterations.

Timing before routing
---------------------

=========================================  ==========  =============
figure                                     compact     release 1.0
=========================================  ==========  =============
placed, FAST at SS, worst core path (host  +64.1 ps    +49.9 ps
input to the ingress buffer)
global route, setup WNS before repair      -64.6 ps    -73.1 ps
global route, setup WNS after repair       +0.16 ps    +0.011 ps
tree, insertion at SS (FAST), placement    290.1 ps    299.7 ps
parasitics
tree, skew within clk_core at SS           36.8 ps     40.2 ps
tree, ``clk_core_out`` latency at SS       117.2 ps    118.5 ps
=========================================  ==========  =============

Release 1.0's placed figure comes from the clean clone in
runs/place-window8.rst, its global route figures from runs/token-build.rst and
its tree figures from the rebuild at commit 2aa3128. The worst endpoint
before the repair at global route was a scheduler's
registered bank-free flag (``g_channel[11]...bank_free_q[3]``), the pick loop,
and after it a host input into an ingress buffer
(``g_ingress[5].u_ingress.head_channel[12]``). The flow's slacks include the
tiles' 25 ps tolerance on every host and PHY port.

The ECO
-------

::

    eco_signoff: before            worst slack max -2.74 ps, min +0.25 ps
    eco_signoff: 0 ports buffered
    eco_signoff: 0 nets over a limit with their routed wires, 0 buffers inserted
    [INFO RSZ-0032] Inserted 12 hold buffers.
    eco_signoff: after repair      worst slack max +2.71 ps, min +5.02 ps
    eco_signoff: 82417 nets, 20 wires removed, 18 instances added
    [INFO DRT-0199]   Number of violations = 345.   (then 25, 17 and 0)
    eco_signoff: the router left 0 violations on 0 nets

Sign-off
--------

The command ended::

    FAIL  ir           1 of 2 items passed, 620 s
            fail drop/VSS: 4.655 % (at most 3), 32.6 mV at g_channel[8].u_channel.u_queue.u_macro (101.536, 18.048)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for adour_pcx-compact: run once with --record, and commit it
    SIGNOFF FAIL adour_pcx-compact (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: setup and hold in FAST, SLOW and shift at SS, TT and
FF, pulse width, slew, capacitance, clocks, DRC on 258 rules, LVS, routing,
power and the goals, the die area among them (22,459 um2 against 22,459.3).

Figures by class against release 1.0, from each build's own sign-off run
and own checks (the compact drop with the feed points at the compact
offset):

==================================  ==============  ==============
figure                              release 1.0     compact
==================================  ==============  ==============
die area                            27,421 um2      22,459 um2
utilization, routed                 52.5%           64.2%
cells placed                        81,599          81,238
wire length                         519,754 um      490,306 um
setup, FAST, SS                     +29.0 ps        +24.6 ps
setup, SLOW, SS                     +29.7 ps        +29.4 ps
setup, shift, SS                    +120.6 ps       +114.8 ps
hold, worst (FF)                    +5.0 ps         +5.8 ps
hold, shift, FF                     +4.3 ps         +5.8 ps
worst slew at SS                    0.315 ns        0.309 ns
worst capacitance                   15.6 fF         18.7 fF
port-register skew, SS              13.4 ps         17.6 ps
insertion, FAST, SS                 270.6 ps        267.1 ps
skew within clk_core, SS            36.7 ps         36.3 ps
``clk_core_out`` latency, FAST, SS  100.0 ps        98.3 ps
static drop, VDD                    2.15%           2.12%
static drop, VSS                    2.47%           2.63%
power at TT                         112.9 mW        112.5 mW
SLVT share                          16.4%           16.4%
interface, least slack              +2.0 ps         +4.2 ps
==================================  ==============  ==============

Worst slacks in ns from the command's report:

=====  ========  ========  ========  ========  ========  ========  ===========
mode   setup SS  setup TT  setup FF  hold SS   hold TT   hold FF   pulse width
                                                                   SS, TT, FF
=====  ========  ========  ========  ========  ========  ========  ===========
fast   0.024581  0.10274   0.14535   0.025246  0.012626  0.005769  0.5362,
                                                                   0.55732,
                                                                   0.57152
slow   0.029387  0.10297   0.14545   0.025246  0.012626  0.005769  0.58553,
                                                                   0.59773,
                                                                   0.60435
shift  0.11477   0.16057   0.18578   0.025246  0.012626  0.005769  0.58553,
                                                                   0.59773,
                                                                   0.60435
=====  ========  ========  ========  ========  ========  ========  ===========

======================  ==============================================================
path                    ends
======================  ==============================================================
setup, FAST, SS         ``host1_data[25]`` to ``g_ingress[1].u_ingress.head_channel[9]``
setup, SLOW, SS         ``u_config.clock_select`` to ``u_clock_switch.u_select_sync_a.meta``
                        (a crossing bounded at 250 ps)
hold, every mode, FF    ``g_channel[3]...head_q[3]`` to a scheduler flop's SI (a scan
                        link)
pulse width, FAST, SS   the clock pin of ``g_channel[8]...bank_free_q[9]``
======================  ==============================================================

Other figures: slew 0.3094 ns of 0.32 ns at SS, capacitance 18.7 fF of
23.0 fF at FF, port-register skew 17.6 ps at SS against 62.5 ps, clock pin
slew 32.6 ps at TT against 60 ps, power 112.5 mW at TT on the workload test.

Static drop and the feed points
-------------------------------

VDD dropped 2.12%, within the limit, and VSS 4.66%. The worst VSS points lay
at the lower macro row in the middle of the block, and every VSS point was
worse than its VDD twin, well away from the macros too. The estimate of
scripts/ir_estimate.tcl on the clock tree database, which solves the grid at
the timer's default activity, showed the same: VSS's least drop near a feed
point was 2.7 mV against VDD's 0.75 mV, so the loss lay at the feed points
themselves, not in the lower layers.

A feed point of the sign-off model is a 1.5 um square on its M9 strap. The
VSS feed points at 29.67, 69.67 and 109.67 um spanned 28.92 to 30.42 um and
so on, while the VSS M8 straps run at 27.41 to 28.91 and 32.41 to 33.91 um:
each missed its M8 strap by 0.01 um, and its whole current ran along M9 to
the nearest M8 crossing. The VDD points overlapped their M8 straps by 0.5 um.
In release 1.0 the VSS points overlapped their straps by about 1 um and the
VDD points missed theirs by 0.47 um. Its drops (2.15% on VDD, 2.47% on VSS)
were not measured at other row heights, so how much that cost there is not
known.

The two rails' M8 straps lie 2.5 um apart on a 5 um pitch each, while the bump
rows lie 20 um apart, so the rails cannot both be centred on their straps.
Both overlap them when the first VDD row lies between 11.66 and 12.16 um.
Each row height was tried on the routed database with the command's power and
ir checks (``--only power,ir`` in a folder of its own) and feed points from
scripts/power_sources.tcl:

=================  ===================================  =======  =======
first VDD row      feed points                          VDD      VSS
=================  ===================================  =======  =======
9.67 um            VDD overlaps its straps, VSS 0.01    2.12%    4.66%
                   um off
8.16 um            VSS centred, VDD 1.0 um off          3.33%    2.26%
28.16 um           VSS centred, VDD 1.0 um off, rows    3.99%    1.94%
                   swapped round the macros
12.41 um           VSS overlaps by 0.75 um, VDD 0.25    3.27%    2.57%
                   um off
11.91 um           both overlap by 0.25 um              2.12%    2.63%
=================  ===================================  =======  =======

11.91 um went into the Makefile and signoff/adour_pcx_compact.power.toml
(commit 7d0c93a). The drop rests on the abstract macros' power and is an
estimate. It also shows how much the model's point feed counts: a bump placed
0.25 um further off its straps in y adds a point or more to its rail's drop,
so the integration notes state the offset and that tolerance.

Before routing, the estimate also tried the lower layers on the clock tree
database with the grid built again from changed copies of flow/pdn.tcl (VSS,
with the rails' rows swapped round the macros; the estimate reads about a
third of the command's drop):

=====================================================  =========
grid                                                   VSS
=====================================================  =========
flow/pdn.tcl                                           8.73 mV
M5 over the macros every 0.675 um instead of 1.35      8.46 mV
M6 0.576 um wide instead of 0.288                      8.96 mV
M7 1.088 um wide instead of 0.544                      8.15 mV
M7 2.0 um wide                                         7.65 mV
M7 1.088 um wide and M5 over the macros every 0.675    7.84 mV
=====================================================  =========

No lower layer moved the drop by more than an eighth, and M8 and M9 are at
their densest, so the grid stayed as in release 1.0 and the feed points were
fixed where the loss was.

Own checks
----------

The own checks ran after the command on the final database and the command's
SPEF (``make signoff``), all at once on 4 jobs.

==============================  ==================================================  ======
check                           result                                              verdict
==============================  ==================================================  ======
insertion and skew, FAST        267.1 ps and 36.3 ps (SS), 213.4 and 34.2 ps        pass
                                (TT), 186.4 and 33.9 ps (FF)
insertion and skew, SLOW        268.8 ps and 36.3 ps (SS), 214.6 and 34.2 ps        pass
                                (TT), 187.6 and 33.9 ps (FF)
clk_core_out latency            98.3, 69.4 and 53.6 ps (FAST), 100.0, 70.6 and      pass
                                54.7 ps (SLOW) at SS, TT and FF, against 150 ps
interface with the tiles        every group at -25 and +25 ps in FAST and SLOW at   pass
                                SS, TT and FF, least +4.2 ps
utilization                     64.2% routed (cells, taps and macros over the       n/a
                                core)
SLVT share                      16.4% of 81,238 cells                               pass
four-state reset run            no control output unknown, first clean              pass
                                ``clk_core_out`` edge at 14.375 ns
scan shift run                  17 chains shift and capture, 0 unknown response     pass
                                bits
switch run, case switch         longest switch 9.381 ns, narrowest phase 0.625 ns   pass
switch run, case resets         longest switch 8.876 ns                             pass
switch run, case reset_switch   18 core resets inside switches, longest switch      pass
                                9.296 ns
switch runs with the layout's   all three cases at SS and FF (table below)          pass
delays
==============================  ==================================================  ======

The chain ended ``signoff: FAIL in signoff-command``, on the drop and the
record alone.

``make final-switch-sdf`` ran the three cases at SS (late values) and FF
(early values) with the delays of the switch's cells and the clock port
buffers, from the command's SPEF:

============  ======  ======  ===========================================================
case          corner  result  figures
============  ======  ======  ===========================================================
switch        SS      PASS    longest switch 10.631 ns as counted, narrowest phase
                              0.657 ns high and 0.593 ns low
switch        FF      PASS    9.405 ns, 0.640 and 0.610 ns
resets        SS      PASS    9.066 ns
resets        FF      PASS    8.880 ns
reset_switch  SS      PASS    9.326 ns, 18 core resets inside switches
reset_switch  FF      PASS    9.234 ns
============  ======  ======  ===========================================================

Every gate pulse was 0.625 to 0.627 ns on clk_a and 0.938 to 0.939 ns on
clk_b, and the gate outputs were never high together.

The interface check's worst slacks in ps, in FAST (SLOW has more setup slack
and the same hold slack), with the tiles' tree at this build's own targets
(143.5, 119.9 and 108.6 ps at SS, TT and FF):

======  ======  =====  ===========  ============  ==========  ===========
corner  offset  check  host inputs  host outputs  PHY inputs  PHY outputs
======  ======  =====  ===========  ============  ==========  ===========
SS      -25     setup  56.7         133.6         546.2       192.1
SS      -25     hold   56.3         129.6         64.9        101.2
SS      +25     setup  4.2          181.1         493.7       239.6
SS      +25     hold   103.8        77.1          112.4       48.7
TT      -25     setup  247.7        276.6         637.0       334.3
TT      -25     hold   29.6         95.0          33.8        73.8
TT      +25     setup  195.2        324.1         584.5       381.8
TT      +25     hold   77.1         42.5          81.3        21.3
FF      -25     setup  347.4        351.4         680.2       406.4
FF      -25     hold   11.7         73.5          13.2        57.0
FF      +25     setup  294.9        398.9         627.7       453.9
FF      +25     hold   59.2         21.0          60.7        4.5
======  ======  =====  ===========  ============  ==========  ===========

Record and release runs
-----------------------

With the feed points at the compact offset (commit 7d0c93a) the command ran
twice more on the same database, each in a folder of its own::

    signoff run signoff/adour_pcx_compact.toml --record --out build/signoff/compact_record
    SIGNOFF PASS adour_pcx-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/adour_pcx_compact.toml -D variant=compact --release --out build/release/v1.1
    SIGNOFF PASS adour_pcx-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first wrote the variant's rows into runs/signoff.csv (commit 5b9716a),
at which the second ran. Its ir items read ``drop/VDD 2.1194 %`` and
``drop/VSS 2.6287 %``, and its gate-level check ran the block testbench,
with the restart on clk_scan, on the final netlist (24 of 24).
``make views FLOW_VARIANT=compact`` then ended ``write_views: PASS``.

Pictures
--------

compact-build_tree_layout.png and compact-build_tree_congestion.png show the
clock tree database and its global route (``make pictures``), and
compact-build_routed.png the final database (scripts/layout_images.tcl with
``ROUTED=1`` and ``WIDTH=720``).
