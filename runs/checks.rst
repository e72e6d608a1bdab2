================================
Latency, reset and scan checks
================================

1 Runs
======

The three checks of ``doc/checks.rst`` were first run on the four-lane RTL,
its synthesized netlist (``build/synth/chirchiq_ltl.v``, sha256 98b92e1d356d)
and the layout netlists of the same synthesis. The Makefile did not yet
include ``tests/checks/checks.mk``, so make read both files (a make file in
``build/checks`` that includes the two). The first result of each command is
given below, with ``CHECK_SEED=1``.

=================================================  =============  ===============================================
Command                                            Design         First result
=================================================  =============  ===============================================
``make check-latency``                             RTL            harness fault (2.1), then latency 18 cycles,
                                                                  483 seeds, min 18 max 18
``make check-latency LATENCY_ARGS=+expect=17``     RTL            fails, 483 errors, as it must
``make check-latency NETLIST=synth``               synthesized    latency 18 cycles, 483 seeds, min 18 max 18
``make check-latency NETLIST=final``               ``9_route.v``  latency 18 cycles, 483 seeds, min 18 max 18
``make check-latency-fault``                       synthesized    fails with latency 19 cycles, as it must
``make check-reset-x``                             RTL            pass, 492 and 43 samples, 34 records
``make check-reset-x-fault``                       RTL            fails, ``link_valid`` unknown, as it must
``make check-reset-x NETLIST=synth``               synthesized    pass
``make check-reset-x NETLIST=final``               ``9_route.v``  pass
``make check-scan``                                ``9_route.v``  16 chains at their reported lengths, pass
``make check-scan-fault``                          ``9_route.v``  harness fault (2.2), then a false failure on a
                                                                  stale report (2.3)
``make checks``                                    ``final.v``    pass, 6 s for all seven runs
``make check-faults``                              ``final.v``    every check fails on its fault, 6 s
=================================================  =============  ===============================================

The last runs of ``make checks`` printed the following lines.

::

    design: build/flow/final.v (2026-12-22 23:39:44, sha256 506ed0c1562e)
    row reads 1299: 333 seed bins, 483 partner and 483 neighbor rows
    latency 18 cycles, 483 seeds, min 18 max 18
    reset: 481 clk and 42 cfg_clk samples, 32 records, ID 4c544c04, 0 errors
    scan: 16 chains, 12010 flops, lengths 750 to 751, 1566 pattern bits a chain
    scan: parity from the flushes, one inversion a flop on 16 of 16 chains

2 Faults of the checks
======================

2.1 SRAM probes counted too early
---------------------------------

The first latency run stopped at time 0 with ``LATENCY FAIL: 0 bin-store
SRAMs found, expected 8``. The harness counted the probes in its own initial
block, which ran before the initial blocks of the probes bound into the SRAMs.
The count is now taken after the first 60 ns, before the reset is released.

2.2 Mismatch count kept across chains
-------------------------------------

The first run of the scan fault cases reported mismatches above the pattern
length (``1580 of 1566 pattern bits differ``) on every chain after the faulty
one. The count was declared with an initial value inside the loop, which in a
static block is set once, so it carried over from chain to chain. It is now
set to 0 at the top of each pass.

2.3 Stitch report of a newer run
--------------------------------

The layout was being rebuilt during the second run of the scan fault cases.
The stitch report had been rewritten by the new run while ``9_route.v`` was
still that of the old one, so the chains named in the report were not those
of the netlist.

::

    chain  5       751        -1     fdd        1566  FAIL
    chain 11       750       570    even         835  FAIL

The parity column of chain 5 printed an unknown value as text, and now
prints ``?``. The check now fails at once when the report is newer than the netlist, and
the same fault cases, run on ``6_stitch.v`` of one run, failed on exactly the
two chains of each fault. On ``final.v`` they give the figures below.

======================================  ===================  ===================
Fault                                   Chains that fail     Figures
======================================  ===================  ===================
last flops of chains 2 and 10 swapped   2 and 10             lengths 750 and 751
                                                             against 751 and
                                                             750, 784 bits wrong
``scan_in[3]`` and ``scan_in[4]``       3 and 4              lengths right, 790
swapped                                                      bits wrong
======================================  ===================  ===================

2.4 Clock period at the 1 ps precision
--------------------------------------

The first harnesses toggled ``clk`` every 0.4715 ns, which the 1 ps precision
rounds to 0.472 ns, so the clock ran at 944 ps. The latency in cycles does not
change, but the reset window in time does. ``clk`` now has 472 ps low and
471 ps high. The results before and after are given below.

=======================  ===============  ===============
Figure                   944 ps           943 ps
=======================  ===============  ===============
Latency on all designs   18 cycles        18 cycles
Reset samples            481 and 42       481 and 42
First reset fault error  7,552 ps         7,544 ps
=======================  ===============  ===============

3 Not checked
=============

The netlists run without cell or wire delays, so these checks show function
and clocking, not timing. The scan shift runs with both clocks in phase, so
the lockup latches are not stressed by skew between the clocks. The latency
is measured with ``link_ready`` held at 1 only, as the specification states
it. The reset check asserts both resets together, once, from one phase of
``cfg_clk``. The reset check and the latency check have not been run in
Verilator.

4 Layout checks
===============

4.1 Runs
--------

The four layout checks of ``doc/checks.rst`` (sections 7 to 11) were first
tried by hand on the final database of 2026-12-22 23:39 (``final.v`` sha256
506ed0c1562e) and then run from their make targets on that of 2026-12-23
00:09 (``final.v`` ee487c10eeaf, ``final.odb`` df463aa1a3f7, ``7_place.odb``
564bdd93fa74). The Makefile did not yet include
``tests/checks/layout_checks.mk``, so make read both files. The results of
the make targets are given below.

=============================================  ================================================
Command                                        Result
=============================================  ================================================
``make check-vt``                              pass, 1,266 SLVT of 65,242 cells (1.9%),
                                               63,976 LVT, no RVT
``make check-clock-util``                      pass, utilization 54.5% at ``4_scan``, enable
                                               registers 1.2 um from their gates
``make check-idle``                            fails, idle ratio 24.4%
``make check-idle IDLE_LIMIT=30``              pass at 24.4%, which shows the check can pass
``make check-clones``                          pass, 172 groups of copies in 15 rows
``make check-vt-fault``                        fails with 28.1% SLVT, as it must
``make check-clock-util-fault``                fails against a 50% target, as it must
``make check-idle-fault``                      fails with a ratio of 409.9%, as it must
``make check-clones-fault``                    fails on both lists, as it must
=============================================  ================================================

The utilization of each stage, from ``build/checks2/clock_util/utilization.rpt``,
is given below.

=========  =========  ==========  ========  ===========
Stage      Cells um2  Macros um2  Core um2  Utilization
=========  =========  ==========  ========  ===========
4_scan     9,039      11,798      38,244    54.5%
5_gplace   9,321      11,798      38,244    55.2%
7_place    9,365      11,798      38,244    55.3%
final      9,904      11,798      38,244    56.7%
=========  =========  ==========  ========  ===========

The clock insertion delay at SS on extracted parasitics, from
``build/checks2/clock_util/clock.rpt``, is given below in ps.

=====================  ======  =====  =====  =====  =====
Group                  Pins    Min    Mean   Max    Skew
=====================  ======  =====  =====  =====  =====
flops on the tree      3,240   276.4  286.1  315.7  39.2
flops behind a gate    8,685   283.1  292.2  305.5  22.4
SRAM clock pins        12      301.6  315.6  333.5  31.9
root clock gates       4       59.8   78.4   97.2   37.4
stage clock gates      38      181.8  227.6  268.6  86.8
cfg_clk registers      93      83.1   87.4   88.0   4.9
clk flops and SRAMs    11,937  276.4  290.6  333.5  57.1
=====================  ======  =====  =====  =====  =====

The root gates' clocks arrive 60 to 97 ps after the port edge, about 200 ps
before the flops', and their gating checks have 563 to 600 ps of slack.

4.2 Idle ratio
--------------

The idle ratio misses the specification's 15%. The report gives the lines
below.

::

    run         cells mW    seq mW  logic mW  clock mW   macros mW
    workload      29.441    15.948     5.068     8.426      35.489
    idle           7.182     4.499     0.454     2.229      24.110
    u_cfg_regs flops on the tree                 2.737   38.1%       2.734
    clock tree                                   2.226   31.0%       8.051
    u_link_output flops on the tree              1.114   15.5%       1.134
    u_binner flops on the tree                   0.533    7.4%       0.430
    FAIL  idle ratio 24.4% of the workload's standard-cell power, above 15%

The root gates work: the lanes' flops behind a gate take 4.47 mW in the
workload and 0.009 mW at idle. What is left at idle is ungated flops, which
take the same power in both runs because their clock runs every cycle. The
configuration registers (``u_cfg_regs``, the shadow and active weight and
coefficient tables and the counters) take 2.74 mW, the output queue
(``u_link_output``) 1.11 mW and the binner 0.53 mW, together 4.4 mW or 61% of
the idle power. The clock tree takes 2.23 mW, part of which feeds these flops.
They load only on a control write, a commit, a segment or a record, so clock
gates on them, with enables of the kind the root gates have, are the fix for
the RTL. Without the power of those flops in either run the ratio would be
about 11% (2.8 mW over 25.1 mW) before any saving in the tree, which is an
estimate. The SRAM power (24.1 mW at idle) is left out of the ratio and rests
on the SRAMs' typical-only model.

4.3 Root gate enable registers
------------------------------

On the database of 2026-12-22 23:39 the clock check failed: every root gate's
enable register had been placed far from its gate. Global placement now pins
each gate with its register beside it at the clock root, and the database of
2026-12-23 00:09 passes. The figures before and after are given below.

===============  ===================  ===================  ==================  ==================
Gate             Distance 23:39, um   Distance 00:09, um   Slack 23:39, ps     Slack 00:09, ps
===============  ===================  ===================  ==================  ==================
u_claim_gate     35.0                 1.2                  618.3               598.6
u_counts_gate    31.9                 1.2                  623.6               599.6
u_lane_gate      53.4                 1.2                  517.8               577.0
u_reader_gate    64.4                 1.2                  520.8               563.4
===============  ===================  ===================  ==================  ==================

4.4 Faults of the checks
------------------------

The first power run read the extraction but reported the same power as
without wires: the router's extracted parasitics reach timing and power only
once they are written as SPEF and read back. The checks now do that, and the
standard-cell power of the workload rose from 26.1 mW to 29.3 mW on the
23:39 database. The flow's final timing reports follow the extraction in the
same way and may not include the wires.

The simulator's own VCD of the netlist took 57 s and 291 MB for one
microsecond of the workload, about 23 minutes for its window, so the activity
is written as SAIF from a binary of the simulator's Verilator interface. With
the cell models traced inside too, the workload window took 5 min 50 s and 64
MB. With tracing stopped behind the models' ports it takes 2 min 9 s and 28
MB, with the same toggle counts on the pins.

A trial on a small design showed that the SAIF file counts the time before
the window as 0 on every net and in its duration, while it counts toggles from
the window's start only, which would dilute every toggle rate by the time
before the window. ``saif_window.awk`` takes that time off before any ratio
was taken, and ``clk`` then shows 50,738 toggles in the 23,922.8 ns window of
the workload, one period of 943 ps.

The idle test ends at the last time of its window, so the testbench's
``$finish`` came before the harness's closing line and the check reported no
activity. The harness now reports the start of the window, and the check
looks for that line and a SAIF file that is not empty.

The first clone search keyed registers by the width of their RTL vector, so
the claim table's four copies of the curvature bin came out as two groups of
two. It also named the bits of ``row_stage[8:1]`` from 0 and took
``u_frame_ctrl.parameter_copy``, an RTL register with no source of that name,
for a copy. Bits are now keyed one by one, named by the indexes of the
netlist, and a suffixed register is a copy only beside its source. Forming
the groups again until none grows added 18 groups (the lanes' row valid
pipeline, the compared curvature bin and the bank address), which
``doc/clones.rst`` now lists.

4.5 Not checked
---------------

Power is estimated at TT only, from one seed of each run, without glitches,
since the netlist runs without delays. The SRAMs' power is not part of the
ratio. The clone experiment times the placed database on estimated wires with
ideal clocks, not the routed one. The clone search finds registers that load
the same multiplexed value as others, not copies that differ in their logic
or that only a proof over several cycles would show.
