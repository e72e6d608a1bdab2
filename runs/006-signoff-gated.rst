===================================
Whole sign-off of the gated RTL
===================================

1 Run
=====

The idle check failed on the third sign-off's layout: the idle run drew
24.4% of the workload's standard-cell power (7.18 mW against 29.44 mW at TT),
mostly in the register bank (2.74 mW), the clock tree (2.23 mW) and the
output queue (1.11 mW), whose 3,240 flops were clocked every cycle. Three
root gates and 22 stage gates were added in the RTL (commit ad3b327), and the
three new root gates were pinned at the clock root (0d240a7). ``make
signoff`` then rebuilt the layout from synthesis and ran the whole sign-off
and the own checks, in about 21 minutes with eight threads.

::

    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        0 of 1 items passed
            fail bench_pairs_per_cycle: 4.001 (at least 7.9)
    FAIL  record       18 of 20 items passed
            fail power_mw: 81.036, recorded as 85.94 (within 1.72)
    ok    idle ratio 4.5% of the workload's standard-cell power, at most 15%

2 Results
=========

The figures before and after the gating are listed below. The slacks are
sign-off's, over both modes and the SS, TT and FF corners.

=====================================  ==============  ==============
Figure                                 Third run       This run
=====================================  ==============  ==============
Worst setup slack (func, SS)           +41.2 ps        +49.9 ps
Worst hold slack (FF)                  +7.0 ps         +7.7 ps
Static drop, worst rail                2.00%           1.95%
Power on the workload                  85.9 mW         81.0 mW
Clock latency and skew                 275, 40 ps      286, 28 ps
Idle ratio (own check)                 24.4%           4.5%
SLVT share (own check)                 1.2%            7.6%
Synthesized cells                      56,365          56,014
=====================================  ==============  ==============

The latency check gave 18 cycles for all 483 seeds on the RTL and both
netlists, the four-state reset check passed, and the scan check shifted
through 16 chains of 750 to 751 flops.

3 Fix
=====

The record check failed only because the power and the count of excepted
endpoints moved with the RTL change. ``signoff run --only power,exceptions
--record`` renews those figures in ``runs/signoff.csv``.

4 Not checked
=============

The DRC deck runs on a sample of the die's windows. The SRAM views are
typical only, so the timing and power figures that involve them are
estimates. The throughput goal stays open, because four lanes give 4.0.
