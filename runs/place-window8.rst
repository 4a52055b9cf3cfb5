Placed timing of the WINDOW 8 RTL
=================================

This run placed the current RTL at WINDOW 8 (77,806 synthesized cells, 14,336
flops) on the outline of 203.526 x 127.440 um, with scan flops stitched into 17
chains, and stopped after detailed placement. ``scripts/report_timing.tcl`` read
it with ideal clocks, 5% derates, the uncertainties of each mode and the port
budgets. The named paths at SS:

=======================================  ==========  ==========
path                                     FAST        SLOW
=======================================  ==========  ==========
pick loop, bank-free flag to bank timer  +295.5 ps   +903.5 ps
pick loop, to the pick register          +291.4 ps   +899.4 ps
host input to the ingress buffer         +55.1 ps    +663.1 ps
register to host ready                   +141.4 ps   +749.4 ps
PHY ready to its register                +644.6 ps   +1252.6 ps
register to PHY command                  +173.9 ps   +781.9 ps
=======================================  ==========  ==========

Every functional path meets timing, so the worst functional slack is the host
input path at +55.1 ps and the total negative slack is zero. Hold at FF was
-12.8 ps, at the macro write data pins, before any hold repair. The only
failing check is the bound on the forwarded clock (-2,372 ps), which times the
clock as data and means something only on the built tree.

The host input path carries the XOR hash (six levels of parity) into the
ingress buffer and is the tightest. On the first trial tree it lost 30 ps to
the clock and missed by that much, and storing the hashed channel as 4 bits,
decoded after the register, would take about three levels out of it.

Utilization at global placement was 50.4%, against 50.6% expected before hold
buffers.

The clean clone of commit 15c3f3c (OR3x4 merge gate) placed the same RTL again
and gave, in FAST at SS: host input +49.9 ps, pick loop +305.5 ps (to the pick
register +216.0 ps), host ready +145.6 ps, PHY ready +652.9 ps and PHY command
+178.3 ps.
