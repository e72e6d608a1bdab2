=========================
First whole sign-off run
=========================

1 Run
=====

``make signoff`` built the final stage and the GDS and ran the whole
sign-off on them, with eight threads, in 20 min 0 s. Routing, antennas,
DRC, LVS, equivalence, crossings, structure, slack, electrical and the
constraint checks passed. Their failures were only the rows of
``signoff/pending`` that no longer had anything under them. Five items failed
for real.

::

    fail drop/VSS: 3.0714 % (at most 3), 21.5 mV at u_claim_table.g_claim[0].u_claim.u_regfile (227.935, 17.664)
    fail slew/func/TT: 111.22 ps (at most 60), u_binner.bank_data[37]$_DFFE_PP_/CLK; 87 of 12018 pins over
    fail bench_pairs_per_cycle: 4.001 (at least 7.9)
    error run: with no mutant on, run default of chirchiq_ltl_tb does not pass on the RTL as Yosys reads it
    error run: runs/signoff.csv has no row for chirchiq_ltl

The worst setup slack was +47.0 ps and the worst hold slack +8.0 ps over
both modes and the SS, TT and FF corners, with 85.9 mW on the workload.

2 Diagnosis
===========

**Clock slew.** The 87 slow clock pins sat on the leaves on which the flow
had hung the SRAM clock pins after the tree was built. Each SRAM pin and its
wire loaded a leaf buffer sized for about ten flops.

**Drop.** The worst drop lay at the two claim SRAMs, 21 mV against 4 mV at
the bin-store SRAMs, which draw three times the current. The M4 supply bars
of an SRAM met the grid only where the core grid's M5 straps, 5.4 um apart,
crossed the macro, which for the 8.4 um wide claim SRAM was one strap of
each net. This run still fed the mesh over all of its M9 pins, so the drop
from real bumps would be larger.

**Throughput and mutants.** The goal of 7.9 pairs per cycle is that of eight
lanes, and four lanes give 4.0 by design. The mutant run stops because the
testbench's default run fails on the RTL as Yosys reads it, although the
same testbench passes in the bench check. Neither is a matter for the layout.

3 Fix
=====

Each SRAM clock pin is now driven by a twin of the nearest leaf's driver, on
the same input net and placed beside the SRAM pin, so it is clocked at the
leaf level without loading the leaf. The SRAM grid got M5 straps of its own
every 1.08 um, joined to the M4 bars and the M6 straps. The sign-off
configuration now feeds the mesh from bumps 50 um apart for each rail
(``[power]`` in ``signoff/chirchiq_ltl.toml``).

The table below gives the flow's own figures on extracted parasitics before
and after the fix. Clock slews were read at SS with the slow corner's
libraries only, against the 60 ps that sign-off applies at TT.

===================================  ================  ===============
Figure                               Before the fix    After the fix
===================================  ================  ===============
Clock pins over 60 ps at SS          146               11, none a flop
Worst clock pin slew at SS           166 ps            93 ps (buffer)
Worst setup slack, flow (extracted)  +48.0 ps          +59.6 ps
Worst hold slack, flow (extracted)   +8.9 ps           +5.8 ps
Router violations                    0                 0
===================================  ================  ===============

4 Not checked
=============

The sign-off figures after the fix are those of the second whole run. The
drop was not judged against bumps in this run. The SRAM views are typical
only, so every timing and power figure that involves them is an estimate.
