=====================================
Release 1.3: compact derivative
=====================================

1 Runs
======

The compact derivative (specification, section 14) was laid out from the
ECO level's synthesis of the patched RTL on its own outline, pin plan, grid
and spare stage, and signed off as ``chirchiq_ltl_compact``. Each flow run
below went from the floorplan to GDS in about 1 min 45 s on eight threads.

=============  =====================================================  ===========================================
Run            What ran                                               Outcome
=============  =====================================================  ===========================================
compact-0      flow to GDS, M8 and M9 straps 2.0 um wide, 0.7 um      router left 128 spacing violations, 75 on
               apart                                                  M9 and 53 on M8
compact-1      flow to GDS, straps 1.7 um and 1.0 um apart;           every check passed but the record, which
               whole sign-off at commit 4625994's layout              had no row: setup +74.4 ps SS, hold
                                                                      +10.1 ps FF, clk skew 30.2 ps, drop
                                                                      2.21% VDD and 2.51% VSS
compact-2      claim SRAMs' own M7 straps; ``--only power,ir``        drop 1.37% VDD and 1.36% VSS
compact-3      SRAM clock leaves that reach a register (commit        SIGNOFF PASS, 29 passed; record written
               df4646e); whole sign-off with ``--record``
=============  =====================================================  ===========================================

The release run on a clean checkout is given in section 8.

2 Outline and floorplan
=======================

The die is 209.304 by 149.310 um, 31,251 um2: a 1.402:1 rectangle (core
1.408:1), 20.2% below the released 39,150 um2 and within the limit of
31,320 um2. The core keeps the released margin of 1.08 um and is 3,836
sites by 545 rows. At the first floorplan the cells took 8,737 um2 with
scan flops and the SRAMs 11,798 um2, 67.4% of the core (the floorplan check
measures 67.9% with the taps). The plan called for about 70%. The die was
kept at the area limit instead of 2.6 points fuller, because on a die of
about 30,200 um2 (205.5 um wide) the fourth column of ground bumps, at
x = 200 um, would lie partly off the block, leaving six whole ground bumps
in place of eight (section 4).

The SRAMs were placed by the release's queries on the new core. Global
placement then found 8,979 um2 of cells over 16,331 um2 of free sites
(minimum density 0.55); the density target is 0.75, which the placer met
with an overflow of 0.099. At the first global route of compact-3, 40 gcell
edges were used beyond the quarter of each layer kept back for the detailed
router, 33 after repair, each by one track and none over its full capacity.
All of them lie at the SRAMs' pin edges along the four channels, in their
lower 30 um. The channel therefore stays at
10 um: each band beside the SRAM row is 11.5 um wide, and a wider channel
would take from them. The detailed router ended every layout with no
violation.

A root clock gate fell on a well tap in the row of gates on this core, and
global placement stopped with an overlap (DPL-0033). The stage now moves a
gate and its enable register east past such a tap; on the released outline
nothing moves.

3 Pins
======

``tests/checks/pin_groups.py`` holds the derivative's abstract to release
1.2's: every group on the same edge, in the same order, at the same pitch,
moved as one by whole tracks, every pin on the die. On the build of
compact-3:

=============  =====  =========  =============  =================
Group          Pins   Move, um   Move, tracks   First pin, um
=============  =====  =========  =============  =================
Segments       67     -6.864     -143           y = 91.164
Links          50     0          0              y = 100.044
Scan inputs    16     -12.096    -252           x = 76.236
Scan enable    1      -12.096    -252           x = 86.028
Scan outputs   16     -12.096    -252           x = 87.948
Clock root     4      -12.096    -252           x = 104.652
Control port   79     -12.096    -252           x = 109.452
=============  =====  =========  =============  =================

The check fails against the release 1.0 abstract, whose buses run out of
order. The pin plan check holds the same abstract to ``compact/pin_plan.tcl``
(233 pins on layer, centre, size and edge; 7 buses in index order).
Sign-off's port budgets passed: output setup +259.7 ps at SS, output hold
+42.0 ps at FF, ``clk`` port skew 13.6 ps at SS.

4 Power grid and static drop
============================

The source points are generated from the grid by ``compact/bump_points.py``,
which gives release 1.2's table of 108 VDD and 99 VSS points exactly from
the released grid; ``make compact-bump-check`` holds the committed table to
the built grid and fails against the released one. On this die the array
gives 12 VDD bumps with 90 points and 12 VSS bumps with 77 points, 8 of them
whole and 4 in the top row with only their lowest points on the block.

Straps of 1 um and wider need 1.0 um between them over a long run in the
technology's spacing table, so 2.0 um straps 0.7 um apart (compact-0) left
128 violations. With 1.7 um straps 1.0 um apart the whole sign-off
(compact-1) found the worst drop at the lower claim SRAM on both rails. The
sign-off voltages showed the claim SRAMs 8 to 9 mV worse than the cells
beside them (9.0 mV on VSS): the core's M7 straps stand 10.8 um apart, the
last pair 1.3 um west of the claim SRAMs, so no M7 strap crossed them and
their current ran along M6 to that pair. Each claim SRAM now has M7 straps
of its own every 2.72 um, joined to M6 and M8.

=============================  ==========  ==========  =================================
Layout                         VDD         VSS         Worst place
=============================  ==========  ==========  =================================
Release 1.2 (run eco-10)       1.27%       1.96%       VSS: claim SRAM C0
                               8.91 mV     13.7 mV
compact-1, 1.7 um mesh         2.21%       2.51%       claim SRAM C0, both rails
                               15.5 mV     17.6 mV
compact-2, claim M7 straps     1.37%       1.36%       claim SRAM C0, both rails
                               9.6 mV      9.51 mV
compact-3                      1.37%       1.36%       claim SRAM C0 at (204.0, 17.7) um
                               9.60 mV     9.52 mV
=============================  ==========  ==========  =================================

Both rails meet the aim of 2.0% and the limit of 3%, with 11.4 mV (1.63%)
on VDD and 11.5 mV (1.64%) on VSS left to the top. The SRAM powers are the
configuration's estimates of 3 and 1 mW. The wider M8 and M9 straps were
not separated from the M7 straps by a run of their own.

5 Clock tree
============

The tree was built with the tree builder's bound of 30 ps on all skew
(``COMPACT_CTS_OPTIONS``). In compact-1 two bank SRAMs' clock pins hung on
copies of the root clock gates' driver, which the SRAM stage had taken for
the nearest leaf since it had no buffer load: those pins reached their
clock at 114.7 ps, against 297 ps at the flops. For the derivative a leaf
must now reach a register's clock pin (``SRAM_CLOCK_LEAVES=registers``).
The rule was first made for every level, on the reading that release 1.1's
SRAMs already hung on register leaves; the first release run showed its
tree stage's database changed, so the rule became the derivative's setting
and the release's tree stage again gave its database of release 1.1 byte
for byte. Arrivals at SS on extracted parasitics (own clock check), against
release 1.1's:

=========================  ====================  ====================
Sinks                      Release 1.1, ps       compact-3, ps
=========================  ====================  ====================
Ungated flops              286.3 to 336.7        281.3 to 304.2
                           (241 flops)           (248 flops)
Flops behind clock gates   279.0 to 316.3        278.7 to 307.2
                           (11,403 flops)        (11,508 flops)
SRAM clock pins            309.6 to 360.1        291.6 to 333.4
Sign-off ``clk`` skew      55.8                  26.6
=========================  ====================  ====================

The ungated branch now lies within the gated leaves' spread, and the gated
leaves spread over 28.5 ps in place of 37.3 ps. Every spare flop was
clocked from a gated net, since its nearest core flop was gated.

6 Spare cells
=============

The spare stage added 59 groups after global placement, at 1.00% of the
58,786 cells then placed: 590 spare cells and 59 tie cells. In the final
layout they are 0.89% of 65,947 logic cells, since the tree and repair add
cells after them. ``make compact-spares-check`` checks on the final
database that every group is whole, every gate input and the flop's data
input is on its group's tie net and nothing else reads it, every gate output
is open, gates and ties are dont_touch and flops are not, every spare flop
is clocked from ``clk`` through the tree and is on a chain, and each group
stands within 10 um. It fails on a copy in which a spare gate drives
``link_valid`` and another is free. The 16 chains hold 740 or 741 of the
11,841 scan flops, spares included.

The proof of the stitched netlist against the patched RTL, spares included,
passed in 23 s with every register free (``make compact-equiv``), and found
the difference at ``link_valid`` on a copy in which the inverter that drives
that port reads a spare's tie net (``make compact-equiv-fault``).

7 Own checks
============

``make compact-checks`` passed on the build of compact-3: latency of every
seed 18 cycles and the trailer's timing on the patched RTL, the patched
synthesis and the derivative's final netlist; four-state reset; scan shift
with either clock ahead; shift timing through the two lockup latches; SLVT
4.0%; utilization 67.9% at the scan stage; the clock check; idle ratio
4.5%; the clone list; the views against the routed block (SS model -0.18
to +10.78 ps, FF -0.06 to +5.90 ps of the block, FF at most 90% of SS); the
pin plan and pin groups with their faults; the supply table with its fault;
the floorplan and scan check; and the spare check with its fault.

8 Release run
=============

Runs final-14, eco-14 and compact-4 cloned commit 18ca5d8 into a new
folder beside the project, linked its build folder to an empty one, and ran
``make signoff SIGNOFF_FLAGS=--release`` with an empty HOME. The flow
rebuilt all three levels from synthesis to GDS and views, ran the sign-off
command at the release bars on each and every own check of each, and ended
with exit 0 after 109 min:

- ``chirchiq_ltl`` (release 1.1): SIGNOFF PASS, 29 passed.
- ``chirchiq_ltl_eco`` (release 1.2): SIGNOFF PASS, 31 passed.
- ``chirchiq_ltl_compact`` (release 1.3): SIGNOFF PASS, 30 passed, the
  record compared within 2% (frozen, antenna, levels and faults not
  applicable).

Every hand-off file of the three levels came out with the sha256 of the
release notes: release 1.1's GDS 1f4265b5c646, netlist 4b926b7ac8c0, SPEF
03a1808e1298, LEF 68bce132c1db, models ab52934bbeb6 and 624d32f85e37, SDCs
1c1e5ddf4ef9 and 3189fb2847ad; release 1.2's GDS 1b4226dfc13b, netlist
505c7c927863, SPEF e551efb4b5a3, LEF 68bce132c1db, models 248d587a8269 and
1ae406838eb6, SDCs 1c1e5ddf4ef9 and ef88161e5990; and the derivative's GDS
e8c6064ca256, netlist bf203c678953, SPEF 67bdeccfa2ff, LEF eb3f40311286,
models 6547d7a64af9 and 2f6e80338037, SDCs 55db1d00fcc7 and d325205cdad4,
those of run compact-3's build. The main figures equal those of the record.
The design's own bench caught 29 of 30 mutants and 19 of 20 in control
logic on the derivative, as on release 1.2; the survivors are the bank and
seed reader root-gate enables held at 1, which only power shows.

An earlier release run of commit 46792c0 was stopped when release 1.1's
hand-off files came out with other hashes: its tree stage's database had
changed under the SRAM clock leaf rule of commit df4646e (section 5).
Commit 18ca5d8 made the rule the derivative's setting.

CI (``.ci/run``, ``make ci``) on a clean clone of commit 554618e,
outside the project's own folder, failed at the derivative's lone
``--only lock`` run, which had nothing to judge there and so failed.
Commit 78d4737 runs it with the design check, and CI then passed on a clean
clone of 78d4737 with an empty HOME in 14 min, the derivative's lane
included: flow through the stitch, floorplan and scan check, early sign-off
(4 passed), supply table and its fault, the proof of the stitched netlist
with spares and its fault, and the pin plan and pin groups on the committed
abstract. The release's build and sign-off do not use that target.

9 DRC draws
===========

``make compact-drc-draws`` ran the sign-off DRC on the derivative's GDS
(the build of compact-3, rebuilt byte for byte in the release run) with
seeds 2 to 9, four threads each, beside the release run. Every draw
passed with no violation beyond the rules that stock blocks break. Sign-off
reports 352 windows on this die; ``drc_windows.py`` placed every window of
every draw on one square of a grid of 22 by 16 (its new ``--grid`` option;
the released die keeps 24 by 17).

=========================  =======  =====  =====
Run                        Windows  New    Union
=========================  =======  =====  =====
compact-3 (seed 1)         71       71     71
seed 2                     71       47     118
seed 3                     71       31     149
seed 4                     71       18     167
seed 5                     71       11     178
seed 6                     71       13     191
seed 7                     71       9      200
seed 8                     71       6      206
seed 9                     71       4      210
=========================  =======  =====  =====

Together the nine draws checked 210 of the 352 windows (59.7%). Of the 142
never checked, 116 lie half or more under an SRAM, 6 partly, and 20 not at
all: the west column from the south edge to y = 74.7 um, a row along the
north edge, and the north-east corner. Nineteen signal pins stand in them:
``link_data[45]`` to ``[47]``, ``link_valid`` and ``link_ready`` in column
21 row 13, and ``scan_en`` and ``scan_out[0]`` to ``[12]`` in column 9 row
15. Five spare cells of group 53 (its tie cell, two NAND2, a NOR2 and an
inverter) stand in column 21 row 13.

10 Not run
==========

- The wider M8 and M9 straps and the claim SRAMs' M7 straps were judged
  together, not one at a time.
- No die nearer 70% starting utilization was laid out.
- The SRAM timing and power views are typical only, so every figure that
  involves an SRAM is an estimate.
