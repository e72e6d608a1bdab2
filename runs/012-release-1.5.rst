=====================================
Release 1.5: 1.2 GHz speed grade
=====================================

1 Runs
======

The grade (specification, section 16) is release 1.4's function laid out
anew on the compact derivative's outline at 833 ps, signed off as
``chirchiq_ltl_fast``. The flow from synthesis to GDS took about three
minutes on eight threads, and a whole sign-off 25 minutes.

=============  =====================================================  ===========================================
Run            What ran                                               Outcome
=============  =====================================================  ===========================================
fast-0         synthesis at 833 ps, floorplan to placement;           trial gate passed: worst setup +66.9 ps at
               ``make fast-trial``                                    SS with ideal clocks, port paths +123.4 ps
                                                                      and more
fast-1         the same, to GDS; ``--only`` timing group of           all passed: setup +46.8 ps SS, hold +2.5 ps
               sign-off (slack, clocks, electrical, sdc,              FF at ``scan_in[11]`` to a lane's scan
               constrained, exceptions, corners, parasitics)          input, which the flow's ECO read at +14.0
                                                                      ps
fast-2         the ECO with the constraints read again on the         all passed: setup +46.7 ps SS, hold +10.1
               extracted parasitics; the same group                   ps FF; 773 hold buffers, 128 cells resized
fast-3         whole sign-off of the same layout, ``--record``        SIGNOFF PASS, 29 passed; record written
=============  =====================================================  ===========================================

A whole sign-off of run fast-1's layout was also started before its GDS,
views and record existed. Every check passed but ``drc`` and ``lvs`` (no
GDS), ``rebuilt`` (no committed views) and ``record`` (no row), which
failed as they must; it decided nothing further.

No layout attempt missed a target, so the three-attempt rule was not
reached. No RTL change was needed: the grade's sources are the
twice-patched RTL, and ``fast/rtl.patch`` does not exist (section 5).

2 First synthesis and placement at 833 ps
=========================================

Synthesis of the twice-patched RTL with the grade's constraints gave
56,384 cells by its own count (56,374 as sign-off counts them), 11,795 of
them registers, and 19,488 um2 of cell area, 0.3% above release 1.4's
synthesis at 943 ps (19,434 um2). Its own estimate of the layout missed
833 ps by 49 ps, on lane 0's path from ``tanl_s1`` to ``dz1_s2``. At the
floorplan the cells took 8,790 um2 with every flop at its scan twin's area,
and with the 11,798 um2 of SRAMs the starting utilization is 67.5% of the
30,481 um2 core (section 3).

``make fast-trial`` times the placed stage (``7_place.odb``) at SS with the
functional constraints, OCV, uncertainty, scan flops and clock gates in and
ideal clocks. Placement had 59,501 cells, 4,855 of them SLVT (8.2%), at a
utilization of 69.1%. The worst setup slack of each class of paths:

==============================  ========  =====  ===================================================================
Class                           Slack ps  Ends   Worst path
==============================  ========  =====  ===================================================================
Registers, lanes                +66.9     6,147  ``g_lane[2].u_lane.e3_s5[3]`` to ``q3_s6[13]``
Registers, seed reader          +86.2     4,594  ``op_address[4]`` to ``entry_count[1][1]``
Registers, binner               +96.7     420    ``u_frame_ctrl.loading_frame[0]`` to ``alloc_lookup[3]``
Registers, claim table          +97.2     1,908  ``u_compare_tree.out_row`` to ``write_valid``
Registers, control registers    +118.9    5,072  ``u_cfg_port.capture_address[0]`` to ``core_rdata[1]``
Registers, compare tree         +131.9    54     lane 2's ``valid_stage[9]`` to ``out_chi2[1]``
Registers, top level            +163.5    38     ``u_seed_reader.row_pending`` to ``claim_enable``
Registers, bin counts           +178.9    4,094  ``u_seed_reader.item_parity[0]`` to ``count_a[47][2]``
Registers, frame control        +216.7    110    ``u_seed_reader.op_kind[1]`` to ``token_credit``
Registers, link output          +260.8    1,629  ``u_seed_reader.scan_lead`` to ``token_countdown[3]``
To the bin-store SRAMs          +172.6    1,104  ``u_binner.op_slot[2]`` to a half-A SRAM's ``wd_in[35]``
To the claim SRAMs              +290.6    160    ``read_partner_bin[4]`` to ``raddr_in[3]``
From the bin-store SRAMs        +310.3    27     ``rd_out[27]`` to ``u_seed_reader.cand_data[219]``
Clock-gate enables              +301.5    67     ``u_core_reset.retime_second`` to lane 0's stage-8 gate
==============================  ========  =====  ===================================================================

The port paths of each interface, at their budgets of 336 ps (segments)
and 416 ps (links):

=============  ========  =================================================
Interface      Slack ps  Worst path
=============  ========  =================================================
Link in        +123.4    ``link_ready`` to ``u_link_output.occupancy[4]``
Segment in     +169.9    ``seg_valid`` to ``u_binner.main_data[63]``
Link out       +199.3    ``u_link_output.link_valid`` to ``link_valid``
Scan out       +218.4    a link-output entry to ``scan_out[4]``
Scan in        +257.0    ``scan_in[0]`` to ``u_seed_reader.cand_data[8]``
Segment out    +335.9    ``u_binner.seg_ready`` to ``seg_ready``
Control        +821.7    resets and the 4 ns control budgets
=============  ========  =================================================

The worst path, port paths included, is 108.9 ps inside the trial gate of
-42 ps, so the flow went past placement.

The Vt budget counts the cells on the fan-in cones of every register
endpoint within 42 ps of the worst slack (below +108.9 ps), by the
endpoint's unit and lane stage, each cone with its start registers:

==================  =========  ======
Unit and stage      Endpoints  Cells
==================  =========  ======
Lanes, stage 1      12         209
Lanes, stage 2      51         3,063
Lanes, stage 3      75         2,776
Lanes, stage 4      36         1,058
Lanes, stage 5      45         1,459
Lanes, stage 6      73         2,535
Lanes, stage 7      23         1,580
Lanes, stage 8      18         1,068
Binner              4          3,237
Claim table         2          206
Seed reader         8          3,256
Total, once each               18,172
==================  =========  ======

The near cones hold 30.5% of the cells, more than the 25% that SLVT may
take, so the lanes could not go to SLVT as a whole. None of them needed
to: the worst slack at placement was +66.9 ps, so no cone had a share to
claim, and the repair put SLVT only on the cells of paths that missed its
margin. SLVT took 8.2% of the cells at placement and 5.5% in the final
layout (section 8), within the budget without any RTL or floorplan case.

3 Floorplan and density
=======================

The outline, pin plan, power grid, SRAM places and 10 um channel are the
derivative's files, used by reference (``fast/outline.tcl`` sources the
derivative's outline and sets the band). The grade's band is its own,
67.5% +- 2.0 at the start, from the first floorplan at 833 ps, with a
ceiling of 69.5%. Global placement at the derivative's density of 0.75
ended at an overflow of 0.10. At global route 21 gcell edges were used
beyond the share kept back for the detailed router, each by one track and
none beyond the edge's capacity, all within 21 um of the south edge in
the mouths of two SRAM channels (x = 82.7 to 83.8 um and 114.0 to 115.7
um); the derivative had 33 such edges in the same places. The detailed
router ended with no violation, so the density stays 0.75. The final
utilization is 71.5% as sign-off measures it, 71.3% in release 1.4's
terms of cells and taps.

The picture of the final layout is ``runs/layout-1.5.png`` (``make
fast-picture``). Compared with the derivative, the control unit sits in
the middle of the north edge beside the clock and control pins, and the
claim table's logic in the north-east corner between the links and the
lanes.

4 Clones
========

The clone list (``fast/clones.rst``) was chosen anew on the placed
database of run fast-0 at 833 ps by ``make check-clones`` with the grade's
settings. The seed word keeps its four copies: with every reader on copy
0, the path from ``seed_word[41]`` to lane 2's ``drho_s1[11]`` misses by
212.8 ps, and with the copies it has +171.6 ps; the worst path through any
copy has +95.7 ps. The fields that every lane reads from copy 0 kept at
least +567 ps from their registers (seed weights +595.5, coefficients
+567.5, z constant +608.0, phase constant +600.2 ps), so no path calls for
copies of them. No other group of equal registers and no copy by synthesis
or repair is in the netlist.

5 RTL changes
=============

None. No placed path at 833 ps exceeded the period: the worst at placement
had +66.9 ps, and the worst at sign-off +46.7 ps. The grade's sources are
release 1.4's twice-patched RTL and bench, so every port's cycle
behaviour, the claim table's two-cycle read, compare and write with
forwarding, and the stage count are release 1.4's. The root clock-gate
enables kept +301.5 ps at placement, and need not move.

6 Hold at the ports
===================

Run fast-1's sign-off read hold at FF of +2.5 ps on ``scan_in[11]`` to
``g_lane[1].u_lane.out_chi2[1]`` (scan input), where the flow's ECO read
+14.0 ps and so repaired nothing. The port budgets count from the register
whose clock arrives nearest the mean, and the flow picked that register
when it read the constraints, before the extracted parasitics; on them
another register is nearer the mean, the one that sign-off picks. Read
again after the extraction, the same path reads +0.6 ps in the flow. The
ECO stage now does that where ``ECO_SDC_AGAIN`` is set (the grade sets it,
and the released levels do not). Run fast-2's ECO then repaired hold at its
5 ps margin with 773 buffers and 128 resized cells, 1,757 nets rerouted;
setup at SS stayed at +46.7 ps and hold at FF rose to +10.1 ps in the flow
and at sign-off alike.

=========================  ==========  ==========
Figure                     fast-1      fast-2
=========================  ==========  ==========
Setup, func, SS            +46.8 ps    +46.7 ps
Hold, func, SS             +5.2 ps     +29.4 ps
Hold, func, FF             +2.5 ps     +10.1 ps
Cells in the final layout  66,517      67,290
=========================  ==========  ==========

7 Timing by mode and corner
===========================

The worst slack at each stage of run fast-2's layout, in the flow's own
timing (placement parasitics up to the tree, global-route parasitics at
the route stage, extracted parasitics from the ECO on), then sign-off's:

=======================  ========  =========  =============================================
Stage                    Setup SS  Hold       Worst setup endpoint
=======================  ========  =========  =============================================
Placement, ideal clocks  +66.9     -          ``g_lane[2].u_lane.q3_s6[13]``
Clock tree               +17.8     +9.9       ``g_lane[0].u_lane.e3_s5[6]``
Route                    +27.4     +10.0      ``g_lane[3].u_lane.phase_difference_s1[12]``
ECO, before repair       +40.8     +0.6 FF    the same
ECO, after repair        +40.7     +10.1 FF   the same
Sign-off, fast-3         +46.7     +10.1 FF   the same, from ``u_seed_reader.cand_data[218]``
=======================  ========  =========  =============================================

Worst slack in ps, from sign-off run fast-3 and release 1.4's run links-2:

=====  ======  ==========  ==========  =========  =========
Mode   Corner  Setup, 1.4  Setup, 1.5  Hold, 1.4  Hold, 1.5
=====  ======  ==========  ==========  =========  =========
func   SS      +80.7       +46.7       +16.9      +29.4
func   TT      +191.6      +158.1      +11.1      +17.0
func   FF      +247.0      +210.8      +6.8       +10.1
shift  SS      +4,653.5    +4,708.0    +16.9      +29.4
shift  TT      +4,747.6    +4,784.5    +11.1      +17.0
shift  FF      +4,798.8    +4,827.0    +6.8       +10.1
=====  ======  ==========  ==========  =========  =========

The worst setup path at SS runs from ``u_seed_reader.cand_data[218]``,
the candidate row read from the bin store, to lane 3's
``phase_difference_s1[12]``. The worst hold at FF is on the control
registers' scan path (``active_weight[138]`` to ``active_weight[330]``).
Uncertainty (28 ps setup, 8 ps hold), the 5% derates and the SRAM derate
are release 1.4's.

The port paths on the final layout, by ``make port-paths`` with the
grade's constraints, each corner in a session of its own, against release
1.4's at its budgets (380 and 470 ps):

=============  =======  ==========  ==========  =========  =========
Interface      Corner   Setup, 1.4  Setup, 1.5  Hold, 1.4  Hold, 1.5
=============  =======  ==========  ==========  =========  =========
Segment in     SS       +129.1      +89.1       +50.0      +53.1
Segment out    SS       +406.4      +331.8      +100.5     +108.2
Link in        SS       +80.0       +62.5       +84.9      +53.7
Link out       SS       +242.9      +179.4      +89.2      +115.4
Segment in     FF       +311.9      +241.7      +22.2      +31.6
Link in        FF       +245.2      +199.1      +43.2      +42.0
Control in     FF       +5,804.5    +5,797.3    +14.9      +9.4
Scan in        FF       +373.7      +321.0      +14.0      +25.0
=============  =======  ==========  ==========  =========  =========

The block's side of a segment input shrank by 66 ps and of the link input
by 56 ps, and their setup slacks at SS fell by 40.0 and 17.5 ps, so the
paths themselves came out shorter in the grade's layout.

8 Power, drop, clock and cells
==============================

=============================  =======================  =======================
Figure                         Release 1.4 (links-2)    Release 1.5 (fast-3)
=============================  =======================  =======================
Period                         943 ps                   833 ps
Power on the workload, TT      79.61 mW                 89.94 mW
Static drop, VDD and VSS       1.37%, 1.36%             1.53%, 1.53%
``clk`` skew                   32.6 ps                  35.3 ps
``clk`` insertion delay, SS    -                        260.9 ps
Cells, synthesized             55,951                   56,374
Cells, final (sign-off)        -                        67,290
SLVT share                     4.0%                     5.5%
Utilization, start             67.4%                    67.5%
Rate, candidate pairs a cycle  4.001                    4.001
=============================  =======================  =======================

Power rose by 13.0% with the clock, as the plan estimated, and the drop
with it; both rails' worst point is beside the claim SRAM C0
(204.0, 18.0 um), against the 2.0% aim and 3% limit. The SRAMs are
counted at 3.40 and 1.14 mW each.

SLVT by unit in the final layout (``make fast-trial TRIAL_STAGE=final``):

=========================  ======  =====  =====
Unit                       Cells   SLVT   Share
=========================  ======  =====  =====
Lanes                      18,330  2,548  13.9%
Top level and layout       10,757  810    7.5%
Bin counts                 10,105  142    1.4%
Seed reader                10,031  95     0.9%
Control registers          7,267   31     0.4%
Claim table                3,994   8      0.2%
Link output                3,089   26     0.8%
Bin store                  1,183   32     2.7%
Binner                     942     16     1.7%
Other                      1,396   15     1.1%
Total                      67,094  3,723  5.5%
=========================  ======  =====  =====

"Top level and layout" holds the top level's registers and the buffers
of the clock tree and of repair, whose names carry no unit.

9 Spares
========

59 groups of ten spares and a tie cell, 590 cells for 59,419 logic cells at
the spare stage (0.99%), as in the derivative. ``fast/spare_clocks.tcl``
moves every third group's flop onto the clock net of its nearest core flop
on the ungated ``clk`` net, the farthest 88.1 um from it; with the two
already there, 22 of the 59 spare flops are on ungated ``clk`` leaves
(views/fast/spares.txt gives each flop's clock gate or port), and the
spare check holds that to at least 20.

10 Own checks
=============

``make fast-checks`` passed on the build of run fast-3 (8 min 40 s on
three threads), every check at 833 ps with the grade's constraints:

- Latency on the twice-patched RTL, its synthesis at 833 ps and the final
  netlist, with and without stalls: 18 cycles for every kept seed (483
  seeds, 237 with stalls) and 17 to the link stage.
- Trailer and links-only timing (the trailer check with ``+links``) on the
  same three: 39 frames, 1,348 seeds and 24 trailers with ``FORMAT`` at 0 to
  3, kept records 17 and 18 cycles, trailers 19 and 20, 379 kept records in
  links-only frames; its three planted faults fail.
- Four-state reset on the three netlists; scan shift through all 16 chains
  of 740 or 741 flops with either clock ahead; the two lockup latches'
  shift timing at SS and FF, with 1,000 ps in hand.
- SLVT 5.5% of 67,290 cells; utilization 68.1% at the scan stage, in the
  band of 67.5% +- 2.0; the clock check, the 7 root gates' enable registers
  within 5.0 um and their gating checks met at SS.
- Idle ratio 4.9% with ``FORMAT`` at 3, the workload and idle runs on a
  ``clk`` of 833 ps, as the check now holds them: 26.965 mW of standard-cell
  power in the workload and 1.331 mW idle at TT.
- The clone list (section 4); the views against the routed block, the SS
  model -0.12 to +11.52 ps of the block and the FF model -0.09 to +6.28
  ps, each of 228 arcs timed in func and shift; the pin plan, the pin groups
  against release 1.2's abstract and the pins against release 1.3's, shape
  for shape, with their faults.
- The spare check: 59 groups, 590 spares for 66,641 logic cells (0.89%),
  every spare whole and tied, 22 of 59 spare flops on ungated ``clk``
  leaves against at least 20; it fails on a copy with a spare gate driving
  ``link_valid`` and one left free, and on the derivative's layout, whose
  spare flops are nearly all behind clock gates.
- The bump table against the grade's grid, and the floorplan and scan check
  with the grade's band; the table check fails on the grade's grid without
  the VDD straps under the bumps at x = 25 um.

``make fast-test`` ran release 1.4's bench on the grade's sources at 833
ps (3 min 34 s): its 12 runs and the root-gate bench's 2 passed in the
simulator and again in Verilator, the rate 4.001, and all 18 planted
faults of release 1.4 were caught in the simulator. ``make
fast-trial-fault`` failed with the gate raised to +100 ps, as it must.
Both now run in ``make fast-checks``, which passed again with them on the
build of run fast-3 at commit c5ea4ff (2 min 7 s on three threads, with
the idle activity of the same netlist reused).

The new settings of the own checks were each seen to change the figure or
fail: the idle runs at 943 ps against the grade's constraints fail with the
workload's ``clk`` not at 833 ps; the clone paths read 110 ps less at
833 ps (+171.6 against +281.6 ps apart); the segment inputs' port slack
reads 89.1 against 155.1 ps; and the views' SDC carries 833 and 336 ps
with the grade's folder and 943 and 380 ps without. With their defaults,
``make -n`` of every released check and view target prints the same
commands as before, and ``make links-checks`` passed with reports equal to
the released ones but for source line numbers and tool times.

11 CI
=====

CI now runs in six lanes side by side on four threads each, after the
patched sources and the four syntheses. A first run on a clean clone of
commit 559d642 (empty build folder and HOME) took 732 s; five lanes passed
and release 1.4's function lane failed after 6 s, since its pin group fault
wrote into the derivative's build folder before the compact lane had made
it. Lane times in that run, with eight DRC draws on four threads beside it:

=====================  ======  ===========================================
Lane                   Time    Contents
=====================  ======  ===========================================
``ci-function``        610 s   release 1.1's benches and faults, lock,
                               design, bench, coverage and mutants
``ci-eco-function``    440 s   the same for release 1.2
``ci-release-flow``    292 s   release 1.1's flow to the stitch, floorplan
                               and outline checks and faults, early
                               sign-off, proof, pin plan, bump fault
``ci-compact-flow``    666 s   the derivative's flow to the stitch, its
                               checks and proof, release 1.4's mapping and
                               proof with their faults
``ci-fast``            693 s   the grade's lock, design and bench, flow to
                               placement, trial gate, floorplan check,
                               early sign-off, bump table, proof and fault,
                               pins
=====================  ======  ===========================================

A second run on a clean clone of commit 2486362, with the folder made
first, passed in 642 s (10.7 min), every lane passing, with the DRC draws
beside it as before: ``ci-function`` 552 s, ``ci-eco-function`` 396 s,
``ci-release-flow`` 264 s, ``ci-compact-flow`` 587 s,
``ci-links-function`` 320 s and ``ci-fast`` 610 s. The longest lane, the
grade's, sets the time; the sequential CI of release 1.4 took 22 min. A
third run on a clean clone of commit cae97cd, with the trial gate's fault
in the grade's lane and the release run (section 14) beside it, passed in
455 s: ``ci-function`` 370 s, ``ci-eco-function`` 267 s,
``ci-release-flow`` 172 s, ``ci-compact-flow`` 401 s,
``ci-links-function`` 208 s and ``ci-fast`` 431 s.

12 Released levels rebuilt
==========================

Since ``flow/eco.tcl`` changed (a setting that the released levels leave
unset), the ECO and final stages of releases 1.1 and 1.3 and release 1.4's
chain run again in any existing build. A clean clone of commit 993ad87,
with an empty build folder, rebuilt the flows and views of releases 1.1 to
1.4 (``make gds views compact-gds compact-views links-gds links-views
eco-views``, 9 min 34 s on eight threads, no sign-off): all 32 hand-off
files came out with the sha256 of the release notes.

13 DRC draws
============

Eight further draws of sign-off's DRC (seeds 2 to 9, on four threads) on the grade's GDS of run fast-3 passed
with no violation. With the whole run's own draw they checked 204 of the
352 windows (58.0%); ``make fast-drc-windows`` keeps the list in
``build/fast/flow/reports/drc_windows.txt``. Of the 148 windows never
checked, 117 lay half or more under an SRAM, 9 partly and 22 not at all,
and 23 of the 233 signal pins stood in them: ``link_data[45]`` to
``[47]``, ``link_ready`` and ``link_valid`` (column 21, row 13),
``scan_en`` and ``scan_out[0]`` to ``[12]`` (column 9, row 15), and
``cfg_rdata[28]`` to ``[31]`` (column 16, row 15). Two more draws (seeds
10 and 11, now part of ``make fast-drc-draws``) passed and added 9
windows, those three among them: the union is 213 of 352 windows (60.5%),
and no signal pin stands in any of the 139 never checked, of which 115 lie
half or more under an SRAM, 6 partly and 18 not at all.

14 Release run
==============

Runs final-17, eco-17, compact-7, links-6 and fast-4 cloned commit
2486362 into a new folder beside the project, linked its build folder to an
empty one, and ran ``make signoff SIGNOFF_FLAGS=--release`` with an empty
HOME (2 h 52 min on eight threads, with CI runs and DRC draws beside it for
part of the time). The flow rebuilt all five levels from synthesis to GDS
and views and ran the sign-off command at the release bars, then every own
check; make exited 0:

- ``chirchiq_ltl`` (release 1.1): SIGNOFF PASS, 29 passed; setup +46.7 ps
  SS, hold +10.1 ps FF.
- ``chirchiq_ltl_eco`` (release 1.2): SIGNOFF PASS, 31 passed; setup +20.3
  ps, hold +5.5 ps.
- ``chirchiq_ltl_compact`` (release 1.3): SIGNOFF PASS, 30 passed; setup
  +90.1 ps, hold +8.3 ps.
- ``chirchiq_ltl_compact_eco`` (release 1.4): SIGNOFF PASS, 31 passed;
  setup +80.7 ps, hold +6.8 ps.
- ``chirchiq_ltl_fast`` (release 1.5): SIGNOFF PASS, 30 passed, the record
  check comparing its 20 figures with run fast-3's row; setup +46.7 ps SS,
  hold +10.1 ps FF, 89.94 mW, drop 1.53%, ``clk`` skew 35.3 ps. The design's
  own bench caught 29 of 30 mutants and 19 of 20 in control logic at the
  release bars (the survivors hold the bank and seed reader root-gate
  enables at 1, as in releases 1.3 and 1.4).

All 40 hand-off files came out with the sha256 of the release notes: the
32 of releases 1.1 to 1.4 and the 8 of release 1.5 (GDS 1555410e7018,
netlist b531e0a6f6ab). Every own check of the five levels passed; the
grade's: SLVT 5.5%, utilization 68.1% at the scan stage, idle ratio 4.9%.
The end of run fast-4's sign-off output::

    PASS  mutants      2 of 2 items passed, 1331 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chirchiq_ltl_fast: 30 passed; not applicable: frozen, antenna, levels, faults

Commits after 2486362 add the bench and fault run at 833 ps and the trial
gate's fault to ``make fast-checks``, the gate's fault to CI, DRC seeds 10
and 11 to ``make fast-drc-draws``, and records; none changes a built file.
