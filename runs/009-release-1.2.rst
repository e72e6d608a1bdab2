===============================================
Release 1.2: frame trailer as a functional ECO
===============================================

1 Runs
======

Release 1.2 adds the frame trailer of the specification, section 13, as a
functional ECO on the routed release 1.1 database. ``rtl/``, ``tb/``,
``constraints/`` and the release flow's scripts are as at commit 973b15f, so
``make signoff`` still rebuilds release 1.1, and ``eco/`` holds the RTL and
testbench patches that make applies to a copy in the build folder. The ECO's
stages are in ``eco/eco.mk`` and ``flow/eco_*``, and its sign-off
configuration is ``signoff/chirchiq_ltl_eco.toml``, with the locked limits,
a frozen table against the release 1.1 layout and maximum goals on its size,
set before the first layout run (commit 6092269).

===========  ==========================================  ==============================================
Run          What                                        Result
===========  ==========================================  ==============================================
eco-1        first patch, combinational token credit     flow +36.3 ps setup, +10.2 ps hold FF; 266 +
                                                         372 cells added, the hold repair padding ends
                                                         that met the margin
eco-2 to 4   credit, FORMAT and finish moved into frame  setup -335, -87 and -70 ps after repair: the
             control                                     copied cones' cells stood at their nets' mean
                                                         place, with long weak wires
eco-5        iterated placement over small nets          flow +12.4 / +5.1 ps, 384 cells added
eco-6        full sign-off (try 1 and 2 by groups)       ``equiv`` and ``rtl`` FAIL on two registers;
                                                         ``frozen`` and ``electrical`` FAIL
eco-7        cone matching by leaves, port loads         ``equiv`` PASS; 410 cells added, over the goal
             behind the port buffers
eco-8        clock leaf of the nearest start flop, hold  whole sign-off: 29 passed, ``clocks`` FAIL (90.9
             to 6.5 ps                                   ps clock slew at TT on one leaf), ``record``
eco-9        at most three new flops a leaf              whole sign-off with ``--record``: ``clocks``
                                                         FAIL, 65.1 ps at the same leaf, 85 um away
eco-10       new flops drawn to their nearest leaf       whole sign-off with ``--record``: SIGNOFF
                                                         PASS, 30 passed, record written
===========  ==========================================  ==============================================

Runs eco-8 to eco-10 are whole runs of the ECO's sign-off, each on the
build of its commit. Run eco-10 is the build of commit bef5967. Its
figures below are its timing reports and the flow's.

2 Patch
=======

The patched synthesis has 55,434 cells and 11,785 registers, against 55,690
and 11,735 in release 1.1. Matched against the routed netlist by random
simulation of 16,384 words, 2,220 registers change their next state, all but
74 of them through 9 nets of the database that take a new driver, the swap
among them (2,139 registers behind it). 53 registers are new: the trailer
decision, flag, block and credit and the FORMAT copies in ``frame_ctrl``,
the seed count in the seed reader, the token countdown, frame number, count
and queue place in the link output, and the FORMAT shadow in the register
bank. The cone stage's own compare of the patched database with the patched
synthesis finds no sink that differs.

==============================  =====
Figure                          Count
==============================  =====
Registers with a new function   2,220
Registers added                 53
Nets given a new driver         9
Cells added by the patch        329 (275 gates, 1 buffer, 53 scan flops)
Cells removed by the patch      95
Cells added by the repair       20
Cells resized (ECO cells only)  5
Nets created                    320
Nets rerouted (sign-off)        784
==============================  =====

Sign-off's frozen check in run eco-10 counts 349 cells added, 95 removed,
none resized and none moved, and 784 nets rerouted, within the goals of at
most 400, 150 and 1,000. Run eco-7 had counted 410 added, over the goal,
before the leaf and placement changes.

3 Slack after each stage
========================

The flow's worst slack after each ECO stage is given below in ps, on
placement estimates of the new nets up to the stitch and on extracted
parasitics after routing.

=============  ============  ==========  ============  ==========
Stage          Setup SS      Hold SS     Setup FF      Hold FF
=============  ============  ==========  ============  ==========
2 patch        -766.1        -13.3       +8.8          -19.4
3 place        -707.9        +21.4       +21.3         +9.5
4 stitch       -707.9        -13.5       +21.3         -9.4
5 route        -500.9        -12.6       +173.5        -9.3
6 repair       +7.8          +24.6       +245.0        +6.7
sign-off       +20.3         +23.5       +240.7        +5.5
=============  ============  ==========  ============  ==========

Before the repair the copied gates drive their nets at the sizes that
synthesis gave them, and the worst setup path runs from the token's
countdown through the finish condition. ``repair_design`` and
``repair_timing`` mend them with buffers and sizes of the ECO's own cells,
since every start cell is held. The router's hold repair padded ends that
already met the margin, 262 buffers for nine ends in run eco-1, so the ECO
repairs only the ends that miss it (``tools/tools.mk``), to 6.5 ps, because
sign-off read the new scan links 1.5 ps below the flow.

4 Before and after
==================

Release 1.1 is run final-9's build. Release 1.2 is run eco-10. Slacks are
sign-off's, in ps, with the uncertainty and derates unchanged.

==============================  ==================  ==================
Figure                          Release 1.1         Release 1.2
==============================  ==================  ==================
Setup, func, SS / TT / FF       +46.7 / +184.2 /    +20.3 / +180.6 /
                                +237.7              +240.7
Hold, func, SS / TT / FF        +27.7 / +17.0 /     +23.5 / +14.5 /
                                +10.1               +5.5
Setup, shift, SS / TT / FF      +4,684 / +4,767 /   +4,682 / +4,767 /
                                +4,814              +4,814
Hold, shift, SS / TT / FF       +27.7 / +17.0 /     +23.5 / +14.5 /
                                +10.1               +5.5
Registers                       11,735              11,788 in layout
Routed wire length              491,767 um          502,087 um (eco-8)
Idle ratio (own check)          4.6%                4.6%, trailer on
SLVT share (own check)          4.5%                4.5%
Utilization at scan             54.2%               54.2% (unchanged)
Utilization, final              56.9%               57.0%
Scan chains                     16 of 733 to 734    10 of 736, 6 of 737
Candidate pairs per cycle       4.001               4.001, trailer on
Latency                         18 (17)             18 (17), trailer 20
                                                    (19)
==============================  ==================  ==================

Sign-off's power on the workload is 80.22 mW against 80.48 mW, the worst
static drop 13.7 mV (1.96%) against 13.9 mV (1.98%), the routed wire
503,105 um, DRC 0 violations, and mutants 30 of 30 and 20 of 20. Run eco-8, on a build whose new flops had longer
clock leaves, passed ``power`` and ``ir``.

5 Findings
==========

The first whole sign-off found the queue's root-gate enable and read bit 0
of the register bank unchanged from release 1.1: each cone's random words
agreed, since a 14-bit marker compare and an address decode were nearly
always at one value. The cone stage now treats a sink whose words agree but
whose leaves differ as changed, and ``equiv`` and ``rtl`` pass.

A new flop first took the clock leaf of the flop nearest to the place that
the patch gave it. After placement sixteen new flops hung on one leaf of the
output queue's gate, 110 um from its buffer, and the clock slew reached
90.9 ps at TT against 60 ps. Three flops a leaf at most left 65.1 ps on the
token countdown's leaf, whose flops stand beside frame control 85 um west of
every leaf of the queue's gate. New flops are now drawn to the nearest leaf
of their gate in placement, with three times the weight of their other
pins, so that their paths to frame control are repaired instead.

6 Clock skew
============

Sign-off's ``clk`` skew was 55.8 ps in release 1.1, against 28.2 ps in
release 1.0. In release 1.1 at SS the 11,403 flops behind clock gates reach
their clock between 279.0 and 316.3 ps, and the 241 flops on the ungated
tree between 286.3 and 336.7 ps. The latest sinks are all on the ungated
tree beside the clock root: the core reset's retiming flop (335.9 ps), the
bin store's ``read_half_q`` (336.7 ps), and the root gates' enable
registers, the lane countdown and ``frame_ctrl`` at about 332 ps, 37 ps
above the mean of 295.2 ps. The skew is thus set by the short ungated
branch at the root, probably delayed by the tree builder to match the
gated branches' insertion, and not by the gated flops. Release 1.1 placed the root
gates within 15 um of the clock root and their enable registers within
8 um of the gates. No database of release 1.0 was available to compare sink
by sink, so the earlier 28.2 ps is not traced here. Release 1.2's skew
is 57.2 ps.

7 Not run
=========

- Run eco-10 ended in SIGNOFF PASS (30 passed) and wrote the rows of
  ``chirchiq_ltl_eco`` in ``runs/signoff.csv``.
- Own checks on run eco-10's build that passed: latency on the patched RTL
  and both ECO netlists with and without stalls, the trailer check with its
  timing (19 cycles to the link stage, 20 to the port) on the same three,
  four-state reset, scan shift with either clock ahead, shift timing
  through the lockup latches, SLVT share, utilization, clock, idle ratio
  with the trailer on, clone list, pin plan on the 1.2 LEF, and the LEF's
  pins equal to release 1.1's. The views' timing check was still running.
- A clean checkout with an empty build folder, ``make signoff`` and
  ``--release`` on both configurations were not run.
- The DRC draws with seeds 2 to 9 on the 1.2 GDS were not run.
- Release 1.1's record was not renewed; its flow inputs are those of run
  final-9, and the 1.1 build rebuilt here gave its hand-off files' hashes.
