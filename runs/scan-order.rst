Scan order by clock group
=========================

The scan stitch (``flow/scan_stitch.tcl``) now orders the chains by the clock
tree that ``flow/cts_pre.tcl`` will build, so that neighbours in a chain share
a leaf driver. The earlier stitch split the core flops into 16 columns by x
and ran a serpentine of 2.16 um bands through each column. Variant sc1 ran the
working tree from synthesis through the clock tree and its hold repair, with
``NUM_CORES=3``. Hold figures come from ``scripts/open_timing.tcl`` in the flow
mode at the fast corner, with propagated clocks on the tree before repair
(``4_1_tree.odb``). Figures that involve the queue macros rest on their
abstract views and are estimates.

Cause
-----

The hold repair at the clock tree of variant p2 reported::

    [INFO RSZ-0046] Found 12050 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13736 hold buffers.

In ``4_cts.odb`` of p2, 10,472 of these buffers drive an SI pin, each the last
of a series in front of one SI pin, and 11,190 stand in such series. On the
tree before repair, 10,469 of the 14,307 links from a flop's QN to the next
flop's SI had less than the flow's hold margin of 20 ps
(``HOLD_SLACK_MARGIN``), which matches the repaired pins almost one for one.

The slack of a link is split into a data term and a skew term. The data term
is the delay from the launch flop's clock pin to SI, less the SI hold time and
the 8 ps hold uncertainty. The skew term is the capture clock's late arrival,
less clock reconvergence pessimism, minus the launch clock's early arrival.
On p2's tree:

=========================  =========  =========  =========
link figure (ps)           5%         median     95%
=========================  =========  =========  =========
slack                      0.6        15.7       33.2
data term                  15.3       17.3       34.5
skew term                  -3.4       2.8        19.2
=========================  =========  =========  =========

=================  =====================  =============================
margin             links below, as built  links below with zero skew
=================  =====================  =============================
0 ps               643                    0
10 ps              2,662                  0
15 ps              6,407                  237
20 ps              10,469                 9,318
=================  =====================  =============================

An SDFHx1 shifting into its neighbour gives a data term of 15 to 20 ps at the
fast corner, just under the margin. Even with zero skew 9,318 links would need
a buffer, so the order alone can remove at most 1,151 of the SI repairs (11%).
The skew decides how deep the rest fall below the margin. It depends on where
the two flops hang on the tree:

=============================  ======  ===================  ================
neighbours                     links   skew, median / 95%   below 20 ps
=============================  ======  ===================  ================
same leaf driver (gate)        5,438   0.2 / 0.6 ps         3,177
same leaf buffer               4,565   3.5 / 17.0 ps        3,754
different leaf buffers         4,304   9.2 / 27.1 ps        3,538
=============================  ======  ===================  ================

Change
------

The stitch predicts the leaf drivers from the placement. A clock gate of up
to 16 flops is one group, and a larger gate is cut by the same bisection that
``cts_pre.tcl`` uses to clone it. Free flops, and the ring clock's flops, are
cut into groups of up to 16 within 24 um, as ``cts_pre.tcl`` hangs the free
flops on cluster buffers. Groups are ordered along a Hilbert curve by their
centre, and within a group the chain goes to the nearest flop left. The whole
core order is then cut into 16 chains of equal length, so neighbours sit on
different drivers only at group boundaries. The ring chain is ordered the same
way. The chain report, the lengths (875 or 876, and 310)
and the scan_mode gate at each end of a chain stay as they were, except for
where the gates are placed.

The first run of sc1 still placed the scan_mode gates at the chain ends, which
lie all over the die with either order, and the repair before detailed
placement stopped on the scan_mode net, where the base variant had passed::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clock_switch.u_gate_scan/ENA' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_mode

The gates now stand beside their scan_in and scan_out pins on the west edge,
which keeps the scan_mode net within 33 um of that edge (its other loads are
the switch's test gate and three logic cells). The long wires move to
the chain side, between each gate and its chain end, and the repair before
detailed placement buffered them: 43 buffers in 16 nets, where the base
variant had 5 in 4.

Results
-------

The same tree with only the chain order changed gives the cleanest
comparison. Each order was computed on the global placement of its variant
and wired into that variant's tree before repair. The p2 tree still has the
earlier grouping of gates and free flops, which the stitch does not predict.

=====  ===============  ===========  =======  =============  ========
tree   order            below 20 ps  below 0  deficit to 20  SI wire
=====  ===============  ===========  =======  =============  ========
p2     columns (built)  10,469       643      85.9 ns        21.7 mm
p2     clock groups     9,645        150      42.2 ns        35.2 mm
sc1    columns          10,971       217      76.8 ns        23.8 mm
sc1    clock groups     9,789        34       40.1 ns        33.5 mm
       (built)
sc1    built drivers    9,425        4        33.6 ns        35.3 mm
=====  ===============  ===========  =======  =============  ========

On the sc1 tree, 12,138 of the 14,307 links join flops on one leaf driver,
against 5,287 with the columns, and the skew term falls to 0.2 ps median and
6.9 ps at the 95th percentile. With zero skew 9,044 links would still be below
20 ps there. The last row orders the flops by the leaf drivers of the built
tree instead of the predicted ones. A stitch after the tree could therefore
remove about 360 more SI repairs, but it would have to run inside
``cts_post.tcl``, and it was not made.

The hold repair at the tree of sc1 reported::

    [INFO RSZ-0046] Found 11369 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12388 hold buffers.

==================================  ==============  ==============
figure                              p2              sc1
==================================  ==============  ==============
hold buffers at the tree            13,736          12,388
of them driving an SI pin           10,472          9,798
in series before SI pins            11,190          10,169
driving a D pin                     320             288
driving the queue macros            840             687
SI links below 20 ps before repair  10,469          9,789
synthesis                           5 min 15 s      7 min 16 s
global placement with the stitch    7 min 49 s      10 min 53 s
clock tree and repair               34 min 7 s      52 min 39 s
==================================  ==============  ==============

p2 was built from the committed scripts of its day, and sc1 from a working
tree with newer constraints, a denser power grid and a reworked
``cts_pre.tcl`` (every gate of more than 16 flops cloned, free flops on
cluster buffers, 1,526 leaf drivers against 1,121 gate proxies and 2,109
directly clocked flops in p2). The two variants therefore differ in more than
the scan order, and the D and macro counts moved with the tree. The run times
were taken with the machine shared (load 10 to 14) and do not measure the
stitch. On one tree the SI links below 20 ps have matched the repaired SI pins
to within 10 in both variants (10,469 against 10,472, and 9,789 against
9,798), so the columns order on the sc1 tree would have needed about 10,970
SI repairs, some 1,180 more than the clock group order (11%).

Scan shift run
--------------

The scan shift run (``tests/scan/run.sh``) was run on the placed netlist of
sc1 (``3_place.odb``), with the chain report of sc1 and the simulation files
under ``build/scan_order``. It passed in 924 s of simulation::

    scan: chain  0 length 875 (report 875), output inverted
    scan: chain 16 length 310 (report 310), output     true
    scan: response shifted out, 0 unknown bits
    scan: PASS

Every chain shifted its length from the report, and the capture cycle left no
unknown response bit. ``scripts/check_floorplan.tcl`` passed on the global
placement and on the placed design of sc1, with 14,324 flops in 17 chains.

What was not checked
--------------------

* No flow run of the columns order with the working tree was made, because
  the machine was not idle. The comparison on one tree covers the SI links
  before repair, not the repair's own count.
* Global route, detailed route and sign-off were not run for sc1, so the
  hold buffers that global route adds (3,015 in p2), the routed length of the
  SI wires (33.5 mm against 23.8 mm between flop locations on the sc1 tree)
  and the slew of the scan_mode net at sign-off (0.779 ns over 40 pins in
  p2f) are unchecked.
* The scan shift run used the placed netlist, before the tree and its hold
  buffers. The repaired netlist (``4_cts.odb``) was not simulated.
* Shift mode timing was not run. The SI links were timed in the flow mode,
  which is where the repair sees them.
* The stitch predicts the leaf drivers from global placement. It counted 1,429
  links between groups, while the built tree has 2,169 links between leaf
  drivers. ``cts_pre.tcl`` cuts the same way on the detailed placement, and
  the difference was not traced further.
* The remaining SI repairs come from the margin, not the skew. At zero skew
  9,044 links of sc1 stay below 20 ps, and 52 below 15 ps. The margin was
  left as it is.
* During the run ``cts_pre.tcl`` changed again in the working tree (after the
  tree stage had read it), so a rebuild of sc1 from the current tree would
  differ. That version also cuts clock gates into groups within 24 um, which
  the stitch does not follow yet (it cuts gates by count only).
