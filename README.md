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

Release 1.0 (tag `v1.0` on commit ca1bdd2, doc/release.rst) is the signed-off
token-switch build. `make signoff` on a clean clone, from synthesis through
the sign-off ECO and GDS, ended `SIGNOFF PASS adour_pcx: 27 passed`
(runs/token-build.rst), and the release run with `--release` on the same
database at commit fa5befd ended `SIGNOFF PASS adour_pcx: 29 passed`
(runs/release-1.0.rst). Every own check passes, the gate-level switch runs
with the layout's delays included, in all three cases at SS and FF. Its
outline is fixed from the frozen netlist at 53% starting utilization: a die
of 208.116 x 131.760 um (27,421 um2) around a core of 203.796 x 127.440 um.
One RTL change has been made since the freeze: the clock switch is a token
handshake, so that a core reset or a select change inside a switch cannot
open both gates (design review S6, S10 to S17).

Release 1.1 is the same netlist in a smaller die, the compact variant
(`FLOW_VARIANT=compact`): 188.190 x 119.340 um (22,459 um2, 18% less) at 65%
starting utilization, with its own settings, feed points and sign-off
configuration (`adour_pcx-compact`). No stage input of the base variant
changed: `make stage-hashes` gives commit 2aa3128's hashes. The compact
variant's first build (runs/compact-build.rst) passed every check of the
command but the static drop on VSS (4.66%), which came from feed points that
missed their M8 straps by 0.01 um. With the block's offset on the bump grid
moved by 2.24 um the same database drops 2.12% on VDD and 2.63% on VSS.
`signoff run signoff/adour_pcx_compact.toml --record` on it ended `SIGNOFF
PASS adour_pcx-compact: 28 passed`, the release run with `--release` at
commit 5b9716a ended `SIGNOFF PASS adour_pcx-compact: 29 passed`
(doc/release.rst, section Release 1.1), and every own check passes on the
compact build, the switch runs with the layout's delays included. The base
variant, rebuilt from an empty folder at commit b20c6cf, ended `SIGNOFF PASS
adour_pcx: 28 passed` with release 1.0's figures, every own check passed
again with them (`signoff: PASS`), and `make -n signoff` in that folder at a
later commit lists no stage (runs/base-rebuild.rst).

Figures that involve the queue macros rest on their abstract views and are
estimates. The release 1.0 column comes from the token-switch build and the
compact column from the compact build, unless the run column names another.

| target | limit | release 1.0 | compact (release 1.1) | run |
|---|---|---|---|---|
| setup, FAST and SLOW, every corner | slack 0 or more | +29.0 ps (FAST, SS, a host input), +29.7 ps (SLOW, SS, a bounded crossing; core paths +637 ps) | +24.6 ps (FAST, SS, a host input), +29.4 ps (SLOW, SS, the same crossing) | signoff |
| hold, FAST and SLOW, every corner | slack 0 or more | +5.0 ps (FF) | +5.8 ps (FF) | signoff |
| setup and hold, shift | slack 0 or more | setup +120.6 ps, hold +4.3 ps (FF) | setup +114.8 ps, hold +5.8 ps (FF) | signoff |
| minimum pulse width, every clock pin | slack 0 or more in FAST and SLOW | FAST +530.2, +552.8 and +564.8 ps, SLOW +585.7, +597.8 and +604.4 ps at SS, TT and FF (rebuild, runs/base-rebuild.rst) | FAST +536.2, +557.3 and +571.5 ps, SLOW +585.5, +597.7 and +604.4 ps at SS, TT and FF | signoff, slack pulse_width items |
| slew and capacitance | Liberty limits | 0 pins over; worst slew 0.315 ns of 0.32 ns, capacitance 15.6 fF of 23.0 fF | 0 pins over; worst slew 0.309 ns of 0.32 ns, capacitance 18.7 fF of 23.0 fF | signoff |
| throughput, FAST | 6.4 G requests/s | 6.400 (random banks: 5.788) | 6.400 (random banks: 5.788) | signoff bench, test=workload and test=random_load |
| idle latency | 8 cycles at most | 7 | 7 | signoff bench, test=latency |
| clock insertion | 350 ps | 270.6 ps at SS, 213.0 ps at TT, 184.2 ps at FF (FAST) | 267.1 ps at SS, 213.4 ps at TT, 186.4 ps at FF (FAST) | scripts/clock_insertion.tcl with the command's SPEF |
| skew within clk_core | 80 ps | 36.7 ps at SS, 28.5 ps at FF (FAST) | 36.3 ps at SS, 33.9 ps at FF (FAST) | scripts/clock_insertion.tcl |
| clk_core_out latency | 150 ps | 100.0 ps at SS, 54.0 ps at FF (FAST); 99.9 and 54.3 ps (SLOW) | 98.3 ps at SS, 53.6 ps at FF (FAST); 100.0 and 54.7 ps (SLOW) | scripts/clock_insertion.tcl |
| port-register skew | 62.5 ps in FAST | 13.4 ps at SS | 17.6 ps at SS | signoff clocks |
| interface with the tiles | slack 0 or more with the tiles 25 ps either side of the block's own target | every group met in both modes at SS, TT and FF, least +2.0 ps (PHY output hold, FF, +25 ps) | every group met in both modes at SS, TT and FF, least +4.2 ps (host input setup, SS, +25 ps) | scripts/interface_timing.tcl, make final-interface (release 1.0 at TT after its release) |
| clock switch | 6 clk_b cycles (11.26 ns) | at most 9.381 ns, narrowest phase 0.625 ns; 18 core resets inside switches pass | at most 9.381 ns, narrowest phase 0.625 ns; 18 core resets inside switches pass | switch run on the routed netlist, cases switch, resets, reset_switch |
| clock switch with the layout's delays | 6 clk_b cycles, whole pulses | all six runs pass; at most 10.628 ns as the bench counts it (9.378 ns from the loading edge), narrowest phase 0.595 ns at SS, gate outputs never high together | all six runs pass; at most 10.631 ns as the bench counts it, narrowest phase 0.593 ns at SS, gate outputs never high together | make final-switch-sdf, SS and FF (release 1.0: runs/release-1.0.rst) |
| SLVT share | 32% of cells | 16.4% | 16.4% | scripts/slvt_share.tcl |
| starting utilization | 53% (release 1.0), 65% (compact) | 52.5% routed | 64.2% routed | scripts/utilization.tcl |
| die area | 27,421.4 um2 (release 1.0), 22,459.3 um2 (compact) | 27,421 um2 | 22,459 um2 | signoff goals |
| size | about 48,000 cells | 77,790 synthesized at WINDOW 8, 81,599 placed | the same netlist, 81,238 placed | signoff size |
| global route | no overflow | 0 overflow, 24.3% of the tracks | 0 overflow, 28.4% of the tracks; channel columns 67.4% against 63.5% on release 1.0's tree | flow, make pictures |
| detailed route | no violations | 0 after eight iterations; the ECO's router 0 after four | 0 after six iterations; the ECO's router 0 after four | flow, flow/eco_signoff.tcl |
| hold buffers | recorded for every build | 3,528 at the tree, 227 at global route, 2 in the ECO | 3,499 at the tree, 178 at global route, 12 in the ECO | flow logs |
| DRC and LVS | clean | pass (DRC on 258 rules; LVS traces metal to pins, the kit has no LVS deck) | pass, the same | signoff |
| static IR drop | 3% per rail | VDD 2.15%, VSS 2.47% from feed points on M9, one per base-die bump on a 40 um grid per rail (15 on VDD, 20 on VSS; estimate) | VDD 2.12%, VSS 2.63% from 15 feed points per rail at the compact offset (estimate) | signoff ir (compact: runs/compact-build.rst) |
| power | recorded | 112.9 mW at TT on the workload test, 90.3 mW of it the macros' abstract figure (estimate) | 112.5 mW at TT (estimate) | signoff power |
| scan chains | 16 core chains and one ring chain | 17 chains shift and capture, 0 unknown response bits | 17 chains shift and capture, 0 unknown response bits | scan shift run, routed netlist |
| reset to known outputs | no unknown control output | pass | pass | four-state reset run, routed netlist |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% (the same RTL and bench) | signoff coverage |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | signoff mutants |

Release 1.0's own runs kept only the slack check's verdict for pulse width,
so its figures come from the base variant's rebuild, which gave release 1.0's
figures in every recorded class.

What is still open or was not run:

- The gate-level switch runs with the layout's delays annotate only the
  switch's cells and the clk_a and clk_b port buffers, because Icarus cannot
  annotate the whole netlist in useful time. They model no metastability and
  no timing check at the handshake flops (doc/simulation.rst, section
  Annotated runs). The switch bench's gate checks read the three gate outputs
  only, not the enables or the tokens.
- No view of the adapter or PHY tile was used in the interface check
  (timing constraints, section Interface timing with the tiles). Release 1.0
  ran it at SS and FF; it has since run at TT too, and passed (least slack
  +18.3 ps, runs/release-1.0.rst).
- Release 1.0's testbench checked that `clk_core_out` stops when `scan_mode`
  rises inside a switch with clk_scan held low, not that it restarts on
  clk_scan. Since release 1.0 the `switch` run also lets clk_scan pulse and
  checks that each pulse reaches `clk_core_out` whole and that no clk_a or
  clk_b edge follows (doc/simulation.rst, section Reset cases). It passes in
  the sign-off command's bench, coverage and mutant checks (272 of 272 lines,
  96 of 96 branches, 30 of 30 and 20 of 20 mutants) and in its gate-level
  runs on the synthesized netlist (12 runs from four starts each). Its 12
  gate-level runs on the final netlist pass too, on release 1.0's rebuilt
  netlist and on the compact build's (sign-off gatesim, 24 of 24 each).
- A shift that the ring samples later in the eight-cycle wait after an
  update, and an update at the third ring edge of a ring reset, have outcomes
  that the interface specification leaves free, and no test drives them.
- The release run's `equiv` and `rtl` checks compare the netlists with
  `scan_en` low and leave the scan outputs out; 320 of 45,543 compare points
  of `rtl` rest on 20,000 random cycles instead of a proof (the command's
  notes). The scan shift run covers the chains. The compact build's runs
  give the same notes.
- The compact variant's drop depends on where the feed points sit against
  the M8 straps: 0.25 um further off in y raised one rail from 2.1% to 3.3%
  on the same database (runs/compact-build.rst). The integration notes state
  the offset on the bump grid and that tolerance, and a base die that cannot
  hold it needs a grid whose M8 straps suit both rails' bump rows, which has
  not been built.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: address mapping, pipeline, scheduler, clocks, resets, ring, scan, floorplan, clock tree, model checking, sizing and throughput |
| doc/interface.rst | ports, data words, handshakes, ring map and the outcome wherever requests meet |
| doc/constraints.rst | clocks, modes, port budgets and every timing exception |
| doc/integration.rst | what the chip must provide: clocks, reset rules, PHY, power |
| doc/simulation.rst | the four-state reset run, the gate-level clock switch run and the scan shift run |
| doc/views.rst | the hand-off views, how they are written and how each was read back |
| doc/release.rst | release 1.0: the build, its sign-off verdicts, the own checks and what is open |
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
slew or capacitance violation with the ECO's extracted wires) and GDS, and
runs the sign-off command, then the project's own checks on the final
database and netlist: insertion delay and skew in both functional modes at
SS, TT and FF, the interface with the tiles at both ends of their tolerance
at the same corners,
utilization, the SLVT share, the four-state reset run, the scan shift run, and
the gate-level clock switch run in its three cases, without delays and with
the layout's delays at SS and at FF. It
took about four and a half hours on 12 threads for release 1.0's build, and
about two and a half for each of the compact build and release 1.0's
rebuild on a later machine. `make views` writes the hand-off views
(GDS, abstract LEF, Liberty for each functional mode at SS, TT and FF,
netlist, SPEF for each corner and SDC for each mode) into `build/views` and
reads each back (doc/views.rst).

`RECORD=1` makes
the command write its figures to runs/signoff.csv. Figures of a sign-off run
that stand in runs/ name the variant that gave them.

`FLOW_VARIANT=compact` selects release 1.1's outline for every target: its
settings (flow/config_compact.mk), feed points
(signoff/adour_pcx_compact.power.toml, written by `make power-sources`),
sign-off configuration, utilization target and hold allowance, and its own
folders for results, sign-off runs, own checks and views
(`build/views_compact`). Without it the targets build release 1.0. `make
stage-hashes` prints each stage's input hash without running one, which
shows that a change left release 1.0's stages alone.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route` (the compact variant saves its global route as `make grt`
first), `make extract`, `make eco`, `make ecocheck`, `make gds`, `make insertion` (insertion delay and skew on the
tree before repair), `make reset-x`, `make switch-sim` and `make scan-sim`
(own simulations on the synthesized or placed netlist), `make pictures` and
`make final-pictures`, and `make model` (rumur, outside CI). Each flow stage
runs again only when the content of its inputs changes (the files' names
within the project count, not their paths on the machine), on `NUM_CORES` threads
(12 unless set, pinned so that a run repeats exactly; runs recorded before the ECO joined the chain used 6 up to the
clock tree and 12 for detailed routing). The build folder is
`build/`.
