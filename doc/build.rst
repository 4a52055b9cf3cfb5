Adour-PCX build guide
=====================

This guide gives the make targets, the variants and the ECO's build. The
README gives the three or four commands that most users need. Every target
runs from the project's root, and the build folder is ``build/``.

Tests
-----

The test command, which CI runs, is:

::

    make ci

It runs ``signoff run signoff/adour_pcx.toml --only
lock,design,bench,coverage,mutants``, the lock, design and bench checks of
ECO 1's and ECO 2's patched copies (ECO 2's with signoff/adour_pcx_r14.toml), and for each variant the flow through global placement
with its checks, ``signoff run --early`` on the placed database, and the
floorplan and scan check. The compact variant's flow runs beside the base
one's, and its output is shown when it ends.

Sign-off chain
--------------

::

    make signoff

rebuilds the design from synthesis through routing, the extraction of the
routed wires (flow/eco_extract.tcl), the sign-off ECO (flow/eco_signoff.tcl,
which repairs with those parasitics, splits nets that the routed wires take
over the slew limit and routes what it changed, stopping on any violation left
by its router), the ECO check (flow/eco_check.tcl, which stops the chain on
any slew or capacitance violation with the ECO's extracted wires) and GDS. It
then runs the sign-off command and the project's own checks on the final
database and netlist: insertion delay and skew in both functional modes at SS,
TT and FF, the interface with the tiles at both ends of their tolerance at the
same corners, utilization, the SLVT share, the four-state reset run, the scan
shift run, and the gate-level clock switch run in its three cases, without
delays and with the layout's delays at SS and at FF. The chain ends
``signoff: PASS`` only when the command ends SIGNOFF PASS and every own check
passes. A build takes two and a half to four and a half hours on 12 threads.

``RECORD=1`` makes the command write its figures to runs/signoff.csv. Figures
of a sign-off run that stand in runs/ name the variant that gave them.

``make views`` writes the hand-off views (GDS, abstract LEF, Liberty for each
functional mode at SS, TT and FF, netlist, SPEF for each corner and SDC for
each mode) into ``build/views`` and reads each back (doc/views.rst).

Variants
--------

``FLOW_VARIANT=compact`` selects release 1.1's outline for every target: its
settings (flow/config_compact.mk), feed points
(signoff/adour_pcx_compact.power.toml, written by ``make power-sources``),
sign-off configuration, utilization target and hold allowance, and its own
folders for results, sign-off runs, own checks and views
(``build/views_compact``). Without it the targets build release 1.0.
``make stage-hashes`` prints each stage's input hash without running one,
which shows that a change left a release's stages alone.

ECO 1 (release 1.2)
-------------------

Release 1.2 is built and judged per outline:

::

    make signoff FLOW_VARIANT=base ECO=eco1
    make signoff FLOW_VARIANT=compact ECO=eco1

Each command runs these stages, which can also be run one at a time:

================  ==============================================================
target            what it does
================  ==============================================================
eco1-source       applies eco/eco1.patch to a copy of the RTL, model and
                  testbench under build/eco1/src (once for both outlines)
eco1-synth        synthesizes the copy with the release's script and settings
                  (once for both outlines)
eco1-netlist      writes the ECO netlist, the release's synthesized netlist
                  with the gates of eco/eco1.gates (flow/eco1_netlist.tcl)
eco1-cones        compares every register's fan-in cone with the full
                  synthesis of the copy (scripts/compare_cones.sh): the
                  release's synthesized netlist must differ in the registers of
                  eco/eco1.registers alone, the ECO netlist in none
eco1-layout       patches the outline's released final database with the same
                  gates (flow/eco1.tcl)
eco1-gds          writes the patched database's final report and GDS
================  ==============================================================

The ECO netlist and the layout patch read one description of the gates,
eco/eco1.gates, through one piece of code, flow/eco1_gates.tcl, so they
cannot carry different patches (doc/plan.rst, section ECO 1). The command then
runs signoff/adour_pcx_eco1.toml, whose equivalence reference is the ECO
netlist, and the own checks on the patched database, with the clock-wire check
(scripts/check_clock_wires.tcl) added to them. The released database is built
first if it is missing, by the release's own stages.

``make views ECO=eco1 FLOW_VARIANT=base`` (or ``compact``) writes the patched
database's views into ``build/views_eco1_base`` (or
``build/views_eco1_compact``). Without ``ECO``, make builds releases 1.0 and
1.1 exactly as they were released, because the patch touches only the copy
and the ECO's stages write to folders of their own.

Release 1.4 (ECO 2)
-------------------

Release 1.4 is release 1.2 with the resets held across the exit from test
mode (ECO 2), laid out from synthesis in each outline:

::

    make signoff FLOW_VARIANT=base LAYOUT=r14
    make signoff FLOW_VARIANT=compact LAYOUT=r14

``make eco2-source`` applies eco/eco1.patch and eco/eco2.patch to a copy of
the RTL, model and testbench under build/eco2/src. ``LAYOUT=r14`` then runs the
release stages on that copy, in the outline and with the settings of
``FLOW_VARIANT``, with constraints/r14.sdc (the release constraints and the
exit latch cuts of constraints/eco2_exit_latch.sdc), in folders of their own
(``r14_base`` or ``r14_compact``). One stage differs: the sign-off ECO runs
flow/r14_eco_signoff.tcl, which runs flow/eco_signoff.tcl with each detailed
route in an OpenROAD session of its own (flow/r14_route_session.tcl), the clock
tree's double-spaced nets held while its router runs (design plan, section
ECO 2). The command then runs signoff/adour_pcx_r14.toml (base) or
signoff/adour_pcx_r14_compact.toml and release 1.2's own checks, with the
tiles' targets published for the outline. ``make views LAYOUT=r14`` writes
the views into ``build/views_r14_base`` (or ``build/views_r14_compact``),
with the exit latch cuts of constraints/r14_exit_latch.sdc in every mode's
constraints.
Without ``LAYOUT`` the stages and their hashes are the releases'.

The layout patch of ECO 2 on ECO 1's final databases (flow/eco2_gates.tcl,
flow/eco2_netlist.tcl, flow/eco2.tcl and signoff/adour_pcx_eco2.toml) is kept
in the tree but no longer built: the README names the commit whose Makefile
runs it.

Spare modules (release 1.3)
---------------------------

Release 1.3 is release 1.2 with spare modules, built and judged per outline:

::

    make signoff FLOW_VARIANT=base ECO=spares
    make signoff FLOW_VARIANT=compact ECO=spares

Each command builds ECO 1's database of the outline first if it is missing,
then runs two stages:

================  ==============================================================
target            what it does
================  ==============================================================
spares-layout     places one module of eco/spares.module in each tile of the
                  outline's grid in ECO 1's final database, routes the tie nets
                  with every other net held, and writes the spare list
                  (flow/spares.tcl)
spares-gds        writes the database's final report and GDS
================  ==============================================================

The command then runs signoff/adour_pcx_spares.toml and the own checks of
release 1.2 on the spares database, with the clock wires compared against ECO
1's final database and the spare-list check (scripts/check_spares.tcl) added.
``make views ECO=spares`` writes the views, the spare list among them, into
``build/views_spares_base`` (or ``build/views_spares_compact``). The stage
reads ECO 1's scripts and changes none, so ``make`` with ``ECO=eco1`` or
without ``ECO`` still builds releases 1.0 to 1.2 as released.

Other targets
-------------

``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make
route`` (the compact variant saves its global route as ``make grt`` first),
``make extract``, ``make eco``, ``make ecocheck``, ``make gds``, ``make
insertion`` (insertion delay and skew on the tree before repair), ``make
reset-x``, ``make switch-sim`` and ``make scan-sim`` (own simulations on the
synthesized or placed netlist), ``make pictures`` and ``make final-pictures``,
and ``make model`` (rumur, outside CI).

Each flow stage runs again only when the content of its inputs changes (the
files' names within the project count, not their paths on the machine), on
``NUM_CORES`` threads (12 unless set, pinned so that a run repeats exactly;
runs recorded before the sign-off ECO joined the chain used 6 up to the clock
tree and 12 for detailed routing). The ECO's layout patch routes on 8 threads.
