# Adour-PCX

Adour-PCX is the pseudo-channel interleaving crossbar of an HBM4-class memory
base die. Eight host ports from the die-to-die adapter send 64-bit requests, a
programmable XOR hash spreads them over sixteen pseudo-channels, an 8x16
crossbar writes them into one 32x46 queue macro per channel, and a scheduler per
channel issues the oldest request whose bank is free to the PHY sequencer. A
glitch-free switch runs the core on clk_a (800 MHz, FAST) or clk_b (533 MHz,
SLOW), and a configuration ring on clk_ring carries the hash, timing and clock
settings. The block is one flat level in ASAP7.

![Placement density of the WINDOW 8 design with its clock tree](runs/tree-window8_layout.png)

The design is **not signed off**. It has been placed at full size with a trial
clock tree, and no run has reached routing yet. The figures below come from the
trial flow, the testbench and the project's own scripts, and the table names
the run that gave each. Figures that involve the queue macros rest on their
abstract views and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, FAST, SS | slack 0 or more | +55.1 ps, placed, ideal clocks | runs/place-window8.rst |
| setup, SLOW, SS | slack 0 or more | +663.1 ps, placed, ideal clocks | runs/place-window8.rst |
| hold, SS and FF | slack 0 or more | -12.8 ps at FF before hold repair | runs/place-window8.rst |
| throughput, FAST | 6.4 G requests/s | 6.400 (random banks: 5.788) | testbench, test=workload and test=random_load |
| idle latency | 8 cycles at most | 7 | testbench, test=latency |
| clock insertion | 350 ps | 601 ps at SS, 376 ps at FF (miss) | runs/tree-window8.rst, second tree |
| skew within clk_core | 80 ps | 179 ps at SS (miss) | runs/tree-window8.rst, second tree |
| clock switch | 6 clk_b cycles (11.26 ns) | at most 9.37 ns (upper bound) | switch simulation, synthesized netlist |
| SLVT share | 32% of cells | 14.4% | scripts/slvt_share.tcl on the placed design |
| starting utilization | 53% | 50.4% before hold buffers | runs/ci-flow.rst |
| size | about 48,000 cells | 77,806 synthesized at WINDOW 8 | doc/plan.rst, section Sizing |
| static IR drop | 3% per rail | not run | |
| minimum pulse width | clean | not run | |
| scan chains | 16 core chains and one ring chain | 17 chains shift and capture, the core clock follows clk_scan alone | scan shift run, placed netlist |
| coverage | 90% of lines and branches | 100% and 97.9% | signoff --only coverage |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff --only mutants |

The placed timing comes from the RTL of commit 2ec33c7 with the flow of
commit 576521c, and the second tree from a clean clone of commit 15c3f3c. The
open items stand in signoff/pending. Scan is inserted and stitched, the
constraints pass the early sign-off run in every mode, and the design's own
four-state reset and clock switch simulations pass on the synthesized netlist
and the scan shift run on the placed netlist.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: address mapping, pipeline, scheduler, clocks, resets, ring, scan, model checking, sizing and throughput |
| doc/interface.rst | ports, data words, handshakes, ring map and the outcome wherever requests meet |
| doc/constraints.rst | clocks, modes, port budgets and every timing exception |
| doc/integration.rst | what the chip must provide: clocks, reset rules, PHY, power |
| doc/simulation.rst | the four-state reset run, the gate-level clock switch run and the scan shift run |
| doc/design_review.rst | review findings, their fixes and the tests or runs that cover them |
| runs/ | the run table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is the sign-off: only
its SIGNOFF PASS counts. It also uses OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog and, for `make model`, the Debian package rumur.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/adour_pcx.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks, `signoff run --early` on the
placed database, and the floorplan and scan check.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make insertion` (insertion delay and skew),
`make reset-x`, `make switch-sim` and `make scan-sim` (own simulations), `make model` (rumur,
outside CI). `make route` and `make gds` exist but have not been run on this
design yet. Each flow stage runs again only when the content of its inputs
changes. The build folder is `build/`.
