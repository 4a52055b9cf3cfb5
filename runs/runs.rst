Runs
====

Setup slack is at SS in FAST, hold at FF, both from ``scripts/report_timing.tcl``
with ideal clocks before the tree and propagated clocks on it. The setup
figures leave out the bound on the forwarded clock (clk_core_out) before the
tree, because that bound is meant for the built tree. Utilization is standard
cells, taps and macros over the core. Figures that involve the queue macros
rest on the platform's abstract register file and are estimates. The routed
rows (p2e, p2f) give the sign-off command's own figures with extracted
parasitics: WNS and TNS of setup in FAST at SS without the bound on
clk_core_out (listed in the record), the worst hold over every mode and
corner, and the router's violation count under DRC (the command's DRC passed
on both). The clean-build row gives the ECO session's own figures after its
repair, in the flow's mode with both corners and the parasitics of the
extraction stage, and under DRC the ECO router's count.

======================  ===================  ========  ========  =========  ========  =====  ===========
run                     stage reached        WNS       TNS       hold WNS   overflow  DRC    utilization
======================  ===================  ========  ========  =========  ========  =====  ===========
trial-window8           detailed placement   +6.6 ps   0         -12.7 ps   n/a       n/a    47.4%
trial-window8           clock tree (before   -385 ps   -974 ps   -143 ps    0         n/a    n/a
                        repair)
place-window8           detailed placement   +55.1 ps  0         -12.8 ps   n/a       n/a    50.4%
tree-window8            clock tree (before   n/a       n/a       n/a        0         n/a    n/a
                        repair)
tree-window8, 2nd       clock tree (before   n/a       n/a       n/a        n/a       n/a    n/a
                        repair)
tree-gates e4-e16       clock tree (before   n/a       n/a       n/a        n/a       n/a    n/a
                        repair)
route-window8, p2       detailed route,      n/a       n/a       n/a        0         n/a    55.1% after
                        stopped (DRT-0255)                                                   the tree
route-window8, p2e      sign-off (FAIL)      -6.8 ps   -30.6 ps  -36.2 ps   0         0      56.0%
route-window8, p2f      sign-off (FAIL)      +2.4 ps   0         -10.6 ps   0         0      56.0%
clean-build             sign-off ECO, 122    +2.8 ps   0         +5.0 ps    0         n/a    52%
                        routing violations
compact-build           sign-off (FAIL on    +24.6 ps  0         +5.8 ps    0         0      64.2%
                        VSS drop, 4.66%)
eco1-base-1             sign-off (FAIL on    +28.8 ps  0         +4.5 ps    n/a       9      52.5%
                        equiv, routing,
                        drc)
eco1-compact-1          sign-off (OPEN on    +24.3 ps  0         +5.8 ps    n/a       10     64.2%
                        equiv, routing)
eco1-base-2             sign-off (OPEN on    +28.8 ps  0         +4.5 ps    n/a       0      52.5%
                        equiv)
eco1-compact-2          sign-off (OPEN on    +24.2 ps  0         +5.8 ps    n/a       0      64.2%
                        equiv)
eco1-base-release       release run (FAIL    +28.8 ps  0         +4.5 ps    n/a       0      52.5%
                        on equiv)
eco1-compact-release    release run (FAIL    +24.2 ps  0         +5.8 ps    n/a       0      64.2%
                        on equiv)
eco1-base-3             sign-off (PASS)      +28.8 ps  0         +4.5 ps    n/a       0      52.5%
eco1-compact-3          sign-off (PASS)      +24.2 ps  0         +5.8 ps    n/a       0      64.2%
eco1-base-release-2     release run (PASS)   +28.8 ps  0         +4.5 ps    n/a       0      52.5%
eco1-compact-release-2  release run (PASS)   +24.2 ps  0         +5.8 ps    n/a       0      64.2%
spares-base-1           spares stage, out    n/a       n/a       n/a        n/a       182    n/a
                        of memory
spares-base-2           spares stage         n/a       n/a       n/a        n/a       113    n/a
                        (stopped)
spares-compact-1        spares stage         n/a       n/a       n/a        n/a       117    n/a
                        (stopped)
spares-base-3           spares stage         n/a       n/a       n/a        n/a       12     n/a
                        (stopped)
spares-compact-2        spares stage         n/a       n/a       n/a        n/a       19     n/a
                        (stopped)
spares-base-4           spares stage         n/a       n/a       n/a        n/a       4      n/a
                        (stopped)
spares-compact-3        spares stage         n/a       n/a       n/a        n/a       8      n/a
                        (stopped)
rebuild-base-2          sign-off ECO         -9.04 ps  n/a       +0.82 ps   n/a       13     n/a
                        (stopped)
eco2-trial-base         ECO 2 patch on the   n/a       n/a       n/a        n/a       0      n/a
                        rebuilt route
r14-base                sign-off ECO         +0.37 ps  n/a       +6.00 ps   0         0      n/a
r14-base-2              routed, sign-off     +27.1 ps  0         +6.0 ps    0         0      52.5%
r14-compact             sign-off ECO in one  n/a       n/a       n/a        n/a       3182   n/a
                        session (stopped)
r14-compact-2           sign-off ECO, a      +0.44 ps  n/a       +5.53 ps   0         0      n/a
                        session a route
r14-base-3              sign-off ECO again,  +27.1 ps  0         +6.0 ps    0         0      52.5%
                        record run
r14-compact-1           routed, sign-off     +20.5 ps  0         +5.2 ps    0         0      64.4%
r14-base-release        release run (PASS)   +27.1 ps  0         +6.0 ps    0         0      52.5%
r14-compact-release     release run (PASS)   +20.5 ps  0         +5.2 ps    0         0      64.4%
======================  ===================  ========  ========  =========  ========  =====  ===========

The spares rows give, under DRC, the markers on the tie nets that the spares
stage's area check found when the run stopped, before any sign-off run
(runs/spares.rst).

The rebuild-base-2 row gives the sign-off ECO's own figures before its repair
in the flow's mode and its router's count when it stopped, and the
eco2-trial-base row the area check of ECO 2's layout trial on that rebuild's
routed database (runs/eco2.rst). The r14-base row gives release 1.4's sign-off
ECO after its repair, in the flow's mode, and its router's count; r14-base-2
the sign-off command's record run on that layout. The r14-compact row gives
the compact outline's first sign-off ECO, whose routes shared one session,
when it was stopped; r14-compact-2 the ECO with each route in a session of
its own; r14-base-3 and r14-compact-1 the record runs after it, and the
release rows the release runs at commit cc14e32 (runs/r14.rst).

The compact-build row gives the sign-off command's figures of the compact
variant (setup in FAST at SS, the worst hold over every mode and corner, the
router's count after the ECO) and the routed utilization of its smaller
core. The eco1 rows give the command's figures of ECO 1's databases, with
the routing check's violation count under DRC.

Records:

==================  =============================================================
record              what it decided
==================  =============================================================
trial-window8.rst   WINDOW 8, the outline, the switch fixed at the clock pins
bench.rst           the throughput condition of the workload, and the random-bank
                    rate reported on its own
ci-flow.rst         the checks of the flow through global placement
place-window8.rst   placed timing of the current RTL, with the named paths
tree-window8.rst    the measured trees on the current outline (746 and 601 ps at
                    SS), and why they miss insertion and skew
tree-gates.rst      clock gates on the register tree through proxy flops, and
                    the larger gates cloned (384 ps and 118 ps at SS)
route-window8.rst   the first full pass to GDS, the macros moved onto the M4
                    tracks, its sign-off, the sign-off ECO and the open items
grid.rst            where p2f's static drop went, by layer, and the grids that
                    took it to 2.65% and 2.17% on VDD on the same layout
tree-skew.rst       a leaf driver for every clock sink and the tree measured
                    without derate (274.6 ps and 27.9 ps at SS on p2's
                    placement, estimates)
scan-order.rst      the scan chains ordered by leaf group, and why the flow's
                    hold margin, not the skew, set most scan hold buffers
clean-build.rst     make signoff from an empty build folder; the ECO's
                    extraction in a stage of its own, and the ECO's routing
                    retried around a pin without access
token-build.rst     make signoff of the token switch with the test ports
                    buffered before routing, the ECO's check, and the tiles'
                    25 ps tolerance: SIGNOFF PASS; the switch run with the
                    layout's delays fails on coincident source edges
release-1.0.rst     the release run on that build (SIGNOFF PASS, 29 checks) and
                    the switch runs with the layout's delays, all six passing
                    with the gate checks
base-rebuild.rst    release 1.0 rebuilt from an empty folder after the compact
                    variant joined: SIGNOFF PASS and every own check with
                    release 1.0's figures, and its pulse width per mode
compact-build.rst   the compact variant from an empty folder: congestion by
                    region, the VSS drop of 4.66% traced to feed points off
                    their M8 straps, and the row height that gives 2.12% and
                    2.63%
eco1.rst            ECO 1 on both outlines: the nine changed registers, the
                    15 gates in place of fill, every other wire held while the
                    router routes the patch, the corner spacing and equiv
                    misses of its first sign-off runs, and the ECO netlist as
                    the equivalence reference, with which both outlines sign
                    off
eco2.rst            ECO 2: the scan exit cases that fail on release 1.2 and pass
                    with the exit latch at RTL and gate level, the latch check,
                    the layout trial, and the rebuild that no longer reproduces
                    release 1.0 with the installed OpenROAD
r14.rst             release 1.4 laid out from synthesis: the sign-off ECO's
                    router with the double-spaced clock nets held, each
                    route in a session of its own, the loop cut that
                    sign-off named, and both outlines' record runs, release
                    runs, own checks and views
==================  =============================================================
