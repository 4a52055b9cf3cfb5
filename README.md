# Adour-PCX

Adour-PCX is the pseudo-channel interleaving crossbar of an HBM4-class memory
base die. Eight host ports from the die-to-die adapter send 64-bit requests, a
programmable XOR hash spreads them over sixteen pseudo-channels, an 8x16
crossbar writes them into one 32x46 queue macro per channel, and a scheduler per
channel issues the oldest request whose bank is free to the PHY sequencer. A
glitch-free switch runs the core on clk_a (800 MHz, FAST) or clk_b (533 MHz,
SLOW), and a configuration ring on clk_ring carries the hash, timing and clock
settings. The block is one flat level in ASAP7.

![Routed layout of the token-switch build after the sign-off ECO (M1 to M7, commit 9ae912a)](runs/token-build_routed.png)

## Releases

Release 1.0 (tag `v1.0` on commit ca1bdd2) is the token-switch build, in a
die of 208.116 x 131.760 um (27,421 um2) at 53% starting utilization. Its
release run at commit fa5befd ended `SIGNOFF PASS adour_pcx: 29 passed`, and
every own check passes (doc/release.rst).

Release 1.1 is the same netlist in a smaller die, the compact variant
(`FLOW_VARIANT=compact`): 188.190 x 119.340 um (22,459 um2, 18% less) at 65%
starting utilization, with its own settings, feed points and sign-off
configuration. Its release run at commit 5b9716a ended `SIGNOFF PASS
adour_pcx-compact: 29 passed`, and every own check passes. No stage input of
the base variant changed, and a rebuild of the base variant from an empty
folder gave release 1.0's figures again (doc/release.rst, section Release 1.1).

Release 1.2 is ECO 1, a late change to the specification, on both outlines,
and is not signed off. Read, write and refresh busy times below four act as
four (releases 1.0 and 1.1: below two act as two), so that no ring setting
can send two commands to one bank closer than the PHY sequencer's bank
turnaround of four core cycles. A patch in eco/ changes a copy of the RTL,
reference model and testbench, the copy is synthesized with the release's
script and settings, and flow/eco1.tcl adds 15 gates to each released final
database with every start cell locked and every clock wire held (doc/plan.rst,
section ECO 1). Its release runs at commit 85f43d5 (eco1-base-release and
eco1-compact-release) ended `SIGNOFF FAIL` with 29 bars passed on each
outline and equiv alone failed, which is open as a `tool:` row (below).
Every own check passes on both databases (runs/eco1.rst).

## Targets

The columns hold release 1.2's figures, ECO 1 on each outline: the sign-off
command's from runs eco1-base-2 and eco1-compact-2 (the release runs
eco1-base-release and eco1-compact-release gave the same), and the own
checks' on the same databases with those runs' parasitics (runs/eco1.rst).
Release 1.2 is not signed off, because equiv is open (below). Where the ECO
did not run a stage, the run column names the release build that did.
doc/release.rst, section Figures of releases 1.0 and 1.1, keeps the earlier
releases' figures. Figures that involve the queue macros rest on their
abstract views and are estimates.

| target | limit | base | compact | run |
|---|---|---|---|---|
| setup, FAST and SLOW, every corner | slack 0 or more | +28.8 ps (FAST, SS, a host input), +29.7 ps (SLOW, SS, a bounded crossing) | +24.2 ps (FAST, SS, a host input), +29.4 ps (SLOW, SS, the same crossing) | signoff |
| hold, FAST and SLOW, every corner | slack 0 or more | +5.0 ps (FF) | +5.8 ps (FF) | signoff |
| setup and hold, shift | slack 0 or more | setup +120.6 ps, hold +4.5 ps (FF) | setup +114.8 ps, hold +5.8 ps (FF) | signoff |
| minimum pulse width, every clock pin | slack 0 or more in FAST and SLOW | FAST +530.2, +552.8 and +564.8 ps, SLOW +585.7, +597.8 and +604.4 ps at SS, TT and FF | FAST +536.2, +557.3 and +571.5 ps, SLOW +585.5, +597.7 and +604.4 ps at SS, TT and FF | signoff, slack pulse_width items |
| slew and capacitance | Liberty limits | 0 pins over; worst slew 0.315 ns of 0.32 ns, capacitance 15.6 fF of 23.0 fF | 0 pins over; worst slew 0.309 ns of 0.32 ns, capacitance 18.7 fF of 23.0 fF | signoff |
| throughput, FAST | 6.4 G requests/s | 6.400 (random banks: 5.788) | 6.400 (random banks: 5.788) | signoff bench on the patched copy, test=workload and test=random_load |
| idle latency | 8 cycles at most | 7 | 7 | signoff bench, test=latency |
| least bank busy time | 4 core cycles for every ring setting | busy times 0 to 5 for read, write and refresh give at least 4 | the same RTL and bench | signoff bench, test=ring |
| clock insertion | 350 ps | 270.6 ps at SS, 213.0 ps at TT, 184.2 ps at FF (FAST) | 267.1 ps at SS, 213.4 ps at TT, 186.4 ps at FF (FAST) | scripts/clock_insertion.tcl with the command's SPEF |
| skew within clk_core | 80 ps | 36.7 ps at SS, 28.5 ps at FF (FAST) | 36.3 ps at SS, 33.9 ps at FF (FAST) | scripts/clock_insertion.tcl |
| clk_core_out latency | 150 ps | 100.0 ps at SS, 54.0 ps at FF (FAST); 99.9 and 54.3 ps (SLOW) | 98.3 ps at SS, 53.6 ps at FF (FAST); 100.0 and 54.7 ps (SLOW) | scripts/clock_insertion.tcl |
| port-register skew | 62.5 ps in FAST | 13.4 ps at SS | 17.6 ps at SS | signoff clocks |
| interface with the tiles | slack 0 or more with the tiles 25 ps either side of the release's published target | every group met in both modes at SS, TT and FF, least +2.0 ps (PHY output hold, FF, +25 ps) | every group met in both modes at SS, TT and FF, least +4.2 ps (host input setup, SS, +25 ps) | make final-interface ECO=eco1 |
| clock switch | 6 clk_b cycles (11.26 ns) | at most 9.381 ns, narrowest phase 0.625 ns; 18 core resets inside switches pass | at most 9.381 ns, narrowest phase 0.625 ns; 18 core resets inside switches pass | switch run on the routed netlist, cases switch, resets, reset_switch |
| clock switch with the layout's delays | 6 clk_b cycles, whole pulses | all six runs pass; at most 10.628 ns as the bench counts it, narrowest clk_core_out phase 0.595 ns at SS, gate outputs never high together | all six runs pass; at most 10.631 ns as the bench counts it, narrowest phase 0.593 ns at SS, gate outputs never high together | make final-switch-sdf ECO=eco1, SS and FF |
| ECO's layout | no start cell moved, removed or resized; clock wires kept | 15 cells added, 0 removed, resized or moved, 47 nets rerouted; 1,714 clock nets' wires unchanged | 15 added, 0 removed, resized or moved, 47 rerouted; 1,670 clock nets' wires unchanged | signoff frozen, scripts/check_clock_wires.tcl |
| equivalence | final netlist against the ECO's synthesis | open: 14,033 of 14,353 registers proved, 320 ingress-hash registers undecided | open: 14,066 proved, 287 undecided | signoff equiv (a `tool:` row), make final-cones stands in |
| SLVT share | 32% of cells | 16.4% | 16.4% | scripts/slvt_share.tcl |
| starting utilization | 53% (base), 65% (compact) | 52.5% routed | 64.2% routed | scripts/utilization.tcl |
| die area | 27,421.4 um2 (base), 22,459.3 um2 (compact) | 27,421 um2 | 22,459 um2 | signoff goals |
| size | about 48,000 cells | ECO's synthesis 78,345 at WINDOW 8 (release 1.0's 77,790), 81,614 placed | the same synthesis, 81,253 placed | signoff size |
| global route | no overflow | 0 overflow, 24.3% of the tracks | 0 overflow, 28.4% of the tracks; channel columns 67.4% against 63.5% on release 1.0's tree | release builds (the ECO routes its 47 nets alone) |
| detailed route | no violations | 0; the patch nets' area check clean after one further round | 0; the area check clean after four further rounds | signoff routing, flow/eco1.tcl |
| hold buffers | recorded for every build | none added by the ECO (release 1.0: 3,528 at the tree, 227 at global route, 2 in its ECO) | none added by the ECO (release 1.1: 3,499, 178 and 12) | flow logs |
| DRC and LVS | clean | pass (DRC on 258 rules; LVS traces metal to pins, the kit has no LVS deck) | pass, the same | signoff |
| static IR drop | 3% per rail | VDD 2.15%, VSS 2.47% from feed points on M9, one per base-die bump on a 40 um grid per rail (15 on VDD, 20 on VSS; estimate) | VDD 2.12%, VSS 2.63% from 15 feed points per rail at the compact offset (estimate) | signoff ir |
| power | recorded | 112.9 mW at TT on the workload test, 90.3 mW of it the macros' abstract figure (estimate) | 112.5 mW at TT (estimate) | signoff power |
| scan chains | 16 core chains and one ring chain | 17 chains shift and capture, 0 unknown response bits | 17 chains shift and capture, 0 unknown response bits | scan shift run, routed netlist |
| reset to known outputs | no unknown control output | pass | pass | four-state reset run, routed netlist |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% (the same RTL and bench) | signoff coverage on the patched copy |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | signoff mutants on the patched copy |

## Open items

Release 1.2 leaves one check of the sign-off command open, listed in
signoff/pending (runs/eco1.rst):

- equiv (a `tool:` row): the command's equivalence engine leaves registers
  of the ingress hash undecided against the ECO's synthesis (best figures:
  14,033 of 14,353 registers proved on the base outline, run eco1-base-2,
  and 14,066 on the compact one, run eco1-compact-2), whose 35-input XOR
  trees are bracketed unlike release 1.0's: the 13 changed RTL lines move
  ABC's choices across the flat design, while the unpatched RTL synthesizes
  to release 1.0's netlist again.
  Seven runs of the command and a two-hour run of its engine on its own
  miter left them open. The own check `make final-cones ECO=eco1`
  (scripts/compare_final_cones.py) stands in: each ECO final netlist's cones
  are cell for cell its release's, which the release's sign-off proved,
  except the nine busy registers, and scripts/compare_cones.sh proves the two
  syntheses equal on them by BDD. With this row open the release runs
  (`--release`) fail on equiv alone.

These limits of the verification stand:

- The gate-level switch runs with the layout's delays annotate only the
  switch's cells and the clk_a and clk_b port buffers, model no metastability
  and run no timing check at the handshake flops (doc/simulation.rst, section
  Annotated runs). The switch bench's gate checks read the three gate outputs
  only, not the enables or the tokens.
- The interface check uses no view of the adapter or PHY tile (timing
  constraints, section Interface timing with the tiles). Release 1.0 ran it at
  SS and FF, and its later run at TT passed too (least slack +18.3 ps,
  runs/release-1.0.rst).
- Release 1.0's testbench checked that `clk_core_out` stops when `scan_mode`
  rises inside a switch with clk_scan held low, not that it restarts on
  clk_scan. The `switch` run now checks that too (doc/simulation.rst, section
  Reset cases). It passes in the command's bench, coverage and mutant checks
  (272 of 272 lines, 96 of 96 branches, 30 of 30 and 20 of 20 mutants), in 12
  gate-level runs on the synthesized netlist, and in the gate-level runs on the
  final netlists of the base rebuild and the compact build (sign-off gatesim,
  24 of 24 each).
- A shift that the ring samples later in the eight-cycle wait after an
  update, and an update at the third ring edge of a ring reset, have outcomes
  that the interface specification leaves free, and no test drives them.
- The command's `equiv` and `rtl` checks compare the netlists with `scan_en`
  low and leave the scan outputs out, and 320 of 45,543 compare points of
  `rtl` rest on 20,000 random cycles instead of a proof. The scan shift run
  covers the chains. The compact build gives the same notes.
- The compact variant's drop depends on where the feed points sit against the
  M8 straps. On the same database, 0.25 um further off in y raised one rail
  from 2.1% to 3.3% (runs/compact-build.rst). The integration notes state the
  offset on the bump grid and its tolerance. A base die that cannot hold it
  needs a grid whose M8 straps suit both rails' bump rows, which has not been
  built.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: address mapping, pipeline, scheduler, clocks, resets, ring, scan, floorplan and the compact outline, clock tree, model checking, sizing, throughput and ECO 1 |
| doc/interface.rst | ports, data words, handshakes, ring map and the outcome wherever requests meet |
| doc/constraints.rst | clocks, modes, port budgets and every timing exception |
| doc/integration.rst | what the chip must provide: clocks, reset rules, PHY, power |
| doc/simulation.rst | the four-state reset run, the gate-level clock switch run and the scan shift run |
| doc/views.rst | the hand-off views, how they are written and how each was read back |
| doc/release.rst | each release: its build, sign-off verdicts, own checks and open items, and the figures of releases 1.0 and 1.1 |
| doc/checks.rst | the project's own layout checks and the inputs that each was seen to fail on |
| doc/design_review.rst | review findings, their fixes and the tests or runs that cover them |
| runs/ | the run table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is the sign-off: only
its SIGNOFF PASS counts. It also uses OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout with `xvfb-run` for the pictures and, for `make model`, the
Debian package rumur.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/adour_pcx.toml --only lock,design,bench,coverage,mutants`,
and for each variant the flow through global placement with its checks,
`signoff run --early` on the placed database, and the floorplan and scan
check, the compact variant's beside the base one's.

    make signoff

rebuilds the design from synthesis through routing, the extraction of the
routed wires (flow/eco_extract.tcl), the sign-off ECO (flow/eco_signoff.tcl,
which repairs with those parasitics, splits nets that the routed wires take
over the slew limit and routes what it changed, stopping on any violation left
by its router), the ECO check (flow/eco_check.tcl, which stops the chain on any
slew or capacitance violation with the ECO's extracted wires) and GDS. It then
runs the sign-off command and the project's own checks on the final database
and netlist: insertion delay and skew in both functional modes at SS, TT and
FF, the interface with the tiles at both ends of their tolerance at the same
corners, utilization, the SLVT share, the four-state reset run, the scan shift
run, and the gate-level clock switch run in its three cases, without delays
and with the layout's delays at SS and at FF. The chain ends `signoff: PASS`
only when the command ends SIGNOFF PASS and every own check passes. A build
takes two and a half to four and a half hours on 12 threads. `make views`
writes the hand-off views (GDS, abstract LEF, Liberty for each functional mode
at SS, TT and FF, netlist, SPEF for each corner and SDC for each mode) into
`build/views` and reads each back (doc/views.rst).

`RECORD=1` makes the command write its figures to runs/signoff.csv. Figures of
a sign-off run that stand in runs/ name the variant that gave them.

`FLOW_VARIANT=compact` selects release 1.1's outline for every target: its
settings (flow/config_compact.mk), feed points
(signoff/adour_pcx_compact.power.toml, written by `make power-sources`),
sign-off configuration, utilization target and hold allowance, and its own
folders for results, sign-off runs, own checks and views
(`build/views_compact`). Without it the targets build release 1.0. `make
stage-hashes` prints each stage's input hash without running one, which
shows that a change left a release's stages alone.

Release 1.2 is built and judged per outline:

    make signoff FLOW_VARIANT=base ECO=eco1
    make signoff FLOW_VARIANT=compact ECO=eco1

Each applies eco/eco1.patch to a copy of the RTL, model and testbench under
build/eco1/src and synthesizes the copy with the release's script and settings,
once for both outlines. It then compares the fan-in cone of every register with
the release's synthesized netlist and checks the changed registers against the
expected list eco/eco1.registers (scripts/compare_cones.sh), patches the
variant's released final database with flow/eco1.tcl and writes its GDS. Last
it runs signoff/adour_pcx_eco1.toml and the own checks on the patched database,
with the clock-wire check (scripts/check_clock_wires.tcl) added to them. The
released database is built first if it is missing, by the release's own stages.
`make views ECO=eco1 FLOW_VARIANT=base` (or `compact`) writes the patched
database's views into `build/views_eco1_base` (or `build/views_eco1_compact`).
The stages of the ECO can also be run one at a time with `make eco1-source`,
`make eco1-synth`, `make eco1-cones`, `make eco1-layout` and `make eco1-gds`.
Without `ECO`, make builds releases 1.0 and 1.1 exactly as they were released,
because the patch touches only the copy.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route` (the compact variant saves its global route as `make grt`
first), `make extract`, `make eco`, `make ecocheck`, `make gds`, `make
insertion` (insertion delay and skew on the tree before repair), `make
reset-x`, `make switch-sim` and `make scan-sim` (own simulations on the
synthesized or placed netlist), `make pictures` and `make final-pictures`, and
`make model` (rumur, outside CI). Each flow stage runs again only when the
content of its inputs changes (the files' names within the project count, not
their paths on the machine), on `NUM_CORES` threads (12 unless set, pinned so
that a run repeats exactly; runs recorded before the sign-off ECO joined the
chain used 6 up to the clock tree and 12 for detailed routing). The build
folder is `build/`.
