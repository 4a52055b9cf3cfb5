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

The flow times the host inputs with 620 ps instead of 560 ps, and sign-off
with the specification's 560 ps. The tiles launch these inputs from
``clk_core_out`` through their own tree (see Interface timing with the tiles
below), which at SS is about 40 ps after the mean register arrival that the
budget counts from. The flow's session holds both corners, in which the
latency of a generated clock mixes them, so the forwarded clock cannot time
these paths there. On the tree of the clean build of commit f79b0f3
(runs/clean-build.rst), a setup repair against 610 ps moved the worst host
input in the tile check from -9.5 ps to +11.6 ps at SS (placement parasitics,
an estimate), with 72 cells resized and none added. The flow takes 10 ps more
than that trial for the loss from the tree to routing.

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
clk_core to clk_b (FAST), to clk_a (SLOW),     fast, slow,   clock select into the idle source's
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

Interface timing with the tiles
-------------------------------

The adapter and PHY tiles clock their interface registers from
``clk_core_out``, not from this block's tree. A tile register is clocked at
the forwarded clock's arrival at the port plus the tile's own tree, which is
not the mean register arrival that the port budgets above count from.
``scripts/interface_timing.tcl`` times every host and PHY port against such a
register. You run it on a routed database with the sign-off command's
parasitics, one mode and one corner a session (SS with ``slow``, FF with
``fast``), for example:

::

    ODB=build/flow/results/asap7/adour_pcx/p2f/6_final.odb \
      SPEF=build/signoff/adour_pcx_p2f/parasitics/SS.spef CORNERS=slow \
      SDC=constraints/adour_pcx.sdc MODE=fast \
      openroad -exit -no_init scripts/interface_timing.tcl

``MODE`` is ``fast`` or ``slow``. ``TILE_TREE`` changes the tile tree (200 ps
by default) and ``LIMITS`` the limits file.

The script reads the constraints as before the clock tree, so that no port
delay has a reference pin yet, because OpenSTA cannot replace such a delay.
It then propagates every clock and gives each host and PHY port new delays
against ``clk_core_out``, with the clock's arrival at the ``clk_core_out``
port as reference pin. The timer adds the latency from the source port
through the switch and the forward buffer, with the 5% derates, and credits
the common path of the core tree and the forwarded clock, which ends at the
output of the switch's OR3.

Assumptions
~~~~~~~~~~~

The tiles' own clock-to-output, setup and hold times and the wire between
port and tile register are not known to this block. The port windows of the
specification's limits are taken as everything that the tile side consumes.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - item
     - value
     - basis
   * - tile tree, late
     - 200 ps
     - the tiles' share of the 350 ps insertion limit (integration notes).
       Like that limit it is a late, derated figure.
   * - tile tree, early
     - 181.0 ps
     - the same tree under the early derate, 200 x 0.95 / 1.05
   * - tile tree at FF
     - 200 ps, as at SS
     - the integration notes give one figure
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

The forwarded clock takes the uncertainty that the constraints give every
clock. The script sets clk_core's values on it once more, because it captures
the output paths. (The runs below were made before the constraints defined
``clk_core_out`` ahead of the uncertainty, when this copy was the only one.)

An input changes no earlier than the input window's minimum after the tile
register's earliest clock, and settles no later than the window's maximum
after its latest clock. An output must settle the output window's maximum
before the tile register's earliest clock, and must not change before its
latest clock less the window's minimum. This gives the following delays
against the arrival of ``clk_core_out`` at its port, in ps.

======================================  ==============  ==============  ==============  ===============
ports                                   input max       input min       output max      output min
======================================  ==============  ==============  ==============  ===============
``host<i>_valid``, ``host<i>_data``     560 + 200       0 + 181.0
``host<i>_ready``                                                       520 - 181.0     0 - 200
``phy<c>_ready``                        440 + 200       0 + 181.0
``phy<c>_cmd``                                                          440 - 181.0     0 - 200
======================================  ==============  ==============  ==============  ===============

The script fails when a slack is negative, when a group has no setup or hold
path, when a port has no check or an input starts from any clock other than
``clk_core_out``, when the SPEF leaves a loaded driver without parasitics, and
when it cannot read or parse the limits or a report.

Results
~~~~~~~

The runs below were made on variant p2f with the sign-off command's SPEF of
that variant (SS.spef and FF.spef) and the working constraints, which define
``clk_core_out`` as a generated clock. Variant p2f was routed with the older
constraints, which timed ``clk_core_out`` as data. The interface paths start
and end at flops. Only the load that the queue macros' clock pins put on the
tree rests on their abstract views. Latencies are the derated rising arrivals
at the ``clk_core_out`` port.

=====  ======  ==========================  ==========================  ======
mode   corner  clk_core_out latency, min   clk_core_out latency, max   result
=====  ======  ==========================  ==========================  ======
FAST   SS      86.3 ps                     99.9 ps                     FAIL
FAST   FF      47.4 ps                     54.6 ps                     FAIL
SLOW   SS      87.1 ps                     100.1 ps                    PASS
SLOW   FF      48.2 ps                     55.1 ps                     FAIL
=====  ======  ==========================  ==========================  ======

=====  ======  =====  ===========  ============  ==========  ===========
mode   corner  check  host inputs  host outputs  PHY inputs  PHY outputs
=====  ======  =====  ===========  ============  ==========  ===========
FAST   SS      setup  -36.6        236.0         512.5       256.9
FAST   SS      hold   72.2         33.4          84.8        19.3
FAST   FF      setup  228.8        490.4         586.1       541.8
FAST   FF      hold   86.5         -43.5         95.1        -59.9
SLOW   SS      setup  571.4        844.0         1120.5      864.9
SLOW   SS      hold   72.2         33.4          84.8        19.3
SLOW   FF      setup  836.8        1098.4        1194.1      1149.8
SLOW   FF      hold   86.5         -43.5         95.1        -59.9
=====  ======  =====  ===========  ============  ==========  ===========

Slacks are in ps. The worst paths were the same in both modes:

.. list-table::
   :header-rows: 1
   :widths: 16 10 40 34

   * - group
     - check
     - from
     - to
   * - host inputs
     - setup
     - ``host0_data[11]`` (SS), ``host0_data[10]`` (FF)
     - ``g_ingress[0].u_ingress.head_channel``
   * - host inputs
     - hold
     - ``host7_data[60]`` (SS), ``host0_data[52]`` (FF)
     - ingress skid entry
   * - host outputs
     - setup
     - ``u_core_reset_sync.held``
     - ``host4_ready``
   * - host outputs
     - hold
     - ``g_ingress[2].u_ingress.ready_q``
     - ``host2_ready``
   * - PHY inputs
     - setup
     - ``phy6_ready`` (SS), ``phy4_ready`` (FF)
     - the channel's ``ready_q``
   * - PHY inputs
     - hold
     - ``phy11_ready``
     - the channel's ``ready_q``
   * - PHY outputs
     - setup
     - ``u_core_reset_sync.held``
     - ``phy6_cmd[0]``
   * - PHY outputs
     - hold
     - ``g_channel[14].u_channel.command_valid_q``
     - ``phy14_cmd[0]``

The host input misses setup in FAST at SS because the tile register launches
late. It is clocked 299.9 ps after the source edge (99.9 ps of forwarded
clock and 200 ps of tile tree), while the capturing flop behind its clock gate
clone is clocked at 222.2 ps. The 560 ps of the window and about 597 ps from
the port through the hash to the flop then come 36.6 ps too late. In SLOW the
longer period covers it.

The outputs miss hold at FF because the tile register is clocked about
120 ps after this block's port flops. For ``host2_ready`` the flop is clocked
at 132.0 ps and its data reaches the port at 214.5 ps, while the tile captures
at 254.6 ps (54.6 ps of forwarded clock and 200 ps of tile tree), plus 8 ps
of uncertainty and less 4.7 ps of common path credit. This is the case that
the design review raised (case S2). The check takes the tile tree as 200 ps
at FF too, which a tile built to 200 ps at SS will not reach, so it is
pessimistic there. With a tile tree scaled as this block's own insertion
scales (233.1 ps at FF against 348.0 ps at SS, so 134 ps), the FAST run at FF
passed with +22.5 ps on the host outputs and +6.1 ps on the PHY outputs, and
the host input hold fell to +26.8 ps. The verdict at FF therefore rests on a
figure for the tiles' tree at FF, which the integration notes do not give.
The miss in FAST at SS does not depend on it.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Besides the misses above, the script was run on broken inputs in
``build/interface``, in mode fast at SS on variant p2f. Every run ended with
exit code 1.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - input
     - failure reported
   * - ``TILE_TREE=600``
     - host input setup -436.6 ps, host output hold -366.6 ps, PHY output
       hold -380.7 ps, then ``interface_timing: FAIL (mode fast, corner
       slow, tile tree 600 ps)``
   * - SPEF cut after its first 2,699,609 lines, at a net boundary
     - ``interface_timing: FAIL open_timing: ... leaves 56392 loaded drivers
       without parasitics and 0 in part``
   * - SPEF cut inside a net
     - ``[ERROR STA-1670] ... syntax error``, then ``interface_timing: FAIL
       STA-1670``
   * - constraints with every path from ``phy<c>_ready`` false
     - ``16 ports of phy_inputs do not start from clk_core_out alone``,
       ``16 ports of phy_inputs have no setup check``, ``phy_inputs has no
       setup path``, and the same for hold
   * - limits without the ``phy*`` entry
     - ``no [[timing.port]] entry names phy* in mode fast``
   * - limits with ``input_ns = 0.0 to 0.56``
     - ``the host* entry has no two-value input_ns``
   * - limits with ``load_ff: 10``
     - ``cannot parse the limits line: load_ff: 10``
   * - ``MODE=shift``, ``SPEF`` unset, a missing SPEF, ``TILE_TREE=abc``
     - ``MODE must be fast or slow``, ``SPEF is not set ...``, ``cannot read
       ...``, ``TILE_TREE is not a delay in ps``

What was not run
~~~~~~~~~~~~~~~~

Shift mode is not checked, because the tester drives and samples every port
there against its own budget. The TT corner was not run. No view of the
adapter or the PHY tile was used, so the figures hold only for tiles that
stay inside the windows and the tree above.

In the path reports that the script prints for a miss, OpenSTA leaves out the
line of the input external delay when the delay has a reference pin. The delay
is still in the arrival time.
