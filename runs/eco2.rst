ECO 2
=====

ECO 2 holds the core and ring resets across the exit from test mode
(design plan, section ECO 2). It is built and judged on ECO 1's final
databases with ``make signoff FLOW_VARIANT=base ECO=eco2`` and
``make signoff FLOW_VARIANT=compact ECO=eco2``. Figures that involve the queue
macros rest on their abstract views and are estimates.

Fault
-----

The copy's testbench gained two cases from the interface specification and
the integration notes' exit sequence: four scan sessions at the end of the
``core_reset`` run (3, 60, 23 and 58 shift pulses, one capture pulse, random
host and PHY inputs at each falling ``clk_scan`` edge, then both resets
asserted with a request offered on every port and ``scan_mode`` lowered 2 to
20 ns later), and one session of 20 to 60 shifts under traffic at the end of
the ``switch`` run. A watch between edges fails on any rise of host ready or
command valid from the reset in test mode until the core reset ends, because
on release 1.2 the rise comes with no clock edge. After each exit the traffic
resumes under the bench's usual checks.

The patched testbench was run once on release 1.2's RTL (the copy of ECO 1)
with the command's bench check, ``--out build/signoff/eco2_bench_on_eco1``::

    fail run/test=switch,seed=1: %Error: pcx_channel.sv:109: Assertion failed in adour_pcx_tb.dut.g_channel[7].u_channel: 'assert' failed.
    fail run/test=core_reset,seed=1: BENCH FAIL host ready 11111111 rose at 8846.853 ns, 0.000 ns after scan_mode fell, inside the core reset asserted in test mode (edge 6978, 8846.854 ns)

The switch run stops at the fourth ``clk_scan`` pulse of its session, on the
slot check, and the core reset run at its first exit. With the assertions
turned off in a scratch run, the switch run's exit failed in the same way
(host ready ``11011111``). The first session of the ``core_reset`` run starts
from a drained block, because with requests in flight the slot check fires on
release 1.2 within four to six pulses, before the exit is reached.

Sources and bench
-----------------

On the patched copy (``build/eco2/src``) the command's design and bench checks
pass, 14 of 14 and 18 of 18, with throughput 6.4 and 5.788 G requests/s and
idle latency 7 cycles, as in release 1.2. The two changed runs simulate 13.8 us
(core reset, 8.2 us before) and 16.7 us (switch, 15 us before), and both pass
with seeds 2 to 5 as well. Coverage and mutants on the copy (``--out build/signoff/eco2_cov_mut``):
100% of 278 lines and 104 branches, 30 of 30 and 20 of 20 mutants caught (one
set aside, one proved equivalent). One drawn mutant lies in
``pcx_reset_sync`` (``held`` stuck at 0), caught by the latency run. make ci
runs the copy's lock, design and bench checks, and passed on a clean clone in
26 minutes.

Gate level
----------

The ECO netlist (ECO 1's netlist with the six gates, 77,827 cells on the base
outline) passes the four-state reset run (``tests/reset_x/run.sh``, 11 s) and
every run of the bench in the command's gatesim from three random starts and
from all ones, the exit cases among them (``--only gatesim``, 170 s, on the
netlist as committed). The
final netlist's half of that check waits for the patched database. The same
gatesim on ECO 1's netlist (``--out build/signoff/eco2_gatesim_on_eco1``)
fails the two exit cases from every start::

    fail synth/test=switch,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL host ready 11011111 rose at 15760.443 ns, 0.000 ns after scan_mode fell, ...
    fail synth/test=core_reset,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL host ready 11111111 rose at 8846.853 ns, 0.000 ns after scan_mode fell, ...

Latch check
-----------

``pcx_reset_sync`` checks at each clock edge outside scan mode that
``exit_hold`` changes only while ``held`` is high, the ground on which the
constraints cut the latch. In a scratch copy whose clear gate took the first
flop instead of ``held`` (``--out build/signoff/eco2_assert_bad``), both exit
runs stopped on it::

    fail run/test=switch,seed=1: %Error: pcx_reset_sync.sv:53: Assertion failed in adour_pcx_tb.dut.u_core_reset_sync: 'assert' failed.
    fail run/test=core_reset,seed=1: %Error: pcx_reset_sync.sv:53: Assertion failed in adour_pcx_tb.dut.u_core_reset_sync: 'assert' failed.

Rebuild of the start databases
------------------------------

ECO 2's start is ECO 1's final database, which ``make`` rebuilds from the
release stages when it is missing. The base chain was run from an empty build
folder on 12 threads. With the installed OpenROAD it did not reproduce
release 1.0, whose rebuild once gave every figure again (runs/base-rebuild.rst),
and it stopped in the sign-off ECO:

=========================================  ==================  ==================
figure                                     release 1.0         this rebuild
=========================================  ==================  ==================
first detailed-route iteration             38,190 violations   38,713 violations
sign-off ECO before repair, setup / hold   -9.87 / +3.26 ps    -9.04 / +0.82 ps
sign-off ECO after repair, setup / hold    +0.80 / +5.04 ps    +0.42 / +5.32 ps
sign-off ECO nets, wires removed, cells    82,764, 25, 4       82,754, 27, 12
sign-off ECO router                        0 violations        13 violations on
                                                               9 nets after each
                                                               of three reroutes
=========================================  ==================  ==================

The chain ends with::

    Error: eco_signoff.tcl, 445 eco_signoff: 13 routing violations left after three more routes (report .../base/eco_route_drc.rpt)

Twelve of the 13 are metal spacing on M1, M2 or M4 between a supply rail and
a clock net with the tree's double-spacing rule (``clknet_0_clk_core``,
``clknet_0_clk_ring``, ``clk_core``, ``clk_a``, ``clk_ring``), and one is a
short between VDD and ``net1162`` on M3. The flow's repair reports changed in
form too (the hold repair's count of inserted buffers wraps in the log). The
stage scripts are release inputs and stay as they are, so no ECO 1 database
exists on this machine, and ECO 2 has not been laid out on one. The compact
chain ran to global routing beside it and then waited, so that only one full
detailed route ran at a time.

Layout trial
------------

``flow/eco2.tcl`` was run twice on the base rebuild's routed database
(``5_route.odb`` with its extracted parasitics, before the sign-off ECO), in a
scratch variant on 8 threads, to try the script. It is not ECO 2's layout.
The second run, with the gates as committed::

    eco2: placed u_core_reset_sync.u_exit_merge   AND2x2_ASAP7_75t_R     at   30.510   67.230 in place of 1 fill cells, 1.03 um from its loads, under 0 shapes
    eco2: placed u_core_reset_sync.u_exit_set     OAI21x1_ASAP7_75t_R    at   34.236   68.040 in place of 2 fill cells, 4.27 um from its loads, under 1 shapes
    eco2: output gate pin _104985_/B setup slack 104.757179
    eco1: the router left 0 violations
    eco2: check of the patch's area (14.89 65.05 35.27 69.47 um): 0 violations on the patch's nets
    eco2: 8 start cells removed (fill and decap), 6 cells added

Six cells took the place of eight fill and decap cells within 4.3 um of their
loads, and the 11 touched nets routed with no violation in the first round.
The held flop's pin at the core output gate keeps +104.8 ps of setup slack in
the flow's mode. Before the patch it had +139.5 ps in FAST at SS with the
routed parasitics (a session of ``scripts/open_timing.tcl``), a figure of
another mode, so the two are not a before and after. The first run had the
AND2 on the held flop's net instead and reported -72.1 ps at that pin. In
the flow's mode `scan_mode` is free, so that path ran from ``core_rst_n``
through the latch. The gates were moved so that the latch has no timed path
to the reset at all, and the constraints disable every arc of the clear gate.

Release 1.4 layout from synthesis
---------------------------------

With no ECO 1 database to patch, ``make route FLOW_VARIANT=base LAYOUT=r14``
was started on the patched copy (doc/build.rst, section ECO 2). Synthesis gave
77,970 cells (the release RTL gives 77,806 instances with the installed
tools), the floorplan read the release constraints and the exit latch cuts
without error, and the run was stopped in global placement at the end of this
work. The compact release chain, started again for the same reason, was
stopped in its detailed routing (42,067 violations at the first iteration).
Neither has a result yet.

Not tested
----------

- The ring half of the mend. The bench runs ``clk_ring`` freely through the
  sessions, so the ring's synchronizer always takes the reset, and no outcome
  of the exit sequence tells release 1.2's ring from ECO 2's.
- An exit without the reset, against the integration notes. ECO 2 can then
  keep the block in reset until the next core reset.
- Release 1.2's ``scan_inside_switch`` case of the ``switch`` run starts its
  reset window two edges after the reset, so it accepted transfers at the
  first edge after ``scan_mode`` fell. It stays as released.
