Adour-PCX reset and clock switch simulations
============================================

Three four-state Icarus runs cover what the sign-off command does not: the
reset run, in which no control output of `adour_pcx` may be unknown after reset,
the gate-level clock switch run of the statement of work, and the scan shift
run through every chain. Both testbenches are
written from the interface specification and the plan (sections Clocks, Resets
and Configuration ring). They see only the top-level ports.

Running them
------------

You give each runner the netlist as its first argument, or ``rtl`` for the RTL.
Without an argument it takes the synthesized netlist
``build/flow/results/asap7/adour_pcx/base/1_2_yosys.v``. Any further arguments
are passed to the simulator as plusargs.

::

    tests/reset_x/run.sh [NETLIST | rtl]
    SEED=4242 tests/switch/run.sh [NETLIST | rtl]

Each runner prints its progress and ends with ``PASS`` or ``FAIL`` and a
non-zero exit code on failure. A missing netlist, a compile message other than
the one known message of the kit models, a simulator crash or the time-out
(600 s and 900 s) fails the run. Logs and compiled images are written to
``build/sim/reset_x`` and ``build/sim/switch``.

Cell models
~~~~~~~~~~~

``tests/sim_cells.sh`` builds the models in ``build/sim/cells`` at every run.
The RVT models are read from the kit, and the LVT and SLVT flavours that the
netlist uses are made by renaming the RVT modules. Icarus accepts the kit's
``altos_dff`` and ``altos_latch`` primitives, and the ICG latch behaves as
expected. It reports "ifnone with an edge-sensitive path is not supported" for
the kit's specify blocks, which it ignores in any case, so the runners accept
that message and no other.

Every edge-triggered flop output is delayed by 20 ps in the generated copy. The
netlist gates clocks through ICGs at zero delay, so without the delay a flop on
an ungated branch could change before a gated flop of the same edge samples it.
Gates, ICGs and the queue macro model stay at zero delay. Tap, filler and decap
cells have no model in the kit and get empty modules, so a placed netlist that
lists them still elaborates.

RTL runs
~~~~~~~~

Icarus cannot parse the RTL (variable indexes in constant contexts of the
crossbar). ``tests/common/elaborate_rtl.sh`` therefore elaborates it with the
slang front end of yosys and writes it back after ``proc`` as behavioural
Verilog, without synthesis, reading the kit cells that the RTL instantiates as
Liberty black boxes. An X on a multiplexer select propagates in this form,
where an RTL ``if`` would take the else branch, so the RTL run is slightly more
pessimistic than a native RTL simulation.

Icarus 13 read the DUT outputs wrongly, as unknown, through an unpacked array
of wires indexed by a loop variable. The testbenches therefore connect the host
data and command ports to flat vectors and select each word with an indexed
part-select.

Reset run
---------

The clocks run from time zero at their nominal periods while every register
and the queue contents are unknown. `core_rst_n` and `ring_rst_n` are held low
for 16 clk_b cycles (30.016 ns), the specified minimum, and then released
together. Host data stays unknown while valid is low. One request (port 0,
channel 3, bank 5) is offered for the first edge at which ready can be high,
and the run ends 450 core cycles after release.

==============================================  ==========================================
check                                           rule
==============================================  ==========================================
host ready and command valid in reset           0 from the third clean clk_core_out rise
ready after release                             low at rises 1 to 3, high from rise 4
control outputs after release                   host ready, command valid and clk_core_out
                                                never unknown; ring_out known from the
                                                third clk_ring edge
forwarded clock after release                   period of clk_a (select forced to clk_a)
first request after reset                       accepted at rise 4, issued exactly once
                                                with the expected command word
commands after reset                            none within 250 cycles of the core reset
                                                end; later only refreshes (only the bank
                                                field set, first one to bank 0) and the
                                                request
==============================================  ==========================================

Rises are counted at the clean 0 to 1 transitions of `clk_core_out`, and outputs
are sampled just before each rise. You can move clk_b and clk_ring with
``+phase_b=`` and ``+phase_ring=`` (ns), and the reset width with ``+hold=``.

The run leaves out a reset in mid-traffic, a reset of one domain alone and
scan mode, which the bench and the scan shift run cover. The specification
gives no minimum width for `ring_rst_n`. The run holds it as long as
`core_rst_n`.

Switch run
----------

After reset, all eight host ports offer a request in every cycle. New requests
take distinct channels, avoiding channels of requests still waiting for ready,
and each channel walks through its banks in turn, so no bank is asked again
within its busy time. A quarter of the requests repeat the row and column of
the previous request to their bank, so same-line pairs occur. Addresses, tags,
opcodes and lengths are random. Tags are unique, and the hash masks stay at
zero (identity), so every command word is known in advance. PHY ready stays
high.

Once 1,000 commands have issued, the ring is loaded 20 times with the default
settings, with bit 308 set and cleared in turn, giving ten FAST to SLOW and
back round trips. Each load shifts 309 bits, waits a random 0 to 5 ns, pulses
`ring_update` and then waits 80 ns, the eight clk_ring cycles of the
specification at 100 MHz. clk_b starts at a random phase from the seed, and the
two periods (1.25 and 1.876 ns) share no short common multiple, so each update
meets the two sources at a different phase. After the last switch, traffic stops and the
queues drain.

==============================================  ==========================================
check                                           rule
==============================================  ==========================================
loss                                            every accepted request issues
duplication                                     a command whose tag is not pending fails
order                                           per host port, channel and bank, commands
                                                issue in acceptance order
command word                                    all 48 bits as expected: valid, refresh 0,
                                                row, column, bank, tag, opcode, length
refresh words                                   only the bank field set
switch time                                     within 6 clk_b cycles (11.256 ns), measured
                                                as below
pulse width                                     every high and low phase of clk_core_out at
                                                least 0.5 ns (40% of the clk_a period)
clock source                                    every rise of clk_core_out coincides with a
                                                rise of the selected source, and none comes
                                                from both or neither
unknowns                                        host ready, command valid, scan_out,
                                                clk_core_out at all times after release,
                                                ring_out at clk_ring edges; every bit of a
                                                valid command word
==============================================  ==========================================

Bits 47:1 of an idle command word carry no meaning, so unknowns there are
counted and reported but do not fail the run. They occur only in the first 259
cycles after reset, before each command register is first loaded.

Measuring the switch time
~~~~~~~~~~~~~~~~~~~~~~~~~

The core edge that changes the select is not visible at the ports, so the run
bounds it from below. The update request crosses into the core through a
two-flop synchronizer, and the core loads the settings on the rising request,
so the select cannot change before the second rise of `clk_core_out` after the
clk_ring edge that samples `ring_update`. The run takes that second rise as the
start and the first rise that coincides with a rise of the new source as the
end. The figure is therefore an upper bound on the switch time. A switch whose
first new-source rise comes at or before that second rise fails, because the
bound would not hold.

In every run the last old-source rise comes exactly three old periods after the
start. Under the plan's own decomposition (the last old edge two old periods
after the changing edge) the select therefore changes at the third rise, and
the true switch time is the bound less one old period. The log also prints
the pause, from the last old rise to the first new rise.

What was cut
~~~~~~~~~~~~

A ring load takes 3.09 us at 100 MHz, so 20 loads need 62 us of simulated time,
about 35 minutes on the synthesized netlist. The runner therefore clocks the
ring at 0.8 ns (``RING_PERIOD`` in ns, passed as ``+ring_period=``) and keeps the
80 ns wait after each update in absolute time, which is longer than the core
needs to load and acknowledge. Traffic runs throughout, and each mode holds for
about 340 ns between switches (about 270 FAST or 180 SLOW cycles). Nothing
else is cut. You can run the ring at its specified period with
``RING_PERIOD=10`` at roughly ten times the run time.

The run leaves out PHY backpressure, hash settings other than identity,
order across host ports (free by the specification), bank timing and a reset
during a switch.

Results
-------

Runs on the synthesized netlist of the trial flow (WINDOW 8, 77,806 cells,
14,336 flops, before the switch's merge gate was resized to OR3x4) and on the
RTL, one job per core. RTL compile times include 6 s of elaboration.

=========================  ========  ==========  ======  ======================================
run                        compile   simulate    result  figures
=========================  ========  ==========  ======  ======================================
reset, netlist             13 s      21 s        PASS    ready high at rise 4, first command at
                                                         rise 260
reset, RTL                 9 s       3 s         PASS    same
switch, netlist            12 s      254 s       PASS    seed 20261220, 37,416 requests,
                                                         20 switches
switch, RTL                9 s       235 s       PASS    seed 20261220, same figures as the
                                                         netlist
switch, netlist            13 s      331 s       PASS    seed 4242, ring at 1.0 ns, 41,192
                                                         requests
=========================  ========  ==========  ======  ======================================

The reset run also passes on the RTL with clk_b at phases 0, 0.625, 0.938 and
1.5 ns.

Switch figures for seed 20261220 on the netlist:

=================  =====================  ===================  ==================
direction          bound (limit 11.256)   bound less one old   pause
                                          period
=================  =====================  ===================  ==================
FAST to SLOW       7.653 to 9.371 ns      6.403 to 8.121 ns    3.903 to 5.621 ns
SLOW to FAST       8.159 to 9.357 ns      6.283 to 7.481 ns    2.531 to 3.729 ns
=================  =====================  ===================  ==================

The plan's worst cases are 8.128 ns (2 Ta + 3 Tb) and 7.502 ns (2 Tb + 3 Ta).
The narrowest phase of `clk_core_out` was 0.625 ns in both directions, half a
clk_a period, so no switch shortened a pulse. FAST carried 22,840 requests in
3,101 cycles, which includes the 255-cycle hold of the bank timers after
reset, and SLOW carried 14,576 requests in 1,822 cycles, 8.0 a cycle.

With the same seed, the netlist and the RTL can end a switch one clk_b cycle
apart, because the 20 ps flop delay moves the sampling point of the enable
synchronizers. Both stay within the limit.

No fault of the design was found.

Runs on the routed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs the reset and switch runs on the netlist written from the
final database (``scripts/write_netlist.tcl``, without taps and fill). Runs of
the first full pass (runs/route-window8.rst), one job per core beside the
sign-off command:

=========================  ========  ==========  ======  ======================================
run                        compile   simulate    result  figures
=========================  ========  ==========  ======  ======================================
reset, variant p2e         23 s      44 s        PASS    request accepted at edge 4, issued at
                                                         edge 261
switch, variant p2e        not kept  790 s       PASS    seed 20261220, 37,416 requests,
                                                         20 switches, longest 9.371 ns
reset, variant p2f         21 s      42 s        PASS    same figures as p2e
switch, variant p2f        not kept  901 s       FAIL    time-out of 900 s after 15 switches,
                                                         none wrong until then
switch, p2f, second run    38 s      1,138 s     PASS    time-out 3,600 s; seed 20261220,
                                                         37,416 requests, 20 switches, longest
                                                         9.371 ns, narrowest clk_core_out phase
                                                         0.625 ns
=========================  ========  ==========  ======  ======================================

The time-out of the switch runner is now 3,600 s as well, as a guard against a
hung run only: the failing run shared the machine with the sign-off command
and CI.

The switch run on the routed netlist of p2e also printed
``note, 4144 idle command words had unknown payload bits``: the payload of a
command word whose valid is low is not checked, and the bench counts it.

Checks seen to fail
-------------------

Each check was run once on a broken scratch copy in ``build/sim/faults``.
``make_faults.py`` there writes netlist copies with one gate input tied to a
constant or to X, and a port wrapper that disturbs the 101st request command
on phy3 or halves clk_b (selected with ``+fault=``). The switch faults were run
with seed 11 and one round trip. The wrapper without a fault passes.

=====================================  ==================================================
broken copy                            failure reported
=====================================  ==================================================
host0_ready gate input at X            ``host ready 0000000x unknown at edge 3``
host3_ready forced high                ``host ready 00001000 in reset``
host0_ready forced low                 ``host ready 11111110 at edge 4, high expected``
phy5_cmd valid forced high             ``phy5_cmd valid 1 in reset``
ring_out gate input at X               ``ring_out unknown at clk_ring edge 3 after release``
clk_a gate disabled, clk_b enabled     ``clk_core_out period 1.876 ns after reset``
phy3_cmd bit 30 stuck at 1             ``phy3 refresh word 000040000003``,
                                       ``request issued 0 times, once expected``
command dropped                        ``1 requests never issued`` and an order error
command repeated                       ``... with tag 06ea not pending (duplicate or
                                       unknown)``
command delayed 400 cycles             ``issued as number 1 of its port and bank, 0
                                       expected``
command bit 10 flipped                 ``phy3_cmd ac19ba0ead75, expected ac19ba0ea975``
host2_ready at X for one request       ``host ready 11111x11 unknown``
clk_b halved at the design             ``switch 1 took 13.575 ns, limit 11.256 ns``
clk_b gate enabled with clk_a          ``clk_core_out low phase of 0.080 ns``,
                                       ``clk_core_out follows clk_b, clk_a selected``
missing netlist                        ``reset_x: FAIL (no netlist at ...)``
netlist that does not parse            ``reset_x: FAIL (compile, ...)``
=====================================  ==================================================

A time-out fails through the exit status of ``timeout`` and was not provoked.

Scan shift run
--------------

The placed design contains 17 scan chains of SDFHx1 flops. Chains 0 to 15 run
on clk_scan through the clock switch, and chain 16 holds the configuration ring
on clk_ring. Each SDFHx1 shifts SI into the flop and drives only QN, so every
stage inverts and a chain of odd length delivers its input inverted at
`scan_out`. The scan run is a four-state Icarus simulation of the placed netlist
that shifts patterns through every chain and applies one capture cycle.

You write the netlist from the placed database and then start the runner:

::

    ODB=build/flow/results/asap7/adour_pcx/base/3_place.odb OUT=build/scan/placed.v \
      openroad -exit -no_init scripts/write_netlist.tcl
    tests/scan/run.sh [NETLIST] [PLUSARG...]

The netlist is written without tap cells, which have no function. The runner
reads the chain lengths from the chain order report of the stitch step
(``build/flow/reports/asap7/adour_pcx/base/scan_chains.txt``, or the file named
by ``CHAIN_REPORT``) and fails when that report is missing or does not list 17
chains. It then runs ``tests/common/run_bench.sh`` with the name ``scan`` and a
time-out of 900 s, so the cell models, compile rules, logs
(``build/sim/scan``) and the final ``scan: PASS`` line work as in the other
runs. The pattern seed can be set with ``+seed=``. There is no RTL form of this
run, because the chains exist only after stitching.

Stimulus
~~~~~~~~

`scan_mode` is held at 1 from time zero and `scan_en` at 1 except in the
capture cycle. Both resets stay high (released) throughout. In scan mode the
reset synchronizers pass the ports directly, so the functional reset is
inactive during shift and capture. clk_a and clk_b toggle at their own periods
(1.25 ns and 1.876 ns) for the whole run. clk_scan and clk_ring are driven
together as one 10 ns tester clock, so chain 16 shifts and captures on the same
edges as the core chains. Inputs change and outputs are sampled at the falling
edge. The host and PHY inputs are held at known values (valid low, PHY ready
high) and the ring controls low.

After two tester cycles, which let the switch drop both functional enables,
every chain receives a pseudo-random bit stream (xorshift32) for the longest
chain length plus 128 shifts. The run then writes zeros into the 16 queue
macros and their read registers, lowers `scan_en` for exactly one clk_scan
pulse, raises it again, and shifts a second pattern of the same length while
the captured response comes out.

The queue macros are in no chain, and an entry that was never written reads as
unknown. Without the preload, 92 response bits were unknown (the command entry
registers of the channels on chains 0 and 14, loaded from the queue in the
capture cycle). The testbench reaches the macros by their instance names in the
netlist (``g_channel[c].u_channel.u_queue.u_macro``), so it needs a netlist in
which synthesis kept those names.

Checks
~~~~~~

===================================  ==================================================
check                                rule
===================================  ==================================================
chain length                         measured as the smallest shift count at which
                                     `scan_out` repeats the input stream, and equal to
                                     the length in the chain report
inversion                            the output equals the input delayed by the chain
                                     length, inverted when the length is odd
shift, first pattern                 every output after the flush matches the stream
unknowns                             no `scan_out` bit is unknown at a sample after
                                     its chain is flushed, nor at any time from the
                                     end of the first pattern
capture response                     every bit shifted out after the capture cycle is
                                     known
shift, second pattern                every output after the response matches the new
                                     stream with the same length and inversion
core clock                           `clk_core_out` changes only with clk_scan and
                                     equals it, and its rises equal the clk_scan rises
===================================  ==================================================

The run stops after the first pattern when any chain fails, because the response
of a broken chain carries no information.

The response is checked for unknowns only, and only with the queue contents
preloaded. Its values are not compared with a
model, so the run proves that capture happens on exactly one tester pulse with
known data but not that each flop captures its functional input. A functional
clock pulse that falls inside a high phase of clk_scan would be invisible at
`clk_core_out`, which the port check therefore cannot exclude. The run also
leaves out the queue macros (not in any chain), the non-scan synchronizer and
switch enable flops, resets asserted in scan mode, shift timing (the models have
zero delay apart from the 20 ps flop delay) and the values of `scan_out` with
`scan_mode` low, which the switch run covers as never unknown.

Results
~~~~~~~

Run on the placed netlist (81,208 instances, 14,324 scan flops), one core.

=========================  ========  ==========  ======  ======================================
netlist                    compile   simulate    result  figures
=========================  ========  ==========  ======  ======================================
placed                     15 s      629 s       PASS    chains 0 and 8 of 875 flops (inverted),
                                                         14 of 876, chain 16 of 310, all equal
                                                         to the report; 0 unknown response
                                                         bits; 2,009 core clock rises
routed, variant p2e        not kept  900 s       FAIL    time-out during the second pattern
                                                         (shift 800 of 1,004)
routed, variant p2f        24 s      1,351 s     PASS    as on the placed netlist; 2,009
                                                         clk_core_out and clk_scan rises
=========================  ========  ==========  ======  ======================================

The routed netlist, with about 13,000 cells more than the placed one (most of
them hold buffers), runs past the first time-out of 900 s, so the runner's
time-out is now 3,600 s, as a guard against a hung run only.

The check was seen to fail on a scratch copy of the netlist in which the SI of
one flop at position 400 of chain 5 was tied to 0. The run stopped after the
first pattern with ``chain 5 never shows its input pattern`` and
``scan: FAIL (1 errors in the first pattern)``.
