=========================
Third whole sign-off run
=========================

1 Run
=====

The layout with the SRAM clock buffers, the fixed root clock gates and the
denser grid was signed off with ``signoff run signoff/chirchiq_ltl.toml -j 8
--record``, in 20 min 22 s, which wrote ``runs/signoff.csv``. Every check of
the layout, timing, decks and logic passed. The goal of 7.9 pairs per cycle
stayed open, and three rows of ``signoff/pending`` had nothing left under
them, since the testbench's directed and workload tests passed in this run.

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        0 of 1 items passed
            fail bench_pairs_per_cycle: 4.001 (at least 7.9)
    SIGNOFF FAIL chirchiq_ltl (not signed off): 24 passed; failed: bench, coverage, mutants; open: goals

2 Results
=========

The slacks of each mode and corner are listed below, on extracted
parasitics, in ps.

======  ======  ========  ========
Mode    Corner  Setup     Hold
======  ======  ========  ========
func    SS      +41.2     +23.7
func    TT      +158.7    +14.8
func    FF      +224.3    +7.0
shift   SS      +4,900.0  +23.7
shift   TT      +4,919.8  +14.8
shift   FF      +4,932.0  +7.0
======  ======  ========  ========

The other figures of the run are listed below.

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Clock latency, skew, slew at TT        275 ps, 40 ps, 23 ps
Port skew                              19 ps
Static drop, VDD and VSS               0.97%, 2.00% (14 mV)
Power on the workload                  85.9 mW, 59.9 mW of it SRAMs
Router and deck violations             0 and 0
Markers in rules stock blocks break    79,420
LVS opens, shorts, ports, wells        0, 0, 0, 0
Utilization                            56.8%
SLVT cells                             794 of 65,548 (1.2%)
=====================================  ==============================

3 Fix
=====

The rows for the bench, coverage and mutants were removed from
``signoff/pending``. Only the throughput goal is left there.

4 Not checked
=============

No further whole run was made after the pending list was cut, so the verdict
SIGNOFF OPEN is expected, not seen. The DRC deck ran on 82 of the die's
408 windows. The stock markers rose from 47,362 to 79,420 with the denser M8
and M9 mesh. The SRAM views are typical only, so the timing and power figures
that involve them are estimates.
