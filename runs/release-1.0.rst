Release 1.0 runs
================

These runs take the database of the clean build of the token switch
(runs/token-build.rst) to release 1.0. No stage ran again. They were made at
commit fa5befd, which gave the switch bench its gate checks and the block
testbench its checks of five interface outcomes, on 15 cores with the six
switch runs and the release run side by side.

Release run
-----------

``signoff run signoff/adour_pcx.toml -D variant=base --release --out
build/release/v1.0``, from the project folder with the locked limits beside
it, took about 38 minutes::

    PASS  bench        18 of 18 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 157 s
    PASS  gatesim      24 of 24 items passed, 1336 s
    PASS  mutants      2 of 2 items passed, 1446 s
    PASS  slack        54 of 54 items passed, 748 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS adour_pcx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same command was run again at the tagged commit ca1bdd2, which differs
from fa5befd only in documents, run records and the stage hash script, with
``--out build/release/v1.0-tag``, in about 40 minutes beside CI::

    SIGNOFF PASS adour_pcx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage was 272 of 272 lines and 96 of 96 branches (95 of 96 before the
new testbench steps, which reach the scan-mode branch of the reset
synchronizer), and mutants 30 of 30 and 20 of 20, as before. The recorded
figures equal runs/signoff.csv (setup +29.0 ps, hold +4.3 ps, 112.86 mW).

Switch runs with the layout's delays
------------------------------------

``make final-switch-sdf FINAL_DEP=`` wrote the SDF of each corner from the
command's SPEF, prepared the annotated copies once for each corner, and ran
the three cases of both corners side by side, in about 53 minutes. The bench is the one with the
gate checks (doc/simulation.rst, section Gate checks). Every phase is held to
half its source's period less 40 ps.

==============  ======  ======  ======  ====================================================
case            corner  time    result  figures
==============  ======  ======  ======  ====================================================
switch          SS      1797 s  PASS    37,416 requests, longest switch 10.628 ns (below),
                                        narrowest phase 0.655 ns high, 0.595 ns low,
                                        178 coincident rises settled from the gates
switch          FF      1766 s  PASS    37,456 requests, longest switch 9.339 ns,
                                        narrowest phase 0.640 ns high, 0.610 ns low,
                                        181 settled
resets          SS      783 s   PASS    10,872 requests, 213 discarded by 2 core resets,
                                        longest switch 9.063 ns, 50 settled
resets          FF      829 s   PASS    same requests, longest switch 8.882 ns, 50 settled
reset_switch    SS      3055 s  PASS    63,657 requests, 1,783 discarded by 18 core resets,
                                        longest switch 9.323 ns, 9.095 ns where loaded at
                                        the first edge after a core reset, narrowest phase
                                        0.655 ns high, 0.595 ns low, 404 settled
reset_switch    FF      2945 s  PASS    63,727 requests, 1,690 discarded by 18 core resets,
                                        longest switch 9.232 ns, 9.172 ns where loaded at
                                        the first edge after a core reset, narrowest phase
                                        0.640 ns high, 0.610 ns low, 395 settled
==============  ======  ======  ======  ====================================================

No run had an SDF warning, an overlap of the two gate outputs, a scan gate
pulse or a gate pulse other than a whole source phase: every clk_a gate
pulse was 0.625 ns and every clk_b pulse 0.938 or 0.939 ns. With the delays
the watched clocks followed their source by 73 to 123 ps at
``clk_core_out`` at SS (25 to 75 ps at FF), learned margins included. The
narrowest low phase, 0.595 ns at SS, is the merge gate and forward buffer
falling later than they rise.

The earlier bench failed case switch at FF and case reset_switch at SS and
FF on rises that both sources made within 12 ps (Clean build of the token
switch, section Switch run with the layout's delays). The same runs pass now,
and each such rise found exactly one gate output high.

Switch 13 of case switch at SS reads 10.628 ns against 11.256 ns. The bench
starts the count at the third rise of ``clk_core_out`` after the clk_ring edge
that samples the update (4843.223 ns). The old source gave three more rises
(to 4846.973 ns) where a switch loaded at that rise gives two, so the core
loaded the select at the fourth rise, and the figure holds one clk_a period
that the specified time does not. From the fourth rise the switch took
9.378 ns. The bench cannot see the loading edge itself (doc/simulation.rst,
section Measuring the switch time), so the table keeps the bench's figure.

Interface and insertion at TT
-----------------------------

After the tag, scripts/open_timing.tcl learned the kit's TT libraries, and
make final-interface and final-insertion now run at TT beside SS and FF, with
the command's TT SPEF. ``make -k -j 2 final-interface final-insertion
FINAL_DEP=`` on the same database passed every session, and its SS and FF
figures equal the build's own. At TT the tiles' target tree is 121.4 ps in
both modes (mean arrival 190.4 ps, ``clk_core_out`` midpoint 69.0 ps, FAST).
Worst slacks in ps in FAST at TT (SLOW has the same hold slacks and more
setup slack):

======  =====  ===========  ============  ==========  ===========
offset  check  host inputs  host outputs  PHY inputs  PHY outputs
======  =====  ===========  ============  ==========  ===========
-25     setup  244.4        282.4         637.1       303.7
-25     hold   21.0         100.0         31.6        70.8
+25     setup  191.9        329.9         584.6       351.2
+25     hold   68.5         47.5          79.1        18.3
======  =====  ===========  ============  ==========  ===========

Insertion at TT was 213.0 ps with 30.9 ps of skew, and ``clk_core_out``
70.3 ps late, in both modes.

What these runs leave out
-------------------------

Only the switch's cells and the clk_a and clk_b port buffers carry delays;
the core behind the tree root is at zero delay. Icarus runs no timing check,
so a setup or hold miss at a handshake flop would not show, and
metastability is not modelled. The gate checks read the three gate outputs,
not the enables or the tokens.
