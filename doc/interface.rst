Adour-PCX interface
===================

This is what you see at the ports and in the configuration ring of `adour_pcx`.
Host and PHY ports are synchronous to the core clock, which leaves the block on
`clk_core_out`. Ring ports are synchronous to `clk_ring`. The testbench and its
reference model are written from this document.

Ports
-----

=====================  =====  ======  ==============  ===========================================
port                   dir    width   clock           use
=====================  =====  ======  ==============  ===========================================
host<i>_valid          in     1       core            request valid, port i = 0..7
host<i>_data           in     64      core            request word
host<i>_ready          out    1       core            the port accepts a request this cycle
phy<c>_cmd             out    48      core            command word, channel c = 0..15
phy<c>_ready           in     1       core            the PHY takes commands
ring_in                in     1       clk_ring        serial settings in
ring_shift             in     1       clk_ring        shift the ring by one bit
ring_update            in     1       clk_ring        apply the ring's contents
ring_out               out    1       clk_ring        serial settings out
clk_a                  in     1                       800 MHz source
clk_b                  in     1                       533 MHz source
clk_ring               in     1                       100 MHz ring clock
clk_scan               in     1                       100 MHz test clock, low outside test
clk_core_out           out    1                       forwarded core clock
core_rst_n             in     1       none            core reset, low active
ring_rst_n             in     1       none            ring reset, low active
scan_en                in     1       clk_scan        shift enable, low outside test
scan_mode              in     1       static          test strap, low outside test
scan_in                in     17      clk_scan        chain inputs, chain 16 on clk_ring
scan_out               out    17      clk_scan        chain outputs, chain 16 on clk_ring
=====================  =====  ======  ==============  ===========================================

Host ports sit on the north edge with port 0 at the west, command ports along
the south edge in channel order with channel 0 at the west, and clocks, resets
and the ring at the middle of the west edge.

Outside test, `scan_in` is ignored and `scan_out` reads zero. The test sequence
is given in the integration notes, section Scan.

Data words
----------

Host request word (`host<i>_data`):

=======  ===============================
bits     field
=======  ===============================
41:0     line address A
57:42    tag
61:58    opcode (bit 58 set for a write)
63:62    length
=======  ===============================

Only opcode bit 0 (bit 58) is interpreted, as the write flag. Tag, opcode and
length reach the PHY unchanged. Address bits 41:28 enter only the hash and are
not passed on.

Queue entry, 46 bits, as stored and as sent to the PHY:

=======  ========
bits     field
=======  ========
14:0     row
19:15    column
23:20    bank
39:24    tag
43:40    opcode
45:44    length
=======  ========

Command word (`phy<c>_cmd`):

=======  =======================================================
bits     field
=======  =======================================================
0        valid
1        refresh
47:2     queue entry; for a refresh only the bank field is set,
         and every other bit is zero
=======  =======================================================

Bits 47:1 carry meaning only while bit 0 is high. The channel is the port number.
The address mapping and the hash are given in the design plan, section Address
mapping. Two requests are to the same line when they reach the same channel,
bank, row and column, which under one hash setting means the same line address.

Handshakes
----------

Host port
    A request transfers at a core edge where `host<i>_valid` and `host<i>_ready`
    are both high. Each port buffers two requests. Ready comes from a register.
    It is low in the cycle after a transfer that fills the second entry, and
    high again in the cycle after the older request is granted to its channel.
    Valid may stay high without a transfer, and the data must then hold. Valid
    may also fall without a transfer, and the request is then not taken. A port
    offers its requests to the crossbar one at a time and in order, so a request
    that waits for its channel also holds back the requests behind it.
PHY command port
    A command is sent in each cycle where `phy<c>_cmd[0]` is high, for one cycle.
    The PHY captures it at the next edge. `phy<c>_ready` is registered at the pin.
    The command launched at the edge where the PHY's ready falls and at most three
    after it still appear: the PHY must accept four. After ready rises, the first
    command is launched four edges later at the earliest. Ready is not a
    handshake on each command. A command whose bit 0 is high is sent in that
    cycle whatever the level of `phy<c>_ready`, and it is never held or sent
    again.

Idle latency is seven cycles. A request transferred at edge T0 to an empty
channel with a free bank, while PHY ready is high and no refresh waits, is
launched at T6 and captured by the PHY at T7.

Configuration ring
------------------

On each clk_ring edge with `ring_shift` high, every ring bit moves one place
towards bit 0, `ring_in` enters bit 308 and `ring_out` shows bit 0, so you shift
bit 0 in first and read the old contents out in the same order. A one-cycle pulse
on `ring_update` applies the ring to the core. Wait eight clk_ring cycles after
an update pulse before the next shift or update.

An update loads every setting on one core edge. To change one setting you
therefore shift in all 309 bits, with the others at their applied values. The
core loads at the third or fourth core edge after the clk_ring edge that
samples `ring_update`, depending on when its synchronizer resolves. A shift
sampled at the same clk_ring edge as the update pulse still moves the ring
before the core loads it. `ring_out` shows the shift register, not the
applied settings. The shift register keeps its contents through a core reset,
so one update pulse after the reset applies them again.

==========  ======  =====================  =======
bits        width   setting                default
==========  ======  =====================  =======
33:0        34      channel mask 0         0
67:34       34      channel mask 1         0
101:68      34      channel mask 2         0
135:102     34      channel mask 3         0
169:136     34      bank mask 0            0
203:170     34      bank mask 1            0
237:204     34      bank mask 2            0
271:238     34      bank mask 3            0
279:272     8       read busy, cycles      16
287:280     8       write busy, cycles     20
295:288     8       refresh busy, cycles   64
307:296     12      refresh interval       130
308         1       clock select           0
==========  ======  =====================  =======

Mask bit n stands for address bit 8 + n. Clock select 0 is clk_a (FAST) and 1 is
clk_b (SLOW).

Busy times count core cycles and are programmed for the 800 MHz clock. A read,
write or refresh busy time below the least busy time of the release acts as
that least. The defaults are the same in every release.

========  ===============
release   least busy time
========  ===============
1.0, 1.1  2 cycles
1.2       4 cycles
========  ===============

The least is applied between the ring and the applied settings, so `ring_out`
reads back the value that was shifted in. In release 1.2 a read busy time of 1,
for example, reads back as 1 and acts as 4. New busy times apply to commands
that the scheduler picks after the load edge. A command is picked two core
edges before it appears at its PHY port, so a command that appears at the first
or second edge after the load still holds its bank for the old busy time.

The refresh interval counts core cycles between per-bank refreshes and is
programmed for the 533 MHz clock. A new interval applies from the first raise
after its load edge, and a raise at the load edge itself reloads the old
interval. Once a zero is loaded no refresh is raised after its load edge, and
one already raised still issues. The counter runs on, so a new interval raises
at the edge after its load edge if the count has run out, and when it runs out
otherwise. Each refresh takes the command slot ahead of requests, so an
interval no longer than the spacing of the PHY's free command slots can leave
requests no slot.

Order and outcomes
------------------

A request is older than another when its channel's arbiter granted it first.
Requests to different channels have no order between them. The last column
names the testbench run that checks the outcome.

==========================================  ===================================================  ==================
case                                        outcome                                              testbench
==========================================  ===================================================  ==================
same line, one host port                    requests issue in port order, reads included         `order`
same line, two host ports                   order is free, and each request issues exactly       `order`
                                            once. An adapter that needs an order sends both
                                            on one port
many ports to one channel                   round-robin grant among the ports whose waiting      `conflict`
                                            request names the channel, one a cycle. After a
                                            core reset port 0 comes first, and a waiting
                                            request is granted after at most seven grants to
                                            other ports. Requests to distinct channels are
                                            granted in the same cycle
channel full                                a channel holds at most 32 requests, counted from    `conflict`
                                            the grant to the edge at which the PHY captures
                                            the command. While it holds 32, its arbiter grants
                                            nothing, and a waiting request stays at its port
                                            without being dropped
same bank of one channel                    requests issue in the order that the arbiter         `order`, `ring`
                                            granted them. Two commands to one bank, refreshes
                                            included, are at least the busy time of the first
                                            apart, or the least busy time where that is larger
different banks of one channel              one command leaves a cycle. Only the channel's       `order`, `conflict`
                                            oldest requests are candidates, the eight oldest
                                            (WINDOW), or the seven oldest in a cycle that
                                            follows the issue of a request. The oldest
                                            candidate whose bank is free issues. A younger
                                            request waits even when its bank is free
refresh against requests                    refreshes are raised one interval apart for banks    `refresh`
                                            0 to 15 in turn, one at a time. A refresh that
                                            waits holds back the next, which is raised at the
                                            edge at which the waiting one issues. From the
                                            edge that raises a refresh, no request issues to
                                            its bank until the refresh has issued and its busy
                                            time has passed. A request chosen at that same
                                            edge still issues, and the refresh waits for its
                                            busy time. The refresh takes the command slot in
                                            the first cycle that its bank's timer and PHY
                                            ready allow, and no request issues in that cycle
PHY backpressure                            nothing new issues while the registered ready is     `backpressure`,
                                            low, refreshes included, and the commands given      `refresh`
                                            under Handshakes still appear. The channel takes
                                            requests until it is full, and then a host port
                                            whose next request names it stops as well, while
                                            the other ports go on
hash change with requests in flight         requests transferred after the core loads the new    `ring`
                                            masks are hashed with them, and those accepted
                                            before keep their old channel and bank. A request
                                            transferred at the loading edge itself still takes
                                            the old masks. Each request issues exactly once.
                                            Requests from one port that reach one line keep
                                            port order whichever masks hashed them. A line
                                            address that the change moves reaches another
                                            line, so its requests before and after the change
                                            have no order between them
clock switch                                no request is lost, repeated or reordered. The       `switch`
                                            select changes at the core edge that loads it. The
                                            old source gives two more edges, and then
                                            `clk_core_out` stays low until the first edge of
                                            the new source. The switch ends within six clk_b
                                            cycles (11.26 ns), counted at `clk_core_out` from
                                            the loading edge to that first edge.
                                            `clk_core_out` carries only whole pulses
core reset                                  every request whose command has not appeared at the  `core_reset`
                                            PHY port is discarded, including one transferred
                                            at the edge at which host ready falls. Credits
                                            return to 32, a refresh that was raised but has not
                                            appeared is dropped, and the settings return to
                                            their defaults. The first refresh, for bank 0, is
                                            raised at the 130th core edge after the edge at
                                            which the core reset ends. Every bank timer
                                            restarts at 255, so the first command appears at
                                            the 257th core edge after the core reset ends at
                                            the earliest
ring reset                                  the ring returns to its defaults, and an update      `ring_reset`
                                            pulse sampled during the reset is ignored. Applied
                                            settings and traffic are unchanged
==========================================  ===================================================  ==================

Clock, reset and ring events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the outcomes where a reset, a ring update or `scan_mode` meets a
clock switch or another of these events. A switch run is a case of the
gate-level clock switch simulation.

==========================================  ===================================================  ====================
case                                        outcome                                              testbench
==========================================  ===================================================  ====================
core reset inside a clock switch            the port forces the select to clk_a at once. A       `switch`; switch run,
                                            switch that has begun completes through its          case reset_switch
                                            handshake, and the clock then returns to clk_a as
                                            given under Resets. No pulse of `clk_core_out` is
                                            shaped by both sources
core reset while the core runs on clk_b     the clock moves to clk_a as in a switch and stays    switch run, case
                                            there. After the reset, a load must select clk_b     resets
                                            again
core reset while the core runs on clk_a     `clk_core_out` can pause between two whole clk_a     `core_reset`
                                            pulses while the reset settles the switch, as given
                                            under Resets
ring update and core reset                  an update that the core would load at an edge        `core_reset`
                                            inside the core reset, up to and including the
                                            edge at which the reset ends, is dropped. One
                                            loaded before the reset is replaced by the
                                            defaults, and one loaded after it applies
                                            normally. The acknowledge returns in every case
ring update and ring reset                  an update pulse or shift sampled at one of the       `ring_reset`
                                            first two clk_ring edges that see `ring_rst_n` low
                                            (three if its synchronizer resolves late) is still
                                            taken, and the core loads such an update before
                                            the ring returns to its defaults. Later pulses and
                                            shifts are ignored until the reset ends, and the
                                            applied settings stay
ring update and ring shift                  a shift on the edge that samples the update is       `ring_reset`
                                            part of the load, as given under Configuration
                                            ring. Inside the eight-cycle wait the outcome is
                                            free: the core can load the contents from before
                                            or after a shift, or a mix of both, and a second
                                            update pulse can merge with the first and load
                                            nothing
ring update during a clock switch           cannot occur while the ring rules are kept. A
                                            switch ends within six clk_b cycles of its loading
                                            edge, and the next load comes at least eight
                                            clk_ring cycles after the update pulse that
                                            caused that load
`scan_mode` during a clock switch           with `clk_scan` held low, a rise of `scan_mode`      `switch`
                                            ends any switch. Each functional gate passes at
                                            most two more edges of its source and then stays
                                            closed, and the core clock stops until `clk_scan`
                                            pulses. From then on `clk_core_out` follows
                                            `clk_scan` pulse for pulse, and no clk_a or
                                            clk_b edge reaches it while `scan_mode` stays
                                            high. `scan_mode` must change only while
                                            `clk_scan` is low, because the `clk_scan` gate
                                            follows it without a synchronizer. Leaving test
                                            mode takes a core reset (integration notes,
                                            section Scan), so nothing in flight survives test
                                            mode
==========================================  ===================================================  ====================

Resets
------

`core_rst_n` must stay low for at least 16 clk_b cycles (30 ns). It may fall at
any time, also inside a clock switch. Host ready and command valid fall together
at the second core edge after `core_rst_n` falls, or at the third if its
synchronizer resolves late. The core reset ends at the second (or third) core
edge after `core_rst_n` rises, and host ready rises one edge later, so the first
request can transfer at the edge after that.

The port forces the clock select to clk_a at once. If the core runs on clk_b,
or a switch is under way, the switch completes its handshake and moves the
clock to clk_a. The reset also settles the switch's own state, so
`clk_core_out` can pause between two pulses even when the core already runs on
clk_a, for instance after one round trip to clk_b and back. It carries whole
pulses only, and from at most 17.9 ns after `core_rst_n` falls it runs on clk_a
without a gap until the reset ends. The minimum width leaves room for this. A
reset of the ring alone changes nothing in the core.

`ring_rst_n` must stay low for at least two clk_ring cycles (20 ns). The first
shift or update pulse taken after it is the one sampled at the third clk_ring
edge that sees `ring_rst_n` high.

In scan mode both reset ports act on the registers directly, and host ready
and command valid are low while `core_rst_n` is low. A core reset asserted in
scan mode lasts through the exit from test mode (integration notes, section
Scan): from the fall of `core_rst_n` until the core reset ends after it rises,
host ready and every command valid stay low, whether or not a clock runs, and
no request transfers. Releases 1.0 to 1.2 release the core reset when
`scan_mode` falls and take it again two core edges after the clock restarts,
so their ports can transfer for those two edges.
