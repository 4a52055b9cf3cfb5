ECO 1
=====

ECO 1 makes busy times below four act as four for the read, write and
refresh busy times. It was built and judged on both released final
databases with ``make signoff FLOW_VARIANT=base ECO=eco1`` and
``make signoff FLOW_VARIANT=compact ECO=eco1``, on this machine, with the
ECO's layout patch on 8 threads. Figures that involve the queue macros rest
on their abstract views and are estimates.

Sources and bench
-----------------

``eco/eco1.patch`` changes three files of the copy under ``build/eco1/src``:
the clamp in ``pcx_config`` (13 lines), the reference model's least busy
time (2 to 4), and the ring test, which gains six short ring loads that give
each busy time from 0 to 5 once to reads, writes and refreshes. Each load is
checked on three channels at once: same-bank reads, same-bank writes, and a
queue of same-bank requests across a refresh.

The command's checks on the copy, each with its own ``--out``:

====================  ==========================================================
check                 result
====================  ==========================================================
design, bench         PASS, 18 of 18; 12 runs in 11.2 s of simulation time
                      (ring run 25 us, 20 us before); 6.400 and 5.788 G
                      requests/s, idle latency 7 cycles, as in release 1.0
coverage              100% of 275 lines and 102 branches
mutants               30 of 30 and 20 of 20 caught; one set aside by rule and
                      one proved equivalent, as in release 1.0's draw
====================  ==========================================================

The draw of mutants is release 1.0's: no drawn mutant lies in the clamp,
because the draw follows each expression's text and only two of
``pcx_config``'s mutants moved by 13 lines. Eight clamp mutants were made by
hand in scratch copies (least value 0, 5, 6 and 12, no clamp on each kind
alone, the refresh compare inverted), and the ring run caught all eight.
They are not part of the command's check.

The patched testbench and model were run once on release 1.0's RTL, with the
command's bench check on a scratch design description. Two runs failed, as
they must::

    fail run/test=ring,seed=1: BENCH FAIL channel 1 command to bank 4 at edge 4456, only 2 cycles after the command at edge 4454 (busy 4)
    fail run/test=switch,seed=1: BENCH FAIL channel 2 command to bank 11 at edge 2968, only 2 cycles after the command at edge 2966 (busy 4)

The ring run stopped at its first new case (read busy time 1), so the write
and refresh cases were seen failing only on the hand-made mutants. The
switch run fails because it clears the ring under traffic, which sets every
busy time to 0.

Register cones
--------------

The copy was synthesized with release 1.0's script and settings (77,790
cells before, the same count after is not required). ``scripts/compare_cones.sh``
compared every register's next state, every clock gate's and macro's inputs
and every output with release 1.0's netlist, by proof:

=============  ========  =======  ======  =========  =========
kind           compared  equal    differ  unmatched  undecided
=============  ========  =======  ======  =========  =========
register       14,350    14,341   9       0          0
clock gate     884       884      0       0          0
macro          16        16       0       0          0
output         27        27       0       0          0
=============  ========  =======  ======  =========  =========

The nine are ``u_config.read_busy[2:0]``, ``write_busy[2:0]`` and
``refresh_busy[2:0]``, exactly ``eco/eco1.registers``. A counterexample
for ``read_busy[0]``: with ring bits 279 to 272 at 1 or 3, the old next state
is 1 and the new 0. The comparison took 205 s. It failed when one of the nine
was left out of the list, and when one gate in an unrelated register's cone
was swapped (doc/checks.rst).

The cone of each busy register in release 1.0's netlist reads only its own
ring bit and the reset, so release 1.0's applied registers take the raw ring
value and its least busy time of two comes from the scheduler's timers.

Layout patch
------------

``flow/eco1.tcl`` found each register's ring bit at the first input of the
AND2 in front of it (eight pins take the ring bit's true value through an
inverter, one, ``write_busy[2]``, its inverted value from the flop), added
five gates per busy time (AND5 of bits 7 to 3, an inverter, one NAND2 or
AND2 for bit 2, and one AOI21 for each of bits 1 and 0) and connected each
bit's gate to that pin. No start cell was removed or resized. Each gate
took the place of one or two abutting fill or decap cells of its width,
as near its loads as the wires over the fill allowed (release 1.0's
database):

=============================  ========  ================  ==========  ======  ===========
cell                           master    x, y (um)         from its    fill    wire shapes
                                                           loads (um)  cells   over it
=============================  ========  ================  ==========  ======  ===========
eco1_read_busy_0               AOI21x1   82.242, 76.680    2.65        2       1
eco1_read_busy_1               AOI21x1   87.156, 73.170    3.46        2       1
eco1_read_busy_2               NAND2x1   84.132, 75.600    2.86        1       1
eco1_read_busy_not_upper       INVx1     82.944, 75.870    1.54        2       1
eco1_read_busy_upper           AND5x1    89.262, 75.330    5.28        2       1
eco1_write_busy_0              AOI21x1   80.838, 77.220    0.92        2       2
eco1_write_busy_1              AOI21x1   82.404, 79.110    0.43        2       3
eco1_write_busy_2              AND2x2    87.534, 76.680    4.64        1       1
eco1_write_busy_not_upper      INVx1     88.776, 76.140    1.70        2       1
eco1_write_busy_upper          AND5x1    85.536, 78.570    2.65        2       2
eco1_refresh_busy_0            AOI21x1   84.348, 73.980    1.35        2       3
eco1_refresh_busy_1            AOI21x1   82.188, 72.090    0.70        2       3
eco1_refresh_busy_2            NAND2x1   81.054, 74.520    1.67        1       2
eco1_refresh_busy_not_upper    INVx1     81.756, 73.710    1.43        2       0
eco1_refresh_busy_upper        AND5x1    88.776, 72.900    6.42        2       2
=============================  ========  ================  ==========  ======  ===========

.. image:: eco1_base_patch.png

The picture shows release 1.0's database from 77 to 93 um in x and 69 to
82 um in y, with the 15 new cells and their nets highlighted.

On the compact database the same pins were found (the netlists are equal),
and the 15 gates went in place of 27 fill and decap cells from 51.5 to
71.2 um in x and 75.1 to 80.2 um in y, at most 7.28 um from their loads.

.. image:: eco1_compact_patch.png

Routing
-------

Each patch touches 47 nets: the 15 new ones and 32 that lose their wires
(the ring flops' QN nets that gain loads and the nets that lost the nine
pins). The detailed router in this OpenROAD rips up and reroutes every
existing wire, clock trunks included, so the script holds every other net
as special boxes, copied from its wire's segments, vias and patches, and the
router routes the 47 nets alone:

========================  ======================  ======================
figure                    release 1.0 outline     compact outline
========================  ======================  ======================
nets held                 82,730 (1,714 clock)    82,383 (1,670 clock)
special boxes             1,889,183               1,899,575
violations by iteration   58, 11, 4, 0            47, 7, 14, 0
new wire, vias            302 um, 740             335 um, 785
router peak memory        9.9 GB                  10.5 GB
========================  ======================  ======================

No hold, slew or capacitance violation was found at the patch's pins before
routing, so no buffer was added (``eco1: 0 buffers inserted at load pins``).
The nine busy registers' inputs had 365 to 469 ps of slack under the
1,250 ps bound at SS with the new nets unextracted.

The script reached this form in thirteen attempts on release 1.0's
database, each read from its log:

==========================  =====================================================
attempt                     outcome and the change that followed
==========================  =====================================================
clock nets held, guides     DRT-0218 on every held clock net: the router checks
kept                        the guides of a net that it does not route, so the
                            held nets' guides are dropped
guides dropped, 12 threads  killed at 32 GB beside a sign-off run; the patch
                            routes at 8 threads with nothing heavy beside it
clock nets alone held       1,637 violations after the first iteration (1,239
                            end-of-line keep-outs on M2), the router rerouting
                            every other net; stopped, and every net outside the
                            patch is held
every other net held        58 violations falling to 4 shorts on M2 at three new
                            cells whose pins lay under held wires, then DRT-0300
                            while the router wrote its result back
909 nets over the patch     1,665 violations after the first iteration; stopped
area let go
stored access points        DRT-0300 gone, the same 4 shorts; letting the three
cleared                     held nets go with their old guides gave DRT-0218,
                            and so did new guides from global routing, while
                            guides over each net's whole box ran out of memory
cells scored by the wires   0 violations, but every held net had lost its wire:
over them                   the router clears special nets' wires when it writes
                            back, so each held net takes its wire back from the
                            start database
wires taken back            routed, every held net's wire equal in length and
                            count to its start, clock wires unchanged
==========================  =====================================================

The first sign-off runs on that database stopped in every netlist check,
because each bit's gate and its output net had one name, which Verilog does
not allow (``Cannot add cell `\eco1_read_busy_0' because a signal with the
same name was already created``). The output nets were renamed with
``_out`` and both patches were made again.

First sign-off runs
-------------------

``signoff run signoff/adour_pcx_eco1.toml -D variant=base --record`` on
release 1.0's patched database (run ``eco1-base-1``) ended::

    SIGNOFF FAIL adour_pcx-eco1-base (not signed off): 26 passed; failed: equiv, routing, drc; not applicable: antenna, rebuilt, levels, faults, record

It wrote the variant's rows in runs/signoff.csv. The frozen check passed on
all six items it keeps (ports, pins, pin order, outline, placement, clock
tree), and the goals on its figures passed:

=============  ======  =========================================
figure         value   goal
=============  ======  =========================================
cells_added    15      at most 15, the patch's gates
cells_removed  0       at most 0
cells_resized  0       at most 0
cells_moved    0       at most 0
nets_rerouted  47      recorded
=============  ======  =========================================

The replaced fill and decap cells are not counted by the frozen check, so
no ``except`` entry is needed (an entry that matches nothing fails), and
flow/eco1.tcl lists them in ``eco1_removed.txt`` of the ECO's report folder
(27 on each outline).

Three checks failed:

- ``routing``: 9 corner spacing violations, 5 on M2 and 4 on M3, each
  between a patch net and a held one (for example ``_051341_`` and
  ``net6602`` at 82.890, 77.967 um). The router had reported none. It does
  not apply the corner spacing rule between its new wires and the special
  boxes of the held nets.
- ``drc``: the deck's M2.S.6 and M3.S.6 (corner-to-corner spacing, 20 nm) at
  two of the same places.
- ``equiv``: 320 of 14,353 registers' next states undecided, every one of
  them in the ingress hash (``g_ingress[*].u_ingress.head_channel``). They
  are the same 320 points that the ``rtl`` check of every release leaves to
  20,000 random cycles. Against the release's own synthesis the final
  netlist keeps the synthesized structure and they are proved, but the
  ECO's synthesis (78,345 cells against release 1.0's 77,790) maps the hash's
  XOR trees differently and the proof does not close. The project's cone
  comparison proved the same registers between the two syntheses with BDDs,
  which the command's check does not use. ``rtl`` passed (7 of 7, with the
  release's note on the 320 points).

Before and after on release 1.0's outline, from the release's own run of the
shared configuration and this run:

==================================  ===============  ===============
figure                              release 1.0      ECO 1
==================================  ===============  ===============
setup, FAST, SS                     +29.0 ps         +28.8 ps
setup, SLOW, SS                     +29.7 ps         +29.7 ps
setup, shift, SS                    +120.6 ps        +120.6 ps
hold, FAST and SLOW, FF             +5.0 ps          +5.0 ps
hold, shift, FF                     +4.3 ps          +4.5 ps
clock latency and skew, clk_core    243.6, 34.9 ps   243.5, 34.9 ps
port-register skew                  18.8 ps          18.8 ps
power, TT (estimate)                112.86 mW        112.86 mW
static drop, worst rail (estimate)  2.47%            2.47%
placed cells                        81,599           81,614
wire, vias                          519,754 um,      519,941 um,
                                    962,528          962,922
router violations                   0                9
==================================  ===============  ===============

On the compact outline, ``signoff run signoff/adour_pcx_eco1.toml -D
variant=compact --record`` (run ``eco1-compact-1``, made again after a first
run was stopped by a shortage of memory) ended::

    SIGNOFF OPEN adour_pcx-eco1-compact (not signed off): 27 passed; open: equiv, routing; not applicable: antenna, rebuilt, levels, faults, record

with the variant's rows written in runs/signoff.csv. Frozen passed with the
same figures (15 added, none removed, resized or moved, 47 nets rerouted),
drc passed on its sampled windows, and the two open checks are on the
pending list: 10 corner spacing violations (3 on M2, 4 of the 7 on M3 among
them against ``u_config.applied_clk_clone2`` and ``clone3``, clock nets that
stayed held) and the same 320 undecided registers.

==================================  ===============  ===============
figure, compact outline             release 1.1      ECO 1
==================================  ===============  ===============
setup, FAST, SS                     +24.6 ps         +24.3 ps
setup, SLOW, SS                     +29.4 ps         +29.4 ps
setup, shift, SS                    +114.8 ps        +114.8 ps
hold, every mode, FF                +5.8 ps          +5.8 ps
clock latency and skew, clk_core    241.9, 33.7 ps   241.9, 33.7 ps
port-register skew                  18.7 ps          18.7 ps
power, TT (estimate)                112.54 mW        112.54 mW
static drop, worst rail (estimate)  2.63%            2.63%
placed cells                        81,238           81,253
wire, vias                          490,306 um,      490,493 um,
                                    966,188          966,603
router violations                   0                10
==================================  ===============  ===============

Corner spacing after routing
----------------------------

The router applies no corner spacing rule between its new wires and the
held special boxes, and a check with ``drt::check_drc`` in the patching
session finds nothing either, because the router keeps the design that it
last routed. Run in a session of its own on the written database, over the
patch's area (77.02 to 92.84 um by 71.32 to 82.01 um), the same check found
the nine violations of the sign-off routing check.

The next forms of flow/eco1.tcl routed the patch nets in each violation
again, every other wire held. The attempts, on release 1.0's database, each
read from its log:

==============================  =================================================
attempt                         outcome
==============================  =================================================
obstruction over each marker,   9, then 7, 7 and 7 violations, the last seven at
20 nm larger, rerouted in the   the same coordinates to the nanometre in every
patching session                round: the router in that session works on the
                                design that it last routed and took in neither
                                the obstructions nor the new wires
the other signal net let go     the router stopped with DRT-0218 (guide not
with its guides, flags kept     connected) and DRT-0215 (pins of the 51-pin
                                scan-enable net ``net8365`` not covered)
obstructions over the other     13 router violations around the new cells' pins,
net's shapes near each marker,  then more with each route in the same session
40 nm larger, in a session of
its own
marker obstructions in a        round 1 left one net (``_005671_``, an input of
session of its own for each     the refresh AND5) in violation; rounds 2 to 6
round, only the nets in a       moved shorts and spacing misses among the five
violation rerouted              nets of that AND5, under a growing set of
                                obstructions; stopped
marker obstructions where a     one round: 18 nets routed again (the nets in a
patch net meets a held net, in  violation and every patch net on the same new
a session of its own, with      cells) around 9 obstructions, 132 um of wire and
every patch net on the same     346 vias, 0 router violations, and the area check
new cell                        then found none on the patch's nets
==============================  =================================================

The last form is the committed one: flow/eco1.tcl routes the 47 nets with
every other wire held in the patching session, checks the patch's area in a
session of its own, and while a patch net has a violation runs a round in a
further session (flow/eco1_route.tcl holds the routing procedures that both
sessions use), at most six rounds. The rerouted nets then take their wires
from the last round's database, each checked for the same length and shape
count. Markers between two patch nets get no obstruction, since the router
sees both as its own. The round on release 1.0's outline took about four
minutes and 9.9 GB.

Second sign-off runs
--------------------

With the committed flow/eco1.tcl (commit c96bdef) both outlines were patched
again from their released databases, and ``make signoff FLOW_VARIANT=base
ECO=eco1 RECORD=1`` and ``make signoff FLOW_VARIANT=compact ECO=eco1 RECORD=1``
ran the command with ``--record`` and then the own checks (runs
``eco1-base-2`` and ``eco1-compact-2``). On the compact outline the area check
found 10 violations after the first route, then 6, 2, 1 and 0 after rounds 1
to 4 (34, 22, 9 and a last set of patch nets routed again); 37 patch nets
took their wires from the fourth round's database. Both runs ended::

    SIGNOFF OPEN adour_pcx-eco1-base (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN adour_pcx-eco1-compact (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

routing, drc, frozen, rtl, lvs, slack, power and ir passed on both. The
frozen figures were those of the first runs: 15 cells added, none removed,
resized or moved, 47 nets rerouted, on each outline.

==================================  ===============  ===============
figure (command)                    eco1-base-2      eco1-compact-2
==================================  ===============  ===============
setup, FAST, SS                     +28.8 ps         +24.2 ps
hold, every mode, FF                +4.5 ps          +5.8 ps
power, TT (estimate)                112.86 mW        112.54 mW
wire                                519,943 um       490,493 um
routing check violations            0                0
==================================  ===============  ===============

equiv stays open with ingress-hash registers undecided against the ECO's
synthesis: 320 of 14,353 on the base outline and 287 on the compact one,
all of them head and skid channel and bank bits. The command's own miter from the first base run
(``abc.aig`` in its equiv folder), given to yosys-abc with the command's
script and two hours, ended after 27 minutes with 298 of its 14,381 outputs
still open, so more patience does not close it: the engine cannot decide the
35-input XOR trees, which the ECO's synthesis brackets unlike release 1.0's
(2 of 136 XOR nodes of one channel bit's cone in common). The row in
signoff/pending was therefore a ``tool:`` row, and
``scripts/compare_final_cones.py`` (``make final-cones``) stood in until the
reference changed (section Equivalence reference): every
end point's cone of each ECO final netlist is cell for cell that of its
release's final netlist except the nine busy registers (63,655 of 63,664 end
points on the base outline, 63,577 of 63,586 on the compact one), so the
ingress registers keep the cones that the releases' own sign-off proved
against their synthesis, and scripts/compare_cones.sh proved the two
syntheses equal on them by BDD. The release runs that followed are in
section Release runs. The script and its make target have since left the
project, because equiv now covers what they stood in for.

Own checks of the second runs
-----------------------------

Every own check passed on both ECO databases, with the command's parasitics
of runs eco1-base-2 and eco1-compact-2:

==============================  ==============================  ==============================
check                           base                            compact
==============================  ==============================  ==============================
clock wires                     1,714 nets, 113,113 shapes      1,670 nets, 111,741 shapes
                                unchanged                       unchanged
final cones                     9 of 63,664 end points differ,  9 of 63,586 differ, the nine
                                the nine expected               expected
insertion, skew (FAST)          270.6/213.0/184.2 ps, skew      267.1/213.4/186.4 ps, skew
                                36.7/30.9/28.5 ps (SS/TT/FF)    36.3/34.2/33.9 ps
clk_core_out (FAST)             100.0/70.3/54.0 ps              98.3/69.4/53.6 ps
interface, published targets    all 12 sessions pass, least     all 12 pass, least +4.2 ps
+-25 ps                         +2.0 ps (PHY output hold, FF,   (host input setup, SS, +25 ps)
                                +25 ps)
utilization, SLVT               52.5% (81,614 cells), 16.4%     64.2% (81,253 cells), 16.4%
four-state reset, scan shift    PASS, PASS                      PASS, PASS
switch runs                     3 of 3, longest 9.381 ns        3 of 3
switch runs, layout's delays    6 of 6                          6 of 6
==============================  ==============================  ==============================

``make final-insertion ECO=eco1`` was run again on both databases for the
SLOW mode's figures, with the same parasitics, and passed in all twelve
sessions. In SLOW at SS, TT and FF, clk_core's insertion was 270.4, 213.1 and
184.5 ps (skew 36.7, 30.9 and 28.5 ps) on the base outline and 268.8, 214.6
and 187.6 ps (skew 36.3, 34.2 and 33.9 ps) on the compact one, and
clk_core_out's latency 99.9, 70.3 and 54.3 ps and 100.0, 70.6 and 54.7 ps.
The FAST figures were those of the table.

``make views ECO=eco1 FLOW_VARIANT=base`` and ``make views ECO=eco1
FLOW_VARIANT=compact`` wrote and read back both ECO databases' views
(``write_views: PASS`` each). On the compact database the six Liberty views
read back (``read_views: PASS`` for fast and slow at SS, TT and FF), flat
timing passed in mode fast at SS, shift at FF and slow at TT, and the GDS
top cell is adour_pcx, 188.190 x 119.340 um, with the queue macro's empty
stub (``build/views_eco1_compact``).

The interface runs took release 1.0's published tile targets (145.3, 121.4
and 110.3 ps at SS, TT and FF) and release 1.1's (143.5, 119.9 and 108.6 ps).
The picture eco1_base_patch.png above is of the second base database (77.0
to 92.9 um by 71.3 to 82.0 um); eco1_compact_patch.png is of the second
compact database (50.0 to 72.5 um by 71.5 to 83.5 um), drawn from its
final database with ``scripts/layout_images.tcl`` (``ROUTED=1 WIDTH=900
HIGHLIGHT="eco1_*"``).

Release runs
------------

With the databases of runs eco1-base-2 and eco1-compact-2, each variant was
run once more with ``--release``, each with its own ``--out``
(``signoff run signoff/adour_pcx_eco1.toml -D variant=base --release --out
build/signoff/eco1_release_base``, and the same for ``compact``; runs
``eco1-base-release`` and ``eco1-compact-release``; equiv, the last check,
ended after 35 and 25 minutes). Both ended::

    SIGNOFF FAIL adour_pcx-eco1-base (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL adour_pcx-eco1-compact (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Every release bar but equiv passed on both, record among them (19 of 19
rows equal to runs/signoff.csv). equiv failed on the same ingress-hash
registers as before (320 on the base outline, 287 on the compact one),
since the release bars take no pending row. The figures equal those of the
second runs: setup +28.8 and +24.2 ps, hold +4.5 and
+5.8 ps, 112.86 and 112.54 mW.

equiv was also run alone once more on the base database (``--only equiv
--out build/signoff/eco1_equiv_retry_base``, 31 minutes): ``OPEN equiv 5 of
6 items passed``, the same 320 registers undecided. In all, seven runs of
the command on the two outlines (eco1-base-1, eco1-compact-1, eco1-base-2,
eco1-compact-2, the retry and the two release runs) and the two-hour run of
its engine on its own miter left these registers open. The rtl check of
the same runs could not prove them either (``not a full proof: 320 of 45543
compare points rest on 20000 random cycles`` on both outlines), and passed
on its random runs.

Why the syntheses differ: release 1.0's RTL, copied to a folder of the same
depth as the patched copy and synthesized with the same command
(``do-yosys-canonicalize do-yosys``, 2.5 minutes), gave a netlist equal to
release 1.0's line for line once the source paths were taken out (77,790
cells each). The ECO's synthesis has 78,345 cells: the 13 changed lines of
``pcx_config`` alone move ABC's choices across the flat design (its script
computes structural choices and sizes gates over the whole netlist), which
rebrackets the hash's XOR trees. The plan fixes the ECO's synthesis to the
release's script and settings, so no run of this project can give the
command a synthesis whose hash matches the final netlist's.

Equivalence reference
---------------------

The plan first took the full synthesis of the patched copy (``make
eco1-synth``, 78,345 cells) as the reference of the command's equiv check.
That netlist is not the one that the patched layout implements: the layout
is release 1.0's netlist with 15 gates, and the full synthesis brackets the
ingress hash's 35-input XOR trees differently (section Release runs). Seven
runs of the command left 320 (base) and 287 (compact) hash registers
undecided against it, and its engine, given two hours on its own miter, still
left 298 outputs open. The difference is not a fault of either netlist or of
the command, and no run of this project could make the two syntheses match,
so the reference was changed (design review, finding E4).

The reference is now the ECO netlist: release 1.0's synthesized netlist (the
one both releases were built from; the compact variant's synthesis is the
same file byte for byte) with the patch's gates. ``flow/eco1_netlist.tcl``
(``make eco1-netlist``) writes it, and ``flow/eco1.tcl`` patches the layout,
both through ``flow/eco1_gates.tcl`` from the one description
``eco/eco1.gates``: a ``cell`` line for each of the 15 gates, an ``insert``
line for each of the nine registers with the ring bit that it replaces and
the polarity that the insertion pin sees, and a ``place`` line for each
gate. All nine insertion pins are found and their polarity checked before
the first cell is made. The script read 77,806 instances (the 16 macros
among them), added 15 cells and patched nine registers, and took 16 s. It
found the same insertion pins (``_107001_/A`` to ``_106972_/A``) that the
layout patch finds in both databases, and the base and compact ECO netlists
are equal byte for byte. ``signoff/adour_pcx_eco1.toml`` names the ECO
netlist as ``files.synth``. The full synthesis stays as the cone
comparison's reference.

Sharing the description changed the eco1 layout stage's inputs, so both ECO
databases were built again (``make eco1-gds``). The base database built from
it in the folder of the earlier runs was byte for byte the previous one
(6_final.odb, 6_final.def and 6_final.v; the SPEF differed only in its date
line). Both releases and both ECO databases were then built once more from
an empty build folder, by the releases' own stages at their unchanged input
hashes, for the runs below:

==============================  ==============================  ==============================
figure                          base                            compact
==============================  ==============================  ==============================
release's detailed route,       38,190 falling to 0 (release    42,230, 8,675, 7,129, 346, 4
violations by iteration         1.0's)                          and 0 (release 1.1's)
release's sign-off ECO, worst   -9.87 before, +0.80 after       -2.74 before, +2.71 after
setup slack in its own session  (release 1.0's)                 (release 1.1's)
patch: places of the 15 gates,  those of section Layout patch,  51.5 to 71.2 um by 75.1 to
fill and decap cells replaced   27 replaced                     80.2 um, at most 7.28 um from
                                                                its loads, 27 replaced
patch: area check by round      9, then 0 (one round, 18 nets)  10, 6, 2, 1 and 0 (rounds of
                                                                34, 22, 9 and 6 nets; 37 nets
                                                                from round 4)
frozen (command)                15 added, 0 moved, removed or   the same
                                resized, 47 nets rerouted
==============================  ==============================  ==============================

Every figure that the record runs wrote to runs/signoff.csv equals that of
runs eco1-base-2 and eco1-compact-2 but ``synth_cells``, which is now the ECO
netlist's 77,805 cells in place of the full synthesis's 78,345.

The proof that the patched layout implements the patched RTL has three
links. Each outline's runs gave:

==================================  ==================================  ==================================
link and check                      base                                compact
==================================  ==================================  ==================================
ECO netlist against the full        PASS, 14,350 registers, 884 clock   PASS, the same figures (121 s)
synthesis: compare_cones.sh,        gates, 16 macros and 27 outputs
``make eco1-cones``                 compared, 0 differ, 0 unmatched,
                                    0 undecided (109 s)
release 1.0's synthesis against     9 of 14,350 registers differ, the   the same (147 s)
the full synthesis, the same stage  nine of eco/eco1.registers (153 s)
layout against the ECO netlist:     PASS in eco1-base-3 and             PASS in eco1-compact-3 and
the command's equiv                 eco1-base-release-2: 14,353 of      eco1-compact-release-2, the same
                                    14,353 registers' next states, 778  figures (161 s)
                                    of 778 outputs, 1,696 of 1,696
                                    macro inputs, 14,350 clocks and
                                    resets (126 s)
layout against the patched RTL:     PASS in both runs: 778 of 778       PASS, the same figures (637 s)
the command's rtl                   outputs, 14,049 of 14,369
                                    registers proved and the other 320
                                    on 64 random runs of 20,000
                                    cycles, 0 differences (626 s)
==================================  ==================================  ==================================

Both checks note, on both outlines, that they compare with ``scan_en`` low
and leave the 17 scan outputs out; the scan shift run covers the chains. The
320 points of rtl that rest on random runs are ingress-hash registers
(``head_channel`` bits among them), as many as in releases 1.0 and 1.1
(doc/release.rst, section Limits of the verification), so rtl's link is as
strong as in the releases, and equiv's link now holds in full. The two
runs of each outline are the record run (``make signoff-command ECO=eco1
FLOW_VARIANT=base RECORD=1``, out ``build/signoff/adour_pcx_eco1_base``, 20
minutes) and the release run (``signoff run signoff/adour_pcx_eco1.toml -D
variant=base --release --out build/signoff/eco1_release2_base``), and the
same for ``compact``. The record runs ended::

    SIGNOFF PASS adour_pcx-eco1-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adour_pcx-eco1-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the release runs, at commit c4ba2b5 (base) and 2a7c660 (compact), each
after its outline's record was committed::

    SIGNOFF PASS adour_pcx-eco1-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS adour_pcx-eco1-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup was +28.8 and +24.2 ps, hold +4.5 and +5.8 ps, and power 112.86 and
112.54 mW (estimate) on the base and compact outlines, the second runs'
figures. With equiv passing, the ``tool:`` row left signoff/pending, which
is now gone, and ``make final-cones`` left the sign-off chain.

Every own check passed on both rebuilt ECO databases, with the parasitics
of the record runs (the targets of ``make own-checks ECO=eco1``, run in
three groups beside the other runs), and gave the figures of section Own checks of the
second runs: clock wires unchanged (1,714 nets and 113,113 shapes; 1,670 and
111,741), clk_core's insertion 270.6, 213.0 and 184.2 ps (skew 36.7, 30.9
and 28.5 ps) and 267.1, 213.4 and 186.4 ps (36.3, 34.2 and 33.9 ps) in FAST
at SS, TT and FF, the twelve interface sessions of each passing with least
slack +2.0 and +4.2 ps, utilization 52.5% and 64.2%, SLVT 16.4%, the
four-state reset, scan shift and three switch runs passing, and the six
annotated switch runs of each passing, at most 10.628 and 10.631 ns at SS
as the bench counts them.

The checks were seen to fail on bad descriptions, each in a scratch copy:
with ``write_busy[2]``'s polarity given as ``true``, the script stopped
before it made a cell (``the pin of u_config.write_busy[2] that takes
ring[282] sees the inverted value, and the description says true``); with
one ``place`` line left out, it stopped with ``the place lines do not name
each cell once``; and with ``eco1_read_busy_0``'s B input given as
``ring[271]``, it wrote a netlist and the cone comparison then failed with
``FAIL 1 unexpected (u_config.read_busy[0]$_SDFF_PP0_)`` (373 s).

Own checks of the first runs
----------------------------

On the base database, with the command's parasitics of run eco1-base-1:

==============================  =================================================
check                           result
==============================  =================================================
clock wires                     PASS, 1,714 clock nets, 113,113 shapes unchanged
insertion and skew, clk_core    270.6, 213.0 and 184.2 ps, skew 36.7, 30.9 and
                                28.5 ps at SS, TT and FF in FAST; 270.4, 213.1
                                and 184.5 ps in SLOW; release 1.0's figures
clk_core_out latency            100.0, 70.3 and 54.0 ps in FAST
utilization, SLVT               52.5% (81,614 cells), SLVT 16.4%
four-state reset                PASS on the final netlist
scan shift                      PASS, 17 chains, 0 unknown bits
switch runs                     PASS in all three cases, longest 9.381 ns
==============================  =================================================

The switch runs with the layout's delays passed in all six runs on the base
database: at most 10.628 ns at SS and 9.339 ns at FF as the bench counts
them, narrowest clk_core_out phase 0.595 ns at SS, release 1.0's figures.

On the compact database: clock wires PASS (1,670 clock nets, 111,741 shapes
unchanged), utilization 64.2% (81,253 cells), SLVT 16.4%, four-state reset,
scan shift and the three switch runs PASS. Its insertion and annotated
switch runs did not run: the sign-off run that gives their parasitics was
stopped by a shortage of memory while they ran beside it, and was run
again.

The interface check at 25 ps either side of the published tile targets
(145.3, 121.4 and 110.3 ps for release 1.0's outline) did not run on either
database: its twelve sessions beside a sign-off run took the machine to its
last 9 MB of memory, and they were stopped. No view was written.
