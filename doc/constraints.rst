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
enable flops, which would otherwise be unclocked.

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
The idle source still runs and clocks its own enable flops.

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
shortest on the block) together with ``set_false_path -hold``. No multicycle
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
clk_core to clk_b (FAST), to clk_a (SLOW)       fast, slow,   clock select into the idle source's
                                                flow          enable synchronizer
clk_a to clk_b and clk_b to clk_a               fast, slow,   each source's enable into the other
                                                flow          source's enable synchronizer
``core_rst_n``, ``ring_rst_n``                  fast, slow,   raw resets into two-flop reset
                                                flow          synchronizers (``core_rst_n`` also into
                                                              the switch's enable synchronizers
                                                              through the forced select)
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

In FAST the clock select and the clk_a enable synchronizer are on one master
(clk_core is generated from clk_a), so that path is timed as a normal
synchronous path and has no exception. The same holds for clk_b in SLOW.

The crossing bound adds to the time that a clock switch takes. Each direction
of a switch passes one asynchronous crossing (the old source's enable into the
new source's synchronizer). With the worst cases of the switch
(2 Ta + 3 Tb = 8.1 ns from clk_a to clk_b and 2 Tb + 3 Ta = 7.5 ns back) the
bound gives at most 9.4 ns and 8.8 ns, within six clk_b cycles (11.26 ns).

The case analysis on the switch's OR inputs, on ``clk_scan``, ``scan_mode``
and ``scan_en`` are the other exceptions. Each has its reason in a comment above it in the SDC.
