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
eco-11       clean checkout of 250b4d5, empty build      flow, ECO and every own check at both levels
             folder and HOME, ``make signoff``           passed; sign-off refused ``--record`` and
                                                         ``--release`` together (SIGNOFF ERROR)
final-12     release 1.1 sign-off with ``--record`` on   SIGNOFF PASS, 27 passed; record unchanged
             eco-11's build
eco-12       ECO sign-off with ``--record`` on eco-11's  SIGNOFF PASS, 29 passed; record unchanged
             build
drc draws    seeds 2 to 9 on eco-11's 1.2 GDS            each PASS, union 243 of 408 windows
final-13,    clean checkout of 250b4d5, empty build      see section 8
eco-13       folder and HOME, ``make signoff`` with
             ``--release``
===========  ==========================================  ==============================================

Runs eco-8 to eco-10 are whole runs of the ECO's sign-off, each on the
build of its commit. Run eco-10 is the build of commit bef5967. Its
figures below are its timing reports and the flow's. Runs eco-11 to eco-13
rebuilt commit 250b4d5, which since bef5967 changes the views' targets, the
check plumbing, the committed models and documents, and gave the same
hand-off files byte for byte (section 7).

2 Patch
=======

The patched synthesis (``build/eco/synth/chirchiq_ltl.v``) has 55,963 cells
and 11,788 registers by sign-off's count (``synth_cells``: every standard
cell, the 10 SRAMs aside), against 55,690 and 11,735 in release 1.1.
Synthesis' own count of the same netlist (FLOW-040 in its log) includes the
SRAMs: 55,973 and 55,700. Sign-off's size bar counts 55,877 and 55,596
cells, buffers and tie cells aside. The 55,434 cells and 11,785 registers
given here before came from an earlier synthesis of the patch and were
stale. Matched against the routed netlist by random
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

7 Rebuild and records
=====================

Run eco-11 cloned commit 250b4d5 into a new folder, linked its build folder
to an empty one and ran ``make signoff SIGNOFF_FLAGS="--record --release"``
with an empty HOME. The flow rebuilt release 1.1 from synthesis to GDS and
its views, then the ECO's stages from the patched synthesis to GDS and its
views, and the own checks of both levels, every one of which passed. The
sign-off command refused the two flags together at both levels (SIGNOFF
ERROR: a release compares the figures with the record, which must be
written in a run of its own), so the record and the release were run apart:

- Run final-12, ``signoff run signoff/chirchiq_ltl.toml --record`` on
  eco-11's build: SIGNOFF PASS, 27 passed, with rebuilt, frozen, antenna,
  levels, faults and record not applicable and lock not applicable in that
  folder, which has no lock beside it (it passed in run final-13).
- Run eco-12, ``signoff run signoff/chirchiq_ltl_eco.toml --record`` on the
  same build: SIGNOFF PASS, 29 passed, with lock, antenna, levels, faults
  and record not applicable. Frozen counted 349 cells added, 95 removed,
  none resized or moved and 784 nets rerouted; slack, DRC (82 windows, no
  violation) and mutants passed as in run eco-10.

Both runs rewrote ``runs/signoff.csv`` with the figures that it already
held, byte for byte, so the committed record stands for commit 250b4d5.

Run eco-11's hand-off files have the sha256 of run eco-10 (release notes,
section 5.2): GDS 1b4226dfc13b, netlist 505c7c927863, SPEF e551efb4b5a3,
LEF 68bce132c1db, SS model 248d587a8269, FF model 1ae406838eb6, func SDC
1c1e5ddf4ef9, shift SDC ef88161e5990. The committed LEF and models equal
the built ones. Release 1.1's files rebuilt with the sha256 of release
notes, section 6.2 (GDS 1f4265b5c646, netlist 4b926b7ac8c0).

The own checks of run eco-11 on the ECO, with the patched RTL and bench:

- latency on the patched RTL and both ECO netlists, with and without
  stalls: every seed 18 cycles, 17 to the link stage;
- the trailer check on the same three: seeds 18 (17) with the trailer on
  and off, trailers 20 (19) after a frame's last partner read, after an
  empty frame's swap and after an idle gap, ``FORMAT`` committed on and off;
- four-state reset, scan shift through the 16 chains with either clock
  ahead, and shift timing through both lockup latches at SS and FF;
- SLVT share 4.5%, utilization 54.2% at release 1.1's scan stage (57.0%
  final), clock (enable registers within 5 um, gating checks met at SS),
  idle ratio 4.6% with the trailer on, and the clone list;
- the views' check: the SS and FF models within -0.17 to +11.53 ps and
  -0.10 to +6.27 ps of the routed block over 228 arcs in each mode, each
  arc timed in the block, and FF at most 90% of SS; LEF and Liberty ports
  equal to the netlist's;
- the pin plan on the 1.2 LEF, and its 235 pins equal to release 1.1's
  shape for shape, a comparison that fails against release 1.0's abstract.

8 Release
=========

Runs final-13 and eco-13 are one command. It cloned commit 250b4d5 into a new folder beside
the project, linked its build folder to an empty one and ran ``make signoff
SIGNOFF_FLAGS=--release`` with an empty HOME, which builds both levels and
runs the sign-off of each at the release bars and every own check::

    make signoff, release 1.1:  SIGNOFF PASS chirchiq_ltl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff, release 1.2:  SIGNOFF PASS chirchiq_ltl_eco: 31 passed; not applicable: antenna, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 185 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1430 s
            note: survivor 10 (all): [patched copy of] rtl/chirchiq_ltl.sv:215: bank_enable stuck at 1
            note: survivor 96 (control): [patched copy of] rtl/chirchiq_ltl.sv:215: reader_enable stuck at 1

The lines above after the verdicts are those of release 1.2's run (eco-13);
the mutant notes name the patched RTL copy in the build folder, shortened
here. The whole command took 72 minutes with eight threads and exited 0:
every own check of both levels passed, the same as in run eco-11. At the
release bars each level's bench caught 29 of 30 mutants and 19 of 20 in
control logic; the survivors hold a root clock gate's enable at 1, which
changes only power, as in release 1.1. The record check found every main
figure of both levels equal to ``runs/signoff.csv``. Frozen counted 349
cells added, 95 removed, none resized or moved and 784 nets rerouted, within
the goals. The hand-off files of both levels came out with the sha256 of
section 7, and the committed LEF and models equal the built ones.

``runs/layout-1.2.png`` is the picture of run eco-13's final layout, drawn
by ``make eco-picture``.

9 DRC draws
===========

The sign-off DRC draws 82 of the die's 408 windows. Eight further draws
(seeds 2 to 9, each with its own folder, four threads each, one at a time)
ran on the 1.2 GDS of run eco-11's build, and ``make eco-drc-windows``
placed every window on the grid, with the draw of run eco-12 first. Every
draw passed with no violation beyond the rules that stock blocks break,
each in 12 to 15 minutes.

=================  =======  ===  =====
Draw               Windows  New  Union
=================  =======  ===  =====
run eco-12         82       82   82
seed 2             82       54   136
seed 3             82       37   173
seed 4             82       22   195
seed 5             82       14   209
seed 6             82       9    218
seed 7             82       11   229
seed 8             82       7    236
seed 9             82       7    243
=================  =======  ===  =====

The union covers 243 windows (59.6%). The 165 windows never checked are
those of release 1.1 (run record "Release 1.1", section 7), window for
window: 92 lie at least half over an SRAM, 15 partly, and the other 58
along the west edge, in the channel above the SRAMs and along the north
edge. The same 15 signal pins stand in them, ``seg_data[0]`` to ``[12]``
and ``cfg_rdata[30]`` and ``[31]``. Of the ECO's 349 new cells, 2 stand in
a window never checked (column 16, row 9); the other 347 were checked by at
least one draw. By row of the grid (row 0 at the south edge, column 0 at
the west edge)::

    never checked: 165 windows, 92 half or more under a macro, 15 partly under a macro, 58 none under a macro; 15 of 233 signal pins in them

=====  =======  ================================================
Row    Windows  Columns never checked
=====  =======  ================================================
0      12       0, 3, 5 to 7, 10 to 12, 15 to 16, 22 to 23
1      14       0 to 3, 5 to 6, 8, 10 to 12, 15 to 17, 19
2      13       0 to 3, 5 to 7, 10, 14 to 16, 19, 23
3      15       0 to 4, 6 to 7, 10 to 12, 14 to 16, 19, 23
4      14       0 to 3, 6 to 7, 10 to 12, 15 to 17, 19, 23
5      15       0, 2 to 3, 6 to 8, 10 to 12, 14 to 16, 18 to 19, 21
6      18       0 to 7, 10 to 12, 15 to 17, 19, 21 to 23
7      16       0 to 7, 10 to 12, 14 to 16, 19, 22
8      11       0 to 2, 4, 6 to 8, 11, 14 to 15, 19
9      9        0, 2 to 5, 11, 16, 18 to 19
10     1        0
14     4        19 to 20, 22 to 23
15     8        1, 4, 9, 19 to 23
16     15       0 to 7, 17 to 23
=====  =======  ================================================

10 Not run
==========

- Capture is not a mode, as in release 1.1, and the SRAM views are
  typical only.
- The DRC deck has not seen the 165 windows of section 9; the router's own
  check found no violation there.
- ``make model`` (the protocol models, with the owed token and the
  credits in the half-ownership model) is not part of ``make signoff`` or
  CI. Run apart on commit 250b4d5, it passed: claim pipeline 267,441
  states, half ownership 12,603,584 states, no invariant broken.
