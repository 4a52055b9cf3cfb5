Adour-PCX design plan
=====================

Adour-PCX is the pseudo-channel interleaving crossbar of an HBM4-class base die.
It takes memory requests from eight host ports of the die-to-die adapter, spreads
them over sixteen pseudo-channels with a programmable XOR hash, queues each
channel's requests in a 32x46 register-file macro, and issues them to the PHY
sequencer through one 48-bit command port per channel. A scheduler per channel
issues the oldest request whose bank is free, and a read never passes an older
write to the same 64-byte line. Four instances on the base die serve the 64
pseudo-channels of a stack.

The block is implemented flat in ASAP7 at 800 MHz (SS, 0.63 V, 100 C). This plan
is the specification. The ports, data words, registers and ordering rules that
you see from outside are in the interface specification (doc/interface.rst),
which this plan does not repeat.

Targets
-------

========================================  ==========================================
item                                      target
========================================  ==========================================
core clock                                800 MHz (FAST, clk_a), 533 MHz (SLOW, clk_b)
setup                                     SS with 5% OCV, 38 ps (FAST), 56 ps (SLOW)
hold                                      SS and FF, 8 ps uncertainty
throughput                                8 requests a cycle, 6.4 G requests/s in FAST
idle latency, host port to PHY port       at most 8 cycles (7 by design)
clock insertion from a source port        at most 350 ps in FAST and SLOW
skew within clk_core                      at most 80 ps
clock switch                              at most 6 clk_b cycles
SLVT share                                at most 32% of cells
static IR drop                            at most 3% per rail, this block's share
size                                      about 48,000 cells plus 16 macros as placed
========================================  ==========================================

Address mapping
---------------

The host request carries a 42-bit line address A (one line is 64 bytes). Its
fields are fixed as follows.

==========  ==========  ===================================
field       bits of A   use
==========  ==========  ===================================
channel     A[3:0]      base of the pseudo-channel number
bank        A[7:4]      base of the bank number
column      A[12:8]     column of the line
row         A[27:13]    row of the line
upper       A[41:28]    enters only the hash
==========  ==========  ===================================

The hash input H is A[41:8], 34 bits, which holds every address bit outside the
two base fields. Channel bit k (k = 0..3) is A[k] XOR the parity of
(H AND channel_mask_k). Bank bit k is A[4+k] XOR the parity of (H AND bank_mask_k).
Because H itself is kept in row, column and upper, every mask setting maps
addresses one-to-one. All masks at zero give the identity mapping.

Two requests are to the same line when they reach the same channel, bank, row
and column. The upper bits are not carried beyond the hash. Because two requests
to one line always share a bank, the scheduler keeps order by bank and needs no
line compare (section Scheduler).

Pipeline
--------

Edges are counted from T0, the core clock edge at which a host transfer happens.

======  ===================================================================
edge    register written
======  ===================================================================
T0      ingress buffer, already hashed (channel one-hot and queue entry)
T1      arbitration register of the target channel (grant and payload); the
        ingress buffer pops
T2      delivery register at the top of the channel column
T3      queue macro write at the allocated slot; window insert, or overflow
        push
T4      pick register (slot, bank, write flag, or a refresh)
T5      macro read data; the slot is freed and its credit returned
T6      command register at the south edge; the PHY captures it at T7
======  ===================================================================

Idle latency is counted from the transfer edge at the host port to the PHY's
capture edge, seven cycles against the limit of eight. The spare cycle is kept
for timing and is spent only where a timing report calls for it.

The hash is computed in the host input path. About 600 ps are free there
(1250 ps less 560 ps of input delay, 38 ps of uncertainty and the derates), and
the parity of 34 masked bits needs six levels of XOR.

Ingress
-------

Each host port has a two-entry buffer with a registered ready. Ready for the next
cycle is high when at most one entry will be held after this edge, so a buffer
that pops every cycle keeps ready high and accepts a request every cycle. The
head entry requests the channel that its one-hot field names.

Crossbar
--------

Each channel has a round-robin arbiter over the eight ingress heads that name it.
A grant needs a credit. Each channel's credit counter starts at 32, the number of
macro slots, falls with each grant and rises with each returned credit, so a
granted request always finds a free slot at T3. The pointer moves past the
granted port after each grant. A port's head names one channel, so it is granted
at most once a cycle, and eight requests on distinct channels are all granted in
one cycle. Credits come back from T5 through one register stage on their way to
the north band.

Scheduler
---------

The queue macro holds every entry of the channel, and its read port serves only
issue reads. A free-slot bitmap gives the lowest free slot at T3. A slot becomes
free at T5, the edge at which the macro reads it, and not at the pick. The
earliest rewrite of that slot is then at T6, so the macro never reads and writes
one address on one edge. An assertion in the channel checks this.

The window holds WINDOW entries in flops. Each holds valid, bank, write flag,
macro slot and an age row. Age bit (i, j) is set when entry j is older than
entry i.

Insert
    One entry is inserted per cycle at the lowest position that is invalid in the
    registered valid bits. A position freed by this cycle's pick is used from the
    next cycle on. When the overflow holds entries, the overflow head is inserted
    (a refill) and the arrival is pushed into the overflow. When the overflow is
    empty, the arrival is inserted if a position is free, and pushed into the
    overflow otherwise. The window therefore always holds the oldest entries, and
    a full window with a non-empty overflow keeps WINDOW - 1 or WINDOW entries.
Age rows
    The new entry's age row is the registered valid vector, because every valid
    entry is older. Inserting at position p clears column p of every age row.
Overflow
    A flop FIFO in arrival order whose entries hold slot, bank and write flag
    (10 bits). It has 33 - WINDOW entries, which is enough because a non-empty
    overflow implies at least WINDOW - 1 entries in the window and all entries
    share 32 slots. A refill needs no macro read, so a full window recovers at
    the full issue rate.
Pick
    Entry i is eligible when it is valid and its bank-free flag is set. The
    oldest eligible entry is the one with no eligible entry in its age row. It
    issues when the registered PHY ready is high and no refresh takes the slot.
Order
    Every entry of one bank shares that bank's free flag, so whenever any entry of
    a bank is eligible, the oldest entry of that bank is eligible too and wins the
    age select. The window holds the oldest entries of the channel, so requests to
    one bank issue in arrival order. Two requests to one line share a bank, so no
    request ever passes an older request to its line, reads included. The
    architecture's dependency rows and line hash would never change a pick under
    this rule, and are left out (design review, finding S5).
Bank timers
    Each bank has an 8-bit busy timer. An issue loads it with the read busy time,
    the write busy time or the refresh busy time. It counts down to zero. The
    registered bank-free flag for the next cycle is set when the timer is at most
    two, the bank is not issued to in this cycle, and no refresh is waiting for
    it. Two commands to one bank are therefore at least the busy time apart, and
    a busy time below 2 acts as 2. Release 1.2 raises that least to four ahead
    of the scheduler (section ECO 1).
Refresh
    A 12-bit interval counter per channel counts core cycles. When it expires,
    a refresh is raised for the next bank in round-robin order (0 to 15). From
    that edge the bank takes no new request. A request may still issue to the
    bank at the raising edge itself, because that pick was made before it. The
    refresh issues, ahead of any request, when its bank's timer allows it and the
    registered PHY ready is high. The counter reloads at each raise, so raises
    come exactly one interval apart while nothing holds them. When the counter
    expires while a refresh still waits, it holds until that refresh issues,
    and the next refresh is raised on that same edge, so a late refresh delays
    the next. A new interval applies from the first raise after the edge that
    loads it, and a raise at that edge itself reloads the old interval. After
    the edge that loads a zero no refresh is raised, and one already raised
    still issues. The counter runs on through a zero, which keeps the
    programmed rate. A new interval then raises at the edge after its load if
    the count has run out, and otherwise when the count runs out.

The pick loop closes in one cycle: registered bank-free flags, eligibility,
oldest select and the bank timer load. The refresh hold is folded into the
bank-free flags, and PHY ready gates only the final grant, so neither lengthens
the loop. The compare against the timer is made one cycle early.

Command path
------------

At T4 the pick register holds slot, bank, write flag and refresh. The macro read
address is the picked slot, and the read data appears at T5. At T6 the command
register takes the read data for a request, or the bank alone for a refresh.
`phy<c>_ready` is registered at the pin, so commands already in the pipeline
still appear after it falls. Counting the command launched at the edge where
ready falls and the three after it, at most four commands follow. The PHY must
accept them.

Bank timings are in core clock cycles. Busy times are programmed for the 800 MHz
clock and the refresh interval for the 533 MHz clock, so both are safe in either
mode without reprogramming at a switch.

Clocks
------

================  =========  ===============================================
clock             period     source
================  =========  ===============================================
clk_a             1.250 ns   base-die PLL A, the FAST source
clk_b             1.876 ns   PLL B, asynchronous to clk_a, the SLOW source
clk_core          either     output of the glitch-free switch
clk_ring          10 ns      asynchronous to every other clock
clk_scan          10 ns      tester clock, on the core tree in scan mode
================  =========  ===============================================

The switch is the OR of three clock gates: clk_a gated by `enable_a`, clk_b
gated by `enable_b`, and clk_scan gated by `scan_mode`. The two functional gates
are controlled by a token handshake. Each source domain holds one token flop
and two-flop synchronizers, all of them plain flops without reset that stay out
of the scan chains.

=====================  ======  ===============================================
flops                  clock   input
=====================  ======  ===============================================
`u_select_sync_a`      clk_a   effective select, gives `want_b_a`
`u_token_sync_a`       clk_a   `token_b`, gives `token_b` as seen on clk_a
`u_scan_sync_a`        clk_a   `scan_mode`
`u_reset_sync_a`       clk_a   `core_rst_n` low and `scan_mode` low
`u_reset_ack_a`        clk_a   the output of `u_reset_sync_b`
`token_a`              clk_a   own token
`u_select_sync_b`      clk_b   effective select, gives `want_b_b`
`u_token_sync_b`       clk_b   `token_a`, gives `token_a` as seen on clk_b
`u_reset_sync_b`       clk_b   `core_rst_n` low and `scan_mode` low
`token_b`              clk_b   own token
=====================  ======  ===============================================

The applied clock setting is a core register. The effective select is that
setting ANDed with `core_rst_n` and with the inverse of `scan_mode`, so the
reset port itself forces clk_a and the strap keeps clk_b off, and the select is
never unknown when the gates restart after power-up.

clk_a owns the clock while `token_a` equals `token_b` as seen on clk_a, and clk_b
owns it while `token_b` differs from `token_a` as seen on clk_b. Outside a core
reset, each side changes its own token only while it owns the clock, and only
after its gate enable has fallen. The other side sees the change through its
synchronizer after that, so the two sides never own the clock at the same
time. The clear of `token_a` in a core reset (section Resets) is the only
other change. Each enable
is decoded from its own domain's flops and is latched by the clock gate while
the clock is low, so a glitch in the high phase never reaches the OR.

=====================  =================================  =========================
side                   gate enable                        token at the next edge
=====================  =================================  =========================
clk_a owns             `~want_b_a & ~scan`                toggles if `want_b_a`
clk_a does not own     0                                  held
clk_b owns             `want_b_b & ~reset`                toggles if `~want_b_b`
clk_b does not own     0                                  held
=====================  =================================  =========================

Here `scan` is `scan_mode` through its synchronizer on clk_a, and `reset` the
core reset through its synchronizer on clk_b. clk_b copies the
seen `token_a` into `token_b` while it is not selected, which is a toggle while
it owns and no change otherwise. A side that receives the token while it is not
selected hands it straight back without opening its gate. A switch that has
begun therefore always ends, and a select that changes back inside a switch, as
a core reset does, returns the clock by the same handshake with whole pulses
only.

A switch is started by the core edge that changes the select. The old source
sees the new select two of its periods later, closes its gate at once and
hands over the token at its next edge. The new source sees the token within
two of its periods after its next edge, and its gate passes the edge after
that. With Ta and Tb the two periods, the time from the changing edge to the
first edge of the new source at `clk_core_out` is, in either direction,

::

   t_switch <= 3 Ta + 3 Tb = 3 x 1.250 ns + 3 x 1.876 ns = 9.38 ns

The select is synchronous to the old source. A first synchronizer stage that
goes metastable on the token can only take the later of the two edges around
the token's change, which this bound already counts. On top come the token's
wire, which the constraints bound at 250 ps for every crossing of the switch,
and the flops' clock-to-output and setup times, so a switch takes at most about
9.7 ns, within six clk_b cycles (11.256 ns). The bound also holds for a switch
that starts at the first core edge after a core reset, because the handshake
has settled inside the reset (section Resets). The core registers hold their
state while the clock pauses, so no request is lost or repeated.

The switch cells are SLVT and sit next to the clock pins at the west middle. The
insertion budget is about 40 ps for the port buffer, 80 ps for the switch and
230 ps for the tree, against the limit of 350 ps.

Resets
------

Every reset is synchronized in assertion and release, and no flop has an
asynchronous reset, because the ASAP7 scan flops have none. A two-flop
synchronizer on clk_core turns `core_rst_n` into the core reset. On one core edge
the core reset rises, and from that edge host ready and command valid are low.
Core registers take their reset values at the next edge. Only control registers
have resets; payload registers are loaded before they are read.

A core reset has these effects:

* requests not yet issued are discarded, and credits return to 32;
* every bank timer restarts at 255, the longest busy time that can be
  programmed, because the DRAM behind the PHY was not reset and a bank may
  still be busy;
* the first refresh, for bank 0, is raised at the 130th core edge after the
  edge at which the core reset ends, one default interval;
* the applied settings return to their defaults (clk_a, identity hash, default
  timings), and the ring keeps its contents.

The clock does not stop in reset. The reset port forces the select to clk_a,
and the switch moves the clock there through its handshake, so the tiles that
run on `clk_core_out` see only whole pulses and the core registers receive the
edges that reset them. The same reset settles tokens that power up unknown.
clk_b takes the reset through its own synchronizer, which holds the clk_b gate
closed until the reset ends. Once clk_a has seen that synchronizer's output
high, through a second synchronizer, it clears `token_a` at every edge while
clk_b is unselected, and clk_b copies the cleared token. The clear therefore
never acts while the clk_b gate can open (design review S15). It can undo a
handover that is still on its way, so the return to clk_a can take until the
tokens have settled, and the clk_a gate can close and reopen a few times before
that, always on clk_a edges. With Ta and Tb as above and d the 250 ps crossing
bound, the tokens are settled and the clock runs on clk_a at most

::

   t_settle <= 5 Tb + 6 Ta + 4 d = 17.9 ns

after `core_rst_n` falls. The terms are the reset synchronizer on clk_b (2 Tb),
its acknowledge on clk_a and the clear (3 Ta), the way of the cleared token to
clk_b and its copy (3 Tb), and the way back and the clk_a gate (3 Ta).

`core_rst_n` must be held low for at least 16 clk_b cycles (30 ns). This leaves
the core registers at least ten clk_a edges of reset, and the tokens are
settled before the first select that the core can load after the reset. The
switch relies on that minimum, because a shorter low pulse can end while the
clear is still on its way, and with clk_b selected before and after it both
gates can then open. After release, the core reset falls two core edges later
and host ready rises one edge after that.

`ring_rst_n` is synchronized on clk_ring and resets only the ring shift register
(to the default settings) and its update request. The core keeps its applied
settings until the next update.

In scan mode the reset synchronizers pass the reset ports directly.

Configuration ring
------------------

The ring is a 309-bit shift register in the clk_ring domain. A `ring_update` pulse
raises an update request, which a two-flop synchronizer carries into the core
domain. The core loads the applied settings from the held shift register on a
rising request only, and returns an acknowledge, which a two-flop synchronizer
carries back and which clears the request. The core tracks the request in a flop
that has no reset, so a reset on either side never produces a load, and after a
core reset a request that is already high counts as seen. `ring_shift` and a
second `ring_update` must wait eight clk_ring cycles after an update pulse. The
crossing is qualified: the shift register is stable while the core loads it.

Requests from one port that reach one line keep port order whichever hash
masks were applied to them, because they share a channel and a bank. A line
address that a mask change moves reaches another line, so its requests from
before and after the change have no order between them.

Scan and test
-------------

Scan is inserted in the flow. Flops are swapped to SDFH after synthesis and,
after global placement, stitched into 16 core chains on clk_scan
(`scan_in[15:0]` to `scan_out[15:0]`) and one ring chain on clk_ring
(chain 16). Each chain visits the flops of one predicted leaf group (a clock
gate or a cluster of free flops) in turn, so that neighbours in a chain share
a leaf driver and their scan links need no hold buffer. The switch's handshake flops and the reset
synchronizers are non-scan: their data comes from another clock domain, and a
chain through them would break the synchronizer's timing and the clock gating it
controls. `scan_mode` is a static strap that puts clk_scan on the core tree for
shift and capture alike, so every test clock pulse comes from the tester. Every
clock gate below the switch has its test enable on `scan_en`.

Floorplan
---------

The core is a 1.6:1 rectangle sized for 53% utilization, counted as standard
cells, taps and macros over the core area. Its area comes from the WINDOW 8
netlist with every flop counted as the scan flop SDFHx1, plus the hold buffers
that placement adds:

===========================================  ============
item                                         area (um2)
===========================================  ============
cells, flops as SDFHx1                       11,413
hold buffers (5 per macro input, 1 per 4     611
flops)
taps                                         96
16 queue macros                              1,634
total                                        13,754
core at 53%                                  25,972
===========================================  ============

The core is 203.796 x 127.440 um (1.599:1) inside a die of 208.116 x 131.760 um
(27,421 um2). This outline is fixed from RTL freeze on (commit afe2edb, the last
change to ``rtl/``). It comes from ``scripts/outline.tcl`` on the frozen
netlist, whose clock gates are ICGx4 in SLVT. The first full pass was placed
on the outline of the earlier netlist, 0.27 um narrower.
No allowance is made for timing repair, because the trial placement held the
netlist's cell area within 0.5%. Before the clock tree the placed utilization
should read 50.6%, which is 53% less the hold buffers still to come.

=====================  ==================================================
region                 contents
=====================  ==================================================
north edge             host port pins, port 0 at the west
channel columns        channel c in the c-th of 16 columns (12.7 um each)
                       from the west
macro rows             each macro at the east side of its column, R0,
                       pins facing west into the column; even channels in
                       a lower row 30 rows (8.1 um) above the core's south
                       edge, odd channels 8 rows above the top of the lower
                       row
south band             command and ready registers under their pins,
                       each channel's pins above its own column
west edge middle       clock, reset and ring pins, and the clock switch
                       fixed next to them; scan pins along the west edge
=====================  ==================================================

Each gap between macros in a row leaves more than 14 um of rows, so every row
gets its taps. The macros have a keep-out of 1.0 um on each side and 0.54 um
above and below. Signals use M1 to M7. No placement region is set for the north
band, because global routing of the trial showed no crowding there.

The power grid has M1 and M2 rails, M5 straps every 2.7 um and M6 straps
every 5.4 um over the rows and the macros (the macros' M4 supply pins connect
to M5, two straps of each net over every macro), M7 straps every 5.4 um that
carry the stack up, and M8 and M9 straps of 1.5 um every 5 um for each net
that carry the block's supply pins. Feed points on a 40 um grid therefore
always land on an M9 strap. M8 and M9 carry no signals, and 1.5 um straps keep
the kit's 1 um spacing between wide metal at that pitch.

The static drop limit of 3% (21 mV of 0.7 V at the command's power corner) is
this block's share of the chip's drop. It is budgeted by layer as follows, from
the drop at the worst queue macro (runs/grid.rst):

==========================================  ==========
part of the path                            budget
==========================================  ==========
feed point spreading on M9 and M8           8 mV
M7 and M6                                   4 mV
M5, the macro's M4 pins and their vias      6 mV
via stacks from M5 to M9                    2 mV
M1 and M2 rails and the M2 to M5 stacks     1 mV
total                                       21 mV
==========================================  ==========

On the routed layout of variant p2f the old grid (M5 and M6 every 5.4 um, M7
every 20 um, M8 and M9 of 1.8 um every 8 um) dropped 59 mV at the macro of
channel 6: 27 mV on M9 and M8, 14 mV on M7 and M6, 9 mV on M5 and the macro
pins, and 9 mV in vias. The present grid gave 2.65% on VDD and 2.98% on VSS
on the same layout.

Compact outline
~~~~~~~~~~~~~~~

The compact variant (release 1.1) places the same netlist in a smaller
outline by the same rule, at 65% starting utilization. Only the outline and
what follows from it change: pins, macros, taps, scan, tree and grid come from
the same scripts, which find their objects by query.

===========================================  ===================  ===================
item                                         base (release 1.0)   compact
===========================================  ===================  ===================
starting utilization                         53%                  65%
core                                         203.796 x 127.440    183.870 x 115.020
                                             um (25,972 um2)      um (21,149 um2)
die                                          208.116 x 131.760    188.190 x 119.340
                                             um (27,421 um2)      um (22,459 um2)
taps counted by the outline rule             3,304 (96 um2)       2,556 (75 um2)
hold buffers' share of the core              2.4 points           2.9 points
placed utilization before the tree           50.6% expected       62.1% expected
channel column pitch                         12.737 um            11.492 um
gap between macros in a row, inside the      17.4 um              14.9 um
keep-outs
===========================================  ===================  ===================

The macros keep their rows: the lower row starts 30 rows (8.1 um) above the
core's south edge and the upper row 8 rows above the top of the lower one.
The south band holds each channel's 48 command registers and its ready
register (49 SDFHx1, 17.6 um2) under its pins, which take a fifth of a column's
8.1 x 11.5 um of band, so the band needs no more height. A macro and its
keep-outs take 8.08 um of each 23.0 um pair of columns, which leaves 14.9 um of
rows between the macros of a row, above the 14 um that every row needs for its
taps. The host and command pins keep their order and their share of the edge,
so each host port spreads over 22.98 um and each channel's command port over
11.49 um.

The core's lost 12.4 um of height comes out of the channel columns, because
the north band is set by the 830 wires that cross it and the macro rows and
the south band keep their size. The columns were already the busiest part of
global route, so their congestion is judged by region and not by the block's
track figure alone (runs/compact-build.rst).

The feed points keep the 40 um bump grid of each rail. On a core 115 um high
a rail gets three rows of bumps only if its first row lies between the core's
south edge and 17 um above it, so every rail keeps 15 feed points (668 per
mm2 of die, against 547 for release 1.0's VDD). Within that range the row
height is set by the M8 straps. A feed point is a 1.5 um square on its M9
strap, and it reaches the grid below without a run along M9 only where it
touches an M8 strap of its own net. The M8 straps of the two nets lie 2.5 um
apart on a 5 um pitch each, while the rails' bump rows lie 20 um apart, so
both rails touch their straps only for a first VDD row between 11.66 and
12.16 um (or 9.16 and 9.66 um) above the die's origin. The compact variant
takes 11.91 um, in the middle of that window, and its first VDD column on the
third M9 strap (15.66 um). The drop on the routed layout at each row height
is in runs/compact-build.rst: at 9.67 um, 0.01 um off the VSS straps, VSS
dropped 4.7%. The integration notes give the block's offset on the bump grid
and the tolerance that it needs.

Clock tree
----------

The core tree starts at the switch output at the west middle and ends at the
leaf drivers, so that every flop and macro clock pin is exactly one leaf
driver below a leaf buffer of the tree. A leaf driver is one of the
following:

* a clock gate (ICGx4 in SLVT) with at most 16 flops,
* a cluster buffer for a group of at most 16 free flops,
* a BUFx16f for one macro clock pin.

The tree builder sees only the inputs of the leaf drivers and builds the tree
above them from SLVT buffers (BUFx4 to BUFx16f, with a BUFx24 root), with
clock wires estimated on M5. A gated flop therefore arrives with the free
flops around it and not one gate delay later. Left to itself, the builder
treats a clock gate like a macro, gives the gates a tree of their own and
balances it against the register tree with delay buffers, which made every
register about 100 ps later. To avoid that, each leaf driver's input is taken
off ``clk_core`` before the build and a proxy flop at the driver's position
stands in for it. After the build the driver takes its proxy's leaf net.

The leaf drivers are made alike, because their delay spread adds directly to
the skew:

* A gate with more than 16 flops, or with more than four flops spread over a
  box of more than 24 um (width plus height), is split by location into clones
  on the same enables. The gate of the applied settings (309 flops) is split
  like the others.
* Free flops are grouped by location, at most 16 within 24 um. The cluster
  buffer is a BUFx2 for up to three flops, a BUFx3 for up to eight and a
  BUFx4f above, which gives about the delay of a gate with 8 to 12 flops
  (28 ps at SS).
* Each macro clock pin loads about 25 fF and gets a BUFx16f of its own at the
  macro's west edge, where the pins are.

The forward buffer is taken off the core clock during the build and put back
on the root net, so ``clk_core_out`` follows the root and not the slowest
branch. The switch cells are kept as written from the floorplan on, because
the floorplan's timing repair sees ideal clocks and had sized the merge gate
down. The scan clock reaches the registers through the same switch and tree,
so shift timing needs no tree of its own.

The insertion delay at SS divides as follows on the tree of run t5
(runs/tree-skew.rst, placement parasitics, so an estimate):

======================================  ============
stage                                   delay at SS
======================================  ============
clock port and switch (ICG and OR3x4)   60 ps
switch output to leaf driver input      165 to 183 ps
leaf driver and its wire                19 to 36 ps
latest flop or macro clock pin          275 ps
======================================  ============

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is the latency of the rising clock edge at a flop or macro
clock pin, counted from the active source port (``clk_a`` in FAST, ``clk_b``
in SLOW) through the port buffer, the switch and the tree. Skew within
``clk_core`` is the latest minus the earliest of these arrivals over every
clock pin of ``clk_core``. Both are measured as a clock tree is judged: at one
corner, on the parasitics of the stage (extracted for the final database,
estimated from placement for the tree alone), and without derate. The 5% OCV
derate belongs to the timing checks, which apply it to the launch and capture
paths. The limits are 350 ps of insertion and 80 ps of skew, at SS and FF in
both functional modes. The latency of ``clk_core_out`` at its port, from the
same source port, must stay within 150 ps (see the constraints document,
section Forwarded clock).

``scripts/clock_insertion.tcl`` takes every arrival from the timer's late
analysis with the derate removed. It prints the derated spread (latest late
against earliest early arrival) beside each figure, marked as not judged. It
fails on a clock pin that sees no propagated clock, on a ``clk_core`` that
reaches no pin, on a missing ``clk_core_out`` clock, on arrivals that do not
include the source port and the switch, and on a SPEF that leaves a loaded
driver without parasitics. You run it with ``make insertion`` on the tree and
with ``make final-insertion`` on the final database with the sign-off
command's SPEF. Run it with one corner a session, as those targets do.

Note that the timer's clock arrivals already count from the source port. Its
clock latency report shows the port and switch part as source latency and
adds it a second time in the total latency, so that total must not be used.
Without derate the early analysis still puts the earliest pin up to about
13 ps sooner than the late analysis does, because its slews at the clock port
are smaller. That difference is part of the hold checks, not of the tree.

Model checking
--------------

The ordering rule of the scheduler is checked with two Murphi models. Both are explicit-state models for rumur at two host
ports, one channel and two banks. You run them with ``make model`` (the script ``model/run.sh``), which
generates each verifier with rumur, compiles it with ``cc -O2 -mcx16``, runs it
on two threads for at most five minutes and passes only when rumur reports no
error after a complete search. A missing tool, a crash or a time-out is a
failure. You can also give one model file as the argument. Verifiers and logs
are written to ``build/model``. The runs are not part of CI.

Request messages
~~~~~~~~~~~~~~~~

``model/request_order.m`` follows each request from its host through the
ingress buffer, the round-robin arbiter and the crossbar into the channel queue
and on to the PHY. Every hop is a message, and a receiver that gets a message
its state does not expect (a delivery with no free slot, a credit to a full
counter, a command for a request the channel does not hold) stops the search
with an error. The checker stamps each request with its grant order and checks
the following:

* Every request sits in one place, the one that owns it, and credits plus
  requests in flight plus queued requests always equal the slot count.
* At the PHY, no request passes an older request to its line, and no request
  passes an earlier same-line request of its own port.
* A read returns the data of the last write to its line granted before it.
* From every state, a state in which every request has reached the PHY can be
  reached.

Host 0 sends two requests and host 1 sends one, each a read or a write to one
of three lines. Lines 0 and 1 are in bank 0 and line 2 is in bank 1. The ingress
buffer holds two entries, the queue two slots, and one refresh of bank 0 can be
raised at any time. The model has no clock. Bank timers expire at any time, and
the PHY takes a command as soon as it issues. It leaves out slot numbers, the
split between window and overflow, PHY backpressure and the command pipeline,
which the window model covers.

The pick compares no lines, as in the design, and the order check covers read
pairs too.

Window pipeline
~~~~~~~~~~~~~~~

``model/window_pipeline.m`` is the scheduler of one channel, edge by edge from
the host head registers to the macro read at T5. It holds the tables of section
Scheduler: window positions with valid, bank, write flag, slot and age row, the
overflow FIFO, the free-slot bitmap, the credit counter with its return
register, the pick register, the bank timers, the registered bank-free flags and
the refresh hold on bank 0. Each entry also carries its request number, which
only the checks read to find its line. PHY ready, refresh requests and host
requests are free inputs at every edge. The model checks the following:

* Ownership. A slot is written only while free and read only for the request
  that owns it, the macro never reads and writes one slot on one edge, a
  delivery always finds a free slot, and the overflow never overflows.
* Credits. The counter, the return register, the requests in the crossbar and
  the occupied slots always add up to the slot count.
* Order. No request issues ahead of an older request to its line, reads
  included, or ahead of an older request to its bank.
* Tables. Age rows match grant order, the window holds the oldest requests, and
  a non-empty overflow implies at least ``WINDOW - 1`` valid positions.
* Timing. No command issues to a bank inside its busy time or to a bank that
  waits for refresh.
* Deadlock. With PHY ready high, no more than three edges in a row pass without
  a command while work waits.

Three edges is the time a lone request needs from grant to insert. PHY ready
gates only the final grant and changes no other register, so a bound on edges
with ready held high also bounds the wait when ready comes and goes.

============================  ============================================
parameter                     model value
============================  ============================================
requests                      two per host port
lines                         3, lines 0 and 1 in bank 0, line 2 in bank 1
``WINDOW``                    2
slots, overflow depth         3 and 2 (slots + 1 - ``WINDOW``)
read, write, refresh busy     2, 3 and 3 cycles
refresh                       one, on bank 0, raised at any edge
============================  ============================================

The window model leaves out the two-entry ingress buffer (each port has one
head register), the command register at T6 and the number of commands that
follow a falling PHY ready, macro data, the refresh interval counter and the
round robin over banks, resets, clock switches and the ring. The testbench
covers them. The model also has no crossbar register on the credit return, so
it counts a returned credit at T6 and can grant with it at T7, one edge before
the design (section Decisions). A host can start at any edge but then offers
each further request as soon as its port is free. Gaps after the start
multiplied the states by twenty and reach no new alignment, because PHY ready
already delays every pick by any number of edges.

Results
~~~~~~~

======================  ==========  ===========  ========  ==========
model                   states      rules fired  time      result
======================  ==========  ===========  ========  ==========
request messages        124,676     379,379      3 s       no error
window pipeline         1,190,372   3,904,636    41 s      no error
======================  ==========  ===========  ========  ==========

Times are on two threads. Neither model finds a counterexample on the rules of
this plan.

The dependency rows of the earlier scheduler never changed a pick. Every entry
of one bank shares that bank's free flag, so the oldest entry of a bank is
eligible whenever any of them is, and oldest-first already keeps each bank in
arrival order. A copy of the earlier window model in which no dependency bit was
ever set reached the same verdict with 1,190,372 states, the count of the
current model. The rows and the line hash were therefore removed from the
design. The refresh hold never changes a pick either, because the refresh takes
the command slot whenever its bank's timer allows it, which is the compare that
sets the bank-free flag. A copy without the hold passes with the same state
count.

If you add per-entry eligibility later (a row-hit or read-first priority),
oldest-first no longer keeps the order of a bank, and the copy with reads first
below fails at once.

Decisions
~~~~~~~~~

Writing the models needed these decisions, which the specification takes:

* A request picked at the edge that raises a refresh still issues, and the
  refresh then waits for the busy time of that request.
* One refresh waits at a time. The interval counter holds at expiry until the
  waiting refresh has issued.
* With a full window and a non-empty overflow, the arrival is pushed into the
  overflow and no refill takes place on that edge.
* The slot and its credit return register are freed at T5, the crossbar
  registers the credit at T6, and the credit counter counts the credit at T7,
  so a grant can use it at T8 at the earliest.
* Bank-free for the next cycle is set when the timer is at most two, which
  spaces two commands to one bank by the busy time of the first.
* Order is the grant order at the arbiter.

Counterexamples
~~~~~~~~~~~~~~~

The order, table and deadlock checks of the window model were each seen to
fail on a broken copy. The copies are kept in ``build/model`` and run with
``model/run.sh``, which exits non-zero on each failure below. The order check
of the message model fails in the same way on a copy that issues the youngest
entry first (607 states, eight steps).

===========================================  =========  ================================
copy                                         states     result
===========================================  =========  ================================
no age column clear                          64,580     age-row check fails at edge 6
same, age-row check removed                  288,888    watchdog fails at edge 9
same, watchdog also removed                  1,226,708  no error
reads picked first                           137,384    order check fails at edge 7
earlier model, no dependency column clear    68,252     dependency check fails at edge 6
===========================================  =========  ================================

A missing age column clear only leaves stale bits set, which block picks and
never allow one, so the order check alone cannot see it. The age-row check and
the watchdog are what catch it.

In every trace, port 1 sends request A, port 0 sends request B one edge later
and port 1 sends request C one edge after that, all to line 0. They are granted
at edges 2, 3 and 4, and PHY ready is high from edge 4. A is inserted at position
0 at edge 4.

Without the age column clear (A, B and C are reads):

====  =======================================================================
edge  event
====  =======================================================================
5     A is picked. B is inserted at position 1 with age row {0}.
6     A leaves its slot. C is inserted at position 0 with age row {1}, and
      row 1 keeps its bit for position 0, so B and C each hold the other as
      older. The age-row check fails.
9     Without the age-row check, the watchdog fails after edges 6 to 8 pass
      without a command.
====  =======================================================================

With reads picked ahead of writes (B is a write):

====  =======================================================================
edge  event
====  =======================================================================
5     A is picked. B is inserted at position 1.
6     A leaves its slot and C is inserted at position 0. Bank 0 is free again.
7     C is picked ahead of the older write B to its line. The order check
      fails.
====  =======================================================================

In the earlier model without the dependency column clear (B is a write):

====  =======================================================================
edge  event
====  =======================================================================
5     A is picked. B is inserted at position 1 with a dependency on
      position 0, which A still holds in the registered valid bits.
6     C is inserted at position 0 and B's bit for it stays set, so B depends
      on the younger C. The dependency check fails. Without the table checks,
      the watchdog fails at edge 9.
====  =======================================================================

Directed tests
~~~~~~~~~~~~~~

The traces become directed testbench cases on one channel and one bank. Send a
request to line L on port 1, a second on port 0 one cycle later and a third on
port 1 one cycle after that, once as three reads and once as read, write, read.
The commands must appear in grant order, with no gap beyond the busy times.

Sizing
------

The window depth WINDOW is the main size parameter. It may lie between 8 and 24,
and trial synthesis sets it to come nearest 48,000 cells as placed. The flow's
synthesis of the full RTL (record trial-window8 under runs/) gave these counts,
before scan, clock tree and repair. About 10,800 of the cells are inverters
behind flops, because the kit's scannable flops drive only QN.

========  ========  ========
WINDOW    cells     flops
========  ========  ========
8         77,806    14,336
12        87,772    15,616
16        100,314   17,408
========  ========  ========

Even at WINDOW 8 the block is well over 48,000 cells, so WINDOW is 8 and the
planned size is corrected to the figure measured on the placed design, with the
function unchanged. The overflow FIFOs, the bank timers and the window entries
hold most of the flops.

Throughput
----------

The block accepts eight requests a cycle when each cycle's requests go to
distinct channels and no bank is asked for a second request within its busy
time, for example when each channel's requests take its banks in turn. That is
6.4 G requests/s in FAST, and the window depth does not enter it.

Under bank conflicts throughput falls, and a deeper window recovers part of it,
because the window holds only the oldest entries. With uniformly random banks at
the default busy times (16 and 20 cycles), every channel loaded at half a
request a cycle, the testbench measured these rates:

========  ======================
WINDOW    G requests/s accepted
========  ======================
8         5.79 (5.59 to 5.86 over 12 seeds)
10        6.16
12        6.34
16        6.38 to 6.40
20        6.40
========  ======================

With realistic closed-page busy times (about 36 cycles for a row cycle) no
window can serve half a request a cycle on random banks, so the 6.4 G figure is
a property of the crossbar and the queues, and random-bank rates are reported
separately.

ECO 1
-----

Release 1.2 changes the specification late. Read, write and refresh busy times
below four act as four, so that no ring setting can send two commands to one
bank closer than the four core cycles of the PHY sequencer's bank turnaround.
Releases 1.0 and 1.1 stay as released, so the change is made as a functional
ECO on each of their final databases.

Change
~~~~~~

In `pcx_config` each applied busy time takes the ring's value or four,
whichever is larger. The compare sits on the ring side of the applied-settings
registers, between the held shift register and their inputs. The scheduler and
its bank timers do not change. They space two commands to one bank by exactly
the busy time for any value of two or more (section Scheduler), so the clamp
gives four cycles for settings 0 to 4 and leaves larger settings alone. The
defaults (16, 20 and 64 cycles) and the ring map stay, and so do the bench's
refresh windows, the throughput figures and the switch bench's ring image.

The new logic lies inside the ring-to-core crossing, which the constraints bound
at 1,250 ps, and away from the pick loop. For any value x, max(x, 4) keeps bits
7 to 3 of x, so only bits 2 to 0 of each applied busy time change. Nine
registers change:

===========================  ======
register                     bits
===========================  ======
``u_config.read_busy``       2:0
``u_config.write_busy``      2:0
``u_config.refresh_busy``    2:0
===========================  ======

Patch and synthesis
~~~~~~~~~~~~~~~~~~~

The change to the RTL, the reference model and the testbench is one patch,
``eco/eco1.patch``. Make applies it to a copy under ``build/eco1/src``, so
``rtl/``, ``model/`` and ``tb/`` stay as released and releases 1.0 and 1.1
rebuild unchanged. In the copy the reference model's least busy time goes from
two to four, and the ring test gains bank-spacing cases at busy times 0 to 5
for reads, writes and refreshes while keeping every existing check. Six short
ring loads give each busy time once to each kind, and each load is checked on
three channels at once: same-bank reads, same-bank writes, and a queue of
same-bank requests across a refresh, whose spacing after the refresh is the
refresh busy time.

The copy is synthesized with the release's script and settings, and both
outlines share that netlist, as their releases do. ``scripts/compare_cones.sh``
then compares the fan-in cone of every register with the same register in
release 1.0's synthesized netlist. The registers whose cones differ must be
exactly the nine listed in ``eco/eco1.registers``. It then compares the ECO
netlist (section Sign-off) with the same synthesis, where no register may
differ. A missing or an extra register is a finding to explain before the
layout is touched.

Layout patch
~~~~~~~~~~~~

``flow/eco1.tcl`` runs on the released final database of each outline. It
does the following:

* locks every start cell and leaves it untouched,
* inserts the 15 gates of ``eco/eco1.gates`` (through ``flow/eco1_gates.tcl``)
  between the ring registers and the existing gates in front of the nine
  registers, so that no start cell is removed,
* places them in free sites next to their loads,
* mends hold and slew only with new buffers at load pins,
* routes the touched nets incrementally, with every clock net held as special
  wires,
* adds fill and connects the supplies of the new cells.

The release flow's ``flow/eco_signoff.tcl`` is not used. It buffers the clock
ports, lets resized cells move and rebuilds the grid, and it is a stage input
of both releases (design review, finding E2). The clock nets are held because
a frozen tree keeps its cells but not its wires, and release 1.0 has only
4.3 ps of hold slack in shift and 2.0 ps at the tile interface to spare.
``scripts/check_clock_wires.tcl`` compares the wires of every clock net in the
patched database with the start database.

Two pieces of ``flow/eco1.tcl`` repeat code that stays where it is. Its list
of slew and capacitance violators repeats the parse in
``flow/eco_signoff.tcl``: that script is a stage input of both releases, so it
cannot be changed to share the parse without changing the releases' stages.
Its decoding of the router's wire patches (``flow/eco1_route.tcl``) repeats
the clock-wire check's, which keeps its own, since a check must not share the
code that it checks (doc/checks.rst, section Clock wires).

Sign-off
~~~~~~~~

``signoff/adour_pcx_eco1.toml`` judges each outline under the name
``adour_pcx-eco1-base`` or ``adour_pcx-eco1-compact``. It includes the locked
limits and the outline's feed points, takes the patched copy as the design and
the ECO netlist as the synthesized netlist. ``rtl``, bench, coverage and
mutants therefore run on the patched copy, and ``equiv`` against the ECO
netlist.

The ECO netlist is release 1.0's synthesized netlist (the one both releases
were built from) with the patch's gates, the netlist that the patched layout
implements. ``flow/eco1_netlist.tcl`` writes it (``make eco1-netlist``) from
the one description of the gates, ``eco/eco1.gates``, which the layout patch
reads too, through the same code (``flow/eco1_gates.tcl``), so the netlist
and the layout cannot carry different patches. The first plan took the full
synthesis of the patched copy as the reference instead. That synthesis
brackets the ingress hash's 35-input XOR trees unlike release 1.0's, and
``equiv`` left 320 (base) and 287 (compact) of the hash's registers undecided
against it (design review, finding E4). The proof that the patched layout
implements the patched RTL has three links, as in any netlist ECO:

========================================  ============================================
link                                      check
========================================  ============================================
layout against the ECO netlist            the command's ``equiv``
layout against the patched RTL            the command's ``rtl``: the nine busy
                                          registers proved, and the 320 hash
                                          points on random runs that releases
                                          1.0 and 1.1 had too
ECO netlist against the full synthesis    ``scripts/compare_cones.sh`` in ``make eco1-cones``,
                                          with no register allowed to differ
========================================  ============================================

The full synthesis stays as the cone comparison's reference, in which release
1.0's synthesized netlist must differ in the nine registers alone.

Its ``[frozen]`` table starts at the outline's released final database and
keeps ports, pins, pin_order, outline, placement and clock_tree. A start cell
that the patch does remove must be listed under ``except`` with its reason.
The list is kept per outline, because the two databases' cell names differ,
and ``flow/eco1.tcl`` writes it. The configuration adds these goals:

=======================  ==============================================
item                     goal
=======================  ==============================================
start cells moved        none
start cells removed      at most the number listed under ``except``
cells added              at most the new gates plus the hold buffers
=======================  ==============================================

The own checks of the releases run on each patched database as well:
insertion and skew, ``clk_core_out`` latency, the interface at the outline's
own tile targets, the SLVT share, utilization, the four-state reset run, the
scan shift run and the switch run in its three cases, with and without the
layout's delays at SS and FF. The clock-wire check is added to them.

Spare modules
-------------

Release 1.3 adds spare gates to the base layers of both outlines, so that a
later functional change that fits them can be made in metal only. They are
added to release 1.2's final database of each outline by a stage of their
own after ECO 1, with every start cell locked and every existing wire held.
Placing them at global placement instead would mean building the block again
and reopening closure in every mode and corner for cells that do nothing until
an ECO uses them. The routed layouts have room to spare (about 47% of the base
core and 36% of the compact core is fill and decap), so the spares take fill
and nothing moves. The design, the testbench and the equivalence reference
stay those of release 1.2.

Module
~~~~~~

A spare module holds 19 cells, listed in ``eco/spares.module``, which both
the stage and the spare-list check read:

=============================  =====  ====================================
master                         count  use in a later change
=============================  =====  ====================================
``INVx2_ASAP7_75t_R``          2      inversion, small buffering
``BUFx2_ASAP7_75t_R``          2      buffering, hold delay
``NAND2x1_ASAP7_75t_R``        2      enables, masks
``NOR2x1_ASAP7_75t_R``         2      enables, masks
``AND2x2_ASAP7_75t_R``         1      gating
``OR2x2_ASAP7_75t_R``          1      clamps
``AOI21x1_ASAP7_75t_R``        1      mux and compare terms
``OAI21x1_ASAP7_75t_R``        1      mux and compare terms
``AOI22x1_ASAP7_75t_R``        1      two-way mux
``OAI22x1_ASAP7_75t_R``        1      two-way mux
``XOR2x1_ASAP7_75t_R``         1      compare, parity
``XNOR2x1_ASAP7_75t_R``        1      compare, parity
``SDFHx1_ASAP7_75t_L``         1      one register
``TIELOx1_ASAP7_75t_R``        1      ties every input of the module
``TIEHIx1_ASAP7_75t_R``        1      a logic 1 for the change, output open
=============================  =====  ====================================

The mix covers the gates that a late change to a compare, a clamp, a mask or
an enable needs (ECO 1 took 15 such gates). The gates are R cells, as ECO 1's
were. The flop is the L flavour that every register of the design uses,
because an R flop starts its path about 20 ps later at SS, against 28.8 ps of
setup slack, and a metal-only change cannot change a cell's flavour. The
TIELOx1 drives every input of the module, the flop's clock, data, scan input
and scan enable included, so no input floats. Every output is left open.

Grid and names
~~~~~~~~~~~~~~

One module sits in each tile of a grid over the core. The tiles are about
25 um square, so every point of the core lies within about 18 um of a module
and a patch's gates reach their loads on a short wire:

=========================  ==============  ==============
item                       base            compact
=========================  ==============  ==============
grid (columns x rows)      8 x 5           7 x 5
tile                       25.47 x 25.49   26.27 x 23.00
                           um              um
modules                    40              35
cells                      760             665
=========================  ==============  ==============

A cell is named ``spare_R_C_TYPE_N`` and its module's tie net
``spare_R_C_tie``, where R and C are the tile's row and column counted from
the south-west, TYPE is the master without its library suffix and N counts
from 0 within a type. A later ECO finds the nearest spare of a type by
these names. Every spare instance and every tie net is dont_touch, so no
repair, resizing or hold fix takes or removes one.

Sites
~~~~~

A cell takes the place of fill and decap cells, on any site of a stretch of
abutting fill and decap cells at least as wide as the cell, and new fill and
decap cells fill what is left of the stretch. No start cell moves, and no fill
step follows routing. The module's widest cell, the flop, takes the best place
in its tile, and the other cells, widest first, take the best places nearest
the flop, so a module stays within a few microns. A place must lie outside
these areas:

* each macro, its keep-outs, and the strip between its column's west edge and
  its west keep-out, which faces the macro pins and holds the hold buffers of
  the macro inputs,
* 1 um round every cell on a port net, the port buffers among them, and round
  every register within one gate of such a cell, which takes in the south
  band's command registers.

No held M1, V1 or M2 shape may come within half an M2 pitch (18 nm) of the
cell's own M1, V1 and M2 shapes, or within one pitch (36 nm) of the ends of
its M2 lines along their track, above the kit's 31 nm end-to-end rule. Every
pin that the tie net reaches (every
input, and the TIELOx1's output) must have at least one M2 track over it that
no held wire crosses within one pitch. Among such places the best one has the
fewest M2 tracks over these pins taken by held wires, and then lies nearest
the tile's centre (for the flop) or the flop (for the rest). A cell may be
flipped in x (MY in an R0 row, R180 in an MX row), which moves its pins. A
cell that finds no place in its tile looks up to 12 um beyond it, 2 um at a
time.

The plan's first rule took only runs of fill of exactly the cell's width with
no held M1, V1 or M2 shape over them. On the base outline no such run of the
flop's width (25 sites) existed in 28 of the 40 tiles, because the M2 tracks
over the rows are well used. The rule is therefore set on what a held wire
can actually hit. SDFHx1, XOR2x1 and XNOR2x1 draw on M2 inside the cell (the
flop on three of the row's seven tracks), so a held M2 wire over those shapes
is a short that no routing can mend. The router's pin access ignores held
wires, because it picks an access point on each pin for every cell of a kind
and orientation alike, so a pin under a held M2 wire can get its via on that
wire. The runs that led to this rule are in runs/spares.rst, section Sites.

Routing
~~~~~~~

``flow/spares.tcl`` places the modules, connects the ties and gives the tie
nets guides by incremental global routing. ECO 1's round session
(``flow/eco1.tcl`` with ``flow/eco1_route.tcl``) then routes them alone, in a
session of its own, while every other net is held as special wires. The router
applies no corner spacing rule between its new wires and held ones, so each
module's area is checked with every wire in place, in a session of its own.
Each tie net in a marker is routed again in a further round, around an
obstruction over every marker that it shares with a held net. A marker that a
round leaves in the same place lies at a spare's pin access, which no reroute
changes, so the spare nearest to it moves to its next best place, at least
0.5 um from where it was, and every tie net is routed again around every
obstruction so far. The rounds go on until the areas are clean, ten at most. Each route runs in its own session because
the router keeps about 16 GB, and a round with obstructions peaked at 40 GB in
pin access at eight threads, so the rounds after the first run at four. The
stage shares ECO 1's scripts without changing them, so ECO 1's stages and
databases stay as they were. The supplies are connected last, the start cells
get their statuses back, and the spares are FIRM and dont_touch.

Some steps of ``flow/spares.tcl`` repeat code of ``flow/eco1.tcl``: locking the
start cells and giving them back their statuses, collecting fill by row,
reading held wire shapes with the path iterator, the router's settings, and
planning a round from the area check's markers. ``flow/eco1.tcl`` is a stage
input of release 1.2, so it cannot be changed to share these steps without
changing that release's stages. The spares stage calls its round session and
sources ``flow/eco1_route.tcl`` as they are.

The stage writes the spare list, ``spares.txt`` beside its database, with each
spare's name, master, origin, orientation and tile. ``scripts/check_spares.tcl``
reads the final database and the list and fails when a tile has no module, a
module lacks a type or has a wrong master or count, a spare output has a load,
a spare input is off its tie net or the tie net has another driver or load, a
spare is not dont_touch or lies more than 12 um outside its tile, or the
database and the list disagree. It prints the spares that lie outside their
tile within that margin.

Sign-off
~~~~~~~~

``signoff/adour_pcx_spares.toml`` judges each outline under the name
``adour_pcx-spares-base`` or ``adour_pcx-spares-compact``. It takes ECO 1's
patched copy as the design and ECO 1's netlist as the synthesized netlist,
since the function does not change. Its ``[frozen]`` table starts at ECO 1's
final database of the outline and keeps ports, pins, pin_order, outline,
placement and clock_tree. Its goals hold the start cells in place and bound
the added cells by the outline's spare count, which the spare-list check
holds exactly:

=======================  ==============================================
item                     goal
=======================  ==============================================
start cells moved        none
start cells resized      none
start cells removed      none
cells added              at most 760 (base) or 665 (compact)
nets rerouted            recorded, the tie nets only
=======================  ==============================================

Release 1.2's own checks run on each spares database as well, with the clock
wires compared against ECO 1's final database and the spare-list check added.
The insertion check leaves out exactly the clock pins on a spare tie net and
prints their count.

ECO 2
-----

Release 1.4 mends the exit from test mode of release 1.2. In scan
mode each reset synchronizer passes its reset port straight to the registers,
and its two flops run on the test clock. The integration notes' exit sequence
asserts both resets with `clk_scan` held low and then lowers `scan_mode`, so
the flops still hold what they took at the last tester pulse, while the port
was high. Without a change the synchronizer's output falls with `scan_mode`,
host ready and command valid come back at once, and requests transfer and
commands launch at the two core edges that the flops need to take the low
port. The change holds the reset from the assertion of the port in scan mode
until the synchronizer's own output is high. Outside test mode both edges of
the reset stay on clock edges, as section Resets requires.

Exit latch
~~~~~~~~~~

Each synchronizer (`u_core_reset_sync` and `u_config.u_ring_reset_sync`) gains
a set-reset latch of two kit cells, instantiated in `pcx_reset_sync` so that
the RTL, the netlists and the layout share their names:

=================  ========  ===================================================
cell               type      function
=================  ========  ===================================================
``u_exit_set``     OAI21x1   ``exit_hold`` = not ((not `scan_mode` or port) and
                             ``exit_hold_n``)
``u_exit_clear``   NAND2x1   ``exit_hold_n`` = not (not ``held`` and
                             ``exit_hold``)
=================  ========  ===================================================

A low port sets the latch only while `scan_mode` is high, and the
synchronizer's output ``held`` clears it. The output outside scan mode is
``held`` or ``exit_hold``. In functional mode nothing sets the latch, so the
reset rises and falls with ``held`` alone. A tester that leaves test mode
without asserting the reset, against the integration notes, finds the latch
possibly set, and the block then stays in reset until the next core reset.

A latch cell would not serve. Opened by ``held``, a D latch would sample the
asynchronous port in functional mode and drive the reset tree straight from a
possibly metastable output. Flops with an asynchronous set would break the rule
of section Resets that no flop has one, and the kit's only such flop,
DFFASRHQNx1, is 0.324 um wider than the synchronizer's DFFHQNx1, so the four
flops would change master and their clock pins would move.

The channel's two checks on slot use and the scheduler's overflow check hold
in functional mode only: scan shift and capture load every register with tester
data.

Patch
~~~~~

``eco/eco2.patch`` applies to ECO 1's copy (``make eco2-source`` lays both
patches into ``build/eco2/src``). It holds the latch, the qualified checks and
the testbench's scan cases (section Sign-off). Release 1.4 synthesizes that
copy and lays it out from the start (section Layout), so the two latch cells
keep their instance names from the RTL to the layout.

Constraints
~~~~~~~~~~~

Each latch is a combinational loop. Every arc of ``u_exit_clear`` is
disabled, which cuts the loop and the path from the flop through the latch.
Outside scan mode ``exit_hold_n`` changes only while ``held`` is high (it rises
as ``held`` rises, and ``exit_hold`` then falls), and ``held`` high alone holds
the reset, so no edge through the cut arcs reaches the reset. In scan mode the
reset follows the port and not the latch. An assertion in ``pcx_reset_sync``
checks at each clock edge outside scan mode that ``exit_hold`` changes only
while ``held`` is high. It stopped both exit runs of the testbench on a scratch
copy whose clear gate took the first flop instead (runs/eco2.rst).

The flow reads the cut from ``constraints/eco2_exit_latch.sdc`` through
``constraints/r14.sdc``. The sign-off modes
(``signoff/adour_pcx_r14.modes.toml``) read ``constraints/r14_exit_latch.sdc``
after the release constraints instead: the same cut, and the arc from B to Y
of each ``u_exit_set`` disabled too. In the sign-off sessions the timer broke
each loop at that arc, with the clear gate's arcs already disabled, and the
command's ``constrained`` check failed on the first record run of the base
outline because no constraint named that cut (runs/r14.rst). The
arc's only input is the clear gate's output, so no timed path is lost. The
configuration lists both loops under ``[[allow]]``. The release constraints
stay as they are, because they are an input of every released stage.

Layout
~~~~~~

``LAYOUT=r14`` runs the release stages on the patched copy in either
outline, with the outline's settings and constraints/r14.sdc, which reads the
release constraints and constraints/eco2_exit_latch.sdc. The stages write to
folders of their own (``r14_base``, ``r14_compact``), so the stage hashes of
releases 1.0 and 1.1 stay as they were.

One stage differs. The sign-off ECO runs ``flow/r14_eco_signoff.tcl``, which
runs ``flow/eco_signoff.tcl`` unchanged but runs each of its detailed routes
in an OpenROAD session of its own (``flow/r14_route_session.tcl``), which holds
the clock tree's double-spaced nets (those with a non-default rule:
``clk_core``, ``clk_ring``, ``clknet_0_clk_core`` and ``clknet_0_clk_ring``)
as special wires while the router runs, with ECO 1's routing
(``flow/eco1_route.tcl``). The ECO session then takes every signal net's wire
from the routed database. With the installed OpenROAD the sign-off ECO's
router also reroutes wires near the nets that it routes, and on a rebuild of
release 1.0 it left 12 spacing violations between those trunks, ``clk_a`` and
the supply rails that its own rounds could not clear. Holding every wire, or
every clock wire, failed in other ways. A route in a session that had already
run the router worked on the design that the router had last read: on the
compact outline, after three routes had stopped with DRT-1231, the fourth
left 3,182 violations, and two more routes of those nets left the same
3,182 (runs/r14.rst).

The layout patch of ECO 2 on ECO 1's final databases (``flow/eco2_gates.tcl``,
which adds the latch cells and an AND2 at each synchronizer's output gate,
``flow/eco2_netlist.tcl``, ``flow/eco2.tcl`` and
``signoff/adour_pcx_eco2.toml``) stays in the tree and is no longer built,
because ECO 1's databases no longer rebuild with the installed tools
(runs/eco2.rst). The README names the commit whose Makefile runs it.

Sign-off
~~~~~~~~

``signoff/adour_pcx_r14.toml`` and ``signoff/adour_pcx_r14_compact.toml``
judge each outline as ``adour_pcx-r14-base`` or ``adour_pcx-r14-compact``,
with the patched copy as the design, the layout's own synthesized netlist as
the equivalence reference, the modes of ``signoff/adour_pcx_r14.modes.toml``
and both latches' loops under ``[[allow]]``. The compact outline keeps release
1.1's die-area goal. ECO 1's register cone comparison is not run: it builds a
combinational miter of each register's fan-in, and Yosys stops on the latch's
loop ("Found combinational logic loop"). The command's ``rtl`` check, which
cuts a loop at cells of one name in both designs, compares the layout's
netlist with the patched RTL instead.
