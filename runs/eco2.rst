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
with seeds 2 to 5 as well.

Gate level
----------

The ECO netlist (ECO 1's netlist with the six gates, 77,827 cells on the base
outline) passes the four-state reset run (``tests/reset_x/run.sh``, 8 s) and
every run of the bench in the command's gatesim from three random starts and
from all ones, the exit cases among them (``--only gatesim``, 182 s). The
final netlist's half of that check waits for the patched database. The same
gatesim on ECO 1's netlist (``--out build/signoff/eco2_gatesim_on_eco1``)
fails the two exit cases from every start::

    fail synth/test=switch,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL host ready 11011111 rose at 15760.443 ns, 0.000 ns after scan_mode fell, ...
    fail synth/test=core_reset,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL host ready 11111111 rose at 8846.853 ns, 0.000 ns after scan_mode fell, ...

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
