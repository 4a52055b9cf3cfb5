Hand-off views
==============

Adour-PCX is handed to chip integration as one flat block. Its views are
written from the final database of a flow variant (``6_final.odb``) once the
sign-off command has run on that variant, and they reuse the parasitics that
the command extracted from it. Every view is written by a tool of the flow
itself, and each one is then read back as an integrator would read it.

You write them with:

::

    make views

which runs ``scripts/write_views.sh base build/views`` and expects
``build/signoff/adour_pcx_base/parasitics/`` from ``make signoff``. For
release 1.1, ``make views FLOW_VARIANT=compact`` writes the compact variant's
views into ``build/views_compact`` from its own database and parasitics,
under the same names. On the compact build it ended ``write_views: PASS``
in 14 minutes, with every Liberty view and the flat timing in each mode read
back. The script
runs at most two OpenROAD sessions at once (``VIEW_JOBS``), each on one thread
and stopped after 30 minutes (``VIEW_TIMEOUT``), keeps one log per session in
``build/views/logs/`` and prints ``write_views: PASS`` only when every session
and every read-back passed.

Views
-----

=====================================  ===========================================  ==============================
file                                   contents                                     written by
=====================================  ===========================================  ==============================
``adour_pcx.gds``                      the final layout                             the flow's GDS stage (copied)
``adour_pcx.lef``                      abstract: outline, pins on their layers      ``write_abstract_lef
                                       and edges, supply pins, obstructions         -bloat_occupied_layers`` in
                                                                                    write_views_layout.tcl
``adour_pcx.v``                        netlist without taps, fillers and decaps     ``write_verilog`` in
                                                                                    write_views_layout.tcl
``adour_pcx_SS.spef``, ``_TT``,        parasitics of each corner                    the sign-off command's
``_FF``                                                                             extraction (copied)
``adour_pcx_fast.sdc``, ``_slow``,     constraints of each mode, with the port      ``write_sdc`` in
``_shift``                             budgets resolved to a reference register     write_views_timing.tcl
``adour_pcx_MODE_CORNER.lib``          timing model of each functional mode         ``write_timing_model`` in
                                       (fast, slow) at each corner (SS, TT, FF)     write_views_timing.tcl
=====================================  ===========================================  ==============================

The queue macros are the platform's abstract register file
(``fakeregfile_32x46``). The GDS holds them as empty cells, and their timing
comes from a typical view alone, so every figure in the Liberty views that
involves a macro path is an estimate.

Corners and libraries
---------------------

Each corner reads the kit's NLDM set of that corner in all three threshold
voltages (LVT, RVT and SLVT), from ``$FLOW_HOME/platforms/asap7/lib/NLDM``.
The groups AO, OA and SIMPLE are revision 211120, INVBUF 220122 and SEQ
220123. The queue macro's ``fakeregfile_32x46.lib`` is its only view and is
read at every corner.

======  ===============  ===============  =====================================
corner  kit set          Liberty PVT      note
======  ===============  ===============  =====================================
SS      WC (slow)        0.63 V, 100 C    the specification's sign-off corner
TT      TC (typical)     0.70 V, 25 C
FF      BC (fast)        0.77 V, 0 C      the RVT SIMPLE file of revision 211120
                                          is a link to revision 250407
======  ===============  ===============  =====================================

The kit has one set of extraction rules, so the three SPEF files hold the same
parasitics.

Constraints
-----------

Each SDC view is written by the timer after it has read
``constraints/adour_pcx.sdc`` (release 1.4: then ``constraints/r14_exit_latch.sdc``,
the exit latches' loop cuts, as its sign-off modes read them; the Makefile
passes the list as ``VIEWS_SDC``) with ``SIGNOFF_MODE`` set to the mode, on the
final database with the extracted parasitics and with all three corners
loaded. The constraints count the host, PHY and ring budgets from the register
nearest the mean clock arrival, so the written file gives each port delay a
``-reference_pin`` on that register, chosen across the three corners. The
written files source no other file, need no variable and name only ports and
leaf pins of the flat netlist. Use them with the netlist and a SPEF for flat
timing of the block. A parent that uses the Liberty views does not read them.

Liberty views
-------------

Each Liberty view is written in an OpenROAD session of its own, with only its
corner's libraries and parasitics loaded. With several corners in one session
the timer gives the fast view the slow corner's clock-to-output, which hides
hold misses in the parent. The session reads the mode's SDC view and changes it
as follows before ``write_timing_model`` runs:

* ``clk_core`` and ``clk_core_out`` lose their generated clocks, and every
  constraint on ``clk_core`` moves to the mode's source clock (``clk_a`` in
  FAST, ``clk_b`` in SLOW). The model can only time a port against a clock
  port, and the source clock still passes the switch and the tree, so its
  latency is inside every arc.
* The port drivers are removed, because ``write_timing_model`` adds the clock
  port's driving cell to every arc.
* Port delays and clock uncertainty are removed, since the parent sets its own.
* The on-chip variation derates stay (5% on cells and nets, 10% on the queue
  macro). Do not derate the block's arcs again in the parent.

Two edits are then made to the written file. ``write_timing_model`` gives
``clk_core_out`` clock-to-output arcs, which a parent would time as data, so the
rise of the rising-edge arc and the fall of the falling-edge arc are joined
into one positive unate combinational arc from the source clock. The parent's
timer then carries the source clock through the block to the adapter and PHY
tiles. The model also lists VDD and VSS as plain inputs, and they become
supply pins with a ``voltage_map`` at the library's nominal voltage.

=========================================  ======================================
pin                                        arcs
=========================================  ======================================
``clk_a``, ``clk_b``, ``clk_ring``         minimum and maximum clock tree path
                                           (the idle source clock reaches only
                                           the switch's handshake flops)
``host<i>_valid``, ``host<i>_data``,       setup and hold against the source clock
``phy<c>_ready``
``host<i>_ready``, ``phy<c>_cmd``          clock to output from the source clock
``ring_in``, ``ring_shift``,               setup and hold against ``clk_ring``
``ring_update``
``ring_out``                               clock to output from ``clk_ring``
``clk_core_out``                           combinational from the source clock
``core_rst_n``, ``ring_rst_n``             setup only, against the clocks of
                                           their synchronizers
``scan_*``, ``clk_scan``                   none, because FAST and SLOW hold
                                           ``scan_en`` and ``scan_mode`` low
=========================================  ======================================

Shift mode has no Liberty view. Scan is timed on the flat netlist with
``adour_pcx_shift.sdc``.

Read-back
---------

``scripts/read_views.tcl`` reads the views into OpenROAD as a parent would.
With ``CHECK=block`` it reads the kit's technology LEF, the abstract and one
Liberty view, and it fails when:

* the abstract has no block ``adour_pcx``, a signal pin has no shape on the
  outline, VDD or VSS is missing, or a layer from M1 to M7 has no obstruction
* a pin of the abstract is missing from the Liberty view or the other way
  round, or the two give it different directions
* an arc of the table above is missing, except those of the resets
* the stand-in top does not link, or one of its eight checks has no path

The stand-in top is written from the Liberty pins at run time. It instantiates
the block and puts a kit flop on four port bits: one that launches
``host0_data[0]`` and one that captures ``phy0_cmd[0]``, both clocked from
``clk_core_out`` as the tiles are, and two on ``clk_ring`` at ``ring_in`` and
``ring_out``. Only the source clock and ``clk_ring`` are defined at its ports,
so the flops on ``clk_core_out`` are clocked only if the combinational arc
carries the clock. Setup and hold are timed at each of the four bits.

With ``CHECK=flat`` it links the netlist with the kit's libraries of one
corner, reads that corner's SPEF and one mode's SDC view, counts the drivers
without parasitics and reports the worst setup and hold paths. It fails when
either path is missing, and it does not judge the slack. ``write_views.sh`` runs it three times (fast at SS,
slow at TT, shift at FF), so that every SDC and SPEF view is read once.

``write_views.sh`` also reads the GDS with KLayout's Python module
(``$PYTHON_EXE``). It fails unless ``adour_pcx`` is the only top cell, the
outline equals the abstract's and ``fakeregfile_32x46`` is the only empty
cell.

Results
-------

The figures below come from one run of ``make views`` on the token-switch
build (runs/token-build.rst), the build that the README signs off. It wrote
and read back every view in about 17 minutes and ended with
``write_views: PASS``.

The GDS holds the top cell ``adour_pcx`` of 208.116 x 131.760 um and 210
cells, of which only ``fakeregfile_32x46`` is empty. The abstract has the same
outline, 1,359 signal pins (47 on the west edge on M4, 528 on the north edge
and 784 on the south edge on M5), VDD and VSS on M8 and M9, and obstructions
over the whole outline on M1 to M9 and the threshold-voltage layers. Every
Liberty view has the same 1,359 pins and all 1,859 arcs that the read-back
expects.

Figures of the Liberty views in the stand-in top, in ps. ``clk_core_out`` is
the rising arrival at the block's pin in the stand-in's path report. The
slacks are those of the stand-in top, with no wire and a kit flop right at
each port, so they show that the arcs time and nothing about a real parent.
The ring input's hold at FF is negative there, because the stand-in's flop
launches with no wire against the block's hold arc; the sign-off command
times the same port with its budget and passes it.

=========  ================  ==============  ==============  ==========
view       ``clk_core_out``  host input      PHY output      ring input
           arrival           setup / hold    setup / hold    hold
=========  ================  ==============  ==============  ==========
fast, SS   73.2              811.8 / 264.4   545.2 / 671.3   34.2
fast, TT   52.6              970.0 / 161.5   719.4 / 511.6   0.1
fast, FF   41.1              1060.6 / 98.7   805.7 / 417.7   -21.1
slow, SS   72.7              1438.4 / 264.4  1171.2 / 671.3  34.2
slow, TT   52.5              1596.5 / 161.5  1345.4 / 511.6  0.1
slow, FF   41.3              1687.0 / 98.7   1431.7 / 417.7  -21.1
=========  ================  ==============  ==============  ==========

The flat read-back linked 81,615 cells and 1,359 ports in each mode and found
137 drivers without parasitics in each SPEF, all without a load. They were
counted, not judged.

=====  ======  ======  ======================================  ====================================
mode   SDC     SPEF    worst setup                             worst hold
=====  ======  ======  ======================================  ====================================
fast   fast    SS      +29.0 ps, ``host6_data[14]`` into the   +29.9 ps, a scheduler record flop's
                       ingress of host 6                       SI in channel 12
slow   slow    TT      +102.9 ps, the clock select into the    +14.6 ps, the same scheduler path
                       switch's synchronizer
shift  shift   FF      +188.6 ps, in the clock switch          +6.5 ps, along the ring chain
=====  ======  ======  ======================================  ====================================

The sign-off command read the same setup slacks (+29.0 ps in FAST at SS,
+102.9 ps in SLOW at TT and +188.6 ps in shift at FF) and +4.3 ps of hold in
shift at FF. Its hold figure is the worst over every path and reference
register, which the flat read-back's one-path report need not reach.

The figures of the earlier views, written from variant p2f, which was not
signed off, are superseded by these.

The read-back was seen to fail on bad inputs, on the views of variant p2f. A copy of the fast SS view
without the pin ``host3_valid`` gave
``read_views: FAIL abstract pin host3_valid is missing from the Liberty view``,
and a copy of the abstract whose ``clk_a`` shape was moved 1 um inside the
outline gave ``read_views: FAIL pin clk_a has no shape on the outline``. Both
sessions ended with exit code 1. The GDS read-back, given an abstract width of
200 um, printed ``write_views: FAIL GDS outline`` and ended with exit code 1,
and the flat read-back of constraints that define no clock printed
``read_views: FAIL no max path in mode fast``.

A second fast SS view, written from constraints that chose other reference
registers, was equal to this one except for its comment line, because the
model drops the port delays.

Not done
--------

* The Liberty views carry no power, no pulse-width checks and no slew or
  capacitance limits on the pins, since ``write_timing_model`` writes none.
  Setup and hold are single values that do not follow the input slew.
* The abstract has no antenna data, and its clock pins are marked as signal
  pins.
* The parent can name the forwarded clock with a generated clock on the
  block's ``clk_core_out`` pin. Only the propagated source clock was tried in
  the stand-in top.
* The model's longest clock tree path (269 ps rise and 310 ps fall in FAST at
  SS) is not the specification's insertion figure, which
  ``scripts/clock_insertion.tcl`` measures from the source port to every flop
  and macro clock pin. The two were not compared.
* The three SPEF files are the same extraction, because the kit has one set of
  rules.
* No chip-level flow has read the views. The stand-in top is the only parent,
  and the flat read-back times each SDC view at one corner only.
