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

Release 1.2 is ECO 1, a late change to the specification, on both outlines.
Read, write and refresh busy times below four act as four (releases 1.0 and
1.1: below two act as two), so that no ring setting can send two commands to
one bank closer than the PHY sequencer's bank turnaround of four core cycles.
A patch in eco/ changes a copy of the RTL, reference model and testbench, and
flow/eco1.tcl adds the 15 gates described in eco/eco1.gates to each released
final database, with every start cell locked and every clock wire held. The
equivalence reference is the ECO netlist, release 1.0's synthesized netlist
with the same gates (doc/plan.rst, section ECO 1). Its release runs at
commits c4ba2b5 (base) and 2a7c660 (compact) ended
`SIGNOFF PASS adour_pcx-eco1-base: 30 passed` and `SIGNOFF PASS adour_pcx-eco1-compact: 30 passed`, equiv among them, and every
own check passes on both ECO databases (doc/release.rst, section Release
1.2).

Release 1.3 adds spare modules to release 1.2's layouts on both outlines, so
that a later change that fits them can be made in metal only: one module of
19 cells (eco/spares.module) in each tile of an 8 x 5 grid on the base outline
and a 7 x 5 grid on the compact one, 760 and 665 cells, placed in fill by
flow/spares.tcl with every start cell locked and every existing wire held
(doc/plan.rst, section Spare modules). It is not signed off yet: the stage's
tie-net routing leaves a few markers that its rerouting rounds do not clear,
and no sign-off run of signoff/adour_pcx_spares.toml has been made
(runs/spares.rst). The targets below are release 1.2's.

Release 1.4 is ECO 2: release 1.2 with the resets held across the exit from
test mode, laid out from synthesis in each outline. On releases 1.0 to 1.2
the exit from test mode let the core reset go for two core edges while
`core_rst_n` was still low, so host ports could accept requests and command
ports send commands made of scan data. A set-reset latch of two gates in each
reset synchronizer now holds the reset from the port's assertion in scan mode
until the synchronizer has taken it, and the design's assertions hold in
functional mode only (doc/plan.rst, section ECO 2). A patch in eco/ changes ECO
1's copy, and `LAYOUT=r14` runs the release stages on that copy in folders of
their own (`make signoff FLOW_VARIANT=base LAYOUT=r14`, and the same for
`compact`). Each detailed route of its sign-off ECO runs in an OpenROAD
session of its own (flow/r14_route_session.tcl). The record runs r14-base-3
and r14-compact-1 ended `SIGNOFF PASS adour_pcx-r14-base: 28 passed` and
`SIGNOFF PASS adour_pcx-r14-compact: 28 passed`. The release runs at commit
cc14e32 ended `SIGNOFF PASS adour_pcx-r14-base: 29 passed` and `SIGNOFF PASS
adour_pcx-r14-compact: 29 passed`. Every own check passes on both outlines,
and the views of both were written and read back (table below, runs/r14.rst).
On the base outline, the scan, switch and annotated switch runs ran before
the sign-off ECO was redone with the routing sessions; its new netlist is
byte-identical to the one that they ran on, and its extracted parasitics
differ only in their date lines.

The layout patch of ECO 2 on release 1.2's final databases (flow/eco2.tcl,
flow/eco2_gates.tcl, flow/eco2_netlist.tcl and signoff/adour_pcx_eco2.toml)
is no longer built, because those databases no longer rebuild with the
installed OpenROAD (runs/eco2.rst). It stays in the tree, and the Makefile of
commit 6afbead runs it (`make signoff FLOW_VARIANT=base ECO=eco2`). ECO 1's
layout patch and the spare modules' stage stay in the build, because they
build releases 1.2 and 1.3.

## Targets

The columns hold release 1.2's figures, ECO 1 on each outline: the sign-off
command's from its record runs eco1-base-3 and eco1-compact-3 (the release
runs eco1-base-release-2 and eco1-compact-release-2 at commits c4ba2b5 and
2a7c660 gave the same), and the own checks' on the same databases with those runs'
parasitics (runs/eco1.rst). Where the ECO did not run a stage, the run column
names the release build that did. doc/release.rst, section Figures of
releases 1.0 and 1.1, keeps the earlier releases' figures. Figures that
involve the queue macros rest on their abstract views and are estimates.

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
| equivalence | final netlist against the netlist that it implements | 14,353 of 14,353 registers, 778 of 778 outputs and 1,696 of 1,696 macro inputs proved against the ECO netlist; the ECO netlist's cones equal the full synthesis of the patched RTL in all 14,350 registers | the same figures | signoff equiv, make eco1-cones |
| SLVT share | 32% of cells | 16.4% | 16.4% | scripts/slvt_share.tcl |
| starting utilization | 53% (base), 65% (compact) | 52.5% routed | 64.2% routed | scripts/utilization.tcl |
| die area | 27,421.4 um2 (base), 22,459.3 um2 (compact) | 27,421 um2 | 22,459 um2 | signoff goals |
| size | about 48,000 cells | ECO netlist 77,805 cells at WINDOW 8 (release 1.0's 77,790 and the 15 gates), 81,614 placed | the same netlist, 81,253 placed | signoff size |
| global route | no overflow | 0 overflow, 24.3% of the tracks | 0 overflow, 28.4% of the tracks; channel columns 67.4% against 63.5% on release 1.0's tree | release builds (the ECO routes its 47 nets alone) |
| detailed route | no violations | 0; the patch nets' area check clean after one further round | 0; the area check clean after four further rounds | signoff routing, flow/eco1.tcl |
| hold buffers | recorded for every build | none added by the ECO (release 1.0: 3,528 at the tree, 227 at global route, 2 in its ECO) | none added by the ECO (release 1.1: 3,499, 178 and 12) | flow logs |
| DRC and LVS | clean | pass (DRC on 258 rules; LVS traces metal to pins, the kit has no LVS deck) | pass, the same | signoff |
| static IR drop | 3% per rail | VDD 2.15%, VSS 2.47% from feed points on M9, one per base-die bump on a 40 um grid per rail (15 on VDD, 20 on VSS; estimate) | VDD 2.12%, VSS 2.63% from 15 feed points per rail at the compact offset (estimate) | signoff ir |
| power | recorded | 112.9 mW at TT on the workload test (estimate): 22.5 mW logic and clock tree, 71.1 mW the macros' abstract views, 19.2 mW the specification's 1.2 mW per macro, so 41.7 mW with the specification's macro figure alone | 112.5 mW (estimate), 41.4 mW with the specification's macro figure alone | signoff power |
| scan chains | 16 core chains and one ring chain | 17 chains shift and capture, 0 unknown response bits | 17 chains shift and capture, 0 unknown response bits | scan shift run, routed netlist |
| reset to known outputs | no unknown control output | pass | pass | four-state reset run, routed netlist |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% (the same RTL and bench) | signoff coverage on the patched copy |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | signoff mutants on the patched copy |

### Release 1.4

Figures of the sign-off command from record runs r14-base-3 and
r14-compact-1 and of the own checks on the same databases with those runs'
parasitics (runs/r14.rst). The queue macros' figures rest on their abstract
views and are estimates.

| target | limit | base, release 1.4 | compact, release 1.4 | run |
|---|---|---|---|---|
| setup, FAST and SLOW, every corner | slack 0 or more | +27.1 ps (FAST, SS, a host input), +32.4 ps (SLOW, SS, the clock select into the switch) | +20.5 ps (FAST, SS, the clock select into the switch), +21.0 ps (SLOW, SS, the same) | signoff |
| hold, FAST and SLOW, every corner | slack 0 or more | +6.0 ps (FF) | +5.2 ps (FF) | signoff |
| setup and hold, shift | slack 0 or more | setup +119.2 ps, hold +6.0 ps (FF) | setup +117.9 ps, hold +5.2 ps (FF) | signoff |
| minimum pulse width | slack 0 or more | FAST +535.7, +557.7 and +570.3 ps, SLOW +585.8, +597.8 and +604.4 ps at SS, TT and FF | FAST +536.6, +558.0 and +570.8 ps, SLOW +585.5, +597.7 and +604.4 ps | signoff |
| slew and capacitance | Liberty limits | 0 pins over; worst slew 0.313 ns of 0.32 ns, capacitance 18.8 fF of 23.0 fF | 0 pins over; worst slew 0.311 ns, capacitance 20.9 fF | signoff |
| throughput, FAST | 6.4 G requests/s | 6.400 (random banks: 5.788) | 6.400 (5.788) | signoff bench |
| idle latency | 8 cycles at most | 7 | 7 | signoff bench |
| clock insertion | 350 ps | 266.0 ps at SS, 209.5 ps at TT, 181.8 ps at FF (FAST) | 279.2, 223.9 and 196.2 ps (FAST) | scripts/clock_insertion.tcl |
| skew within clk_core | 80 ps | 34.4 ps at SS, 27.6 ps at FF (FAST) | 46.3 ps at SS, 41.7 ps at FF (FAST) | scripts/clock_insertion.tcl |
| clk_core_out latency | 150 ps | 98.9 ps at SS, 53.2 ps at FF (FAST); 98.0 and 53.2 ps (SLOW) | 98.1 and 52.9 ps (FAST); 100.1 and 54.0 ps (SLOW) | scripts/clock_insertion.tcl |
| port-register skew | 62.5 ps in FAST | 10.4 ps at SS | 24.0 ps at SS, 24.6 ps at FF | signoff clocks |
| interface with the tiles | slack 0 or more, tiles 25 ps either side of the published target | every group met in both modes at SS, TT and FF, least +0.9 ps (PHY output hold, FF, +25 ps) | every group met, least +6.6 ps (PHY output hold, FF, +25 ps) | make final-interface LAYOUT=r14 |
| clock switch | 6 clk_b cycles (11.26 ns) | at most 9.381 ns, narrowest phase 0.625 ns | at most 9.381 ns, narrowest phase 0.625 ns | switch runs on the routed netlist |
| clock switch with the layout's delays | 6 clk_b cycles, whole pulses | all six runs pass; at most 10.628 ns, narrowest clk_core_out phase 0.594 ns at SS | all six pass; at most 10.631 ns, narrowest phase 0.593 ns at SS | make final-switch-sdf LAYOUT=r14 |
| equivalence | final netlist against its synthesized netlist | pass | pass | signoff equiv |
| SLVT share | 32% of cells | 14.2% | 14.3% | scripts/slvt_share.tcl |
| starting utilization | 53% (base), 65% (compact) | 52.5% routed | 64.4% routed | scripts/utilization.tcl |
| die area | 27,421.4 um2 (base), 22,459.3 um2 (compact) | 27,421 um2 | 22,458.6 um2 | signoff goals |
| size | about 48,000 cells | 77,954 cells synthesized at WINDOW 8, 81,959 placed | the same netlist, 81,948 placed | signoff size |
| global route | no overflow | 0 overflow, 24.1% of the tracks | 0 overflow, 28.6% of the tracks | flow |
| detailed route | no violations | 0, and 0 after the sign-off ECO's route | 0, and 0 after the sign-off ECO's route | signoff routing |
| DRC and LVS | clean | pass | pass | signoff |
| static IR drop | 3% per rail | VDD 2.15%, VSS 2.47% (estimate) | VDD 2.12%, VSS 2.63% (estimate) | signoff ir |
| power | recorded | 112.9 mW at TT on the workload test (estimate) | 112.7 mW (estimate) | signoff power |
| scan chains | 16 core chains and one ring chain | 17 chains shift and capture, 0 unknown response bits | the same | scan shift run, routed netlist |
| reset to known outputs | no unknown control output | pass | pass | four-state reset run, routed netlist |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% lines and branches; 30 of 30, 20 of 20 | the same | signoff |
| views | written and read back | Liberty per mode and corner, SDC per mode with the exit latch cuts, LEF, GDS, netlist, SPEF; every read-back passes | the same | make views LAYOUT=r14 |

## Open items

No check of the sign-off command is open for any release, and
signoff/pending is gone: equiv, the one row that release 1.2 left open
against the full synthesis of the patched RTL, passes against the ECO
netlist on both outlines (runs/eco1.rst, section Equivalence reference).

constraints/eco2_exit_latch.sdc, which the release 1.4 flow reads, still
describes a gate of the retired layout patch (u_exit_merge) in its comment;
the file is a stage input of the release 1.4 layouts, so its comment changes
with their next rebuild. In both release 1.4 layouts the flow's hold repair
stopped on one endpoint at the tree stage (RSZ-0064, runs/r14.rst); the
sign-off ECO's repair then met hold.

The limits of the verification (what the benches, the gate-level runs and the
command's equivalence checks leave out) are listed in doc/release.rst,
section Limits of the verification.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: address mapping, pipeline, scheduler, clocks, resets, ring, scan, floorplan and the compact outline, clock tree, model checking, sizing, throughput, ECO 1, the spares and ECO 2 |
| doc/build.rst | the build guide: make targets, variants, the ECO's stages and threads |
| doc/interface.rst | ports, data words, handshakes, ring map and the outcome wherever requests meet |
| doc/constraints.rst | clocks, modes, port budgets and every timing exception |
| doc/integration.rst | what the chip must provide: clocks, reset rules, PHY, power |
| doc/simulation.rst | the four-state reset run, the gate-level clock switch run and the scan shift run |
| doc/views.rst | the hand-off views, how they are written and how each was read back |
| doc/release.rst | each release: its build, sign-off verdicts, own checks and open items, the figures of releases 1.0 and 1.1, and the limits of the verification |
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

    make ci                                    # the test command, which CI runs
    make signoff                               # release 1.0: build, sign-off command and own checks
    make signoff FLOW_VARIANT=compact          # release 1.1
    make signoff FLOW_VARIANT=base ECO=eco1    # release 1.2 on either outline (or compact)
    make signoff FLOW_VARIANT=base ECO=spares  # release 1.3 on either outline (or compact)

`make signoff` ends `signoff: PASS` only when the command ends SIGNOFF PASS
and every own check passes. A release build takes two and a half to four and
a half hours on 12 threads, and the build folder is `build/`. doc/build.rst
gives every target, the variants and the ECO's stages.
