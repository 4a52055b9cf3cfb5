Rebuild of release 1.0
======================

This run is ``make signoff`` of the base variant in a fresh clone of commit
b20c6cf with an empty build folder, on 12 threads, beside the compact
variant's runs. It shows that release 1.0 still builds to its verdict after
the compact variant joined the project. The base variant's stage hashes at
b20c6cf, and at every later commit of release 1.1, equal those of commit
2aa3128 (``make stage-hashes``), so the stages ran on release 1.0's inputs.

Stages
------

Every stage gave release 1.0's figures (runs/token-build.rst): 77,790 cells
synthesized, 3,528 hold buffers at the tree with hold 5.6 ps short of its
margin, 38,190 violations at the first detailed-route iteration falling to
0, and the ECO's ``before`` and ``after`` lines unchanged::

    eco_signoff: before            worst slack max -9.87 ps, min +3.26 ps
    eco_signoff: after repair      worst slack max +0.80 ps, min +5.04 ps

Sign-off
--------

::

    SIGNOFF PASS adour_pcx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock is not applicable in the clone, which has no locked copy of the limits
beside it. Unlike release 1.0's own run, the record check ran, because
runs/signoff.csv now holds the base rows, and every recorded figure was
equal (setup +29.0 ps, hold +4.3 ps, 112.86 mW, 519,754 um of wire). The
drop was 2.15% on VDD and 2.47% on VSS. The gate-level check ran the block
testbench, with the restart on clk_scan, on the final netlist: 24 of 24.

Release 1.0's runs kept only the slack check's verdict for pulse width. This
run gives its figures, in ns:

=====  ========  ========  ========  ===================================
mode   SS        TT        FF        worst pin
=====  ========  ========  ========  ===================================
fast   0.53015   0.55284   0.56479   ``u_config.clock_select`` clock pin
slow   0.58567   0.59784   0.60442   the switch's clk_a token flops
shift  0.58567   0.59784   0.60442   the switch's clk_a token flops
=====  ========  ========  ========  ===================================

Dry run
-------

In the same folder, brought to commit e05be71, ``make stage-hashes`` printed
commit 2aa3128's hashes, each equal to the stamp that the rebuild wrote, and
``make -n signoff`` listed the ten hash checks and the sign-off recipe and no
stage.

Own checks
----------

The chain then ran every own check on the rebuilt database and netlist and
ended ``signoff: PASS``. Each figure equals release 1.0's:

==============================  ==================================================
check                           result
==============================  ==================================================
insertion and skew, FAST        270.6 ps and 36.7 ps (SS), 213.0 and 30.9 ps (TT),
                                184.2 and 28.5 ps (FF)
``clk_core_out`` latency, FAST  100.0, 70.3 and 54.0 ps at SS, TT and FF
interface with the tiles        every group at -25 and +25 ps in FAST and SLOW at
                                SS, TT and FF, least +2.0 ps (PHY outputs, hold,
                                FF, +25 ps)
utilization                     52.5%
SLVT share                      16.4% of 81,599 cells
four-state reset run            pass
scan shift run                  pass, 0 unknown response bits
switch runs without delays      pass in all three cases
switch runs with the layout's   pass in all six runs: 10.628, 9.063 and 9.323 ns
delays                          at SS, 9.339, 8.882 and 9.232 ns at FF (cases
                                switch, resets and reset_switch)
==============================  ==================================================
