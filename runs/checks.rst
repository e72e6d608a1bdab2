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
