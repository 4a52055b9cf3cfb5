Power grid trials on the routed layout
======================================

The routed variant p2f dropped 8.43% on VDD and 8.62% on VSS in the sign-off
command's ir group, against 3%, with the worst points at the queue macros of
channels 6 and 15. Widening M8 and M9 from 1.6 um every 20 um to 1.8 um every
8 um had taken VDD down from 14.88% (p2e), so the rest of the drop had to lie
lower in the stack or in how the feed current spreads.

Where the drop goes
-------------------

The ir group writes each grid segment's current (ir/VDD.current.csv) and each
pin's voltage (ir/VDD.voltage.csv). scripts/ir_layers.py walks from the worst
pin up to the feed point along the segment that brings the most current and
multiplies each wire segment's current by its resistance (sheet resistance
over strap width, times length). Vias get the rest of the pin's drop. For the
queue macro of channel 6 in p2f (59.0 mV):

=============================  ===========
layer                          drop (mV)
=============================  ===========
M9, from the feed point        20.0
M8                             7.1
M7                             2.7
M6                             11.7
M5                             2.1
M4, the macro's own pins       6.7
vias, M4 to M9                 8.8
=============================  ===========

The I\ :sup:`2`\ R loss by layer over the whole net says the same: M9 3.3 mW,
M6 1.0 mW, M8 0.7 mW, M5 0.7 mW, M4 0.6 mW, M7 0.25 mW, and the M1 and M2 rails
below 0.02 mW each. Each feed point carries about 11 mA into one M9 strap,
which spreads it over M8 crossings 8 um apart. The M6 straps reach M7 only
every 20 um (240 via stacks for each net), and each macro's eleven M4 pin
stripes meet one M5 strap of each net. The rails and the M2 to M5 stacks are
not where the drop is, so the M5 pitch matters mostly at the macros.

Trials
------

Each trial rebuilt the grid of p2f's routed database from a changed
flow/pdn.tcl, generated its feed points again with scripts/power_sources.tcl
(one bump per rail on a 40 um grid) and ran
``signoff run ... --only ir`` with its own output folder. Signal wires were
left in place, which the ir group does not look at, so the trials say nothing
about routing or DRC on the new grid.

=====  ===========================================================  =========  =========
grid   straps                                                       VDD        VSS
=====  ===========================================================  =========  =========
p2f    M5 and M6 every 5.4 um, M7 0.544 um every 20 um,              8.43%      8.62%
       M8 and M9 1.8 um every 8 um
g2r    M5 every 2.7 um, M7 every 5.4 um, M8 and M9 as p2f            5.09%      4.42%
g1r    M5 every 2.7 um, M7 every 5.4 um, M8 and M9 1.5 um            2.65%      2.98%
       every 5 um
g3r    g1r, and M5 straps every 1.35 um over each queue macro       2.17%      2.47%
=====  ===========================================================  =========  =========

The g1r worst points are still the queue macros (channels 6, 15 and 9 within
0.6 mV of each other on VSS), so the drop is now spread evenly rather than
set by one feed point. Its loss by layer fell to 0.4 mW on M9 and 0.3 mW or
less on every other layer.

Grid g1 went into flow/pdn.tcl and signoff/adour_pcx.power.toml at commit
1b7a196, and the clean build of commit 2e711c1 uses it. Its margin on VSS is
0.02 points of the supply, on p2f's power of 113 mW (an estimate that rests on
the abstract queue macro views). Grid g3 adds M5 straps of each net every
1.35 um over each macro (macro grid), which take the macro current off its
0.096 um M4 pin stripes sooner, and gives half a point more margin on both
rails. It went into flow/pdn.tcl after that build started, so no layout has
been placed and routed with it yet. M5 at 2.7 um takes about 9% of M5 and M7
at 5.4 um about 20% of M7; the clean build's global route shows what that
costs the signal routing.

Not checked in these trials: routing and DRC with the new straps, and the
drop on a layout placed and routed with them.
