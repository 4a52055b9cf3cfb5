Adour-PCX interface
===================

This is what you see at the ports and in the configuration ring of `adour_pcx`.
Host and PHY ports are synchronous to the core clock, which leaves the block on
`clk_core_out`. Ring ports are synchronous to `clk_ring`. Every rule here is
checked by the testbench.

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
clk_scan               in     1                       100 MHz test clock
clk_core_out           out    1                       forwarded core clock
core_rst_n             in     1       none            core reset, low active
ring_rst_n             in     1       none            ring reset, low active
scan_en                in     1       clk_scan        shift enable
scan_mode              in     1       static          test strap
scan_in                in     17      clk_scan        chain inputs, chain 16 on clk_ring
scan_out               out    17      clk_scan        chain outputs, chain 16 on clk_ring
=====================  =====  ======  ==============  ===========================================

Host ports sit on the north edge with port 0 at the west, command ports along
the south edge in channel order with channel 0 at the west, and clocks, resets
and the ring at the middle of the west edge.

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
Address mapping, hash and line hash are given in the design plan, section Address
mapping.

Handshakes
----------

Host port
    A request transfers at a core edge where `host<i>_valid` and `host<i>_ready`
    are both high. Ready is registered, so it may fall one cycle after a transfer
    that fills the buffer. Valid may stay high without a transfer, and the data
    must then hold.
PHY command port
    A command is sent in each cycle where `phy<c>_cmd[0]` is high, for one cycle.
    The PHY captures it at the next edge. `phy<c>_ready` is registered at the pin.
    The command launched at the edge where the PHY's ready falls and at most three
    after it still appear: the PHY must accept four. After ready rises, the first
    command is launched four edges later at the earliest.

Idle latency is seven cycles: a request transferred at edge T0 to an empty
channel with a free bank is launched at T6 and captured by the PHY at T7.

Configuration ring
------------------

On each clk_ring edge with `ring_shift` high, every ring bit moves one place
towards bit 0, `ring_in` enters bit 308 and `ring_out` shows bit 0, so you shift
bit 0 in first and read the old contents out in the same order. A one-cycle pulse
on `ring_update` applies the ring to the core. Wait eight clk_ring cycles after
an update pulse before the next shift or update.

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
clk_b (SLOW). Busy times count core cycles and are programmed for the 800 MHz
clock. The refresh interval counts core cycles between per-bank refreshes and is
programmed for the 533 MHz clock. An interval of zero stops refresh. Busy times
below 2 act as 2.

Order and outcomes
------------------

A request is older than another when its channel's arbiter granted it first.

==========================================  ===================================================
case                                        outcome
==========================================  ===================================================
same line, one host port                    requests issue in port order, reads included
same line, two host ports                   order is free; each request issues exactly once.
                                            An adapter that needs an order sends both on one
                                            port
same bank of one channel                    requests issue in the order that the arbiter
                                            granted them; two commands to one bank are at
                                            least the busy time of the first apart
different banks of one channel              the oldest request whose bank is free issues first
refresh against requests                    after the edge that raises a refresh, its bank takes
                                            no new request; the refresh issues ahead of any
                                            request once the bank's timer allows it
many ports to one channel                   round-robin grant among ports with a request, one
                                            a cycle, while credits last
hash change with requests in flight         order between old and new requests to one line is
                                            undefined; wait until the block is idle
clock switch                                no request is lost, repeated or reordered; the clock
                                            pauses for at most six clk_b cycles
core reset                                  requests not yet issued are discarded; settings
                                            return to defaults; every bank timer restarts at
                                            255, so no command issues for at least 250 core
                                            cycles after the core reset ends
ring reset                                  the ring returns to defaults; applied settings and
                                            traffic are unchanged
==========================================  ===================================================

Resets
------

`core_rst_n` must stay low for at least 16 clk_b cycles, and must not fall
within 10 ns after a ring update that selects clk_b, while that switch is in
progress. Host ready and command
valid fall at one core edge, two core edges after `core_rst_n` falls, and stay
low until one edge after the core reset ends, which is two core edges after
`core_rst_n` rises. The core clock keeps running on clk_a during reset. A reset
of the ring alone changes nothing in the core. A ring update in progress at a
reset of either side does not load the core.
