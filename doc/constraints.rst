Adour-PCX timing constraints
============================

One SDC file, ``constraints/adour_pcx.sdc``, holds the constraints of every
mode. Sign-off reads it once for each mode with ``SIGNOFF_MODE`` set to
``fast``, ``slow`` or ``shift``. The flow reads it without that variable and
then times FAST with ``scan_en`` and ``scan_mode`` left free (mode ``flow``
below). Times are in
ps and loads in fF, the units of the ASAP7 libraries.

Clocks
------

==========  =========  ==========================================  ====================
clock       period     defined on                                  modes
==========  =========  ==========================================  ====================
clk_a       1250 ps    port ``clk_a``                              all
clk_b       1876 ps    port ``clk_b``                              all
clk_ring    10000 ps   port ``clk_ring``                           all
clk_scan    10000 ps   port ``clk_scan``                           shift
clk_core    as master  output of the switch's OR3 cell, generated  all: from clk_a in fast
                       with ``-divide_by 1 -combinational``        and flow, clk_b in slow,
                                                                   clk_scan in shift
==========  =========  ==========================================  ====================

The SDC finds the switch by query: it takes the one OR3 cell under
``u_clock_switch`` and maps each OR input to the source port behind its clock
gate by tracing the fan-in. If the query does not find exactly one OR3 cell,
reading the SDC stops with an error.

clk_core is generated in shift as well, from clk_scan, so that the tree
carries one clock of one name in every mode. clk_a and clk_b are defined in
shift too. Beyond their closed gates they clock only the switch's non-scan
handshake flops, which would otherwise be unclocked.

Modes
-----

=====  ===========  ========================================  ================  ==============
mode   clk_core     case analysis                             setup             hold
                                                              uncertainty       uncertainty
=====  ===========  ========================================  ================  ==============
fast   from clk_a   OR input from the clk_b gate = 0,         38 ps             8 ps
                    ``clk_scan`` = 0, ``scan_mode`` = 0,
                    ``scan_en`` = 0
slow   from clk_b   OR input from the clk_a gate = 0,         56 ps             8 ps
                    ``clk_scan`` = 0, ``scan_mode`` = 0,
                    ``scan_en`` = 0
shift  from         OR inputs from the clk_a and clk_b        56 ps             8 ps
       clk_scan     gates = 0, ``scan_mode`` = 1,
                    ``scan_en`` = 1
flow   from clk_a   as fast, with ``scan_en`` and             38 ps             8 ps
                    ``scan_mode`` free, and the enable of
                    the clk_scan gate = 0
=====  ===========  ========================================  ================  ==============

The switch lets exactly one source through in every mode, so the OR input of
each closed gate is held low. This keeps a single clock on the tree, which
the tree builder needs (two clocks generated on one pin stop it with
CTS-0114), and it keeps the idle source from being timed against the core.
The idle source still runs and clocks its own handshake flops.

The flow leaves ``scan_en`` free so that the shift paths through the scan
inputs of the flops get hold repair on the same tree. It leaves ``scan_mode``
free too. Held at 0 in the flow, as in FAST, it made the test-only logic
constant: the scan input gates, the scan output gates and the scan-mode reset
bypass. The flow then neither buffered the test ports nor repaired that
logic, and the sign-off run of the first routed pass (runs/route-window8.rst,
variant p2e) found a 7.7 ns slew on the bypass, 31 unbuffered test ports and
hold misses of up to 36 ps at the scan inputs in shift. Sign-off holds both
straps by case analysis in every mode. With ``scan_mode`` free, the enable of
the clk_scan gate is held at 0 by a case analysis on its pin instead: clk_scan
is held low outside shift, so the gate has no clock to check the enable
against, and CI's check of the flow mode reported it as an unconstrained
endpoint.

Every cell and net delay is derated by 5%, early and late. The queue macro
``fakeregfile_32x46`` has a typical view only and is derated by 10%.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries
10 fF, clock ports included.

Port budgets
------------

Every port budget counts from the mean clock arrival at this block's
registers (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``). Before the clock
tree is built this is the ideal clock edge. After the tree, the flow must
source the SDC again with ``::clock_tree_built`` set to 1, so that each delay
takes a reference pin near the mean arrival. The adapter and PHY tiles clock
their registers from ``clk_core_out`` and are balanced at chip level to the
same arrival, so no clock latency is added to these numbers.

=====================================  ==========  =========  =========  ==========  ==========
ports                                  clock       input max  input min  output max  output min
=====================================  ==========  =========  =========  ==========  ==========
``host<i>_valid``, ``host<i>_data``    core        560        0
``host<i>_ready``                      core                              520         0
``phy<c>_ready``                       core        440        0
``phy<c>_cmd``                         core                              440         0
``ring_in``, ``ring_shift``,           clk_ring    4000       0          4000        0
``ring_update``, ``ring_out``
``scan_in[16]``, ``scan_out[16]``      clk_ring    4000       0          4000        0
``scan_in[15:0]``, ``scan_out[15:0]``  core        0          0          0           0
(fast, slow, flow; ``scan_en`` too
in flow)
every other port in shift              core        4000       0          4000        0
=====================================  ==========  =========  =========  ==========  ==========

In FAST and SLOW the same absolute delays apply. Inside the block this leaves
the following times, before derates, for the path from or to the register at
the pin.

====================  ========================  ========================
path                  FAST                      SLOW
====================  ========================  ========================
host input            1250 - 560 - 38 = 652 ps  1876 - 560 - 56 = 1260 ps
host ready output     1250 - 520 - 38 = 692 ps  1876 - 520 - 56 = 1300 ps
PHY input and output  1250 - 440 - 38 = 772 ps  1876 - 440 - 56 = 1380 ps
ring ports            10000 - 4000 - 38 ps      10000 - 4000 - 56 ps
====================  ========================  ========================

The host input path carries the XOR hash, so it is the tightest of these. After
the 5% late derate on the hash logic and the wire, about 620 ps of delay fit
in it.

In the flow mode every host and PHY window is 25 ps wider on both sides: the
input and output maxima are 25 ps longer and the minima 25 ps below zero. The
adapter and PHY tiles may clock their registers up to 25 ps from the mean
arrival (see Interface timing with the tiles below), and the flow's session
holds both corners, in which the latency of a generated clock mixes them, so
the forwarded clock cannot time these paths there. The sign-off modes keep
the specification's windows. The flow's earlier host input budget of 620 ps,
set for a tile tree of 200 ps, is no longer used.

The core scan chain ports get a zero delay in the functional modes. The tester
drives and samples them only in shift, at 10 ns, so in FAST and SLOW only their
hold matters and the whole core cycle is left inside the block. In shift they
take the tester's budget of 4000 ps like every other port. Chain 16 runs on
clk_ring in every mode and takes the ring budget.

Forwarded clock
---------------

``clk_core_out`` is the switch output through one buffer. The adapter and PHY
tiles clock their interface registers from it, so the SDC defines it in every
mode as a generated clock on its own output port, with clk_core as master and
the switch output as source. A clock source takes no port budget, so the
port has no output delay, and the timer carries the clock's latency through
the forward buffer to the port.

Its latency from the active source port is held to 150 ps, so that the tiles
keep 200 ps of the 350 ps insertion budget for their own trees. The latency
is a property of the clock, not a data path, so it is measured by
scripts/clock_insertion.tcl at one corner, without derate and without the
setup uncertainty, which belongs to the interface paths. The budget follows
from the insertion budget in the design plan:

=====================================  ==========
item                                   delay
=====================================  ==========
clock port buffer                      about 40 ps
switch (ICG and OR3, SLVT)             about 80 ps
forward buffer and wire to the pin     about 30 ps
latency at ``clk_core_out``            150 ps
=====================================  ==========

Until the sign-off runs of variant p2f the port was timed as data from
clk_core, with a ``set_max_delay`` of 150 ps in FAST and SLOW and the
tester's budget in shift. That bound took the setup uncertainty too, and in
shift the hold check against the mean register arrival compared the clock
with the tree's latency and failed by construction (-148.9 ps at SS in the
sign-off run of variant p2e).

Exceptions
----------

Every crossing and asynchronous input keeps a bound. It is a
``set_max_delay -ignore_clock_latency`` of 1250 ps (one clk_a period, the
shortest on the block), or 250 ps for the clock switch's own crossings,
together with ``set_false_path -hold``. No multicycle
path or clock group is used, and the one full false path is in the flow's own
mode, which no sign-off mode reads (last row below).

==============================================  ============  ====================================
paths                                           modes         reason
==============================================  ============  ====================================
clk_ring to the core clock                      all           ring update request into the two-flop
                                                              ``u_request_sync``, and the held ring
                                                              shift register into the applied
                                                              settings, which load only on a rising
                                                              synchronized request
core clock to clk_ring                          all           acknowledge into the two-flop
                                                              ``u_ack_sync``
clk_core to clk_b (FAST), to clk_a (SLOW),      fast, slow,   clock select into the idle source's
250 ps                                          flow          select synchronizer
clk_a to clk_b and clk_b to clk_a, 250 ps       all           each source's token into the other
                                                              source's token synchronizer, and
                                                              clk_b's synchronized reset into its
                                                              acknowledge synchronizer on clk_a
``core_rst_n``, ``ring_rst_n``                  fast, slow,   raw resets into two-flop reset
                                                flow          synchronizers (``core_rst_n`` also into
                                                              the switch's select and reset
                                                              synchronizers ahead of their first
                                                              stage)
``core_rst_n`` to every output (full false      flow          only through the scan-mode reset
path)                                                         bypass, which exists with
                                                              ``scan_mode`` = 1; shift times these
                                                              paths with the tester's budget, and
                                                              in FAST and SLOW STA finds no path
                                                              from ``core_rst_n`` to an output
                                                              (``find_timing_paths`` on variant
                                                              p2e); without it the flow sized 161
                                                              cells for a mode it does not time
==============================================  ============  ====================================

The reset ports carry a zero input delay only so that the timer starts a path
at them. In shift the reset synchronizers pass the ports straight through and
the resets are ordinary inputs with the tester's budget.

In FAST the clock select and the clk_a select synchronizer are on one master
(clk_core is generated from clk_a), so that path is timed as a normal
synchronous path and has no exception. The same holds for clk_b in SLOW.

The crossing bound adds to the time that a clock switch takes. Each direction
of a switch passes one asynchronous crossing (the old source's token into the
new source's synchronizer). With the switch's worst case of 3 Ta + 3 Tb
(9.38 ns) in either direction, the 250 ps bound gives at most 9.63 ns, within
six clk_b cycles (11.26 ns). At 1250 ps it would have given 10.63 ns, and the
settling time in a core reset, which passes four such crossings, would have
grown by 5 ns (design review S16).

The case analysis on the switch's OR inputs, on ``clk_scan``, ``scan_mode``
and ``scan_en`` are the other exceptions. Each has its reason in a comment above it in the SDC.

ECO 2 (release 1.4) adds exceptions in files of their own. The flow reads
``constraints/eco2_exit_latch.sdc`` through ``constraints/r14.sdc``, and the
sign-off modes read ``constraints/r14_exit_latch.sdc`` after this one. Both
disable every arc of the clear gate of each reset synchronizer's exit latch.
That cuts the latch's loop and every path from the synchronizer's flop
through the latch. Outside scan mode the latch changes only while the flop's
output is high, which holds the reset by itself, and in scan mode the reset
follows the port and not the latch. An assertion in ``pcx_reset_sync``
checks the first claim at every clock edge of the testbench. The sign-off
file also disables the set gate's arc from the clear gate's output, where the
timer breaks the loop by itself (design plan, section ECO 2).

Interface timing with the tiles
-------------------------------

The adapter and PHY tiles clock their interface registers from
``clk_core_out``, not from this block's tree. The integration notes require
the chip to balance them to the mean clock arrival at this block's registers
at each corner, within a tolerance of 25 ps, because every port budget above
counts from that arrival. ``scripts/interface_timing.tcl`` times every host
and PHY port against such a register. You run it on a routed database with
the sign-off command's parasitics, one mode, one corner and one offset a
session (SS with ``slow``, TT with ``typical``, FF with ``fast``), for example:

::

    ODB=build/flow/results/asap7/adour_pcx/base/6_final.odb \
      SPEF=build/signoff/adour_pcx_base/parasitics/SS.spef CORNERS=slow \
      SDC=constraints/adour_pcx.sdc MODE=fast TILE_OFFSET=25 \
      openroad -exit -no_init scripts/interface_timing.tcl

``make final-interface`` runs both modes at SS, TT and FF, at -25 and +25 ps.

Model
~~~~~

The script reads the constraints as before the clock tree, so that no port
delay has a reference pin yet, because OpenSTA cannot replace such a delay.
For the same reason it first runs itself in a second session that measures
two figures at the session's corner:

* the mean arrival of clk_core at this block's registers, by the sign-off
  command's own ``mean_clock_arrival``, which takes each register's arrival
  midway between early and late and averages them;
* the rising latency of ``clk_core_out`` at its port, early and late.

The tiles' tree after ``clk_core_out`` is the mean less the midpoint of that
latency, plus ``TILE_OFFSET``. It is taken 5% late and 5% early around that
value, as the constraints derate this block's cells and nets, so that the
tile register's mid arrival is the mean plus the offset. Each host and PHY
port then gets its window from the tile register, with ``clk_core_out`` at
its port as reference pin. The timer adds the forwarded clock's latency with
its derates and credits the common path of the core tree and the forwarded
clock, which ends at the output of the switch's OR3.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - item
     - value
     - basis
   * - tiles' tree
     - mean arrival less ``clk_core_out`` latency, plus the offset, at most
       200 ps late
     - the integration notes' balance rule; 200 ps is the tiles' share of the
       350 ps insertion limit
   * - offset
     - -25 and +25 ps
     - the balance tolerance, derived below
   * - input window
     - host 0 to 560 ps, PHY 0 to 440 ps
     - the tile register's clock-to-output and the wire to this block's
       port, at their shortest and longest
   * - output window
     - host 0 to 520 ps, PHY 0 to 440 ps
     - the wire to the tile register plus its setup time (maximum). The
       shortest wire covers its hold time (minimum of 0).
   * - uncertainty
     - setup 38 ps (FAST) and 56 ps (SLOW), hold 8 ps
     - clk_core's, read from a host input path and set on
       ``clk_core_out`` too
   * - driver and load
     - BUFx4_ASAP7_75t_R, 10 fF
     - as the constraints set them on every port

An input changes no earlier than the input window's minimum after the tile
register's earliest clock, and settles no later than the window's maximum
after its latest clock. An output must settle the output window's maximum
before the tile register's earliest clock, and must not change before its
latest clock less the window's minimum.

The script fails when a slack is negative, when the tiles' tree would exceed
200 ps or fall below zero, when a group has no setup or hold path, when a
port has no check or an input starts from any clock other than
``clk_core_out``, when the two sessions measure different latencies, when
the SPEF leaves a loaded driver without parasitics, and when it cannot read
or parse the limits or a report.

Balance tolerance
~~~~~~~~~~~~~~~~~

A tile register clocked late by some amount costs the host and PHY inputs as
much setup slack and the outputs as much hold slack. Clocked early, it costs
the inputs hold slack and the outputs setup slack. The specification's
uncertainty stays whole for the clock's own jitter and for this block's
variation, so the tolerance must come out of what the port windows leave.

The tightest window is the host input in FAST at SS. Of the 1250 ps cycle
the tile takes 560 ps and the setup uncertainty 38 ps, which leaves 652 ps
for the port, the XOR hash and the capturing flop's setup (Port budgets
above). On the clean build of commit b284394, which the flow timed at 560 ps,
the worst such path left 7.1 ps at the mean (Results below). A setup repair
trial on that build's tree against 610 ps, with placement parasitics, gained
21 ps on it by resizing 72 cells and adding none (an estimate), so about 25
to 30 ps can be won on this path without changing its structure. The tolerance
takes 25 ps of that. The hold side costs no cycle time, only delay on the
shortest port paths, which the flow's hold repair adds. The tolerance is
therefore 25 ps in both directions at every corner, about a fifth of the
tiles' tree (107 to 142 ps on the same build). A tree built from the same
buffer kinds as this block's tracks it across corners to within that.

The flow times every host and PHY window 25 ps wider on both sides (Port
budgets), so that the layout keeps the tolerance as slack. The check at both
ends of the tolerance is then the interface's sign-off. Tiles outside it are
shown failing below.

Results
~~~~~~~

On the clean build of commit b284394 (runs/clean-build.rst), which was laid
out before the tolerance was set, the check with the sign-off command's SPEF
gave these slacks in ps in FAST (SLOW has more setup slack and the same hold
slack). The mean arrival of clk_core was 237.8 ps at SS and 159.9 ps at FF,
and ``clk_core_out`` arrived at 95.7 and 52.5 ps (midpoints), so the tiles'
tree was 142.1 ps at SS and 107.4 ps at FF.

======  ======  =====  ===========  ============  ==========  ===========
corner  offset  check  host inputs  host outputs  PHY inputs  PHY outputs
======  ======  =====  ===========  ============  ==========  ===========
SS      0       setup  7.1          133.1         592.3       203.7
SS      0       hold   26.9         114.8         36.3        68.5
SS      -25     setup  33.3         109.4         618.6       180.0
SS      -25     hold   3.1          141.1         12.6        94.7
SS      +25     setup  -19.2        156.9         566.1       227.5
SS      +25     hold   50.6         88.6          60.1        42.2
FF      0       setup  311.7        365.6         676.1       429.8
FF      0       hold   10.5         62.7          12.0        25.1
FF      -25     setup  338.0        341.9         702.3       406.1
FF      -25     hold   -13.2        88.9          -11.7       51.3
FF      +25     setup  285.5        389.4         649.8       453.6
FF      +25     hold   34.3         36.4          35.8        -1.2
======  ======  =====  ===========  ============  ==========  ===========

At the mean (offset 0) every port met, and within the tolerance the host
input setup at SS, the host and PHY input hold at FF and the PHY output hold
at FF missed. Those are the four figures that the wider flow windows hold.
The results on the build that carries them are in runs/ and the README.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

The table above shows the check failing with tiles 25 ps off the mean on a
layout that has no slack for it. Broken inputs were run too, in mode fast at
SS on the clean build of commit b284394. Every run ended with exit code 1.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - input
     - failure reported
   * - ``TILE_OFFSET=25``
     - ``host_inputs setup slack -19.2 ps FAIL``, then ``interface_timing:
       FAIL (mode fast, corner slow, tiles at the mean +25.0 ps)``
   * - ``TILE_OFFSET=abc``
     - ``TILE_OFFSET is not a delay in ps: abc``
   * - ``MODE=shift``, ``SPEF`` empty
     - ``MODE must be fast or slow``, ``SPEF is not set ...``

The runs with a cut SPEF, with every path from ``phy<c>_ready`` false, and
with broken limits were made on the script's earlier version, which clocked
the tiles at ``clk_core_out`` plus a fixed 200 ps tree. Its parsing of the
limits and the SPEF, and its checks for ports without a path, are unchanged.

What was not run
~~~~~~~~~~~~~~~~

Shift mode is not checked, because the tester drives and samples every port
there against its own budget. The TT corner was not run. No view of the
adapter or the PHY tile was used, so the figures hold only for tiles that
stay inside the windows and the tolerance above.

In the path reports that the script prints for a miss, OpenSTA leaves out the
line of the input external delay when the delay has a reference pin. The delay
is still in the arrival time.
