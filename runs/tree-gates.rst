Clock gates on the register tree
================================

The second trial tree (tree-window8.rst) missed insertion and skew because the
tree builder puts the 881 clock gates on a tree of their own, as it does with
macros, and balances that tree against the register tree with delay buffers.
These runs built the tree alone (``PCX_TREE_ONLY=1``) in flow variants e4 to
e16, four threads each, and measured it with ``scripts/clock_insertion.tcl``
in mode fast, one corner a session. Figures with the queue macros rest on
their abstract views and are estimates.

Cause
-----

The builder's log shows the split::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 881 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2109 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 50.0 um.

The 881 gates got 241 buffers of their own, the registers 314, and the latency
balancing between the two added delay buffers and 249 dummy loads. A path
through the tree also showed the merge gate as OR3x1, although the netlist has
OR3x4: the floorplan's timing repair, which sees ideal clocks, had sized it
down, and it drove the root with a 294 ps slew.

Fixes tried
-----------

All runs except e4 take each gate off the tree before the build and put a
proxy flop at its position, so that the builder clusters it with the
registers around it. After the build the gate takes the net named in the
table. The first four runs used the earlier placement with the gates and the
merge gate swapped in the database, the rest the placement of the current
RTL (ICGx4 in SLVT, the switch cells kept through the floorplan).

=====  ==========================================  ==================  ==================
run    gate position after the build               SS insertion/skew   FF insertion/skew
=====  ==========================================  ==================  ==================
e4     input net of the leaf buffer of the         677 / 294 ps        413 / 207 ps
       nearest free flop, no proxies
e6     proxy's leaf net                            436 / 170 ps        280 / 118 ps
e8     gates of more than 16 flops one level up    422 / 156 ps        273 / 111 ps
e7     as e8, BUFx24 root and BUFx16f added        411 / 147 ps        273 / 104 ps
e9     every gate one level up, large gates with   461 / 193 ps        326 / 154 ps
       trees of their own
e11    large gates with trees of their own         426 / 157 ps        287 / 115 ps
e13    as e11, leaf clusters of 24 in 60 um        428 / 160 ps        289 / 118 ps
e14    no proxies, ``-balance_levels``             558 / 139 ps        367 / 95 ps
e12    as e7 on the current placement              402 / 139 ps        277 / 110 ps
e15    large gates cloned to 16 flops, every gate  452 / 181 ps        334 / 160 ps
       one level up
e16    large gates cloned to 16 flops, every gate  384 / 118 ps        262 / 89 ps
       on its proxy's leaf net
=====  ==========================================  ==================  ==================

Network latencies at SS by group (source latency of about 64 ps not included)
show where the remaining spread lies:

==============================  ===============  ===============
group                           e12              e16
==============================  ===============  ===============
free flops on leaf buffers      245 to 279 ps    249 to 286 ps
gates of up to 16 flops         274 to 312 ps    278 to 320 ps
ingress buffers (62 flops)      285 to 338 ps    285 to 313 ps
crossbar lanes (46 flops)       270 to 339 ps    283 to 312 ps
macro clock pins                275 to 296 ps    282 to 310 ps
==============================  ===============  ===============

Moving gates one level up (e9, e15) failed because the leaf buffers' input
nets are few and large: in e15 the 16 such nets of clk_core each took 46 to 117
gates behind a BUFx24 that could not be sized up. A gate on a leaf net adds
its own delay, about 30 ps at SS, which is now the main part of the skew. The
skew figures take the latest late arrival against the earliest early arrival,
so they include the 5% OCV derate on both sides.

Result
------

The first full pass (route-window8.rst) was started with the e12 tree, and the
second with the e16 tree. Both still miss 350 ps and 80 ps at SS. The gated
flops would need the gate to replace a leaf buffer rather than follow one,
which the tree builder cannot be told, and the 64 ps of the clock port and
switch leave about 286 ps for the tree.
