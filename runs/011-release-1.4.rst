=====================================
Release 1.4: links-only records
=====================================

1 Runs
======

The links-only option (specification, section 15) was made on the compact
derivative's routed database in metal alone and signed off as
``chirchiq_ltl_compact_eco``. Each ECO run below went from the cone plan to
GDS and views in under two minutes on eight threads.

=============  =====================================================  ===========================================
Run            What ran                                               Outcome
=============  =====================================================  ===========================================
links-0        cone plan, mapping, assignment by distance alone,      setup +86.7 ps SS; hold -9.7 ps FF at a
               edit and route; ``--only slack,electrical``            moved spare flop's scan input; slew 16.7
                                                                      ps over at two spare inputs on a loaded
                                                                      net; ``link_ready`` read without its
                                                                      port buffer
links-0b       assignment that prefers spare flops on their           slack, electrical and frozen pass: setup
               register's clock root, port buffer rule, repair on     +80.7 ps SS, hold +6.8 ps FF, 181 nets
               spare buffers; ``--only slack,electrical,frozen,       rerouted, no cell added, removed or
               goals``                                                resized
links-1        whole sign-off of the same layout, release 1.2's       26 passed; bench, coverage, mutants and
               bench                                                  gatesim failed on the control test's
                                                                      FORMAT read-back (bit 1 now reads back),
                                                                      and the record had no row
links-2        whole sign-off of the same layout with the             SIGNOFF PASS, 30 passed; record written
               twice-patched bench, ``--record``
=============  =====================================================  ===========================================

The proof of the edited netlist against the twice-patched RTL ended
INCONCLUSIVE (exit 2) at first, with seven registers of the RTL without a
partner, since the used spare flops keep their spare names. A second
attempt that held both resets for six cycles ran 11 minutes without an
answer and was stopped. The proof of a copy in which the seven carry their
registers' names passed in 20 s (``make links-equiv``, section 6).

2 Change
========

The RTL change adds seven registers and changes the next state of nine:

=================================  ======================================  ====================
Register                           Function                                Clock
=================================  ======================================  ====================
``u_cfg_regs.shadow_links_only``   ``FORMAT`` bit 1, shadow                shadow gate
``u_frame_ctrl.links_active``      ``FORMAT`` bit 1, active                ``clk``
``u_frame_ctrl.links_frame``       the linked frame's decision             ``clk``
``u_frame_ctrl.links_even``,       the decision of each parity, written    ``clk``
``u_frame_ctrl.links_odd``         at the parity's clear
``u_link_output.stage_drop``       the returned credit                     ``clk``
``u_link_output.trailer_links``    trailer bit 26, loaded with the token   queue gate
=================================  ======================================  ====================

The link stage's valid register, the five bits of the occupancy count,
bit 26 of the link stage data and bit 1 of the read data take new next
states. The cone stage (``flow/eco_cones.py``, with the unused spare flops
left out) found 22 sinks changed or added and matched the rest of the new
synthesis against the derivative's netlist by simulation: 58 gates of the
new synthesis, 7 flops, 3 nets driven anew and 2 sinks reconnected. A plan
cell whose outputs the change leaves unread stays in place, since no cell
may be removed; 15 such cells and 2 data nets are left unread.

3 Mapping and assignment
========================

Synthesis mapped the plan's 58 gates, written as a module by
``links/spare_map.py``, onto the spare types alone. The repair stage added
4 spare buffers. The spares used and left are given below.

==============  ============  ======  ====  ====================================
Spare type      Mapped        Repair  Left  Wire estimate, mean and longest (um)
==============  ============  ======  ====  ====================================
NAND2x1         21                    97    32.6, 70.8
NOR2x1          15                    103   40.6, 74.0
INVx2           22                    96    21.9, 68.8
BUFx2           0             4       55    (repair, 0.3 to 5.7 from the pin)
AOI21x1         14                    45    81.6, 174.7
OAI21x1         10                    49    45.7, 82.0
SDFHx1          7                     52    20.4, 35.9
==============  ============  ======  ====  ====================================

The used spares stand in 16 of the 59 groups, most of them in the east
half near the link output and the control registers. The assignment places
each gate at the median of the nearest points of the nets it joins, takes
the nearest unused spare of its type, and then moves gates to other free
spares while the wire estimate falls; the estimate is 3,518 um for the 89
mapped spares, median 34.3 um. The longest, 175 um, is
``spare_53_aoi21_0`` at the east edge, which reads a net of frame control. ``build/links/flow/reports/spares_used.rpt`` lists each used
spare with its place, estimate and function.

4 Clock moves
=============

Every spare flop hung on a leaf of a gated branch, and five of the seven
registers need the free ``clk`` branch, so five clock pins moved (L3). A
spare flop already on its register's clock root costs the assignment 40 um
less, so the shadow bit and the trailer bit took flops on their own roots
and keep their leaves.

===================  =====================  ===================  ======================  ========
Spare                Register               Old leaf's root      New leaf                Distance
===================  =====================  ===================  ======================  ========
``spare_51_flop_0``  ``shadow_links_only``  shadow gate          not moved               4.0
``spare_27_flop_0``  ``trailer_links``      queue gate           not moved               1.4
``spare_30_flop_0``  ``links_active``       lane 0 stage 9 gate  ``clknet_leaf_30_clk``  20.0
``spare_25_flop_0``  ``links_even``         queue entry 2 gate   ``clknet_leaf_26_clk``  16.1
``spare_28_flop_0``  ``links_frame``        queue gate           ``clknet_leaf_24_clk``  2.9
``spare_26_flop_0``  ``links_odd``          queue entry 4 gate   ``clknet_leaf_24_clk``  33.2
``spare_52_flop_0``  ``stage_drop``         seed reader gate     ``clknet_leaf_24_clk``  15.3
===================  =====================  ===================  ======================  ========

The distance is from the flop to the centre of its leaf's sinks, in um.
Sign-off's ``clk`` skew rose from 26.6 to 32.6 ps and the worst clock slew
to 35.6 ps at ``spare_26_flop_0``, within the 40 ps aim and the 60 ps
limit.

5 Hold on moved leaves
======================

``make links-leaf-hold`` reads hold at FF and setup at SS of the 143 flops
on the 10 leaves that a spare flop leaves or joins, on the derivative's
layout and on release 1.4's (L4). The worst entries after the change:

==========================  =================================  ==========  =========
Leaf                        Flop                               Before, ps  After, ps
==========================  =================================  ==========  =========
lane 0 stage 9 gate's leaf  ``g_lane[0].u_lane.out_chi2[3]``   +12.7       +6.5
``clknet_leaf_24_clk``      ``u_frame_ctrl.loading_frame[6]``  +13.3       +7.3
``clknet_leaf_24_clk``      ``u_frame_ctrl.linked_frame[6]``   +13.4       +7.4
``clknet_leaf_12__0073_``   ``u_link_output.spare_data[13]``   +10.9       +10.9
==========================  =================================  ==========  =========

The losses come from the scan inputs: a moved spare flop launches or
captures its chain neighbours' shift data from another branch, and a leaf
that gains three clock pins reaches its other flops later. Before the
repair two scan inputs fell under the margin, ``spare_26_flop_0/SI`` at
-8.9 ps and ``spare_25_flop_0/SI`` at +4.4 ps in the flow's timing; the
repair put two spare buffers in front of the first and one in front of the
second. A third spare buffer takes the two spare NOR2 inputs off the net
that ``rebuffer2397`` drives, whose slew they had put 16.7 ps over its
limit. Sign-off's worst hold at FF is +6.8 ps, on the scan input of
``u_frame_ctrl.loading_frame[6]``.

6 Routing, proof and frozen figures
===================================

The edit stage changed the pins of 171 nets and the repair of 11 more;
both stages rerouted only those nets, on M2 to M7, with no router
violation. Sign-off's frozen check counts 181 nets rerouted, within the goal
of 260 set before sign-off first read the routed layout, and no cell added,
removed, resized or moved; base layers, ports, pins, pin order and outline
and the wires and vias of V7 to M9 have no change.

``make links-equiv`` proved the edited netlist equal to the twice-patched
RTL in 20 s with every register free, on a copy in which the seven used
spare flops carry their registers' names. That copy is a name map:
``links/equiv_names.py`` renames those seven instances and changes nothing
else, so the proof covers the edited netlist under the map, and sign-off's
``equiv`` covers the final netlist itself. ``make links-equiv-fault``
found a difference on a copy in which the spare NOR2 that drives the
occupancy count's first bit has an input back on its tie net. In CI the
same mapping on the derivative's stitched database (85 gates, 7 flops) is
proved and its fault found in under two minutes. Sign-off's ``equiv``
proved the final netlist's 11,850 registers against the twice-patched
synthesis, and ``rtl`` 11,151 of them against the RTL, the rest on 64
random runs.

7 Timing by mode and corner
===========================

Worst slack in ps, from sign-off run links-1 and the ``--only slack`` run
of the release 1.3 layout built here (equal to run compact-3):

=====  ======  ================  ================  ================  ================
Mode   Corner  Setup, 1.3        Setup, 1.4        Hold, 1.3         Hold, 1.4
=====  ======  ================  ================  ================  ================
func   SS      +90.1             +80.7             +20.6             +16.9
func   TT      +194.3            +191.6            +15.9             +11.1
func   FF      +250.0            +247.0            +8.3              +6.8
shift  SS      +4,653.5          +4,653.5          +20.6             +16.9
shift  TT      +4,747.6          +4,747.6          +15.9             +11.1
shift  FF      +4,798.8          +4,798.8          +8.3              +6.8
=====  ======  ================  ================  ================  ================

The worst setup path runs from ``link_ready`` through the spare gates of
the returned credit to the occupancy count's bit 4, a path that the
derivative did not have. Uncertainty, derates and port budgets are those of
release 1.3.

8 Record run
============

Run links-2 signed off the layout of runs links-0b and links-1 with the
twice-patched bench and ended in SIGNOFF PASS: 30
checks passed and antenna, levels, faults and the record itself were not
applicable; 18 figures were written to ``runs/signoff.csv``. Its figures
equal those of run links-1 where both measured them. The bench caught 30 of
30 mutants and 20 of 20 in control logic, with 2 more proved equivalent;
coverage reached 99.5% of lines and 99.0% of branches. ``equiv`` proved
11,850 registers against the twice-patched synthesis, and ``rtl`` 11,151
against the RTL with the rest on 64 random runs. Power on the workload is
79.61 mW at TT; the sign-off workload runs with ``FORMAT`` at 1, as
release 1.3's does.

The bench files that the run read were copied into the build folder while
the ``+format`` setting of the workload and idle tests was being added, so
they hold part of that change on top of commit 7dfdd80's bench. The default
runs print the same figures without the setting, before and after it, in
both simulators, so the record stands; the release run (section 12) signs
off the committed bench.

9 Link stream on the workload
=============================

With ``+format`` the workload prints the cycles in which ``link_valid`` is
1 within its measured window. In Verilator, as sign-off runs it, the
sustained workload keeps the stream busy for 5,653 cycles with ``FORMAT``
at 1 (5,639 records and 14 trailers) and 2,226 at 3 (2,212 records and 14
marked trailers, 3,427 seed records dropped): 3,427 cycles, 60.6%, saved.
The rate stays 4.001 candidate pairs per cycle in both.

10 Own checks and models
========================

``make links-checks`` passed on the build of links-2 with the final bench
(5 min on four threads): latency 18 cycles for every kept seed and 17 to the
link stage on the twice-patched RTL, its synthesis and the final netlist,
with and without stalls; the links-only mode of the trailer check on the
same three, every kept record 17 and 18 cycles, every trailer 19 and 20,
379 records kept and 226 dropped in links-only frames, with its three
faults; four-state reset; scan shift with either clock ahead; shift timing
through the two lockup latches; SLVT 4.0%; utilization 67.9% at the scan
stage; the clock check; idle ratio 4.6% with ``FORMAT`` at 3, the workload's
stream showing it; the clone list; the views against the routed block (SS
model -0.18 to +10.80 ps, FF -0.14 to +5.90 ps of the block); the pin plan,
the pin groups and the pins against release 1.3's abstract with their
faults; and the renewed spare check, 93 used spares, with its fault.

``make model`` passed: the claim pipeline model with 267,441 states, and
the half ownership model with the links-only decision and the returned
credit with 146,473,678 states in 579 s on four threads, no invariant
broken and every cover point reached. ``make links-model-fault`` found a
record reading a later frame's decision when the parity entry is written at
the swap.

11 DRC draws
============

Eight further draws of sign-off's DRC (seeds 2 to 9) on the release 1.4 GDS
passed with no violation. With the whole run's draw they checked 210 of the
352 windows, the same windows as on release 1.3's GDS, since the draw
follows the seed and the die. ``links/window_uses.py`` found 3 used spares
(``spare_53_inv_0``, ``spare_53_nand2_0``, ``spare_53_nand2_1``) and 9
rerouted nets in one of the 142 never checked, the window at column 21,
row 13 (199.8 to 209.3 um, 121.3 to 130.7 um), beside the link ports. Two
more draws (seeds 10 and 11, now part of ``make links-drc-draws``) passed
and checked that window among 7 new ones: the union is 217 of 352 windows,
and no used spare or rerouted net stands in any of the 135 never checked.
Of those, 114 lie half or more under an SRAM, and 14 of the 233 signal pins
stand in them. Draws with seeds 12 and 13 were started and stopped unread.

12 Release run
==============

Runs final-15, eco-15, compact-5 and links-3 cloned commit e0041c6 into a
new folder beside the project, linked its build folder to an empty one, and
ran ``make signoff SIGNOFF_FLAGS=--release`` with an empty HOME. The flow
rebuilt the levels from synthesis to GDS and views and ran the sign-off
command at the release bars:

- ``chirchiq_ltl`` (release 1.1): SIGNOFF PASS, 29 passed.
- ``chirchiq_ltl_eco`` (release 1.2): SIGNOFF PASS, 31 passed.
- ``chirchiq_ltl_compact`` (release 1.3): SIGNOFF PASS, 30 passed.
- ``chirchiq_ltl_compact_eco`` (release 1.4): its sign-off at the release
  bars had passed every check that it had reached when the run was ended
  for lack of time, and its own checks had not run; the level is not yet
  signed off at the release bars.

Every hand-off file of the four levels came out with the sha256 of the
release notes, the 24 of releases 1.1 to 1.3 and the 8 of release 1.4,
since the views are built ahead of the sign-off. The own checks of
releases 1.1 to 1.3 ran in the same run.

Runs final-16, eco-16, compact-6 and links-4 did the same from a new clone
of commit 31cb042, whose built files equal e0041c6's (empty build folder
and HOME, 2 h 49 min on eight threads, with function-check runs beside it
for part of the time):

- ``chirchiq_ltl``: SIGNOFF PASS, 29 passed; setup +46.7 ps SS, hold
  +10.1 ps FF.
- ``chirchiq_ltl_eco``: SIGNOFF PASS, 31 passed; setup +20.3 ps, hold
  +5.5 ps.
- ``chirchiq_ltl_compact``: SIGNOFF PASS, 30 passed; setup +90.1 ps, hold
  +8.3 ps.
- ``chirchiq_ltl_compact_eco``: SIGNOFF PASS, 31 passed (the record check
  compared its 20 figures with run links-2's row); setup +80.7 ps, hold
  +6.8 ps, 79.61 mW; its own checks passed, idle ratio 4.6% with
  ``FORMAT`` at 3 and 93 used spares counted.

All 32 hand-off files came out with the sha256 of the release notes. The
own checks of releases 1.1, 1.2 and 1.4 passed. One own check of release
1.3 failed: the idle check refused the derivative's ``final.v`` and
``final.odb`` as "from different runs", although the flow wrote them 0.3 s
apart, because it compared the dates of its own copies and the copy of the
138 MB database ended a second after the netlist's. The check now compares
the originals' dates within 600 s either way, as the scan timing check
does, and still fails on a netlist dated 700 s before its database
(commit a330e9b).

In the same clone and build, updated to commit a330e9b (the bench checks of
section 14 and the idle check's dates, nothing that the flow reads), the
derivative's own checks ran again (``make compact-checks``) and release
1.4's sign-off ran again at the release bars with its own checks (``make
links-signoff SIGNOFF_FLAGS=--release``, run links-5):
both exited 0. The derivative's checks passed, its idle ratio 4.5% as in
release 1.3. Run links-5 ended in SIGNOFF PASS, 31 passed, with the new
bench's 12 runs and the root-gate bench's 2 passing, the design's own
bench catching 29 of 30 mutants of the default draw and 19 of 20 in
control logic, as release 1.3's does (the survivors hold the bank and seed
reader root-gate enables at 1), and the record check equal to run
links-2's row; its own checks passed as in run links-4, and the 32
hand-off files still carry the hashes of the release notes. The end of
run links-5's sign-off output::

    PASS  mutants      2 of 2 items passed, 1712 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chirchiq_ltl_compact_eco: 31 passed; not applicable: antenna, levels, faults

13 CI
=====

A first CI run on a clean clone of f101e8e (outside the project's folder,
empty HOME) failed: its release 1.4 sign-off lane ran before any target had
made the twice-patched sources. With the bench target moved ahead of it
(a52d2fe), CI passed on a clean clone in 25 min, the proof of the mapping on
the stitched database and its fault included.

With the bench's two new checks and their planted faults, CI passed again
on a clean clone of fda0bf5 (empty HOME) in 22 min, both new faults caught
in the simulator.

14 Mutants at other draws and two more bench checks
===================================================

A review draw of sign-off's mutants (``--only mutants --seed 3``, run
links-mut3) on the twice-patched RTL with the bench of the record run
caught 26 of 30 mutants, 24 of them (80.0%) by the design's own bench, which
is below the 85% that binds at a release, and 20 of 20 in control logic.
Each survivor and each mutant caught only by the root-gate bench was run
through all twelve runs of the design's own bench on the mutated netlist:

====  =============================================  ===========================================
No.   Mutant                                         Finding
====  =============================================  ===========================================
0     ``!token_issue`` stuck at 0 in                 the owed flag stays 1 after the token
      ``trailer_owed_next``                          until the next decision overwrites it;
                                                     none of the twelve runs shows it at a
                                                     port, the root-gate bench shows it
7     bit 7 of ``read_frame``'s load mux inverted    the bit toggles at each edge without a load
                                                     and is read two edges after the load, so
                                                     it reaches ``compare_frame`` unchanged, as
                                                     seeds are at least four cycles apart: no
                                                     port can show it
10    chi-square bit 7 of one lane held at 1 in      a lane's better candidate below 128 in a
      the comparison with the running best           later group loses to a first-group one
                                                     below 128; no run made that case
11    a lane clock gate's test enable inverted       the gate stays open in ``func``; none of
                                                     the twelve runs shows it at a port, the
                                                     root-gate bench shows it
13    first stage of the core reset's synchronizer   the control side leaves the core reset one
      in ``cfg_clk`` never reset                     ``cfg_clk`` edge early; the bench judged
                                                     ``cfg_ack`` only up to edge 5
15    the claim SRAM's read enable inverted          the word is read at the edge before its
                                                     read and held; the last write to it lands
                                                     at least one edge ahead, so the data are
                                                     equal: no port can show it (extra reads)
====  =============================================  ===========================================

Two checks were added to the twice-patched bench, each from the
specification:

- Every rise of ``cfg_ack`` comes at the 8th ``cfg_clk`` edge after either
  reset rises or later (specification, section 3.2 with section 10.1: a
  request is taken from edge 5, and ``cfg_ack`` follows three edges after the
  edge that takes it). The runs' existing requests in the first cycle after
  a reset exercise it.
- The review run's "later best" frames: 16 seeds whose partner and neighbor
  rows are filled in arrival order so that the lowest chi-square, below 100,
  stands in slot 4 to 7 of the partner row or in the neighbor row, in each
  lane four times, behind a first-group candidate below 128; the bench
  requires that its model picks the planned winner in every frame built.

With them, ``make links-test`` passed in both simulators, and its planted
faults grew to 18, every one caught: the core reset's control-side
synchronizer with an unreset first stage (``cfg_ack`` at edge 7) and one
lane's chi-square bit 7 held at 1 in the running best (a wrong winner in a
"later best" frame). Sign-off's function checks on the new bench
(``--only bench,coverage,mutants``, 5 threads):

==========  =======  ===================  ===================  ============================
Run         Draw     Mutants, all         Control              Coverage, lines and branches
==========  =======  ===================  ===================  ============================
links-fn-0  default  30 of 30, own 96.7%  20 of 20, own 95.0%  99.5%, 99.0%
links-fn-2  seed 2   30 of 30, own 100%   20 of 20, own 100%   99.5%, 99.0%
links-fn-3  seed 3   28 of 30, own 86.7%  20 of 20, own 100%   99.5%, 99.0%
==========  =======  ===================  ===================  ============================

At seed 3 mutants 10 and 13 are now caught, and 7 and 15 survive, as the
table above explains; the bench passed its 16 items in each run.

The same review draw on the three earlier levels, whose benches stay as
released, fails the 85% bar (``--only mutants --seed 3``, 4 threads):
``chirchiq_ltl`` (run final-mut3) catches 25 of 30, 83.3%, with survivors
6, 10, 11, 13 and 15 of its own draw; ``chirchiq_ltl_eco`` and
``chirchiq_ltl_compact`` (runs eco-mut3 and compact-mut3, one RTL and
bench) catch 24 of 30, 80.0%, with survivors 0, 7, 10, 11, 13 and 15, the
mutants of the table above. Control logic reaches 100% on all three. At
the default draw, which the releases signed off, the design's own bench
catches 29 of 30 and 19 of 20 in control logic on each level, the two
survivors holding a root clock gate's enable at 1, which only power shows
(runs final-16, eco-16 and compact-6, section 12).
