# Adour-PCX

Adour-PCX is the pseudo-channel interleaving crossbar of an HBM4-class memory
base die. Eight host ports from the die-to-die adapter send 64-bit requests, a
programmable XOR hash spreads them over sixteen pseudo-channels, an 8x16
crossbar writes them into one 32x46 queue macro per channel, and a scheduler per
channel issues the oldest request whose bank is free to the PHY sequencer. A
glitch-free switch runs the core on clk_a (800 MHz, FAST) or clk_b (533 MHz,
SLOW), and a configuration ring on clk_ring carries the hash, timing and clock
settings. The block is one flat level in ASAP7.

![Placement density of the WINDOW 8 design after the clock tree and global route](runs/route-window8_placed.png)

The design is **not signed off**. The RTL is frozen at commit afe2edb, and
the outline is fixed from the frozen netlist at 53% starting utilization: a
die of 208.116 x 131.760 um (27,421 um2) around a core of 203.796 x 127.440 um.
Later RTL changes need a reason from a report, a review or a failing test.

The first full pass (runs/route-window8.rst) took the frozen design through
scan, the clock tree, timing repair, routing, fill and GDS. The table names the
run that gave each figure, and the open items stand in signoff/pending.
Figures that involve the queue macros rest on their abstract views and are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, FAST and SLOW, SS | slack 0 or more | sign-off timing of the routed design not run yet; in the flow only the bound on clk_core_out misses (-37.3 ps after global route) | runs/route-window8.rst |
| hold, SS and FF | slack 0 or more | repaired in the flow with a 20 ps margin (16,751 hold buffers); sign-off not run yet | runs/route-window8.rst |
| throughput, FAST | 6.4 G requests/s | 6.400 (random banks: 5.788) | testbench, test=workload and test=random_load |
| idle latency | 8 cycles at most | 7 | testbench, test=latency |
| clock insertion | 350 ps | 379 ps at SS, 250 ps at FF (miss) | runs/route-window8.rst, tree after repair |
| skew within clk_core | 80 ps | 118 ps at SS, 83 ps at FF (miss) | runs/route-window8.rst, tree after repair |
| clock switch | 6 clk_b cycles (11.26 ns) | at most 9.37 ns (upper bound) | switch simulation, synthesized netlist |
| SLVT share | 32% of cells | 13.8% | scripts/slvt_share.tcl after the tree |
| starting utilization | 53% | 50.5% placed before hold buffers, 55.1% after the tree | runs/route-window8.rst |
| size | about 48,000 cells | 77,806 synthesized at WINDOW 8 | doc/plan.rst, section Sizing |
| global route | no overflow | 0 overflow, 23.0% of the tracks | runs/route-window8.rst |
| detailed route | no violations | 4,573 after three iterations, not finished | runs/route-window8.rst |
| static IR drop | 3% per rail | not run yet | |
| minimum pulse width | clean | not run yet | |
| scan chains | 16 core chains and one ring chain | 17 chains shift and capture, the core clock follows clk_scan alone | scan shift run, placed netlist |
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

rebuilds the design from synthesis to GDS and runs the sign-off command, then
the project's own checks on the final database and netlist: insertion delay
and skew in both functional modes at both corners, utilization, the SLVT
share, the four-state reset run, the scan shift run and the gate-level clock
switch run. It takes several hours. `make views` writes the hand-off views
(GDS, abstract LEF, Liberty for each corner, netlist, SPEF and SDC) into
`build/views`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make insertion` (insertion delay and skew on the
tree before repair), `make reset-x`, `make switch-sim` and `make scan-sim`
(own simulations on the synthesized or placed netlist), `make pictures` and
`make final-pictures`, and `make model` (rumur, outside CI). Each flow stage
runs again only when the content of its inputs changes, on `NUM_CORES` threads
(6 unless set, the count that the recorded runs used). The build folder is
`build/`.
