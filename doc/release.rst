Adour-PCX release 1.0
=====================

Release 1.0 is the token-switch build of Adour-PCX: the flat block in ASAP7 at
800 MHz, with the token-handshake clock switch, signed off by the machine's
``signoff`` command and handed over with the views that doc/views.rst
describes. Its release commit is ca1bdd2, which adds this note and carries
the tag ``v1.0``. Tags do not travel with every copy of the repository, so
the commit is the reference. It differs
from commit fa5befd, where the release run below was made, only in documents,
run records and the stage hash script (scripts/stage_hash.sh), none of which
the sign-off command reads.

One RTL change was made after the RTL freeze. The clock switch became a token
handshake, so that a core reset or a select change inside a switch cannot
open both clock gates (design review, findings S6 and S10 to S17). The
outline is the one fixed from the frozen netlist at 53% starting
utilization.

Every figure comes from one database, the clean build of the token switch
(runs/token-build.rst), unless a row names another run. Figures that involve
the queue macros rest on the platform's abstract register file and are
estimates.

Build
-----

The build is ``RECORD=1 make signoff`` on a fresh clone with an empty build
folder, on 12 threads. Its stages from synthesis to extraction ran at commit
7743563, the sign-off ECO and everything after it at commit 9d95eba, and the
sign-off command at commit 9ae912a. Later commits changed no input of any
stage, so ``make`` at the release commit finds every stage of that build up
to date, and from an empty folder it runs the same stages on the same
inputs.

=====================  =====================================================
item                   value
=====================  =====================================================
outline                208.116 x 131.760 um die, 203.796 x 127.440 um core
cells                  77,790 synthesized at WINDOW 8, 81,599 placed, with
                       16 queue macros
utilization            52.5% routed
routing                0 overflow at global route, 0 violations after
                       detailed route and after the sign-off ECO's router
=====================  =====================================================

Sign-off verdicts
-----------------

============================================  ==========  ==================================================
run                                           commit      verdict
============================================  ==========  ==================================================
``make signoff``, the build's own run         9ae912a     ``SIGNOFF PASS adour_pcx: 27 passed; not
                                                          applicable: lock, frozen, antenna, rebuilt,
                                                          levels, faults, record``
``signoff run --release``, earlier testbench  52f7b99     ``SIGNOFF PASS adour_pcx: 29 passed; not
                                                          applicable: frozen, antenna, rebuilt, levels,
                                                          faults``
``signoff run --release``, the release        fa5befd     ``SIGNOFF PASS adour_pcx: 29 passed; not
                                                          applicable: frozen, antenna, rebuilt, levels,
                                                          faults``
============================================  ==========  ==================================================

The release run is::

    signoff run signoff/adour_pcx.toml -D variant=base --release --out build/release/v1.0

from the project folder, where the command finds the locked limits, on the
build's database. Lock is not applicable in the build's own clone, which has
no locked copy of the limits.

The run was made again at the tagged commit, with ``--out
build/release/v1.0-tag``, after this note was written, and ended
``SIGNOFF PASS adour_pcx: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` (runs/release-1.0.rst).

Between commits 52f7b99 and fa5befd the block testbench gained the checks of
five interface outcomes and a new clock check in core reset
(doc/simulation.rst, section Reset cases), so the release run is the first
sign-off of that testbench on the build's netlists.

Own checks
----------

The project's own checks cover what the statement of work asks beside the
command. Each ran on the build's final database, netlist and the command's
parasitics.

==============================  ==================================================  ======
check                           result                                              verdict
==============================  ==================================================  ======
insertion and skew              270.6 ps and 36.7 ps at SS, 184.2 ps and 28.5 ps    pass
                                at FF (FAST); limits 350 ps and 80 ps
``clk_core_out`` latency        100.0 ps at SS, 54.0 ps at FF (FAST), against       pass
                                150 ps
interface with the tiles        every group met at -25 and +25 ps in FAST and       pass
                                SLOW at SS and FF, least +2.0 ps
utilization                     52.5% routed (53% planned at the start)             n/a
SLVT share                      16.4% of 81,599 cells, limit 32%                    pass
four-state reset run            no control output unknown after reset               pass
scan shift run                  17 chains shift and capture, 0 unknown bits         pass
switch runs without delays      cases switch, resets and reset_switch on the        pass
                                routed netlist, longest switch 9.381 ns
switch runs with the layout's   all three cases at SS and FF, longest switch        pass
delays                          10.628 ns as counted (9.378 ns from the loading
                                edge), narrowest phase 0.595 ns
hand-off views                  ``make views``: ``write_views: PASS``               pass
==============================  ==================================================  ======

The insertion, interface, utilization, reset and scan figures come from the
build's own ``make signoff`` (runs/token-build.rst). The switch runs without
delays were made again with the gate checks on the build's netlist, with the
same figures (doc/simulation.rst, section Gate checks), and the runs with
delays come from ``make final-switch-sdf`` at commit fa5befd
(runs/release-1.0.rst). The views and their read-back are described in
doc/views.rst.

Open items
----------

Nothing is open against the statement of work's targets, and the pending
list (signoff/pending) is empty. These limits of the verification stand:

* The switch runs with delays annotate only the switch's cells and the clock
  port buffers, run no timing checks and model no metastability.
* The interface check runs at SS and FF, not at TT, and uses no view of the
  adapter or PHY tiles.
* The block testbench checks that the core clock stops when ``scan_mode``
  rises inside a switch, not that it restarts on ``clk_scan``. An update at
  the third ring edge of a ring reset and a shift later in the eight-cycle
  wait have outcomes that the interface specification leaves free, and no
  test drives them.
* The command's ``equiv`` and ``rtl`` checks compare the netlists with
  ``scan_en`` low and leave the scan outputs out, and 320 of 45,543 compare
  points of ``rtl`` rest on random cycles. The scan shift run covers the
  chains.
* Every figure that involves the queue macros is an estimate, because the
  macros have abstract views only (a typical timing view, no layout).

The build's stage stamps were written again when the stage hash changed to
count each input by its name in the project, not by its path on the machine.
Before that, the old form of the hash, taken with the build clone's path, had
given every stage's recorded value on the release commit's files.

Reproducing the release
-----------------------

On a machine with the tools that the README lists, from a clone of the tagged
commit:

::

    make signoff       # about four and a half hours on 12 threads
    make views         # about 17 minutes
    signoff run signoff/adour_pcx.toml -D variant=base --release --out build/release/v1.0

``make signoff`` ends with ``signoff: PASS`` only when the command ends
SIGNOFF PASS and every own check passes. Each stage runs again only when the
content of its inputs changes, on ``NUM_CORES`` threads (12 unless set), so a
run repeats exactly at that thread count.

Release 1.1
===========

Release 1.1 is the compact variant: release 1.0's netlist, constraints,
testbench and targets in a die of 188.190 x 119.340 um (22,459 um2, 18% less
than release 1.0's 27,421 um2), at 65% starting utilization by the same
outline rule. You build it with ``FLOW_VARIANT=compact``. Its settings file
includes release 1.0's and sets the outline, and it has its own feed points
(the block's offset on the bump grid, in the integration notes), sign-off
configuration (signoff/adour_pcx_compact.toml, name ``adour_pcx-compact``,
with a goal on its own die area), records, results and views. No stage input
of release 1.0 changed: ``make stage-hashes`` on the base variant prints the
hashes of commit 2aa3128.

Build
-----

The build is ``make signoff FLOW_VARIANT=compact`` from an empty build
folder on 12 threads, its stages run at the inputs of commit 17e6e07, which
no later commit changed (runs/compact-build.rst). It took about two and a
half hours. The first run of the
command failed on the static drop of VSS (4.66%), whose feed points missed
their M8 straps by 0.01 um. Commit 7d0c93a moved the block's offset on the
bump grid by 2.24 um in y, which changes the feed points alone, and the same
database then dropped 2.12% on VDD and 2.63% on VSS.

=====================  =====================================================
item                   value
=====================  =====================================================
outline                188.190 x 119.340 um die, 183.870 x 115.020 um core
cells                  77,790 synthesized at WINDOW 8 (the same netlist),
                       81,238 placed, with 16 queue macros
utilization            64.2% routed
routing                0 overflow at global route (28.4% of the tracks), 0
                       violations after detailed route and after the
                       sign-off ECO's router
=====================  =====================================================

Sign-off verdicts
-----------------

============================================  ==========  ==================================================
run                                           commit      verdict
============================================  ==========  ==================================================
``make signoff FLOW_VARIANT=compact``         a333f88     ``SIGNOFF FAIL adour_pcx-compact (not signed
                                                          off): 27 passed; failed: ir, record``
``signoff run ... --record``                  7d0c93a     ``SIGNOFF PASS adour_pcx-compact: 28 passed;
                                                          not applicable: frozen, antenna, rebuilt,
                                                          levels, faults, record``
``signoff run ... --release``                 5b9716a     ``SIGNOFF PASS adour_pcx-compact: 29 passed;
                                                          not applicable: frozen, antenna, rebuilt,
                                                          levels, faults``
============================================  ==========  ==================================================

The release run is::

    signoff run signoff/adour_pcx_compact.toml -D variant=compact --release --out build/release/v1.1

from the project folder, where the command finds the locked limits and the
variant's rows in runs/signoff.csv.

Own checks
----------

Every own check ran on the compact build's final database, netlist and the
command's parasitics, in the chain of ``make signoff FLOW_VARIANT=compact``.

==============================  ==================================================  ======
check                           result                                              verdict
==============================  ==================================================  ======
insertion and skew              267.1 ps and 36.3 ps at SS, 213.4 and 34.2 ps at    pass
                                TT, 186.4 and 33.9 ps at FF (FAST); SLOW within
                                1.7 ps of them
``clk_core_out`` latency        98.3, 69.4 and 53.6 ps (FAST), 100.0, 70.6 and      pass
                                54.7 ps (SLOW) at SS, TT and FF
interface with the tiles        every group at -25 and +25 ps of the variant's      pass
                                own targets in FAST and SLOW at SS, TT and FF,
                                least +4.2 ps
utilization                     64.2% routed (65% planned at the start)             n/a
SLVT share                      16.4% of 81,238 cells, limit 32%                    pass
four-state reset run            no control output unknown after reset               pass
scan shift run                  17 chains shift and capture, 0 unknown bits         pass
switch runs without delays      cases switch, resets and reset_switch, longest      pass
                                switch 9.381 ns
switch runs with the layout's   all three cases at SS and FF, longest switch        pass
delays                          10.631 ns as counted, narrowest phase 0.593 ns
hand-off views                  ``make views FLOW_VARIANT=compact`` into            pass
                                build/views_compact: ``write_views: PASS``
==============================  ==================================================  ======

Open items
----------

The limits of verification listed for release 1.0 stand for release 1.1. In
addition, the drop depends on the feed points touching their M8 straps, which
holds only within 0.25 um of the stated offset in y.

Release 1.0 after release 1.1
-----------------------------

Release 1.1's commits after 2aa3128 change no stage input of the base
variant. The base variant, rebuilt by ``make signoff`` from an empty build
folder at commit b20c6cf, ended ``SIGNOFF PASS adour_pcx: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults`` with release
1.0's figures, its record check included. Its own checks passed with the
same figures, the switch runs with the layout's delays included, so the chain
ended ``signoff: PASS``, and ``make -n signoff`` in that folder at commit
e05be71 lists no stage (runs/base-rebuild.rst). The rebuild took about two
and a half hours, on a later machine than release 1.0's build. Commits
after 5b9716a, where the release run of 1.1 was made, change documents, run
records and the Makefile's dry run only.

Figures of releases 1.0 and 1.1
===============================

The table gives the measured figures of both releases against the statement
of work's targets. The release 1.0 column comes from the token-switch build and
the compact column from the compact build, unless the run column names
another run. Figures that involve the queue macros rest on their abstract
views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 26 20

   * - target
     - limit
     - release 1.0
     - compact (release 1.1)
     - run
   * - setup, FAST and SLOW, every corner
     - slack 0 or more
     - +29.0 ps (FAST, SS, a host input), +29.7 ps (SLOW, SS, a bounded
       crossing; core paths +637 ps)
     - +24.6 ps (FAST, SS, a host input), +29.4 ps (SLOW, SS, the same
       crossing)
     - signoff
   * - hold, FAST and SLOW, every corner
     - slack 0 or more
     - +5.0 ps (FF)
     - +5.8 ps (FF)
     - signoff
   * - setup and hold, shift
     - slack 0 or more
     - setup +120.6 ps, hold +4.3 ps (FF)
     - setup +114.8 ps, hold +5.8 ps (FF)
     - signoff
   * - minimum pulse width, every clock pin
     - slack 0 or more in FAST and SLOW
     - FAST +530.2, +552.8 and +564.8 ps, SLOW +585.7, +597.8 and +604.4 ps at
       SS, TT and FF (rebuild, runs/base-rebuild.rst)
     - FAST +536.2, +557.3 and +571.5 ps, SLOW +585.5, +597.7 and +604.4 ps at
       SS, TT and FF
     - signoff, slack pulse_width items
   * - slew and capacitance
     - Liberty limits
     - 0 pins over; worst slew 0.315 ns of 0.32 ns, capacitance 15.6 fF of 23.0
       fF
     - 0 pins over; worst slew 0.309 ns of 0.32 ns, capacitance 18.7 fF of 23.0
       fF
     - signoff
   * - throughput, FAST
     - 6.4 G requests/s
     - 6.400 (random banks: 5.788)
     - 6.400 (random banks: 5.788)
     - signoff bench, test=workload and test=random_load
   * - idle latency
     - 8 cycles at most
     - 7
     - 7
     - signoff bench, test=latency
   * - clock insertion
     - 350 ps
     - 270.6 ps at SS, 213.0 ps at TT, 184.2 ps at FF (FAST)
     - 267.1 ps at SS, 213.4 ps at TT, 186.4 ps at FF (FAST)
     - scripts/clock_insertion.tcl with the command's SPEF
   * - skew within clk_core
     - 80 ps
     - 36.7 ps at SS, 28.5 ps at FF (FAST)
     - 36.3 ps at SS, 33.9 ps at FF (FAST)
     - scripts/clock_insertion.tcl
   * - clk_core_out latency
     - 150 ps
     - 100.0 ps at SS, 54.0 ps at FF (FAST); 99.9 and 54.3 ps (SLOW)
     - 98.3 ps at SS, 53.6 ps at FF (FAST); 100.0 and 54.7 ps (SLOW)
     - scripts/clock_insertion.tcl
   * - port-register skew
     - 62.5 ps in FAST
     - 13.4 ps at SS
     - 17.6 ps at SS
     - signoff clocks
   * - interface with the tiles
     - slack 0 or more with the tiles 25 ps either side of the block's own
       target
     - every group met in both modes at SS, TT and FF, least +2.0 ps (PHY
       output hold, FF, +25 ps)
     - every group met in both modes at SS, TT and FF, least +4.2 ps (host
       input setup, SS, +25 ps)
     - scripts/interface_timing.tcl, make final-interface (release 1.0 at TT
       after its release)
   * - clock switch
     - 6 clk_b cycles (11.26 ns)
     - at most 9.381 ns, narrowest phase 0.625 ns; 18 core resets inside
       switches pass
     - at most 9.381 ns, narrowest phase 0.625 ns; 18 core resets inside
       switches pass
     - switch run on the routed netlist, cases switch, resets, reset_switch
   * - clock switch with the layout's delays
     - 6 clk_b cycles, whole pulses
     - all six runs pass; at most 10.628 ns as the bench counts it (9.378 ns
       from the loading edge), narrowest phase 0.595 ns at SS, gate outputs
       never high together
     - all six runs pass; at most 10.631 ns as the bench counts it, narrowest
       phase 0.593 ns at SS, gate outputs never high together
     - make final-switch-sdf, SS and FF (release 1.0: runs/release-1.0.rst)
   * - SLVT share
     - 32% of cells
     - 16.4%
     - 16.4%
     - scripts/slvt_share.tcl
   * - starting utilization
     - 53% (release 1.0), 65% (compact)
     - 52.5% routed
     - 64.2% routed
     - scripts/utilization.tcl
   * - die area
     - 27,421.4 um2 (release 1.0), 22,459.3 um2 (compact)
     - 27,421 um2
     - 22,459 um2
     - signoff goals
   * - size
     - about 48,000 cells
     - 77,790 synthesized at WINDOW 8, 81,599 placed
     - the same netlist, 81,238 placed
     - signoff size
   * - global route
     - no overflow
     - 0 overflow, 24.3% of the tracks
     - 0 overflow, 28.4% of the tracks; channel columns 67.4% against 63.5% on
       release 1.0's tree
     - flow, make pictures
   * - detailed route
     - no violations
     - 0 after eight iterations; the ECO's router 0 after four
     - 0 after six iterations; the ECO's router 0 after four
     - flow, flow/eco_signoff.tcl
   * - hold buffers
     - recorded for every build
     - 3,528 at the tree, 227 at global route, 2 in the ECO
     - 3,499 at the tree, 178 at global route, 12 in the ECO
     - flow logs
   * - DRC and LVS
     - clean
     - pass (DRC on 258 rules; LVS traces metal to pins, the kit has no LVS
       deck)
     - pass, the same
     - signoff
   * - static IR drop
     - 3% per rail
     - VDD 2.15%, VSS 2.47% from feed points on M9, one per base-die bump on a
       40 um grid per rail (15 on VDD, 20 on VSS; estimate)
     - VDD 2.12%, VSS 2.63% from 15 feed points per rail at the compact offset
       (estimate)
     - signoff ir (compact: runs/compact-build.rst)
   * - power
     - recorded
     - 112.9 mW at TT on the workload test, 90.3 mW of it the macros: their
       abstract views' 71.1 mW and the specification's 19.2 mW, which the
       command adds (estimate)
     - 112.5 mW at TT (estimate)
     - signoff power
   * - scan chains
     - 16 core chains and one ring chain
     - 17 chains shift and capture, 0 unknown response bits
     - 17 chains shift and capture, 0 unknown response bits
     - scan shift run, routed netlist
   * - reset to known outputs
     - no unknown control output
     - pass
     - pass
     - four-state reset run, routed netlist
   * - coverage
     - 90% of lines and branches
     - 100% and 100%
     - 100% and 100% (the same RTL and bench)
     - signoff coverage
   * - mutants
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - signoff mutants

Release 1.0's own runs kept only the slack check's verdict for pulse width,
so its figures come from the base variant's rebuild, which gave release 1.0's
figures in every recorded class.

Release 1.2
===========

Release 1.2 is ECO 1 on both outlines. Read, write and refresh busy times
below four act as four, where releases 1.0 and 1.1 let those below two act as
two (doc/interface.rst, section Configuration ring). The defaults and all
other behaviour stay. The change is made as a functional ECO on the final
databases of releases 1.0 and 1.1, as doc/plan.rst describes in section ECO 1,
and each outline has its own sign-off run of signoff/adour_pcx_eco1.toml,
named ``adour_pcx-eco1-base`` and ``adour_pcx-eco1-compact``.

Build
-----

Each outline is built and judged by its own command:

::

    make signoff FLOW_VARIANT=base ECO=eco1
    make signoff FLOW_VARIANT=compact ECO=eco1

Both commands share the patched copy under build/eco1/src and its synthesis.
Each then writes the ECO netlist, release 1.0's synthesized netlist with the
gates of eco/eco1.gates (flow/eco1_netlist.tcl), compares the register cones
of release 1.0's netlist and of the ECO netlist with the full synthesis of
the copy, patches that outline's released final database with the same gates
(flow/eco1.tcl), writes the GDS, and runs the sign-off command, whose
equivalence reference is the ECO netlist, and the own checks, the clock-wire
check included (doc/build.rst, section ECO 1). If the released database is missing, make first builds it with the
release's own stages. The ECO's results, sign-off runs, own checks and views
go to folders named after ``eco1_base`` and ``eco1_compact``, and eco/eco1.patch
is applied to the copy only, so ``make`` without ``ECO`` still builds releases
1.0 and 1.1 from their own inputs. The ECO's runs are recorded in
runs/eco1.rst.

Status
------

Release 1.2 is signed off on both outlines. The first sign-off runs missed
routing and drc (corner spacing between the patch's wires and held wires)
and equiv. flow/eco1.tcl now routes the patch nets in a violation again in
sessions of their own until its area check is clean, and the second runs
(eco1-base-2 and eco1-compact-2) passed every check but equiv, whose engine
left 320 (base) and 287 (compact) ingress-hash registers undecided against
the full synthesis of the patched copy. That synthesis is not the netlist
that the layout implements, so the reference became the ECO netlist
(design review, finding E4). With it, and with both releases and both ECO
databases built again from an empty build folder, the record runs
eco1-base-3 and eco1-compact-3 ended SIGNOFF PASS, and the release runs
ended::

    SIGNOFF PASS adour_pcx-eco1-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS adour_pcx-eco1-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

(eco1-base-release-2 at commit c4ba2b5, eco1-compact-release-2 at commit
2a7c660, each at the commit of its outline's record). equiv proved 14,353
of 14,353 registers, 778 outputs and 1,696 macro inputs on each outline, and the cone comparison proved the ECO
netlist equal to the full synthesis in all 14,350 registers. Every own check
passed on both ECO databases with the parasitics of the record runs. The
views were written and read back (``make views ECO=eco1``) from the second
runs' databases, and not again from the rebuilt ones, whose recorded
figures equal those of the second runs. The README's targets table gives
release 1.2's figures on both outlines, and runs/eco1.rst records the runs.

Release 1.3
===========

Release 1.3 is release 1.2 with spare modules on both outlines, so that a
later functional change that fits them can be made in metal only. The design,
the testbench and the equivalence reference are release 1.2's. doc/plan.rst,
section Spare modules, gives the module, the grid, the site rule and the
routing, and doc/integration.rst, section Spare cells, tells a chip team how
to use them.

Build
-----

::

    make signoff FLOW_VARIANT=base ECO=spares
    make signoff FLOW_VARIANT=compact ECO=spares

Each command adds the modules to ECO 1's final database of the outline
(flow/spares.tcl), writes the GDS, runs signoff/adour_pcx_spares.toml, named
``adour_pcx-spares-base`` or ``adour_pcx-spares-compact``, and runs release
1.2's own checks with the clock wires compared against ECO 1's database and
the spare-list check added (doc/build.rst, section Spare modules). The stage
hashes of releases 1.0 to 1.2 are unchanged, and ``make -n signoff`` with
``ECO=eco1`` or without ``ECO`` runs no stage for either outline.

Status
------

Release 1.3 is not signed off. The stage places all 760 and 665 cells, and
the spare-list check passes on the base outline's placed database. Routing
the tie nets with every other wire held leaves end-of-line and corner
spacing markers at a few spare cells that the rerouting rounds leave in the
same places, so the stage has not yet written a final database, and no
sign-off run, own check or view of release 1.3 has been made. runs/spares.rst
records the runs so far.

Release 1.4
===========

Release 1.4 is ECO 2: release 1.2 with each reset synchronizer holding its
reset across the exit from test mode, and the design's assertions holding in
functional mode only. It is laid out from synthesis on both outlines.
doc/plan.rst, section ECO 2, gives the exit latch, its constraints and the
layout, runs/eco2.rst the tests that fail on release 1.2 and pass on release
1.4, and runs/r14.rst the layout runs.

Build
-----

::

    make signoff FLOW_VARIANT=base LAYOUT=r14
    make signoff FLOW_VARIANT=compact LAYOUT=r14

Each command lays out ECO 2's patched copy from synthesis in the outline
(folders ``r14_base`` and ``r14_compact``), runs signoff/adour_pcx_r14.toml or
signoff/adour_pcx_r14_compact.toml, named ``adour_pcx-r14-base`` or
``adour_pcx-r14-compact``, and runs release 1.2's own checks with the tiles'
targets published for the outline (doc/build.rst, section Release 1.4).

Status
------

Both outlines of release 1.4 sign off. The record runs r14-base-3 and
r14-compact-1 (``make signoff-command LAYOUT=r14 RECORD=1``) ended
``SIGNOFF PASS adour_pcx-r14-base: 28 passed`` and ``SIGNOFF PASS
adour_pcx-r14-compact: 28 passed``, each with ``not applicable: frozen,
antenna, rebuilt, levels, faults, record``. The release runs at commit
cc14e32 (``signoff run signoff/adour_pcx_r14.toml -D variant=base --release
--out build/signoff/r14_release_base`` and ``signoff run
signoff/adour_pcx_r14_compact.toml -D variant=compact --release --out
build/signoff/r14_release_compact``) ended ``SIGNOFF PASS
adour_pcx-r14-base: 29 passed`` and ``SIGNOFF PASS adour_pcx-r14-compact:
29 passed``, record 18 of 18 each. Every own check passes on both outlines,
and ``make views LAYOUT=r14`` wrote and read back the views of both
(README, section Release 1.4). On the base outline the scan, switch and
annotated switch runs ran on the database of the sign-off ECO before each
route had a session of its own; the netlist written from the present
database is byte-identical, and its extracted parasitics differ only in
their date lines (runs/r14.rst).

Limits of the verification
==========================

These limits stand for releases 1.0, 1.1 and 1.2.

* The gate-level switch runs with the layout's delays annotate only the
  switch's cells and the clk_a and clk_b port buffers, model no metastability
  and run no timing check at the handshake flops (doc/simulation.rst, section
  Annotated runs). The switch bench's gate checks read the three gate outputs
  only, not the enables or the tokens.
* The interface check uses no view of the adapter or PHY tile (timing
  constraints, section Interface timing with the tiles). Release 1.0 ran it at
  SS and FF, and its later run at TT passed too (least slack +18.3 ps,
  runs/release-1.0.rst).
* Release 1.0's testbench checked that ``clk_core_out`` stops when
  ``scan_mode`` rises inside a switch with clk_scan held low, not that it
  restarts on clk_scan. The ``switch`` run now checks that too
  (doc/simulation.rst, section Reset cases). It passes in the command's bench,
  coverage and mutant checks (272 of 272 lines, 96 of 96 branches, 30 of 30
  and 20 of 20 mutants), in 12 gate-level runs on the synthesized netlist, and
  in the gate-level runs on the final netlists of the base rebuild and the
  compact build (sign-off gatesim, 24 of 24 each).
* A shift that the ring samples later in the eight-cycle wait after an update,
  and an update at the third ring edge of a ring reset, have outcomes that the
  interface specification leaves free, and no test drives them.
* The command's ``equiv`` and ``rtl`` checks compare the netlists with
  ``scan_en`` low and leave the scan outputs out, and 320 of 45,543 compare
  points of ``rtl`` rest on 20,000 random cycles instead of a proof. The scan
  shift run covers the chains. The compact build gives the same notes, and
  so do release 1.2's runs on both outlines, where ``equiv`` compares the
  layout with the ECO netlist (runs/eco1.rst, section Equivalence
  reference).
* The compact variant's drop depends on where the feed points sit against the
  M8 straps. On the same database, 0.25 um further off in y raised one rail
  from 2.1% to 3.3% (runs/compact-build.rst). The integration notes state the
  offset on the bump grid and its tolerance. A base die that cannot hold it
  needs a grid whose M8 straps suit both rails' bump rows, which has not been
  built.
