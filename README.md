# Adour-PCX

Adour-PCX is the pseudo-channel interleaving crossbar of an HBM4-class memory
base die. Eight host ports from the die-to-die adapter send 64-bit requests, a
programmable XOR hash spreads them over sixteen pseudo-channels, an 8x16
crossbar writes them into one 32x46 queue macro per channel, and a scheduler per
channel issues the oldest request whose bank is free to the PHY sequencer. A
glitch-free switch runs the core on clk_a (800 MHz, FAST) or clk_b (533 MHz,
SLOW), and a configuration ring on clk_ring carries the hash, timing and clock
settings. The block is one flat level in ASAP7.

![Routed layout of the clean build after the sign-off ECO (M1 to M7, commit b284394)](runs/clean-build_routed.png)

The design is **not signed off**. The RTL was frozen at commit afe2edb, and
the outline is fixed from the frozen netlist at 53% starting utilization: a
die of 208.116 x 131.760 um (27,421 um2) around a core of 203.796 x 127.440 um.
Later RTL changes need a reason from a report, a review or a failing test. One
such change has been made since: the clock switch is now a token handshake, so
that a core reset or a select change inside a switch cannot open both gates
(design review S6, S10 to S17). It passes the bench, the mutants and the switch
run on the RTL and on its synthesized netlist, but no layout of it exists yet.

The first full pass (runs/route-window8.rst) took the frozen design through
scan, the clock tree, timing repair, routing, fill and GDS, and the sign-off
command ran every check on it (variant p2e): SIGNOFF FAIL, 24 checks passed,
four failed. A scripted ECO on the routed database mended most of what the
flow had left in the test logic and widened the top power straps (variant
p2f): SIGNOFF FAIL, 24 checks passed, slack, electrical and sdc failed, ir
open. The clean build (runs/clean-build.rst, commit b284394 on branch
clean-build) then ran `make signoff` from an empty build folder with the new
clock tree, the scan chains ordered by leaf group and the denser power grid.
It routed without violations, but the ECO's routing left 122 violations, 59
of them shorts on nets that the ECO had made (the `scan_mode` net behind its
new port buffer among them). Its sign-off met setup and hold in every mode and
corner, static IR drop (2.16% and 2.47%), DRC, LVS, crossings, equivalence,
gate-level simulation and the macros; slew missed on 22 pins, and the
interface check with the tiles missed host input setup at SS and output hold
at FF. The command ended SIGNOFF FAIL with 24 checks passed: slack and ir
failed only on pending rows under which nothing failed any more, now removed,
and electrical stayed open on the slew. The table names the run that gave each figure,
and the open items stand in signoff/pending. Figures that involve the queue
macros rest on their abstract views and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, FAST and SLOW, every corner | slack 0 or more | +0.97 ps (FAST, SS), +609 ps (SLOW, SS) | signoff, clean build, commit b284394 |
| hold, FAST and SLOW, every corner | slack 0 or more | +5.3 ps (FF) | signoff, clean build, commit b284394 |
| setup and hold, shift | slack 0 or more | setup +0.952 ns, hold +5.3 ps (FF) | signoff, clean build, commit b284394 |
| throughput, FAST | 6.4 G requests/s | 6.400 (random banks: 5.788) | testbench, test=workload and test=random_load |
| idle latency | 8 cycles at most | 7 | testbench, test=latency |
| clock insertion | 350 ps | 262.5 ps at SS and 179.8 ps at FF (FAST), clk_core_out latency 97.7 ps and 53.5 ps against 150 ps | scripts/clock_insertion.tcl with the command's SPEF, clean build, commit b284394 |
| skew within clk_core | 80 ps | 32.4 ps at SS and 27.0 ps at FF (FAST) | scripts/clock_insertion.tcl with the command's SPEF, clean build, commit b284394 |
| port-register skew | 62.5 ps in FAST (the command's 5% of the period) | 34.2 ps at SS | signoff clocks, variant p2f |
| clock switch | 6 clk_b cycles (11.26 ns) | at most 9.371 ns on the clean build's routed netlist; a core reset inside a switch opens both gates there (S6), which the token switch fixes (9.381 ns and every reset case passing on its synthesized netlist, no layout yet) | switch run, clean build, commit b284394; variant s6b |
| SLVT share | 32% of cells | 15.8% | scripts/slvt_share.tcl, clean build, commit b284394 |
| starting utilization | 53% | 50.5% placed before hold buffers, 56.0% routed (p2f); 52% routed in the clean build | runs/route-window8.rst, runs/clean-build.rst |
| size | about 48,000 cells | 77,806 synthesized at WINDOW 8 | doc/plan.rst, section Sizing |
| global route | no overflow | 0 overflow, 24.3% of the tracks | clean build, commit b284394 |
| detailed route | no violations | 0 after eight iterations, then 122 after the ECO (miss); antennas 0 | clean build, commit b284394 |
| hold buffers | recorded for every build | 2,968 at the tree, none added at global route, 10 in the ECO (13,736 at the tree in p2) | clean build, commit b284394 |
| DRC and LVS | clean | pass (DRC on 59 of 294 windows; LVS traces metal to pins, the kit has no LVS deck) | signoff, clean build, commit b284394 |
| static IR drop | 3% per rail | VDD 2.16%, VSS 2.47% from one feed point per rail on a 40 um grid (estimate on the macros' abstract views; 8.43% and 8.62% in p2f) | signoff, clean build, commit b284394 |
| slew and capacitance | Liberty and SDC limits | 22 pins over at SS, worst 0.346 ns against 0.32 ns (miss) | signoff, clean build, commit b284394 |
| minimum pulse width | clean | met (slack check, every mode and corner) | signoff, variant p2f |
| scan chains | 16 core chains and one ring chain | 17 chains shift and capture, 0 unknown response bits | scan shift run, routed netlist of variant p2f |
| reset to known outputs | no unknown control output | pass | four-state reset run, routed netlist of variant p2f |
| coverage | 90% of lines and branches | 100% and 98.9% | signoff --only coverage, in CI |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff --only mutants, in CI |

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: address mapping, pipeline, scheduler, clocks, resets, ring, scan, floorplan, clock tree, model checking, sizing and throughput |
| doc/interface.rst | ports, data words, handshakes, ring map and the outcome wherever requests meet |
| doc/constraints.rst | clocks, modes, port budgets and every timing exception |
| doc/integration.rst | what the chip must provide: clocks, reset rules, PHY, power |
| doc/simulation.rst | the four-state reset run, the gate-level clock switch run and the scan shift run |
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
the flow through global placement with its checks, `signoff run --early` on the
placed database, and the floorplan and scan check.

    make signoff

rebuilds the design from synthesis through routing, the extraction of the
routed wires (flow/eco_extract.tcl), the sign-off ECO (flow/eco_signoff.tcl,
which repairs with those parasitics and routes what it changed) and GDS, and runs the sign-off command, then the project's own checks on the final database and netlist: insertion delay
and skew in both functional modes at both corners, utilization, the SLVT
share, the four-state reset run, the scan shift run and the gate-level clock
switch run. It takes several hours. `make views` writes the hand-off views
(GDS, abstract LEF, Liberty for each functional mode at SS, TT and FF,
netlist, SPEF for each corner and SDC for each mode) into `build/views` and
reads each back (doc/views.rst).

`RECORD=1` makes
the command write its figures to runs/signoff.csv. Figures of a sign-off run
that stand in runs/ name the variant that gave them.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make extract`, `make eco`, `make gds`, `make insertion` (insertion delay and skew on the
tree before repair), `make reset-x`, `make switch-sim` and `make scan-sim`
(own simulations on the synthesized or placed netlist), `make pictures` and
`make final-pictures`, and `make model` (rumur, outside CI). Each flow stage
runs again only when the content of its inputs changes, on `NUM_CORES` threads
(12 unless set, pinned so that a run repeats exactly; runs recorded before the ECO joined the chain used 6 up to the
clock tree and 12 for detailed routing). The build folder is
`build/`.
