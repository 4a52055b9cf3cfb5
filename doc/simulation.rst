Adour-PCX reset and clock switch simulations
============================================

Three four-state Icarus runs cover what the sign-off command does not: the
reset run, in which no control output of `adour_pcx` may be unknown after reset,
the gate-level clock switch run of the statement of work with its two reset
cases, and the scan shift run through every chain. The testbenches are written
from the interface specification and the plan (sections Clocks, Resets and
Configuration ring). They see only the top-level ports, and the switch bench
also watches the root of the core clock tree (`clk_core` inside the top level)
and the outputs of the switch's clk_a, clk_b and clk_scan gates (Switch run).

Running them
------------

You give each runner the netlist as its first argument, or ``rtl`` for the RTL.
Without an argument it takes the synthesized netlist
``build/flow/results/asap7/adour_pcx/base/1_2_yosys.v``. Any further arguments
are passed to the simulator as plusargs.

::

    tests/reset_x/run.sh [NETLIST | rtl]
    SEED=4242 tests/switch/run.sh [NETLIST | rtl]
    CASE=resets tests/switch/run.sh [NETLIST | rtl]
    CASE=reset_switch tests/switch/run.sh [NETLIST | rtl]

Each runner prints its progress and ends with ``PASS`` or ``FAIL`` and a
non-zero exit code on failure. A missing netlist, a compile message other than
the known messages of the kit models, a simulator crash or the time-out (600 s
for the reset run, 3,600 s for the switch and scan runs, 10,800 s for an
annotated switch run) fails the run. The
simulator is killed 30 s after the time-out if it ignores the first signal,
as vvp did while it read a large SDF.

The runners read these variables:

===============  ===========================================  =====================
variable         use                                          default
===============  ===========================================  =====================
CASE             switch bench case: ``switch``, ``resets``    ``switch``
                 or ``reset_switch``
SEED             seed of the switch bench                     the case's first seed
                                                              in Test inputs
RING_PERIOD      clk_ring period of the switch bench, ns      0.8
PHASE_ALLOWANCE  allowance on the phase-width limit of the    0.005, or 0.040 with
                 switch bench, ns (see Switch run)            ``SDF``
SIM_OUT          folder for models, compiled images and logs  ``build/sim``
RUN_TAG          added to the names of the compiled image     the case name in the
                 and the log                                  switch runner
SDF              SDF of the netlist (see Annotated runs)      none, zero delay
SDF_VALUE        ``min`` or ``max`` value of each SDF triple  ``max``
SDF_SCOPE        pattern of instance names that keep their    every instance
                 SDF delays
===============  ===========================================  =====================

Logs and compiled images are written to ``$SIM_OUT/NAME``, for example
``build/sim/switch/netlist_resets.log``. The switch bench also takes these
plusargs: ``+round_trips=``, ``+resets=``, ``+release_updates=``,
``+reset_offset=`` and ``+pause_offset=`` (ns, see Reset cases) and
``+stop_after=`` (errors before it stops).

Test inputs
-----------

The inputs that the project writes itself are kept in ``tests/cases``. No file
is taken from elsewhere, so ``tests/fixtures`` does not exist.

==========================  ==================================================
file                        contents
==========================  ==================================================
``ring_defaults.hex``       ring image with every setting at its reset value
                            (clock select 0); the switch case sets bit 308
                            for each switch, and every case expects this image
                            back after power-up and after a ring reset
``ring_programmed.hex``     ring image with read busy 24, write busy 28,
                            refresh busy 40, refresh interval 90 and clock
                            select 1, loaded before and between the resets
``switch_seeds.txt``        the seeds that the runs below name, one per line
                            with its case; the first of a case is its default
==========================  ==================================================

The images are read with ``$readmemh``, most significant digit first, and the
runs take them from ``+defaults=`` and ``+programmed=`` when given.

Cell models
~~~~~~~~~~~

``tests/sim_cells.sh`` builds the models in ``$SIM_OUT/cells`` at every run.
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

The run leaves out scan mode, which the scan shift run covers, and resets in
mid-traffic, which the reset cases of the switch bench cover. The
specification gives no minimum width for `ring_rst_n`. The run holds it as long
as `core_rst_n`.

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
back round trips. Each load shifts 309 bits, reads the old contents from
`ring_out` as it shifts, waits a random 0 to 5 ns, pulses `ring_update` and
then waits 80 ns, the eight clk_ring cycles of the specification at 100 MHz.
clk_b starts at a random phase from the seed, and the two periods (1.25 and
1.876 ns) share no short common multiple, so each update meets the two sources
at a different phase. After the last switch, traffic stops and the queues
drain.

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
pulse width                                     every high and low phase of clk_core_out
                                                and of the tree root at least half the
                                                period of its source, less an allowance
clock source                                    every rise of clk_core_out and of the tree
                                                root follows a rise of the selected source,
                                                and none comes from neither; every fall
                                                follows a fall of the source of the rise
                                                before it, so a pulse that one source
                                                starts and the other ends fails
ring contents                                   the bits shifted out of `ring_out` equal
                                                the image shifted in before
unknowns                                        host ready, command valid, scan_out,
                                                clk_core_out and the tree root at all
                                                times after release, ring_out at clk_ring
                                                edges; every bit of a valid command word
gate overlap                                    the clk_a and clk_b gate outputs are never
                                                high together after release, the clk_scan
                                                gate output stays low, and none of the
                                                three is unknown
gate pulses                                     every high phase of the clk_a and clk_b
                                                gate outputs lasts half the period of its
                                                source, within the allowance either way
rises in both windows                           the source is the gate whose output is
                                                high at the rise; a rise with both gate
                                                outputs high or both low fails
==============================================  ==========================================

The gate checks read three nets inside the switch, the outputs of its clock
gates, so they are white-box checks. The bench names them once for each form
of the design:

==================  ==========================================  ==========================
form                clk_a, clk_b and clk_scan gate outputs      compile define
==================  ==========================================  ==========================
RTL                 ``u_clock_switch.gated_a``, ``gated_b``,     ``PCX_RTL``
                    ``gated_scan``
netlist             the escaped names                           none
                    ``\u_clock_switch.gated_a`` and so on
annotated netlist   ``esc_u_clock_switch_gated_a`` and so on     ``SDF``
==================  ==========================================  ==========================

An escaped name ends at the next space, so every use of those names in the
bench is followed by one. Icarus accepts the escaped form in a hierarchical
reference and in a ``force``.

Two more plusargs serve directed runs. ``+phase_b=`` (ns) fixes the delay of
the first clk_b rise, which otherwise comes from the seed. At 0.624 ns clk_a
and clk_b rise in the same instant every 1,172.5 ns, so a zero-delay run
settles rises from the gates. ``+inject=`` makes the bench force one gate
output for a moment, 40 clk_a cycles after reset, so that the gate checks can
be seen to fail without a change to the design:

================  ============================================================
injection         force
================  ============================================================
``gate_overlap``  clk_b gate output high for 0.3 ns, from 0.15 ns into a clk_a
                  pulse
``gate_chop``     clk_a gate output low for 0.2 ns, from 0.2 ns into a clk_a
                  pulse
``gate_unknown``  clk_b gate output unknown for 0.3 ns, from 0.15 ns into a
                  clk_a pulse
``gate_scan``     clk_scan gate output high for 0.3 ns, from 0.15 ns into a
                  clk_a pulse
``gate_settle``   clk_b gate output high for 0.3 ns from the next rise that
                  clk_a and clk_b make in the same instant (needs
                  ``+phase_b=``)
================  ============================================================

A forced output also reaches the merge gate, so the clock checks of the
watched clocks can fail as well.

The pulse-width limit is half the period of the selected source, 0.625 ns on
clk_a and 0.938 ns on clk_b. From the clk_ring edge that samples an update to
the first rise of the new source, and while `core_rst_n` is low, either source
can drive the clock, so the clk_a figure applies. A phase that starts under one
limit and ends under another takes the smaller. The runner subtracts an
allowance (``PHASE_ALLOWANCE``, passed as ``+phase_allowance=``), and the bench
prints it with both limits at the start of the log and fails without it.

In a zero-delay run every phase is a whole number of source half periods, so
the allowance is 5 ps, for rounding only. In an annotated run the switch and
the forward buffer fall later than they rise, which lengthens each high phase
and shortens each low phase by the difference. On the routed netlist of
variant p2f the difference was 30 ps at SS and 16 ps at FF (narrowest low
phase 0.595 and 0.609 ns), so an annotated run allows 40 ps, which leaves
10 ps for another layout. On clk_a a phase must therefore be at least
0.620 ns at zero delay and 0.585 ns with delays. The earlier fixed limit of
0.5 ns (40% of the clk_a period) passed the low phases of 0.553 to 0.594 ns
that a switch fault can leave.

A rise of a watched clock takes its source from the time since the last rise
of each source, and a rise that matches neither fails. A rise that both
sources make at once matches both and is settled from the gate outputs: the
gate whose output is high at that rise is the source, and the fall that ends
the pulse and the switch time are judged against it. A gate output stays high
for half a source period, far longer than the merge and forward delays, so it
is still high when the watched clock rises. The log ends with the count of
rises settled this way, the number of pulses of each gate output and its
narrowest and widest pulse. In a zero-delay run an edge follows its source in
the same instant, so only rises of clk_a and clk_b in the same instant are
settled. A gate state is judged when it ends, and a state that lasts no time
is skipped, because one gate can fall in the same instant as the other rises
and the order of the two updates inside that instant is arbitrary. Such an
edge pair leaves a pulse of the watched clock that one source starts and the
other ends, which the fall rule or the pulse-width rule fails.

Bits 47:1 of an idle command word carry no meaning, so unknowns there
are counted and reported but do not fail the run. They occur only in the first
259 cycles after reset, before each command register is first loaded.

Measuring the switch time
~~~~~~~~~~~~~~~~~~~~~~~~~

The switch time is specified at `clk_core_out` from the core edge that loads
the select to the first edge of the new source. That edge is not visible at
the ports. The update request crosses into the core through a two-flop
synchronizer, and the core loads at the third or fourth core edge after the
clk_ring edge that samples `ring_update`. The run takes the third rise of
`clk_core_out` after that clk_ring edge as the start, and the first rise from
the new source as the end. A rise inside the windows of both sources counts as
the new source's only when the new source's gate output is high.

In a zero-delay run the synchronizer always resolves at once, so the core loads
at the third rise and the figure is the specified switch time. The last
old-source rise then comes two old periods after the start, as the plan's
description of the handshake expects. If the core loaded at the fourth rise,
the figure would include one old period that the specified time does not, so
it can only be too long. A switch whose first new-source rise comes at or
before the third rise fails. The log also prints the pause, from the last old
rise to the first new rise.

The runs under Variant p2f and Earlier runs in Results started the
measurement at the second rise, one old period early, so their figures are one
old period longer than the specified time.

Reset cases
-----------

The sign-off command already simulates each reset alone on netlists. Its
gate-level check runs the bench's twelve runs on the synthesized and the final
netlist with Verilator, cells from Liberty without delay, from three random
starts and from all ones. Its ``core_reset`` run first makes a round trip to
clk_b and back and then asserts `core_rst_n` in mid-traffic while the core runs
on clk_a, where the token switch may pause the clock while the reset settles
it. The run checks ready and valid in reset and a transfer in the first cycle
after the reset, and pulses an update during a core reset. Its ``ring_reset`` run asserts `ring_rst_n` in mid-traffic while
the core runs on clk_b, then loads the ring from the first clk_ring cycle
after the ring's synchronizer releases. Its ``switch`` run ends with six core
resets inside switches to clk_b, each asserted after the first clk_b rise that
follows the core edge that loads the select and before the next clk_a rise, so
that only the clk_b side can have seen the new select. Where clk_b has no rise
in that core cycle, the reset falls one core edge later. The bench takes the
third core edge after the clk_ring edge that samples the update as the load
edge. Every run of that bench checks each pulse of `clk_core_out`:

==============================================  ==========================================
check                                           rule
==============================================  ==========================================
rise                                            coincides with a rise of clk_a or clk_b,
                                                or of clk_scan while `scan_mode` is high
fall                                            coincides with a fall of the source that
                                                made the rise before it, so every high
                                                phase is a whole pulse of one source
low phase                                       at least half the clk_a period less 5 ps
source                                          the selected source outside a switch. A
                                                reset that falls inside a switch may move
                                                the clock to either source, but it must be
                                                on clk_a when `core_rst_n` rises
clock in reset                                  every clk_a rise from 17.9 ns after
                                                `core_rst_n` falls to the third clk_a rise
                                                after it rises reaches `clk_core_out`
                                                (interface specification, section Resets).
                                                Before that the clock may pause between
                                                whole pulses, and the log gives the longest
                                                pause
==============================================  ==========================================

The ``switch`` run also raises `scan_mode` inside four switches to clk_b, from
just after the loading edge to 6.2 ns after it, with clk_scan held low. For
60 ns it counts what passes the functional gates (at most two more edges of
each source). It then lets clk_scan pulse three times and checks that each
clk_scan rise and fall reaches `clk_core_out` at once, holds clk_scan low
again for one period, and checks that no clk_a or clk_b rise reached
`clk_core_out` from the first clk_scan pulse until `scan_mode` falls. A rise
of clk_a or clk_b that meets a clk_scan rise is taken as the test clock's,
because the port cannot tell them apart. Each of these checks failed the
``switch`` run on a changed copy of the clock switch, made outside the
project for the trial and run with ``signoff run --only bench``:

======================================================  ==================================================
change in the copy                                      first error of the ``switch`` run
======================================================  ==================================================
clk_scan gate enable tied low                           ``clk_core_out missed the clk_scan rise at
                                                        12502.000 ns in test mode``
clk_scan pulse held by a clk_a flop to the next rise    ``clk_core_out did not fall with clk_scan at
                                                        12507.000 ns in test mode``
clk_a gate reopened in test mode once clk_scan rose     ``clk_core_out did not fall with clk_scan at
                                                        12507.000 ns in test mode``
clk_a gate left open in test mode                       ``functional gates passed 48 clk_a and 0 clk_b
                                                        edges after scan_mode rose``
a clk_a pulse in each low phase once clk_scan pulsed    ``clk_core_out gave 4 clk_a and 0 clk_b rises
                                                        after clk_scan started in test mode``
======================================================  ==================================================

With these checks, ``signoff run --only bench,coverage,mutants,gatesim``
passed the bench (18 of 18), coverage (272 of 272 lines, 96 of 96 branches),
mutants (30 of 30 and 20 of 20) and the twelve gate-level runs on the
synthesized netlist from four starts each. Its run on the final netlist was
not made with these checks, because that run needs the routed database of
the build, which release 1.0's runs used before the checks were added.

A run of the sign-off bench is two-state, uses no kit cell models and never
asserts the core reset while the core runs on clk_b. The switch bench adds two
cases for that, with the traffic, the scoreboard and every check of the switch
run.

Case ``resets`` takes each reset alone in mid-traffic:

#. a core reset while the core runs on clk_a;
#. after the programmed image is loaded and applied (a switch to clk_b), a ring
   reset while the core runs on clk_b, followed at once by a load of the
   programmed image that must read back the reset image, and an update that
   must not move the clock;
#. a core reset while the core runs on clk_b, which must bring it back to
   clk_a;
#. a load that must read back the programmed image (the core reset kept the
   ring's contents) and switch to clk_b again, and a load of the reset image
   that switches back.

Case ``reset_switch`` asserts the core reset inside switches, 12 times by
default (``+resets=``), alternating between switches to clk_b and back to
clk_a. For half of them the bench waits until `clk_core_out` misses an edge of
the old source, which is where the enables change, and asserts the reset at a
random time up to 5.6 ns later. ``+pause_offset=`` fixes that time for a
directed run. For the other half it asserts the reset at a random time up to
14 ns (``+reset_offset=``) after the update edge, which also covers the cycles
before the select changes.

The case then loads a select of clk_b at the first core edge that can load it
after a core reset, 6 times by default (``+release_updates=``). The reset is
taken in FAST and in SLOW in turn and held for 16 clk_b cycles plus up to 2 ns.
The ring is shifted before the reset. At the release the bench picks a
clk_ring rise at least 0.1 ns away from the clk_a rises on either side of it,
raises `ring_update` half a clk_ring period ahead of it, and lets `core_rst_n`
rise 50 ps after the earlier clk_a rise, or at once if that rise is already
past. The clk_ring rise then samples the update before the next core edge.
The core reset ends at the second core edge after
`core_rst_n` rises, and host ready rises and the select loads at the third.
That switch is timed from the third edge like any other and must end within
six clk_b cycles. This is the failing case S10 of the design review.

The other core resets are held low for a random 16 to 24 clk_b cycles. The
bench waits 300 core cycles after each core reset before the next step. Edges are counted at the
rises of `clk_core_out`: E1 is the first rise after `core_rst_n` falls and R1
the first rise after it rises.

==============================================  ==========================================
check                                           rule
==============================================  ==========================================
no transfer in reset                            host ready is 0 at every rise from E3 to
                                                R3, so a port that holds valid high
                                                through the reset transfers nothing
no command in reset                             command valid is 0 from E3 to R3
first cycle after the reset                     every port that holds a request transfers
                                                it at R4
discarded requests                              requests not issued by E2 are dropped from
                                                the scoreboard, so any of them issued
                                                later fails as not pending
bank timers                                     no command (request or refresh) from R1 to
                                                R252
refresh sequence                                the first refresh of each channel after a
                                                core reset goes to bank 0
clock source in reset                           clk_core_out changes source at most once
                                                for a reset on clk_b or inside a switch
                                                back to clk_a, twice for a reset inside a
                                                switch to clk_b, and never for a reset on
                                                clk_a; at least three clk_a rises reach it
                                                in reset; its last rise before
                                                `core_rst_n` rises comes from clk_a
clock after the reset                           every rise after `core_rst_n` rises comes
                                                from clk_a until the next update
ring reset                                      the ring reads back the reset image; the
                                                core clock stays on clk_b; traffic goes on
                                                without loss
core reset and ring                             the ring reads back the image last loaded
==============================================  ==========================================

The pulse-width, fall and unknown checks of the switch run apply throughout the
reset, on `clk_core_out` and on the tree root, and so do the gate checks. The
interface does not say when the ring can be shifted after `ring_rst_n` rises. From the plan's two-flop
synchronizer the bench takes the third clk_ring edge after the release as the
first that shifts.

Annotated runs
--------------

The glitch-free property depends on the delays between the switch's handshake
flops, its three clock gates and the merge gate, which the zero-delay runs
leave out. ``scripts/write_sdf.tcl`` writes an SDF of a routed database with
its extracted parasitics, one corner per session, through the project's common
timing set-up:

::

    ODB=build/flow/results/asap7/adour_pcx/p2f/6_final.odb \
      SPEF=build/signoff/adour_pcx_p2f/parasitics/SS.spef CORNERS=slow \
      OUT=build/sdf/p2f_slow.sdf openroad -exit -no_init scripts/write_sdf.tcl

Use ``FF.spef`` with ``CORNERS=fast`` for the fast corner. The script reads the
constraints in FAST (``MODE``, ``fast`` unless set), and it fails when the
SPEF leaves a loaded driver without parasitics. You then give the runner the
netlist written from the same database and the SDF:

::

    SDF=build/sdf/p2f_slow.sdf SDF_SCOPE='^(esc_u_clock_switch_|eco_clk_[ab]_buffer)' \
      tests/switch/run.sh build/final/adour_pcx_p2f.v

The runner compiles with ``-gspecify -ginterconnect`` and the models at 1 ps
precision instead of the kit's 10 ps, and the bench calls ``$sdf_annotate``.
Before that, ``tests/common/sdf_for_icarus.py`` prepares copies of the netlist
and the SDF, because Icarus cannot read the SDF as OpenSTA writes it:

* It splits a path at every dot, escaped or not, so it cannot find a flattened
  name such as ``\u_clock_switch.u_gate_a`` in an INTERCONNECT ("Submodule
  u_clock_switch in port path not found!"). Every escaped name is renamed in
  both files (``esc_u_clock_switch_u_gate_a``).
* It reads every number in the unit of the models and ignores
  ``(TIMESCALE 1ps)``, so a 30 ps delay became 30 ns. The delays are scaled to
  ns.
* It stops reading the file at a condition such as ``(COND (ENA) | (~ENA &
  SE)`` ("Invalid/malformed COND", then "Invalid DELAYFILE format"), and it
  ignores timing checks. Conditional delays and timing checks are left out.
  Every conditional arc also has an unconditional entry, which is kept.
* The typical value of each triple is empty, so the compile selects the late
  (``max``) or early (``min``) value with ``-T``.

An annotation of the whole netlist (about 1.3 million delays, 160,000 of them
wires at the top level) had printed nothing and not reached time zero after 15
minutes, when it was stopped. ``SDF_SCOPE`` therefore keeps the cells of the
switch (handshake flops, clock gates, merge gate and forward buffer) and the clk_a
and clk_b port buffers, with the wires that end at them. The rest of the design
stays at zero delay behind the switch, so every register sees the same delayed
root, ahead of `clk_core_out`, which also passes the forward buffer. An
annotated run therefore samples the ports at the rises of the tree root, where
a zero-delay run samples them at the rises of `clk_core_out`. An ``SDF ERROR``
in the log fails the run, and the warnings are counted by kind.

With delays the bench cannot match edges by time alone. It learns how far
each watched clock follows clk_a from the first 16 edges after reset, when
only clk_a can drive it, adds 25 ps on either side, and then takes an edge
within that window after a source edge as coming from that source. The
windows are about 50 ps wide, so a few percent of the rises fall inside the
windows of both sources. Those rises are settled from the gate outputs, which
lead the watched clocks by the merge and forward delays. The gate pulses are
held to half the source period within the 40 ps allowance of an annotated run,
because the clock gate and the port buffer also rise and fall with different
delays.

The annotated runs leave out the kit's timing checks (Icarus does not support
them), so a setup or hold violation at a handshake flop is not reported and
metastability is not modelled. They also leave out wire and cell delays
outside the switch, the conditional delays of the ICG, and the delays of the
logic that forms the two gate enables.

What was cut
------------

A ring load takes 3.09 us at 100 MHz, so 20 loads need 62 us of simulated time,
about 35 minutes on the synthesized netlist. The runner therefore clocks the
ring at 0.8 ns (``RING_PERIOD`` in ns, passed as ``+ring_period=``) and keeps the
80 ns wait after each update in absolute time, which is longer than the core
needs to load and acknowledge. Traffic runs throughout, and each mode holds for
about 340 ns between switches (about 270 FAST or 180 SLOW cycles). Nothing
else is cut. You can run the ring at its specified period with
``RING_PERIOD=10`` at roughly ten times the run time.

The switch bench leaves out PHY backpressure, hash settings other than
identity, order across host ports (free by the specification) and the spacing
of commands to one bank. The reset cases check that the settings return to
their defaults through the clock select, the bank timers and the refresh
sequence only. Busy times and the refresh interval after a reset are not
measured, and neither is a ring update in progress at a reset, which the
sign-off command's bench covers. The ring reset is held for 2 to 7 clk_ring
cycles, because the specification gives no minimum.

Results
-------

Gate checks
~~~~~~~~~~~

These runs use the bench with the gate checks and the settling of rises in
both windows, on the RTL and on the netlist written from the signed-off
database (``build/final/adour_pcx_base.v``), with each case's default seed, the
clk_ring period at 0.8 ns and up to four jobs at once.

==============================  ========  ==========  ======  ============================================
run                             compile   simulate    result  figures
==============================  ========  ==========  ======  ============================================
switch, RTL                     3 s       203 s       PASS    37,456 requests, longest switch 9.339 ns,
                                                              3,103 clk_a and 1,820 clk_b gate pulses,
                                                              none settled from the gates
resets, RTL                     2 s       65 s        PASS    10,992 requests, 219 discarded by 2 core
                                                              resets, longest switch 8.876 ns, on clk_a
                                                              14.435 ns after `core_rst_n` fell, 2 rises
                                                              settled (both clk_a)
reset_switch, RTL               2 s       353 s       PASS    63,752 requests, 1,826 discarded by 18 core
                                                              resets, updates at a reset end 8.392 to
                                                              9.296 ns, other switches at most 9.232 ns,
                                                              on clk_a at most 14.455 ns after
                                                              `core_rst_n` fell, 16 rises settled
switch, RTL, clk_b at 0.624     2 s       190 s       PASS    ``+phase_b=0.624``, 37,456 requests,
                                                              longest switch 9.364 ns, 6 rises settled,
                                                              none of them inside a switch
switch, netlist                 14 s      534 s       PASS    37,392 requests, longest switch 9.381 ns,
                                                              3,104 clk_a and 1,820 clk_b gate pulses,
                                                              none settled
resets, netlist                 17 s      197 s       PASS    same figures as the RTL
reset_switch, netlist           14 s      1,165 s     PASS    same figures as the RTL
reset_switch, netlist, FF       32 s      3,147 s     PASS    63,727 requests, 1,690 discarded by 18 core
                                                              resets, longest switch 9.232 ns, on clk_a
                                                              at most 16.096 ns after `core_rst_n` fell,
                                                              395 rises settled at each watched clock,
                                                              narrowest phase 0.640 ns high and
                                                              0.610 ns low at clk_core_out (0.638 and
                                                              0.612 ns at the tree root)
==============================  ========  ==========  ======  ============================================

Every gate pulse of the zero-delay runs was exactly half its source period
(0.625 ns on clk_a and 0.938 ns on clk_b), and the clk_scan gate output stayed
low. Zero-delay rises in both windows are rises of clk_a and clk_b in the same
instant. The previous bench gave the same request, switch and reset figures on
the same RTL (switch 221 s, resets 64 s, reset_switch 418 s). The only
difference is that it counted the coincident rises for neither source, 2 in
case ``resets`` (``clk_core_out rises 1642 from clk_a, 422 from clk_b``, now
1,644 and 422) and 16 in case ``reset_switch`` (8,308 and 3,891, now 8,316 and
3,899).

The annotated run (``reset_switch, netlist, FF``) reads the FF SDF of the
signed-off database (``build/final/adour_pcx_base_fast.sdf``) with the early
values and ``SDF_SCOPE`` as in Annotated runs. The previous bench failed this run with
``clk_core_out falls without clk_a after a rise from clk_a`` at 2577.9 ns
(Clean build of the token switch, section Switch run with the layout's
delays), where clk_a and clk_b rose 12 ps apart and the pulse was clk_b's
alone. The new bench settles that rise from the clk_b gate output, and it
ends switch 4 to clk_b (``first new rise 2576.913, switch 8.738 ns``). Of the
12,195 rises of each watched clock, 395 (3.2%) fell inside both windows, and
every one of them found exactly one gate output high. The gate pulses were
0.625 and 0.938 ns to the picosecond, because the rise and fall delays from
each clock port to its gate output differ by less than 1 ps at FF. The
narrowing that the 40 ps allowance covers comes after the gates, in the merge
gate and the forward buffer.

``make final-switch-sdf`` then ran all three cases at SS and at FF with this
bench on the same database, and all six passed (Release 1.0 runs, section
Switch runs with the layout's delays), case ``switch`` at FF among them,
which the previous bench had failed at 4860.4 ns. At SS the gate pulses were
0.625 and 0.939 ns, the narrowest phase at `clk_core_out` 0.655 ns high and
0.595 ns low. The longest switch, 10.628 ns at SS, is one whose select the
core loaded at the fourth rise, so it holds one clk_a period more than the
specified time (see Measuring the switch time).

Each gate check was seen to fail on the RTL with an injection (``+inject=``,
see Switch run), in case ``switch`` with ``+stop_after=2``, or 4 for
``gate_settle``:

================  ==========================================================
injection         log
================  ==========================================================
``gate_overlap``  ``ERROR at 79.825 ns: clk_a and clk_b gate outputs both high
                  from 79.525 to 79.825 ns``, then ``clk_b gate output high for
                  0.300 ns, 0.938 ns expected within 0.005 ns``
``gate_chop``     ``ERROR at 79.575 ns: clk_a gate output high for 0.200 ns,
                  0.625 ns expected within 0.005 ns``, then ``core tree clock
                  high phase of 0.200 ns, limit 0.620 ns``
``gate_unknown``  ``ERROR at 79.825 ns: gate outputs unknown from 79.525 to
                  79.825 ns (clk_a 1, clk_b x, clk_scan 0)``, the only error of
                  the run
``gate_scan``     ``ERROR at 79.825 ns: clk_scan gate output high from 79.525
                  to 79.825 ns outside scan mode``, the only error of the run
``gate_settle``   with ``+phase_b=0.624``, ``ERROR at 1173.125 ns: core tree
                  clock rises with both sources, gate outputs 1 on clk_a and 1
                  on clk_b`` and the same for clk_core_out, then the overlap
                  and the short clk_b pulse
================  ==========================================================

The gate checks read the three gate outputs only. They do not see the enables,
the tokens, the synchronizers or the latches inside the clock gates, so an
enable that changes at the wrong cycle but still gives whole pulses that never
overlap is judged only by the source and switch-time rules at the watched
clocks. The low phases of the gate outputs are not checked, and neither are
pulses of the clk_scan gate, because scan mode stays off in these runs. A gate
pulse that starts before the first release is not judged, and a gate state
that lasts no time is skipped (see Switch run).

Phase-width limit
~~~~~~~~~~~~~~~~~

These runs check every phase against half the period of its source, with the
5 ps allowance of a zero-delay run, on the RTL and on the synthesized netlist
of variant s6b (``1_2_yosys.v``), one job at a time beside the flow, with each
case's default seed and the clk_ring period at 0.8 ns.

==========================  ==========  ======  ==================================================
run                         simulate    result  figures
==========================  ==========  ======  ==================================================
switch, RTL                 311 s       PASS    37,456 requests, longest switch 9.339 ns
resets, RTL                 94 s        PASS    10,992 requests, 219 discarded by 2 core resets,
                                                longest switch 8.876 ns
reset_switch, RTL           499 s       PASS    63,752 requests, 1,826 discarded by 18 core
                                                resets, longest switch 9.296 ns
switch, synthesized         305 s       PASS    37,392 requests, longest switch 9.381 ns
resets, synthesized         111 s       PASS    same figures as the RTL
reset_switch, synthesized   551 s       PASS    same figures as the RTL
==========================  ==========  ======  ==================================================

In every run the narrowest high and low phase of `clk_core_out` and of the
tree root was 0.625 ns. The phase closest to its limit was a clk_b phase of
0.938 ns against 0.933 ns, so the clk_b limit was applied in SLOW. Every clk_a
phase had the same 5 ps margin. No annotated run was made with the new limit,
so the 40 ps allowance has not been tried on delays.

The check was seen to fail on the RTL in case ``resets`` with
``PHASE_ALLOWANCE=-0.001`` and ``+stop_after=3``, which raises the clk_a limit
to 0.626 ns, just above the narrowest phase:

::

    switch: every phase at least half the period of its source less -0.001 ns (0.626 ns on clk_a, 0.939 ns on clk_b)
    switch: ERROR at 30.625 ns: core tree clock low phase of 0.625 ns, limit 0.626 ns
    switch: ERROR at 30.625 ns: clk_core_out low phase of 0.625 ns, limit 0.626 ns
    switch: ERROR at 31.250 ns: core tree clock high phase of 0.625 ns, limit 0.626 ns
    switch: FAIL (stopped after 3 errors)

Variant s6
~~~~~~~~~~

These runs read the token switch of variant s6, as synthesized in its
``1_2_yosys.v`` and as RTL, one job at a time beside the flow, with each
case's default seed and the clk_ring period at 0.8 ns. Both forms hold the
switch before the reset synchronizer of clk_b was added for failing case S15
of the design review. "Before" is the bench that timed a switch from the
second core rise after the update and had no update at a reset end.

=================================  ==========  ======  ==================================================
run                                simulate    result  figures
=================================  ==========  ======  ==================================================
switch, RTL, before                330 s       PASS    37,456 requests, longest switch 11.215 ns
switch, RTL                        319 s       PASS    37,456 requests, FAST to SLOW 7.505 to 9.233 ns,
                                                       SLOW to FAST 8.153 to 9.339 ns
switch, synthesized, before        287 s       PASS    37,392 requests, longest switch 11.023 ns
switch, synthesized                268 s       PASS    37,392 requests, FAST to SLOW 7.549 to 9.381 ns,
                                                       SLOW to FAST 8.153 to 9.147 ns
resets, RTL, before                93 s        PASS    10,992 requests, 219 discarded by 2 core resets,
                                                       longest switch 10.752 ns, on clk_a 14.435 ns
                                                       after `core_rst_n` fell
resets, RTL                        105 s       PASS    same requests, longest switch 8.876 ns
resets, synthesized, before        116 s       PASS    same figures as the RTL before
resets, synthesized                95 s        PASS    same figures as the RTL
reset_switch, RTL, before          420 s       PASS    45,552 requests, 986 discarded by 12 core resets,
                                                       longest switch 10.486 ns, on clk_a at most
                                                       14.120 ns after `core_rst_n` fell
reset_switch, RTL                  557 s       PASS    63,625 requests, 1,893 discarded by 18 core
                                                       resets, updates at a reset end 8.540 to
                                                       9.240 ns, other switches at most 9.236 ns, on
                                                       clk_a at most 14.481 ns after `core_rst_n` fell
reset_switch, synthesized, before  455 s       PASS    same figures as the RTL before
reset_switch, synthesized          595 s       PASS    same figures as the RTL
=================================  ==========  ======  ==================================================

Every switch of the new runs is exactly one old period (1.250 ns from FAST,
1.876 ns from SLOW) shorter than the same switch before, and its last
old-source rise comes two old periods after the start. The six updates at a
reset end (failing case S10) took 8.540 to 9.240 ns, within the plan's bound
of 3 Ta + 3 Tb (9.378 ns). Three of them followed a reset taken in FAST and
three a reset taken in SLOW. The longest switch of the synthesized netlist,
9.381 ns, is 3 ps over 3 Ta + 3 Tb (9.378 ns), which the plan leaves for the
flops' clock-to-output time (the models delay every flop by 20 ps). The
narrowest phase of `clk_core_out` and of the tree root was 0.625 ns in every
run.

The three cases were also run on the RTL with the reset synchronizer of clk_b,
and all passed. Case ``switch`` (276 s) and case ``resets`` (77 s) gave the
same figures as on the RTL above. Case ``reset_switch`` (494 s) accepted 63,752
requests, discarded 1,826 in 18 core resets, took 8.392 to 9.296 ns for the
updates at a reset end and at most 9.232 ns for the other switches, and was
back on clk_a at most 14.455 ns after `core_rst_n` fell. No netlist of that RTL
was run.

The sign-off command's bench, coverage and mutant checks were run on the RTL
with the reset synchronizer of clk_b in place, two jobs at once. The twelve
bench runs passed in 21.9 s together (run ``switch`` 3.3 s). Coverage reached
100% of lines and 98.958% of branches. The mutant check caught 30 of 30 and 20
of 20. Its mutant 4, which drops the token term from the clk_b gate enable so
that both gates can be open, had survived the bench before the resets inside
switches were added. It now fails run ``switch`` at the first such reset:

::

    switch: core reset 0.704 ns after core edge 7013, 0.546 ns after the clk_b edge
    BENCH FAIL clk_core_out high from 9472.800 to 9473.898 ns is not a whole pulse
      of the source that raised it (edge 7016, 9473.899 ns)

A mutant that never clears `token_a` in a core reset changes nothing in a
two-state run, because no token starts unknown there. The runners elaborate
the ``rtl`` folder of the checkout that holds them and take no other file list,
so the reset run was started from a copy of the checkout in which that clear
is tied to 0. It fails from the release onwards with ``clk_core_out unknown``
once per clk_a cycle (453 errors, no clean edge of `clk_core_out`, no request
accepted). It did so both on the switch of s6
and on the switch with the reset synchronizer of clk_b.

Variant p2f
~~~~~~~~~~~

Runs on variant p2f, one job per core with up to three jobs at once: its
synthesized netlist (``1_2_yosys.v``), the netlist written from its final
database (``build/final/adour_pcx_p2f.v``) and the RTL. The p2f netlists hold
the clock switch as committed. One RTL run of case ``reset_switch`` read the
committed switch and the other a working copy in which the switch had been
rewritten as a handshake, so the two differ in design and not only in result.
The clk_ring period was 0.8 ns throughout.

====================================  ========  ==========  ======  ========================================
run                                   compile   simulate    result  figures
====================================  ========  ==========  ======  ========================================
reset, synthesized                    16 s      21 s        PASS    request accepted at edge 4, issued at
                                                                    edge 261
reset, final                          24 s      44 s        PASS    same figures
switch, final                         27 s      737 s       PASS    seed 20261220, 37,416 requests, 20
                                                                    switches, longest 9.371 ns, narrowest
                                                                    phase 0.625 ns at clk_core_out and at
                                                                    the tree root
switch, synthesized                   15 s      355 s       PASS    same seed and figures as the final
                                                                    netlist
switch, RTL with the handshake        2 s       317 s       PASS    same seed, 37,456 requests, longest
                                                                    switch 11.215 ns against 11.256 ns
resets, final                         24 s      308 s       PASS    seed 20261222, 10,952 requests, 219
                                                                    discarded by 2 core resets, 16 transfers
                                                                    in the first cycles after them, on clk_a
                                                                    6.935 ns after `core_rst_n` fell on
                                                                    clk_b, ring read back as expected after
                                                                    both resets
resets, synthesized                   14 s      131 s       PASS    same seed and figures
resets, RTL as committed              3 s       96 s        PASS    same seed and figures
reset_switch, final                   24 s      1,047 s     FAIL    seed 20261221, ``clk_core_out falls
                                                                    without clk_a after a rise from clk_a``
                                                                    at 728.065 ns (core reset 1, 0.833 ns
                                                                    into the pause of a switch to clk_b),
                                                                    the same for the tree root; every
                                                                    request rule held (45,552 requests,
                                                                    1,002 discarded by 12 core resets, 96
                                                                    first-cycle transfers)
reset_switch, synthesized             18 s      531 s       FAIL    same seed, errors and figures
reset_switch, RTL as committed        3 s       not kept    FAIL    same seed and errors; the runner then
                                                                    stopped with a shell error, because it
                                                                    was edited during the run
reset_switch, RTL with the handshake  3 s       385 s       PASS    same seed, 45,517 requests, 960
                                                                    discarded by 12 core resets, longest
                                                                    switch 10.326 ns, back on clk_a at most
                                                                    14.062 ns after `core_rst_n` fell
switch, final, SS delays              53 s      2,255 s     PASS    seed 20261220, 37,408 requests, 20
                                                                    switches, longest 10.453 ns, narrowest
                                                                    phase 0.655 ns high and 0.595 ns low at
                                                                    clk_core_out (0.651 and 0.599 ns at the
                                                                    tree root), 180 rises taken as both
                                                                    sources
reset_switch, final, SS delays        51 s      1,128 s     PASS    seed 20261221, ``+resets=4``, none of
                                                                    the resets met the window below;
                                                                    narrowest phase 0.655 ns high and 0.595
                                                                    ns low at clk_core_out (0.651 and 0.599
                                                                    ns at the tree root)
reset_switch, final, SS, directed     47 s      395 s       FAIL    ``+resets=1 +pause_offset=0.8``,
                                                                    ``clk_core_out falls without clk_b after
                                                                    a rise from clk_b`` at 722.623 ns, the
                                                                    same for the tree root, two source
                                                                    changes in the reset
switch, final, FF delays              55 s      638 s       PASS    seed 20261220, two round trips, 8,432
                                                                    requests, 4 switches, longest 8.527 ns,
                                                                    narrowest phase 0.641 ns high and 0.609
                                                                    ns low at clk_core_out (0.639 and 0.611
                                                                    ns at the tree root), 52 rises taken as
                                                                    both sources
reset_switch, final, FF, directed     53 s      409 s       FAIL    as the SS run, ``clk_core_out falls
                                                                    without clk_b after a rise from clk_b``
                                                                    at 722.563 ns, two source changes in the
                                                                    reset
resets, final, SS delays              53 s      823 s       PASS    seed 20261222, 10,912 requests, 213
                                                                    discarded by 2 core resets, 16
                                                                    first-cycle transfers, on clk_a 4.607 ns
                                                                    after `core_rst_n` fell on clk_b, ring
                                                                    read back as expected
====================================  ========  ==========  ======  ========================================

The annotated runs read the SDFs of ``scripts/write_sdf.tcl`` from the final
database and the SS and FF parasitics of the sign-off run of p2f, with
``SDF_SCOPE`` as in Annotated runs, the late values at SS and the early values
at FF. `clk_core_out` followed its source by 93 ps on a rise and 123 ps on a
fall at SS (47 and 63 ps at FF), and the tree root by 52 and 78 ps (25 and
39 ps). A rise within 50 ps of a rise of the other source matches both
windows and is taken as the selected source's, which was the case for 3.7% of
the rises at SS and 4.0% at FF. The FF run was cut to two round trips for
time. The longest switch at SS (10.453 ns) is 1.082 ns longer than in the
zero-delay runs with the same seed, and the cause was not examined.

The handshake switch in the working copy of the RTL passed case
``reset_switch`` but took up to 11.215 ns to switch in case ``switch``, 41 ps
inside the limit. That figure was timed from the second core rise after the
update. Timed from the load edge, the same switch takes 9.339 ns.

In the failing case the reset fell while the clk_b side had taken its request
but not yet opened its gate. The clk_a side then saw clk_b's enable still low
and opened its own gate, and for part of a cycle both gates were open, so one
source started a pulse of clk_core_out and the other ended it. The merged
pulse was longer, not shorter, in the zero-delay runs and in the SS run, so the
pulse-width check did not see it and the fall rule did. Only the first of the
three resets that the random runs placed in the pause of a switch to clk_b hit
that window, which is about one clk_b period wide. The directed SS and FF runs
place their reset 0.8 ns after the pause is seen, inside the window.

The first annotated run sampled the ports at `clk_core_out` and failed with
order errors before the first switch (``phy8 tag 06ae from port 6 bank 0
issued as number 1 of its port and bank, 0 expected``). The registers behind
the zero-delay tree had already changed when `clk_core_out` rose, so the bench
read each command one cycle late. The bench now samples at the tree root when
it annotates. A first attempt on the whole netlist with the SDF as OpenSTA
writes it gave 85,000 ``SDF ERROR`` lines (``Submodule u_clock_switch in port
path not found!``) before it was stopped, which led to the renaming.

Earlier runs
~~~~~~~~~~~~

These runs used the bench before the reset cases, the tree root, the fall rule
and the ring read-back were added. Runs on the synthesized netlist of the trial
flow (WINDOW 8, 77,806 cells, 14,336 flops, before the switch's merge gate was
resized to OR3x4) and on the RTL, one job per core. RTL compile times include
6 s of elaboration.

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

The plan bounds a switch at 9.38 ns (3 Ta + 3 Tb) in either direction.
The narrowest phase of `clk_core_out` was 0.625 ns in both directions, half a
clk_a period, so no switch shortened a pulse. FAST carried 22,840 requests in
3,101 cycles, which includes the 255-cycle hold of the bank timers after
reset, and SLOW carried 14,576 requests in 1,822 cycles, 8.0 a cycle.

With the same seed, the netlist and the RTL can end a switch one clk_b cycle
apart, because the 20 ps flop delay moves the sampling point of the enable
synchronizers. Both stay within the limit.

No fault of the design was found.

``make signoff`` runs the reset and switch runs on the netlist written from the
final database (``scripts/write_netlist.tcl``, without taps and fill). Runs of
the first full pass (runs/route-window8.rst) with the earlier bench, one job per
core beside the sign-off command:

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

The checks of the present bench were run once each on broken scratch copies of
the synthesized netlist of variant p2f, in case ``resets`` with seed 20261222
and ``+stop_after=3``. The netlist copies have one gate input tied to a
constant, and a port wrapper around the netlist disturbs a port only around a
core reset (selected with ``+fault=``).

=====================================  ==================================================
broken copy                            failure reported
=====================================  ==================================================
host3_ready high in a core reset       ``host ready 00001000 in core reset 1``
phy5_cmd valid high in a core reset    ``phy5_cmd valid 1 in core reset 1``, after a
                                       ``not pending`` error for the forced word
host0_ready low 5 edges after reset    ``host0_ready 0 in the first cycle after core
                                       reset 1``
refresh on phy7 101 edges after reset  ``phy7_cmd 000000000003 at edge 101 after
                                       core_rst_n rose, none expected within 250 cycles
                                       of the reset``
ring_out driver input tied to 0        ``ring read back 1fff...ff, expected
                                       0082401410...00``
clk_a gate off, clk_b gate on          ``core tree clock follows clk_b, clk_a selected``
clk_b gate on with clk_a               ``core tree clock low phase of 0.018 ns``,
                                       ``clk_core_out low phase of 0.018 ns``
committed switch, case reset_switch    ``clk_core_out falls without clk_a after a rise
                                       from clk_a``, and the same for the tree root
=====================================  ==================================================

These checks were not seen to fail, because no broken copy was made for them:
the source-change count in a reset, the clk_a rises in a reset, the rule that
the last rise before `core_rst_n` rises comes from clk_a, a discarded request
issued after a reset (the same ``not pending`` rule as a repeated command), the
bank of the first refresh after a reset, and the learned delay windows of an
annotated run. A wrong SDF name, unit or condition fails the preparation or
the ``SDF ERROR`` rule, as the first annotated attempts showed.

The remaining checks were seen to fail with the earlier bench on broken
scratch copies of the trial netlist. ``make_faults.py`` there wrote netlist
copies with one gate input tied to a constant or to X, and a port wrapper that
disturbs the 101st request command on phy3 or halves clk_b. The switch faults
were run with seed 11 and one round trip. The wrapper without a fault passed.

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
switch handshake flops, resets asserted in scan mode, shift timing (the models have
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
