Own layout checks
=================

Adour-PCX is held to most of its layout targets by the sign-off command. The
targets that the command does not measure are checked by short OpenROAD scripts
in ``scripts/``. Each reads a flow database and prints lines that begin with its
name. A script that finds a fault prints ``FAIL`` with the reason and exits with
a non-zero code, and a missing or unreadable input fails in the same way. Three
of the scripts judge no target: two write files that other checks read (the
feed points of the IR-drop run and the netlist of the gate-level simulations),
and one estimates the static drop before routing.

Running them
------------

You give each script its inputs in the environment and run it in a session of
its own, for example:

::

    ODB=build/flow/results/asap7/adour_pcx/base/3_place.odb \
      openroad -exit -no_init scripts/slvt_share.tcl

The Makefile targets ``utilization``, ``slvt-share``, ``insertion`` and
``check-floorplan`` run them on the flow's databases, and ``ci-flow`` runs
``check_floorplan.tcl`` on the global placement database with ``STAGE=global``.
The Makefile gives each variant's targets from ``FLOW_VARIANT``: the settings
file, the utilization and hold allowance of its outline, and the bump phase of
its feed points (``make power-sources``).

=====================  =======================  ==============================  ================================
script                 environment              measures                        limit
=====================  =======================  ==============================  ================================
utilization.tcl        ``ODB``                  standard cells, taps and        none of its own. It fails when
                                                macros over the core area       an instance is not placed or no
                                                (fillers and decaps left out)   standard cell is found
slvt_share.tcl         ``ODB``                  SLVT cells as a share of the    at most 32% of cells (statement
                                                logic cells (taps, fillers,     of work, Requirements). A cell
                                                decaps and macros left out)     of unknown threshold voltage
                                                                                fails
clock_insertion.tcl    ``ODB``, ``SDC``,        rising clock arrival of the     insertion at most 350 ps and
                       ``MODE``, ``CORNERS``,   late analysis, without derate,  skew within clk_core at most
                       ``SPEF`` (optional)      at every flop and macro clock   80 ps (statement of work,
                                                pin from the source port        Requirements); clk_core_out
                                                through the switch, the spread  latency at most 150 ps
                                                within clk_core, and the        (integration notes)
                                                latency of clk_core_out
interface_timing.tcl   ``ODB``, ``SDC``,        setup and hold slack of every   slack 0 or more in FAST and SLOW
                       ``MODE``, ``CORNERS``,   host and PHY port against a     (statement of work, Requirements:
                       ``SPEF``,                tile register at the mean       the interfaces cross without
                       ``TILE_OFFSET`` and      register arrival plus the       retiming), with the windows and
                       ``LIMITS`` (optional)    offset, on ``clk_core_out``     tolerance in the timing constraints
check_floorplan.tcl    ``ODB``, ``CONFIG``,     outline, routing layers,        outline, utilization, pin sides
                       ``UTILIZATION``,         utilization, macros,            and M1 to M7 (statement of
                       ``HOLD_ALLOWANCE``,
                       ``STAGE`` (optional)
                                                keep-outs, taps, pins and       work, Requirements), keep-outs,
                                                scan chains against the flow    macro orientation and chains
                                                settings                        (statement of work,
                                                                                Verification and sign-off),
                                                                                with the rules below
check_clock_wires.tcl  ``START``, ``ODB``,      wire segments, patches and      no change (design review,
                       ``OUT`` (optional)       vias of every clock net in      finding L3): each clock net of
                                                ``ODB`` against the same net    ``START`` is in ``ODB``, of
                                                in ``START``, compared as       type CLOCK and routed, with the
                                                sorted sets                     same shapes, and ``ODB`` has no
                                                                                other clock net. It also fails
                                                                                when ``START`` has no clock
                                                                                net
power_sources.tcl      ``ODB``, ``OUT``,        writes the M9 feed points of    fewer feed points per mm2 of die
                       ``BUMP_STRAP``,          the IR-drop run, one for each   on either rail than release 1.0
                       ``BUMP_ROW``             bump of a 40 um grid per rail   had on its sparser rail (15 VDD
                                                at the given phase              points on 27,421 um2, 547 per
                                                                                mm2). It also fails when a rail
                                                                                has fewer than two M9 straps
write_netlist.tcl      ``ODB``, ``OUT``         writes a Verilog netlist        none. It fails when ``ODB`` or
                                                without taps, fillers and       ``OUT`` is not set or the
                                                decaps                          database cannot be read
ir_estimate.tcl        ``ODB``, ``SOURCES``,    static drop of a placed         none. A planning estimate that
                       ``OUT``, ``GRID`` and    database's grid at the feed     compares feed points and grids
                       ``NETS`` (optional)      points of a sign-off power      before routing. It fails on a
                                                file, at TT with the timer's    missing input, a net without
                                                default activity                feed points or a solve that
                                                                                reports no drop
compare_cones.sh       arguments ``OLD``,       next-state function of every    the registers that differ are
                       ``NEW``, ``EXPECTED``    register in two synthesized     exactly those in ``EXPECTED``
                       and ``REPORT``           netlists, proved against the    (design review, finding E3),
                                                register of the same name,      and no cell or port is
                                                with the inputs of clock gates  unmatched or undecided
                                                and macros and the output
                                                ports
check_spares.tcl       ``ODB``, ``SPARES``,     the spare modules of the        one module of ``MODULE`` in each
                       ``MODULE``, ``GRID``     database against the spare      tile of ``GRID`` (design review,
                                                list and the module: masters    finding P4), every input on the
                                                and counts by tile, tie nets,   module's tie net driven by its
                                                loads, dont_touch, places       TIELOx1 alone, no load on a
                                                                                spare output, every spare
                                                                                dont_touch and inside its tile,
                                                                                and the list equal to the
                                                                                database
=====================  =======================  ==============================  ================================

``clock_insertion.tcl`` leaves out the clock pins of the spare flops (design
review, finding P2). A pin is left out only when its net is named
``spare_R_C_tie``, has no port and is driven by TIELO cells alone, and the
pin's cell is a spare of the same tile. The script prints how many pins it
left out, and any other pin that sees no clock still fails.

``MODE`` is ``fast`` or ``slow``. ``clock_insertion.tcl`` should be run with one
corner (``slow`` or ``fast``) in ``CORNERS`` for each session, as the
``insertion`` target does, so that one corner's latencies do not mix with the
other's. ``SPEF`` needs exactly one corner. The SPEF must give parasitics for
every driver of the design, otherwise the run stops and reports how many
drivers it leaves out.

With ``STAGE=global`` the database is taken as coming from global placement,
where cells still overlap the macro keep-outs, so only rows are checked against
them. ``check_floorplan.tcl`` applies these rules:

===================  ============================================================
item                 rule
===================  ============================================================
die and core         equal to ``DIE_AREA`` (within 0.01 um) and ``CORE_AREA``
                     (within 0.3 um) of the flow settings
core aspect          1.6 within 0.02
routing layers       ``MAX_ROUTING_LAYER`` is M7, and no pin lies above M7
utilization          ``UTILIZATION`` less ``HOLD_ALLOWANCE`` within 3 points:
                     50.6% for the base variant (53% less 2.4 points for the
                     hold buffers still to come) and 62.1% for the compact
                     variant (65% less 2.9 points)
macros               16, in orientation R0 and FIRM, FIXED, LOCKED or COVER,
                     each inside the column of its channel, even channels in one
                     row and odd channels in one row above it, at least 5 um
                     above the core's south edge
rows between macros  at least 14 um between the keep-outs of channels c and c+2
keep-outs            ``MACRO_ROWS_HALO_X`` by ``MACRO_ROWS_HALO_Y`` around each
                     macro, with no row inside and, after legalization, no cell
taps                 at least one in each row
pins                 host ports north in port order, command ports south inside
                     their column and in channel order, clocks, ring and
                     ``core_rst_n`` on the west edge within 15 um of its middle,
                     scan ports on the west edge
scan chains          17 chains from ``scan_in`` to ``scan_out`` through SI and QN,
                     each SDFH flop in one chain with SE driven from
                     ``scan_en``, core chains 0 to 15 equal within 1% plus one
                     flop
===================  ============================================================

Checks seen to fail
-------------------

Each script was run once on a good input and once or more on a broken scratch
input in ``build/faults_flow``, one thread a session. The broken databases are
copies of the placed database (``3_place.odb``), changed in an OpenROAD session
with odb commands and written back with ``write_db``:

* all RVT cells swapped for their SLVT twins,
* one inverter set to UNPLACED,
* the channel 3 macro moved 13 um east.

The clock-wire check's broken databases are copies of the base variant's final
database (``6_final.odb``), changed in the same way. Where a shape is moved,
the net's wire was decoded and encoded again with ``dbWireEncoder``, and its
other shapes are as released.

The broken flow settings are copies of ``flow/config.mk`` with one line changed.
The clock tree runs use a trial tree of the placed design (flow variant e12),
timed in mode fast at the slow corner.

=====================  ==================================  ===============================================
script                 broken input                        failure reported
=====================  ==================================  ===============================================
utilization.tcl        one instance unplaced               ``utilization: FAIL 1 instances are not
                                                           placed``
utilization.tcl        synthesized database (no            ``utilization: FAIL 77822 instances are not
                       floorplan)                          placed``
utilization.tcl        missing database                    ``utilization: FAIL cannot read the database
                                                           named by ODB``
slvt_share.tcl         RVT cells swapped to SLVT           ``SLVT 73.5% (limit 32%)``, then
                                                           ``slvt_share: FAIL``
slvt_share.tcl         missing database                    ``slvt_share: FAIL cannot read the database
                                                           named by ODB``
clock_insertion.tcl    trial clock tree                    ``clock_insertion: mode fast  corner slow clock
                                                           clk_core  insertion  402.4 ps  skew  139.1 ps
                                                           FAIL``, then ``clock_insertion: FAIL (insertion
                                                           limit 350.0 ps, skew limit 80.0 ps)``
clock_insertion.tcl    placed database, no clock tree      ``clk_core  insertion 14301.7 ps  skew 10396.7
                                                           ps  FAIL`` and ``clk_ring  insertion  990.2 ps
                                                           skew  917.8 ps  FAIL``
clock_insertion.tcl    missing SPEF                        ``Error: clock_insertion.tcl, 8 open_timing:
                                                           cannot read build/faults_flow/no_such.spef``
clock_insertion.tcl    empty SPEF                          ``[ERROR STA-1670] build/faults_flow/empty.spef
                                                           line 1, syntax error``
clock_insertion.tcl    SPEF holding one net that is not    ``Error: clock_insertion.tcl, 8 open_timing:
                       in the design                       build/faults_flow/foreign.spef leaves 78620
                                                           drivers without parasitics and 0 in part``
clock_insertion.tcl    SPEF written by                     ``... estimated_slow.spef leaves 1371 drivers
                       ``estimate_parasitics``, which      without parasitics and 0 in part``
                       leaves out the clock nets
clock_insertion.tcl    constraints in which clk_core_out    ``FAIL no latency of clk_core_out``
                       is not a clock
clock_insertion.tcl    50 ps of source latency added on    ``clk_core_out latency 156.6 ps FAIL``, and
                       clk_a                               insertion 50 ps higher
check_floorplan.tcl    ``DIE_AREA`` 170 x 105 um and       ``check_floorplan: FAIL die or core differ from
                       ``CORE_AREA`` to match              DIE_AREA and CORE_AREA in the flow settings``
check_floorplan.tcl    ``MAX_ROUTING_LAYER`` M9            ``check_floorplan: FAIL MAX_ROUTING_LAYER is M9,
                                                           not M7``
check_floorplan.tcl    channel 3 macro moved               ``check_floorplan: FAIL channel 3 macro lies
                                                           outside column 3``, ``rows between channels 3
                                                           and 5 are 4.4 um wide``, ``67 rows and 609
                                                           cells inside the macro keep-outs``, then
                                                           ``check_floorplan: FAIL (3)``
check_floorplan.tcl    missing flow settings               ``check_floorplan: FAIL cannot read the file
                                                           named by CONFIG``
check_floorplan.tcl    compact variant's placed database   ``check_floorplan: FAIL utilization 61.9%,
                       with the base variant's targets     target 50.6% +- 3``
                       (53 and 2.4)
check_floorplan.tcl    base variant's placed database      ``check_floorplan: FAIL utilization 50.5%,
                       with the compact variant's targets  target 62.1% +- 3``
                       (65 and 2.9)
check_clock_wires.tcl  base final database, one M2         ``check_clock_wires: net
                       segment of a clock net moved one    g_ingress\[7\].u_ingress.head_clk_clone7 has
                       track (36 nm) north                 1 shapes only in START and 1 only in ODB``,
                                                           ``START rect M2 141732 69876 142002 69894``
                                                           and ``ODB rect M2 141732 69912 142002
                                                           69930``, then ``check_clock_wires: FAIL 1
                                                           of 1714 clock nets changed, 0 missing, 0 of
                                                           another type, 0 without wire, 0 clock nets
                                                           added``
check_clock_wires.tcl  as above, one patch (``RECT``) of   ``START rect M2 141898 69876 141921 69894``
                       the same net moved instead          and ``ODB rect M2 141898 69912 141921
                                                           69930`` on the same net, then the same
                                                           ``FAIL`` line
check_clock_wires.tcl  base final database with ``clk_a``  ``1 clock nets missing in ODB``, ``of another
                       set to SIGNAL, the wire of          signal type: clk_a (SIGNAL)``, ``without
                       ``clk_b`` removed, the net of the   wire: clk_b (ODB)`` and ``added in ODB:
                       rows above removed and a net        scratch_clock``, then ``FAIL 0 of 1714 clock
                       ``scratch_clock`` of type CLOCK     nets changed, 1 missing, 1 of another type, 1
                       added                               without wire, 1 clock nets added``
check_clock_wires.tcl  placed database (no routing) as     ``FAIL 0 of 888 clock nets changed, 0 missing,
                       ``START``                           0 of another type, 888 without wire, 826
                                                           clock nets added``
check_clock_wires.tcl  synthesized database (no clock      ``check_clock_wires: FAIL no clock net in
                       tree) as ``START``                  .../base/1_synth.odb``
check_clock_wires.tcl  empty file as ``ODB``               ``check_clock_wires: FAIL cannot read
                                                           ...clockwire_empty.odb (odb file ... is
                                                           invalid: basic_ios::clear: iostream error:
                                                           iostream error)``
check_clock_wires.tcl  missing ``START``                   ``check_clock_wires: FAIL cannot read the
                                                           database named by START``
power_sources.tcl      compact floorplan at release 1.0's  ``power_sources: VSS 10 feed points, 445 per
                       phase (rows from the core's         mm2`` and ``power_sources: FAIL VSS below 547
                       middle: ``BUMP_STRAP=4``,           feed points per mm2``
                       ``BUMP_ROW=19.67``)
power_sources.tcl      synthesized database (no power      ``power_sources: FAIL fewer than two M9 straps
                       grid)                               on VDD``
power_sources.tcl      missing database                    ``power_sources: FAIL cannot read the database
                                                           named by ODB``
ir_estimate.tcl        missing feed point file             ``ir_estimate: FAIL cannot read
                                                           build/no_such.toml``
ir_estimate.tcl        feed point file with an empty VSS   ``ir_estimate: FAIL no feed points for VSS in
                       list                                /tmp/novss.toml``
write_netlist.tcl      missing database                    ``write_netlist: FAIL cannot read
                                                           build/faults_flow/no_such.odb``
write_netlist.tcl      empty file as database              ``[ERROR ORD-0054] odb file
                                                           build/faults_flow/empty.odb is invalid:
                                                           basic_ios::clear: iostream error``
compare_cones.sh       the ECO's netlist, ``EXPECTED``     ``compare_cones: u_config.write_busy[1]$_SDFF_PP0_
                       holding eight of the nine           differs but is not expected``, then
                       registers (``write_busy[1]`` left   ``compare_cones: FAIL 1 unexpected
                       out)                                (u_config.write_busy[1]$_SDFF_PP0_)``
compare_cones.sh       the ECO's netlist with the AND2     ``compare_cones:
                       gate at the D pin of channel 3's    g_channel[3].u_channel.command_entry_q[5]$_SDFF_PP0_
                       ``command_entry_q[5]`` changed to   differs but is not expected``, then
                       OR2, the nine expected              ``compare_cones: FAIL 1 unexpected
                                                           (g_channel[3].u_channel.command_entry_q[5]$_SDFF_PP0_)``
compare_cones.sh       the ECO's netlist with that         ``unmatched`` lines ``only in old`` and ``only in
                       register renamed                    new``, ``compare_cones: phy3_cmd differs but is
                       (``command_entry_renamed[5]``)      not expected``, then ``compare_cones: FAIL 1
                                                           unexpected (phy3_cmd), 2 unmatched``
compare_cones.sh       ``CONFIRM_LIMIT=8`` on the ECO's    ``compare_cones:
                       netlist, which leaves nine points   u_config.write_busy[2]$_SDFF_PP1_ is expected to
                       to confirm                          differ but is undecided``, then
                                                           ``compare_cones: FAIL 1 missing
                                                           (u_config.write_busy[2]$_SDFF_PP1_), 1 undecided``
compare_cones.sh       the ECO's netlist cut after         ``new.v:1: ERROR: syntax error, unexpected end of
                       200,000 lines                       file, expecting ')' or ','`` in ``prepare.log``,
                                                           then ``compare_cones: FAIL Yosys preparation
                                                           ended with code 1 (see .../prepare.log)``
compare_cones.sh       missing netlist                     ``compare_cones: FAIL cannot read
                                                           .../faults/no_such.v``
compare_cones.sh       expected list with two names on     ``compare_cones: FAIL cannot parse
                       one line                            .../faults/two_per_line.txt``
compare_cones.sh       ``FLOW_HOME`` not set               ``compare_cones: FAIL FLOW_HOME is not set``
compare_cones.sh       ``yosys-abc`` not on ``PATH``       ``compare_cones: FAIL yosys-abc is not
                                                           installed``
compare_cones.sh       an ECO netlist written from a       ``compare_cones: u_config.read_busy[0]$_SDFF_PP0_
                       scratch copy of eco/eco1.gates      differs but is not expected``, then
                       whose first gate takes ring bit     ``compare_cones: FAIL 1 unexpected
                       271 for 272, against the full       (u_config.read_busy[0]$_SDFF_PP0_)``
                       synthesis with
                       eco/eco1_netlist.registers
eco1_gates.tcl         a scratch copy of eco/eco1.gates    ``eco1: the pin of u_config.write_busy[2] that
                       with ``write_busy[2]``'s polarity   takes ring[282] sees the inverted value, and the
                       given as ``true`` (through          description says true``; no netlist written
                       flow/eco1_netlist.tcl)
eco1_gates.tcl         the same with one ``place`` line    ``eco1: .../noplace.gates: the place lines do not
                       left out                            name each cell once``; no netlist written
clock_insertion.tcl    ECO 1's base final database with    ``clock_insertion: 0 clock pins on spare tie nets
                       one functional flop's clock pin     left out``, ``14398 clock pins``, then
                       disconnected                        ``clock_insertion: FAIL 1 clock pins see no
                                                           clock``
clock_insertion.tcl    the same database with a            ``2 clock pins on spare tie nets left out``, then
                       functional flop's clock moved onto  ``FAIL 2 clock pins see no clock``
                       a spare tie net and a tie net
                       driven by a TIEHIx1
check_spares.tcl       the base spares stage's database    ``module 2_3 has 1 NAND2x1, the module gives 2``,
                       after its second round (run         ``the database has 759 spares, the list 760``,
                       spares-base-4) with dont_touch set  then ``check_spares: FAIL 3 faults (1 count, 2
                       and ``spare_2_3_NAND2x1_1``         list)``
                       removed, the list unchanged
check_spares.tcl       scratch modules added to ECO 1's    ``spare_2_2_SDFHx1_0 is SDFHx1_ASAP7_75t_R, the
                       base database, the R flavour of     module gives SDFHx1_ASAP7_75t_L``
                       the flop in one module
check_spares.tcl       the same scratch modules with a     one fault each: ``... drives test_load_buffer/A``,
                       load on a spare output, a spare     ``... is not dont_touch``, ``.../SE is on net
                       without dont_touch, a scan enable   test_scan_enable, not on spare_3_0_tie``
                       off its tie net
check_spares.tcl       ECO 1's final database, no spares   40 faults ``tile R_C has no module``, then FAIL
=====================  ==================================  ===============================================

All broken runs ended with exit code 1. The good runs gave these results:

=====================  ==========================================  ==========================================
script                 good input                                  result
=====================  ==========================================  ==========================================
utilization.tcl        placed database                             figures printed, exit code 0
slvt_share.tcl         placed database                             ``slvt_share: PASS``
check_floorplan.tcl    placed database, ``flow/config.mk``         ``check_floorplan: PASS``
check_floorplan.tcl    global placement database,                  ``check_floorplan: PASS``
                       ``STAGE=global``
check_floorplan.tcl    compact variant's placed database,          ``check_floorplan: PASS``, utilization
                       ``flow/config_compact.mk``, 65 and 2.9      61.9% against 62.1%
check_clock_wires.tcl  base final database (release 1.0) as        ``check_clock_wires: PASS 1714 clock nets,
                       ``START`` and ``ODB``                       113113 shapes unchanged`` in 4.7 s
check_clock_wires.tcl  compact final database (release 1.1) as     ``check_clock_wires: PASS 1670 clock nets,
                       ``START`` and ``ODB``                       111741 shapes unchanged`` in 4.7 s
check_clock_wires.tcl  base final database against a copy in       ``check_clock_wires: PASS 1714 clock nets,
                       which one clock net's 25 paths are encoded  113113 shapes unchanged``
                       in reverse order
power_sources.tcl      floorplan database                          file identical to
                                                                   ``signoff/adour_pcx_base.power.toml``
power_sources.tcl      compact floorplan database at the           15 feed points on each rail, 668 per mm2
                       compact phase
ir_estimate.tcl        compact clock tree database, its feed       VDD 5.02 mV, VSS 11.70 mV at 54.0 mW,
                       points at the first row height (9.67 um)    exit code 0
write_netlist.tcl      placed database                             netlist written, exit code 0
compare_cones.sh       release 1.0's synthesized netlist against   ``compare_cones: PASS 14350 registers
                       itself, ``EXPECTED`` empty                  compared, 0 differ as expected`` in 100 s
check_spares.tcl       the base spares stage's database after its  ``check_spares: 40 modules, 760 cells, 1520
                       second round (spares-base-4), dont_touch    tie pins, 760 listed``, then
                       set                                         ``check_spares: PASS``
clock_insertion.tcl    ECO 1's base database with two scratch      ``2 clock pins on spare tie nets left out``,
                       spare modules' flops on their tie nets      ``14398 clock pins``, the other figures as
                                                                   without them, ``clock_insertion: PASS``
clock_insertion.tcl    the final databases of releases 1.0 to 1.2  every line as printed by the script before
                       on both outlines, FAST at SS and SLOW at    the change, and ``0 clock pins on spare tie
                       FF                                          nets left out``
compare_cones.sh       release 1.0's synthesized netlist against   ``compare_cones: PASS 14350 registers
                       the ECO's, ``EXPECTED`` holding the nine    compared, 9 differ as expected`` in 168 s:
                       registers of ``eco/eco1.registers``         bits 2 to 0 of ``u_config.read_busy``,
                                                                   ``write_busy`` and ``refresh_busy``
=====================  ==========================================  ==========================================

SPEF of another netlist
~~~~~~~~~~~~~~~~~~~~~~~

The SPEF that holds one unknown net first passed. OpenSTA read it with one
warning, timed every net with pin loads alone, and the trial tree that fails
with estimated parasitics passed:

::

    [WARNING STA-1650] build/faults_flow/foreign.spef line 16, net no_such_net not found.
    clock_insertion: mode fast  corner slow clock clk_core  insertion  225.6 ps  skew   75.6 ps  ok
    clock_insertion: PASS

``scripts/open_timing.tcl``, which ``clock_insertion.tcl`` reads, now runs
``report_parasitic_annotation`` after ``read_spef`` and stops when any driver has
no parasitics or has them only in part. The same input then failed with the line
in the table above.

=========================================  ==========================  ==========================
input                                      before the change           after the change
=========================================  ==========================  ==========================
SPEF holding one net not in the design     PASS, clk_core 225.6 ps     stopped, 78620 drivers
                                                                       without parasitics
SPEF from ``estimate_parasitics``          not run                     stopped, 1371 drivers
                                                                       without parasitics
=========================================  ==========================  ==========================

Extracted SPEF of the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's SPEF of the first routed pass (variant p2e) stopped the
run with ``leaves 235 drivers without parasitics and 0 in part``. All 235 were
the outputs of the tree builder's dummy loads (``clkload*``), which drive no
pin and so have no wire to extract. The rule now counts only drivers whose net
has a load: a driver with none is counted apart, and the run stops if the two
counts do not add up to the timer's own. Runs on variant p2e, mode fast, slow
corner:

=========================================  ==========================================
input                                      result
=========================================  ==========================================
sign-off SPEF at SS                        read, ``235 drivers without a load have
                                           none``; insertion 351.6 ps, skew 117.0 ps
its first 300,185 lines (three nets)       stopped, ``leaves 95427 loaded drivers
                                           without parasitics and 0 in part``
=========================================  ==========================================

Clock wires
~~~~~~~~~~~

``check_clock_wires.tcl`` reads the segments and vias of each clock net with
odb's path iterator (``dbWirePathItr``). The iterator leaves out the router's
patches (``RECT`` in DEF), so the script takes them from the wire decoder. The
Tcl binding of the decoder's ``getRect`` cannot return the offsets, which are
therefore read from the encoded wire, and a patch that is not encoded as
expected stops the run with ``FAIL``. On the base final database the 113,130
shapes read (113,113 of them distinct) agreed one for one with the clock nets'
routing in ``6_final.def``. With ``OUT`` set, every shape that differs is
written to ``clock_wires.diff`` in that folder. The start database is freed before the second one
is read, so a run holds one database at a time and takes about 5 s and 0.5 GB.

The ECO's routing script (``flow/eco1_route.tcl``) reads the router's patches
from the decoder in the same way, to copy held wires. The check keeps its own
decoding all the same: a check must not share the code that it checks, or a
fault in that code would pass both.

Register cones
~~~~~~~~~~~~~~

``compare_cones.sh`` checks netlists, not a database, and takes its inputs as
arguments:

::

    scripts/compare_cones.sh OLD NEW EXPECTED REPORT

``make eco1-cones`` runs it twice against the full synthesis of ECO 1's
patched copy: with release 1.0's synthesized netlist and ``eco/eco1.registers``
(the nine busy registers) as ``EXPECTED``, and with the ECO netlist and
``eco/eco1_netlist.registers``, which names no register. Both netlists are cut at every
flop, clock gate and macro. Each input pin of those cells and each output port
is then a compare point, a function of the primary inputs and the outputs of
the cut cells, and it is compared with the point of the same name in the other
netlist. Cells are matched by instance name (``u_config.read_busy[0]$_SDFF_PP0_``,
for example), and a register differs when its D or CLK pin does. ABC proves
the points by SAT sweeping and then by BDDs, which settle the XOR trees of the
ingress hash that SAT leaves open. Each point that is still open goes to the
Yosys SAT solver, which proves it or returns a counterexample. At most 64
points go to the solver (``CONFIRM_LIMIT``), and the rest count as undecided.
A run takes two to four minutes and about 2 GB, with Yosys held to four
threads (``YOSYS_MAX_THREADS``).

``EXPECTED`` holds one instance name per line, as the report prints them. The
run passes when the cells and ports that differ are exactly those names and
none is unmatched or undecided. The report has a table by kind of cell and one
line for each cell or port that differs, with its old and new value and the
input values of the counterexample. Note that a flop output is given at its QN
pin, so it shows the inverted register value. The work files are kept in a
folder next to the report. The broken inputs above are scratch copies of the
ECO's netlist and of the expected list outside the checkout. The fallback to
the result of the SAT pass, which is taken when the BDD pass fails or runs out
of time, has not run, because no input has made the BDD pass fail.

What was not run
~~~~~~~~~~~~~~~~

Earlier the script judged the latest late arrival against the
earliest early one, both derated, and added the source latency of the port
and the switch to arrivals that already held it, so its figures were 55 to
64 ps too high at SS. It now judges the late arrivals at one corner without
derate, as tree figures are given, and prints the derated spread beside them
unjudged (runs/tree-skew.rst). On variant p2f with the command's SPEF it then
gives 279.6 ps and 71.5 ps at SS and ends in ``PASS``.
``check_floorplan.tcl`` was not given broken pins, taps, chains or utilization,
and its broken inputs were not run with ``STAGE=global``. ``utilization.tcl``
prints no ``PASS`` line, because it has no limit of its own. The utilization
target is judged by ``check_floorplan.tcl``.
``check_clock_wires.tcl`` compares neither mask colors nor the special flag
of a net, so
a clock net left marked special after the ECO's routing, with its wire
unchanged, passes.
