Spare modules
=============

Release 1.3 adds one spare module of 19 cells to each tile of a grid over
ECO 1's final database of each outline, 40 modules on the base outline and 35
on the compact one (doc/plan.rst, section Spare modules). The stage is
``make spares-layout`` and ``make spares-gds``, run on this machine with the
tie nets' routes on 8 threads for the first route and 4 for later rounds.
Figures that involve the queue macros rest on their abstract views and are
estimates.

Sites
-----

The plan's first rule took runs of fill of exactly a cell's width with no
held M1, V1 or M2 shape over them. A count on the base outline's start
database (ECO 1's final database) found such a run of the flop's width (25
sites) in only 12 of the 40 tiles, and no pair of XOR-sized runs (12 sites) in
tiles 1_3 and 2_3. The runs below led to the rule that the stage now uses.

================  ==================================  ===========  ===========  ================================
run               site rule                           router left  area check   outcome
================  ==================================  ===========  ===========  ================================
spares-base-1     exact runs, one free M2 track over  19           182 on the   round 1 ran out of memory: its
                  each tied pin, south band left out               tie nets     pin access peaked at 40 GB at
                                                                                8 threads beside the stage's
                                                                                16 GB
spares-base-2     exact runs, fewest taken tracks     4            113 (45      stopped: the shorts lay on the
                  first, command registers left out                shorts)      flops' and XOR gates' own M2
spares-compact-1  the same                            2            117          stopped for the same reason
spares-base-3     any site, held shapes kept 18 nm    0            27, 18, 12   stopped: the same markers at the
                  from the cell's own M1, V1 and M2,               in rounds    same places each round, at the
                  each route in its own session                    0 to 2       ends of the cells' own M2 lines
spares-compact-2  the same                            2            38, 19       stopped with it
spares-base-4     36 nm clear of own M2 line ends,    0            18, 10, 4    stopped: two markers in the same
                  1 um round the port cells and                    in rounds    places in rounds 1 and 2, one of
                  their registers                                  0 to 2       them on the tie net alone
spares-compact-3  the same                            0            25, 8        stopped with it
================  ==================================  ===========  ===========  ================================

In spares-base-1, 262 of the 275 markers that named a spare net or cell lay
over a spare cell. The three examined there were tie-net vias on held M2
wires over the spare cell, where the router's pin access had put its access
point without regard to held wires. Rating a place by the M2 tracks that held
wires take over its tied pins left 12 flops with one to seven taken tracks in
spares-base-2, and 63 of that run's markers lay over those flops. Another 40
lay over XOR2x1 and XNOR2x1 cells that had no taken track, and markers such as
``Short net:_004419_ inst:spare_0_2_SDFHx1_0`` named the cell itself. The
cells' views explain it: SDFHx1 draws three M2 lines inside the cell
(``RECT 0.016 0.144 0.9 0.162`` among them) and XOR2x1 and XNOR2x1 one each,
so a held M2 wire over them is a short that rerouting cannot remove.

With the cell's own shapes kept clear, no exact run of the flop's width was
left in tile 0_2, so a cell may now take any site of a stretch of fill at
least as wide as itself, with new fill and decap cells in what is left. The
markers of spares-base-3 were end-of-line and corner markers on M2, and
rounds 1 and 2 left the same ones at the same coordinates. The one of tile
0_1 lay at 0.58 um into XOR2x1 ``spare_0_1_XOR2x1_0``, where the cell's own M2
line ``RECT 0.121 0.072 0.581 0.09`` ends 20 to 30 nm from a held line end on
the same track, under the kit's 31 nm end-to-end rule. The clearance along an
M2 track is now one pitch (36 nm). With it, the compact outline's flop found
no place within 12 um of tile 0_1 while the 2 um margin round the 1,388
registers near its port cells stood, so that margin is now 1 um.

In spares-base-4 the markers left by round 2 were an end-of-line keep-out on
``spare_1_4_tie`` alone at the west edge of ``spare_1_4_OR2x2_0``, which got
no obstruction because no held net shared it, and a corner spacing marker
between ``spare_3_1_tie`` and a held net at the flop of tile 3_1, in the same
place since spares-base-3 in spite of its obstruction. Both lie at a spare's
pin access, which no reroute changes. The stage now moves such a spare: a
marker that a round leaves in the same place moves the spare nearest to it to
its next best place, at least 0.5 um from where it was, the tie nets get new
guides, and every tie net is routed again around all obstructions so far, in
at most ten rounds.

The next runs, spares-base-5 and spares-compact-4, use that rule. In the base
run the check after round 1 found 10 markers, moved ``spare_1_4_OR2x2_0`` from
(104.976, 31.860) to (104.382, 31.590) and ``spare_3_1_SDFHx1_0`` from
(44.334, 90.990) to (46.872, 92.610), and after the full reroute of round 2
found 6: end-of-line keep-outs at ``spare_1_7_tie`` and at another cell of
``spare_3_1_tie``, both seen in earlier runs. The compact run moved three
spares after its round 1 (``spare_0_1_XOR2x1_0``, ``spare_2_4_XOR2x1_0``,
``spare_4_3_OAI21x1_0``). Both runs were still in their rounds when this
record was written, so no spares database, sign-off run, own check or view
exists yet.
