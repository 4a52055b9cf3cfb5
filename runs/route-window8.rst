First full pass
===============

This pass took the frozen RTL (WINDOW 8, SLVT ICGx4 clock gates) on the frozen
outline (core 203.796 x 127.440 um) from synthesis through the clock tree,
global and detailed routing, fill and GDS, and ran the whole sign-off on it.
It ran as flow variant p2 on six threads up to global route, as p2e (macros
moved onto the M4 tracks) through detailed routing on twelve, and as p2f (the
sign-off ECO). Figures that involve the queue macros rest on their abstract
views and are estimates.

Synthesis to global route
-------------------------

=====================================  ==========================================
stage                                  result
=====================================  ==========================================
synthesis                              77,806 cells
placement                              76,857 cells, 50.5% utilization, SLVT
                                       15.6%
clock tree with timing repair          240 gate clones, 13,736 hold buffers in
                                       1,833 s, 91,352 cells, 55.1%, SLVT 13.8%
global route with timing repair        no overflow (22.81% of the tracks),
                                       665,452 um, 3,015 more hold buffers
=====================================  ==========================================

The tree after repair, from ``scripts/clock_insertion.tcl`` with estimated
parasitics, one corner a session:

=====  ======  =========  ========  =====================
mode   corner  insertion  skew      source latency
=====  ======  =========  ========  =====================
fast   SS      379.2 ps   118.0 ps  53.7 to 63.8 ps
fast   FF      249.5 ps   83.0 ps   28.4 to 33.6 ps
slow   SS      379.3 ps   116.8 ps  54.4 to 63.8 ps
slow   FF      250.1 ps   82.2 ps   29.2 to 34.0 ps
=====  ======  =========  ========  =====================

Most hold buffers went onto the scan paths, where a flop's SI is driven
straight from its neighbour's QN and a gated flop captures one gate delay
after a free one. The only setup miss in the flow was the bound on
``clk_core_out`` (-37.3 ps after global route), whose data is the clock itself
and which the flow times with both corners loaded.

The placement density after global route (route-window8_placed.png) is
highest along the macro rows, where the macros' input hold buffers and the
command registers sit.

Global route, flow's own report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              625935        284167           45.40%             0 /  0 /  0
    M3              889499        326112           36.66%             0 /  0 /  0
    M4              686590        160196           23.33%             0 /  0 /  0
    Total          3803460        867489           22.81%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 665452 um

Detailed route
--------------

The first detailed route stopped after 25 minutes::

    [WARNING DRT-0419] No routing tracks pass through the center of Term g_channel\[0\].u_channel.u_queue.u_macro/rdata_out[0]
    [ERROR DRT-0255] Maze Route cannot find path of net g_channel\[14\].u_channel.read_data\[11\] in worker of routeBox ( 183540 7980 ) ( 187530 11970 ).

Thirteen nets of the macros of channels 2, 4, 12 and 14 could not be
reached. The macro pins are 24 nm tall on M4, whose tracks lie every 48 nm
from y = 12 nm. In the lower row (y = 10.260 um) every pin centre lay 12 nm
off a track, so a track only touched each pin's edge, and in the upper row
(y = 29.430 um) 6 nm off. The floorplan (``flow/macros.tcl``) now moves each
macro by at most 24 nm onto the nearest position where every pin is centred on
a track, which gives y = 10.272 um and 29.424 um.

Rather than start the pass again from the floorplan, the globally routed
database was moved in the same way by ``flow/eco_macro_tracks.tcl`` (flow
variant p2e): the macros moved 12 nm up and 6 nm down, the power grid was
built again for the new macro vias, and global routing ran again without
further repair. The keep-outs around the macros are 0.54 um or more, so no
cell moved. A clean build from the committed scripts places the macros there
from the start and therefore differs from this pass in its placement and
repair.

The second global route had no overflow (23.00% of the tracks, 672,182 um),
and no pin reported DRT-0419 any more, against 1,001 before. Detailed routing
on twelve threads converged in five iterations and 79 minutes (13.6 hours of
processor time, 30.7 GB at its peak), by the router's own lines::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 34208.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 5279.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 4573.
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 225.
    [INFO DRT-0195] Start 4th optimization iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 513285 um.
    Total number of vias = 987815.
    [INFO ANT-0002] Found 0 net violations.

Most wire is on M2 to M4 (125,053, 198,091 and 129,344 um), 37,435 um on M5,
22,532 um on M6 and 828 um on M7. Fill and GDS followed with the flow's own
steps.

Sign-off of the routed design (variant p2e)
-------------------------------------------

``signoff run signoff/adour_pcx.toml -D variant=p2e --record`` ran every check
in 49 minutes and ended ``SIGNOFF FAIL``: 24 checks passed, four failed (ir,
slack, clocks, electrical), and frozen, antenna, rebuilt, levels, faults and
record had nothing to judge. The passes include DRC (the deck on 59 of the
die's 294 windows, 29,538 markers in 17 rules that stock blocks break too, not
judged), LVS (metal and vias traced to the cells' pins; the kit has no LVS
deck), routing, grid, placement, equivalence, the RTL proof (320 of 45,501
compare points on 20,000 random cycles), gate-level simulation on the
synthesized and the final netlist, crossings, power (113.09 mW at TT, an
estimate that rests on the macros' abstract views), sdc, exceptions and
constrained. The failures, by class, with the command's own lines:

=================================  ===========================================================
class                              figure
=================================  ===========================================================
slew and capacitance (all modes)   901 pins over at SS, worst 7.667 ns against 0.32 ns on
                                   ``_127643_/B1``; 396 fF on ``_104719_/Y`` in shift against
                                   46.08 fF: the NAND of ``scan_mode`` and the reset, 392 loads
port buffers                       32 ports meet logic with no buffer: clk_a, clk_b, 13 scan
                                   inputs, the 17 scan outputs
clock tree                         clk_a, clk_b each drive two registers with no tree between
setup, FAST at SS                  -6.8 ps, ``host5_data[9]`` to ``head_channel[12]``,
                                   8 endpoints
clk_core_out bound at SS           -22.5 ps (FAST), -42.0 ps (SLOW), -1.6 ps (SLOW at TT)
shift, output setup                -1.791 ns, ``core_rst_n`` to ``phy6_cmd[0]`` through the
                                   slow NAND above, 24 endpoints
shift, hold                        -36.2 ps at SS, -34.1 ps at FF, ``scan_in[0]`` to an SI pin
                                   through its scan_mode gate, 7 to 8 endpoints
shift, clk_core_out hold           -148.9 ps at SS: timed from the mean register arrival
static IR drop                     VDD 14.88% (104 mV at the macro of channel 6), VSS 8.14%
                                   (57 mV at the macro of channel 15), against 3%
=================================  ===========================================================

The slew, port-buffer (but for clk_a and clk_b) and shift setup and hold
classes have one cause: the flow held ``scan_mode`` at 0, so the test-only
logic was constant there and was neither buffered nor repaired. FAST and SLOW hold passed at every corner, and no setup path of the
core clock failed apart from the eight host inputs.

The project's own checks on this database (runs on variant p2e):

=================================  ===========================================================
check                              result
=================================  ===========================================================
utilization                        56.0% (94,365 cells, 16 macros, 4,330 taps)
SLVT share                         13.3%, PASS
four-state reset run               PASS, first command at edge 261
gate-level switch run              PASS, 20 switches, longest 9.371 ns against 11.256 ns
scan shift run                     FAIL: time-out at 900 s during the second pattern; the
                                   time-out is now 3,600 s
insertion and skew with the        FAIL: 351.6 / 117.0 ps (FAST, SS), 352.8 / 116.0 ps
command's SPEF                     (SLOW, SS), 235.1 / 85.2 ps (FAST, FF), 236.4 / 84.4 ps
                                   (SLOW, FF)
=================================  ===========================================================

Sign-off ECO (variant p2f)
--------------------------

``flow/eco_signoff.tcl`` (``make eco``) mends the failures above, but for the
bound on clk_core_out and the forwarded clock's hold in shift, on the routed
database of p2e, with the command's SPEF at SS and FF and the constraints in
the flow's mode, now with ``scan_mode`` free. The flow's SDC changed with it,
so that a new build repairs the test logic itself (doc/constraints.rst). The
ECO's own lines::

    eco_signoff: 31 ports buffered
    eco_signoff: clk_a drives 2 flops through eco_clk_a_buffer
    eco_signoff: clk_b drives 2 flops through eco_clk_b_buffer
    [INFO RSZ-0038] Inserted 32 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 42 hold buffers.
    [INFO RSZ-0051] Resized 14 instances: 1 up, 0 up match, 0 down, 13 VT
    [INFO RSZ-0049] Cloned 1 instances.
    eco_signoff: 95540 nets, 66 wires removed, 108 instances added

The worst slacks that the ECO's session reports after repair are -20.1 ps
(setup) and -14.9 ps (hold), both on ``clk_core_out``, which that session
times with both corners loaded; sign-off times one corner at a time. Every
cell that kept its master kept its place. The power grid was built again from
``flow/pdn.tcl`` with M8 and M9 straps of 1.8 um every 8 um for each net (M1
to M7 unchanged), and the power feed points were generated again for it.
Detailed routing of the changed nets took 40 minutes on twelve threads::

    [INFO DRT-0199]   Number of violations = 1163.
    [INFO DRT-0199]   Number of violations = 63.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 513479 um.
    Total number of vias = 988929.
    [INFO ANT-0002] Found 0 net violations.

Sign-off of the ECO (variant p2f)
---------------------------------

``make signoff-command FLOW_VARIANT=p2f FINAL_DEP= RECORD=1`` ran every check
in 61 minutes beside the own checks and CI, and ended
``SIGNOFF FAIL adour_pcx (not signed off): 24 passed; failed: slack,
electrical, sdc; open: ir``. The clocks check now passes (a tree to every one
of the 14,352 clock pins; clock-pin slew 47.2 ps at TT against 60 ps; port
registers within 34.2 ps of the mean arrival at SS against 62.5 ps in FAST).
DRC, LVS, routing, grid, equivalence, the RTL proof, gate-level simulation,
crossings and power (113.08 mW) pass as in p2e. The command's figures went to
runs/signoff.csv (``--record``).

Worst slack by class, the command's items (ns):

=====================  ==========  ==========  ==========  ============================================
class                  SS          TT          FF          worst path
=====================  ==========  ==========  ==========  ============================================
setup, FAST            +0.0024     +0.2006     +0.3070     ``host0_data[11]`` to ``head_channel[15]``
setup, SLOW            +0.6104     +0.8086     +0.9150     same
setup, shift           +0.9911     +1.0767     +1.1147     ring register to ``bank_mask``
hold, FAST and SLOW    +0.0246     +0.0182     +0.0072     ``host*_data`` into the skid entries
hold, shift            -0.0094     -0.0098     -0.0106     ``ring_rst_n``, ``core_rst_n`` into their
                                                           synchronizers' first flop
clk_core_out, FAST     -0.0202     +0.0193     +0.0412     the 150 ps bound
clk_core_out, SLOW     -0.0394     +0.0004     +0.0224     the 150 ps bound
clk_core_out hold      +0.0238     +0.0154     +0.0103     FAST; shift +0.0248 at SS, see below
output, shift          +1.297      +1.485      +1.581      ``core_rst_n`` to ``phy6_cmd[0]``
=====================  ==========  ==========  ==========  ============================================

The failures, by class:

=================================  ===========================================================
class                              figure
=================================  ===========================================================
slew (all modes)                   40 pins over at SS, worst 0.779 ns on
                                   ``scan_output_gate_15/B``: the scan_mode net behind its new
                                   port buffer, which the ECO's repair saw without wire
                                   parasitics (new nets are not in the SPEF)
shift, hold                        -10.6 ps at FF, -9.4 ps at SS: the reset inputs into their
                                   synchronizers, 2 to 4 endpoints; the flow's mode, in which
                                   the ECO repaired, did not check the resets' hold
clk_core_out bound                 -20.2 ps (FAST) and -39.4 ps (SLOW) at SS
sdc, shift                         ``output_delay/shift: clk_core_out: [0.1902, 0.1902] ns
                                   against the mean clock arrival at SS (min at most 0, max at
                                   least 4)``: this run timed the forwarded clock from its own
                                   edge in shift, which the specification's limits reject; the
                                   SDC gives it the tester's budget again, and its hold miss
                                   (-148.9 ps at SS in p2e) stands in signoff/pending
static IR drop (open)              VDD 8.43% (59 mV at the macro of channel 6), VSS 8.62%
                                   (60 mV at the macro of channel 15), against 3%
=================================  ===========================================================

The project's own checks on the p2f database and netlist:

=================================  ===========================================================
check                              result
=================================  ===========================================================
utilization                        56.0% (94,473 cells, 16 macros, 4,330 taps)
SLVT share                         13.3% (12,600 of 94,473 cells), PASS
four-state reset run               PASS
scan shift run                     PASS in 1,351 s, 17 chains, 0 unknown response bits
gate-level switch run              FAIL at its 900 s time-out beside the sign-off run; PASS
                                   in 1,138 s with a time-out of 3,600 s, longest switch
                                   9.371 ns
insertion and skew with the        FAIL on skew: 348.0 / 116.4 ps (FAST, SS), 348.5 / 115.3 ps
command's SPEF                     (SLOW, SS), 233.1 / 85.0 ps (FAST, FF), 234.0 / 84.2 ps
                                   (SLOW, FF); insertion within 350 ps
=================================  ===========================================================

Status
------

The design is routed and streamed at full size and has had a full sign-off
run in every mode (fast, slow, shift) at SS, TT and FF, twice: SIGNOFF FAIL
both times. What stays open after p2f, and what comes next:

* static IR drop, 8.4% and 8.6% against 3%, worst at the queue macros. The
  macros draw 1.2 mW each on 6 x 17 um through one M5 strap of each net; the
  next floorplan needs a denser macro grid or straps on M5 and M6 over the
  macros, and the feed points' phase against the block's edges. A trial on a
  copy of the p2e layout, with M8 and M9 straps of 2 um every 8 um and signal
  wires left as they were, read 8.69% and 7.85% (``signoff run --only ir``),
  so wider top straps alone do not reach 3%.
* the 40 slew pins and the reset inputs' hold in shift: the next ECO round or
  build repairs them, since the flow's mode now keeps the resets' hold and
  leaves scan_mode free from the start, so a new build buffers the test ports
  itself;
* the bound on clk_core_out at SS (-20 to -39 ps) and its hold in shift
  against the mean arrival, both in signoff/pending;
* skew within clk_core, 116.4 ps at SS against 80 ps (own check, above);
  insertion is now within 350 ps, by 1.5 ps;
* a clean build from the committed scripts (``make signoff``) has not run:
  the base variant reached global route this session and was stopped there,
  and the constraints changed after it.

=====================================  ==========================  ==========================  ==========================
figure                                 trial tree (tree-window8)   p2e                         p2f
=====================================  ==========================  ==========================  ==========================
insertion at SS / FF (own check)       601 / 376 ps (estimated)    351.6 / 236.4 ps            348.5 / 234.0 ps
skew within clk_core at SS / FF        179 / 115 ps (estimated)    117.0 / 85.2 ps             116.4 / 85.0 ps
global route overflow                  0                           0                           0 (incremental)
detailed route violations              not run                     0                           0
sign-off checks passed                 not run                     24, 4 failed                24, 3 failed, 1 open
worst setup, FAST at SS                n/a                         -6.8 ps                     +2.4 ps
worst hold, every mode                 n/a                         -36.2 ps (shift)            -10.6 ps (shift)
slew violations at SS                  n/a                         901 pins                    40 pins
static IR drop VDD / VSS               not run                     14.88 / 8.14%               8.43 / 8.62%
=====================================  ==========================  ==========================  ==========================
