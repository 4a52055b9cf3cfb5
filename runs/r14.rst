Release 1.4 layout
==================

Release 1.4 is ECO 2's patched copy (design plan, section ECO 2) laid out from
synthesis with ``LAYOUT=r14``, in folders ``r14_base`` and ``r14_compact``,
12 threads. Timing figures from the flow are in its mode (FAST with scan_mode
and scan_en free, the tiles' tolerance on the host and PHY windows) with both
corners in one session. Figures that involve the queue macros rest on their
abstract views and are estimates.

Base outline
------------

``make gds FLOW_VARIANT=base LAYOUT=r14``:

- Synthesis: 77,970 cells (``reports/.../r14_base/synth_stat.txt``), against
  77,827 for ECO 2's netlist on release 1.2 and 77,790 for release 1.0.
- Clock tree stage: the timing repair found 1,778 hold endpoints and inserted
  one buffer. It stayed on one endpoint, host0_data[14] into
  ``g_ingress[0].u_ingress.skid_entry[1]``, at -15.9 ps for 2,280 passes
  (RSZ-0064). A scratch session on the global-route database with placement
  parasitics repaired that endpoint and the four others left with six buffers,
  so the stop is the repair's, not the path's.
- Global route: no overflow, 24.12% of the tracks. The repair stayed on the
  same endpoint (-21.3 ps) and inserted one buffer.
- Detailed route: 37,599 violations after the first pass, 0 at the end, 47
  minutes, 32.8 GB.
- Sign-off ECO (``flow/r14_eco_signoff.tcl``), flow mode with the routed
  wires' parasitics: before repair setup -6.19 ps and hold -17.62 ps, after it
  +0.37 ps and +6.00 ps. It added 18 cells (9 repair buffers in 5 nets, 7
  hold buffers and the two source-clock buffers) and removed 20 wires.
- ECO check: no slew or capacitance violation at SS or FF.

Sign-off ECO routing
~~~~~~~~~~~~~~~~~~~~

On a rebuild of release 1.0 with the installed OpenROAD (runs/eco2.rst,
section Rebuild), ``flow/eco_signoff.tcl`` stopped with 13 routing violations
after three more routes: 12 spacing violations between the supply rails and
``clk_core``, ``clknet_0_clk_core``, ``clk_ring``, ``clknet_0_clk_ring`` and
``clk_a``, and a VDD short with ``net1162`` on M3. Two scratch sessions on that
rebuild's routed database showed where they come from:

- the router's DRC on ten windows of 4 um around the violations found none
  in the routed database, and none after the ECO's power grid was built
  again from ``flow/pdn.tcl``;
- the ECO removed the wires of 39 nets (``clk_a``, ``clk_b``, the new
  buffers' nets, port and repair nets), and none of the four double-spaced
  nets was among them.

So the router moved wires of nets that the ECO had not touched. Three ways to
hold wires during the r14 ECO's routes were run on the base outline:

1. Every other wire held (ECO 1's ``route_with_others_held``): the first route
   left three shorts on M2 (``net7170``/``net12442``,
   ``_053888_``/``net12438``, ``net8116``/``net12449``), each between a new
   cell's net and a held wire over that cell. The next route, with the two
   nets freed, stopped with DRT-0218 on the held net's restored guides.
2. Every clock net held (1,708 nets): the router found no access point at
   ``g_channel[0].u_channel.u_scheduler.g_entry[3].slot_q[0]/SE`` (DRT-1231),
   and the held nets stayed special after the error. The run was stopped.
3. Only the four double-spaced nets held, and their wires given back after a
   router error: the same DRT-1231 came first, the ECO script freed the pin
   (103 wires around 53 cells), and the next route ended with 0 violations
   (499, 34, 25, 0). The held nets took their wires back unchanged.

The third is the stage's script.
