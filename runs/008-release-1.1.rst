======================================================
Release 1.1: pin plan and registers no path called for
======================================================

1 Runs
======

Release 1.1 is a full rebuild from the RTL. Its function, outline, clocks,
modes, timing budgets and targets are those of release 1.0, and the
testbench is release 1.0's, unchanged. Two changes were made:

- The signal pins stand where a pin plan puts them (specification, section
  12.1), each bus in index order at one pitch, each interface facing the unit
  that it serves. Release 1.0 left their order to the pin placer.
- The seed reader holds the active values of a seed's curvature bin once
  (copy 0, which every lane reads), and registers that the RTL loaded with
  the value of another register are merged onto it. Release 1.0's placed
  paths had shown that none of them was needed (``doc/clones.rst``, section
  2.1). The seed word keeps its four copies.

============  ==========================================  ===========================================
Run           What                                        Result
============  ==========================================  ===========================================
pins-1        the 1.1 RTL with release 1.0's pin code,    to GDS; a comparison for section 3, not a
              in a scratch worktree                       release candidate
final-8       ``make signoff`` on the content of commit   SIGNOFF FAIL on ``rebuilt`` (views not yet
              6fe9d34                                     committed) and ``record`` (figures not yet
                                                          renewed), 28 passed; every own check passed
final-9       ``make signoff SIGNOFF_FLAGS=--record`` at  SIGNOFF PASS, 29 passed, record written;
              commit 973b15f                              every own check passed
final-10      clean clone of commit 2eb34dc, empty build  SIGNOFF PASS twice, 30 passed; every own
              folder and empty HOME: ``make signoff``,    check passed (section 8)
              then ``signoff run ... --release``
drc draws     seeds 2 to 9 on the GDS of run final-10     section 7
============  ==========================================  ===========================================

Runs final-8 and final-9 built one layout: the flow's inputs did not change
between them, so no stage ran again. Run final-10 rebuilt it from a clean
checkout (section 8). Run final-9 took 19.5 minutes with
eight threads::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed, 933 s
    PASS  drc          3 of 3 items passed, 1067 s
    PASS  mutants      2 of 2 items passed, 1091 s
    PASS  gatesim      22 of 22 items passed, 1100 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS chirchiq_ltl: 29 passed; not applicable: frozen, antenna, levels, faults, record

2 Before and after
==================

Release 1.0 is run final-6 (run record "Closure sign-off of the frozen
design"), release 1.1 is run final-9. Slacks are sign-off's, in ps, on
extracted parasitics with the uncertainty, the 5% derates and the SRAMs' 10%
derate unchanged. The own checks are those of each run's build.

==================================  ===================  ===================
Figure                              Release 1.0          Release 1.1
==================================  ===================  ===================
Synthesized cells                   56,014               55,690
Registers                           12,020               11,735
Placed cells                        66,959               66,829
Standard-cell area                  9,874.4 um2          9,819.9 um2
Utilization, sign-off (final)       57.1%                56.9%
Utilization at scan (own check)     54.5%                54.2%
Routed wire length                  481,494 um           491,767 um
Vias                                655,303              657,051
Power on the workload, TT           81.04 mW             80.48 mW
  sequential                        10.58 mW             10.30 mW
  clock                             5.97 mW              5.75 mW
  SRAMs                             59.93 mW             59.95 mW
Idle ratio (own check)              4.5%                 4.6%
SLVT share of cells (own check)     7.6%                 4.5%
Setup, func, SS / TT / FF           +49.9 / +191.5 /     +46.7 / +184.2 /
                                    +245.2               +237.7
Hold, func, SS / TT / FF            +26.0 / +14.9 /      +27.7 / +17.0 /
                                    +7.7                 +10.1
Setup, shift, SS / TT / FF          +4,638 / +4,731 /    +4,684 / +4,767 /
                                    +4,783               +4,814
Hold, shift, SS / TT / FF           +26.0 / +14.9 /      +27.7 / +17.0 /
                                    +7.7                 +10.1
Output setup, func, SS              +272.0               +272.7
Output hold, func, FF               +43.9                +31.8
Static drop, VDD                    7.78 mV (1.11%)      9.01 mV (1.29%)
Static drop, VSS                    13.6 mV (1.95%)      13.9 mV (1.98%)
``clk`` arrival, SS / FF            286.4 / 166.8        270.3 / 156.2
``clk`` skew                        28.2                 55.8
Scan chains                         16 of 750 to 751     16 of 733 to 734
Candidate pairs per cycle           4.001                4.001
Latency                             18 cycles, 17 to     18 cycles, 17 to
                                    the link stage       the link stage
Mutants caught                      30 of 30, 20 of 20   30 of 30, 20 of 20
==================================  ===================  ===================

The pins' spans are given in section 3. The 285 registers removed are the
228 of the seed's copies 1 to 3 and 57 merged ones (``doc/clones.rst``,
section 2.1). With them went their load multiplexers and scan flops: 54.5
um2 of cell area and 0.28 mW of sequential power on the workload. The
``clk`` skew that sign-off reports doubled, to 55.8 ps; its clock check
passed, with the port registers within 19.8 ps of the mean arrival at SS and
the worst clock slew 24.8 ps at TT. Hold at FF rose from +7.7 to +10.1 ps.

3 Pins
======

The spans of each interface along its edge are given below, in um.

====================  =====  =======================================  =========================
Group                 Edge   Release 1.0                              Release 1.1, pitch
====================  =====  =======================================  =========================
``seg_*``             west   y = 2.316 to 98.988, not in order        y = 98.028 to 155.052,
                                                                      0.864
``link_*``            east   y = 98.604 to 117.804, not in order      y = 100.044 to 123.564,
                                                                      0.480
``scan_in``           north  x = 2.028 to 2.508 and 109.548 to        x = 88.332 to 96.972,
                             110.412, not in order                    0.576
``scan_en``           north  x = 110.700                              x = 98.124
``scan_out``          north  x = 105.612 to 108.108, not in order     x = 100.044 to 108.684,
                                                                      0.576
clocks and resets     north  x = 122.412 to 122.700                   x = 116.748 to 119.628,
                                                                      0.960
``cfg_*`` port        north  x = 122.796 to 130.668, not in order     x = 121.548 to 166.476,
                                                                      0.576
====================  =====  =======================================  =========================

``make port-paths`` gave the worst slack of each interface's port paths at
the budgets of the functional constraints, in ps, and the routed length of
its port nets from the pin to the first cell, in um:

============  ====  =====================  =====================  ==================
Group         Pins  Setup at SS, 1.0/1.1   Hold at FF, 1.0/1.1    Port nets, 1.0/1.1
============  ====  =====================  =====================  ==================
segment_in    66    +173.6 / +117.5        +15.3 / +33.9          211 / 262
segment_out   1     +385.4 / +382.3        +54.6 / +52.8          3 / 12
link_out      49    +259.8 / +263.8        +43.0 / +34.7          121 / 246
link_in       1     +99.1 / +87.8          +17.6 / +33.1          4 / 7
config_in     46    +5,634 / +5,575        +15.9 / +12.4          139 / 235
config_out    33    +5,838 / +5,801        +44.0 / +51.2          79 / 86
scan_in       16    +325 / +266            +15.0 / +28.1          228 / 191
scan_out      16    +286 / +295            +51.3 / +27.9          216 / 143
============  ====  =====================  =====================  ==================

Every port path keeps positive slack at the specification's budgets (seg
380 ps in, link 470 ps out, control 4 ns). The segment inputs lost 56 ps of
setup at SS. Their worst path, from ``seg_valid`` through the binner's load
enable to ``skid_data[4]``, takes 380 ps inside the block, against 332 ps for
release 1.0's worst segment path (``seg_valid`` to ``main_data[59]``): it
carries five hold buffers (113 ps) where that one carried three (85 ps), and
its register is clocked 22 ps earlier. The hold buffers answer the inputs'
minimum delay of 0 ps. The port nets took 1,182 um against 1,020, 0.2% of
the wire.

The whole wire grew by 10,273 um (2.1%). ``tests/checks/wire_by_unit.py``
charges each routed net to the unit of its first cell, on the final DEF of
each layout. Below, the four lanes are summed, and "other" holds the smaller
units, the repair buffers and the port nets:

==================  ==========  ==========  ==========
Unit                1.0 um      1.1 um      pins-1 um
==================  ==========  ==========  ==========
``u_seed_reader``   149,810     156,398     145,007
``u_bin_counts``    66,674      70,379      68,850
``u_bin_store``     65,269      67,487      62,901
``u_cfg_regs``      34,060      32,944      32,654
clock nets          26,281      25,761      24,056
four lanes          72,688      73,211      64,848
``u_claim_table``   22,686      22,646      22,797
other               44,026      42,941      42,240
total               481,494     491,767     463,353
==================  ==========  ==========  ==========

Run pins-1 built the 1.1 RTL with release 1.0's pin code (place_pins, the
bits in the order that it found shortest), with the same eight threads, to
GDS. It left 463,353 um of wire and a flow setup slack of +73.2 ps against
+41.6 ps, and its ECO stage found nothing to repair. But there the placer
moved the bin counts (10,573 cells) to the north-east, centred at (167.6,
130.1) um, 140 um from the binner at the south-west corner, against the
specification's floorplan (section 12), and the segment inputs kept 94.0 ps
of setup. The cell centroids of the three layouts, in um:

=============  ==============  ==============  ==============
Unit           1.0             1.1             pins-1
=============  ==============  ==============  ==============
segment pins   y = 2.3 to 99   y = 98 to 155   y = 2.0 to 113
binner         (19.3, 42.7)    (17.4, 112.0)   (36.0, 35.5)
bin counts     (41.0, 123.0)   (45.5, 126.1)   (167.6, 130.1)
=============  ==============  ==============  ==============

So, on the same RTL, the pin plan cost about 6% of wire and 30 ps of the
flow's setup estimate against the placer's free choice of pins, a choice
that broke the floorplan. The removed registers alone, in pins-1, left 3.8%
less wire than release 1.0. The figures of run pins-1 are the flow's and the
project's scripts' on its routed DEF; it was not signed off.

4 ECO stage
===========

This layout left hold misses at the fast corner after routing, which the ECO
stage repaired to its 5 ps margins and rerouted
(``build/flow/reports/eco.rpt``)::

    eco: repaired to setup margin 5 ps and hold margin 5 ps
    eco: 737 cells added, 121 resized, 0 removed, 1654 nets rerouted
    slack            before      after
    setup_slow         41.6       41.6
    hold_slow           4.8       28.5
    setup_fast        243.8      243.8
    hold_fast           3.4        9.9

Sign-off then read +46.7 ps of setup and +10.1 ps of hold at FF.

5 Slack, shift and latency
==========================

The worst setup path of ``func`` at SS runs in lane 0 from
``weight_s5[2]`` to ``term_phi_s6[13]``, the multiply of stage 6 of the
scattering chain. The worst hold path at FF is the scan hop from
``u_claim_table.flag_odd[194]`` to ``flag_even[210]/SI``. In shift the worst
setup path leaves ``scan_lockup_13_0`` for ``u_cfg_port.request/SI``.

``make check-scan-timing`` gave, at SS::

    clk       11643    279.0    295.2    336.7
    cfg_clk      92     77.1     78.1     78.8
    tree difference 259.6 ps, simulated skew 1000 ps
    scan_lockup_13_0   clk > cfg_clk         4874.6      57.6    4681.7    5196.7
    scan_lockup_13_1   cfg_clk > clk         4897.0      50.5    5049.7    4823.1

The scan check shifted all 16 chains (11,729 flops, chain 0 of 734 and the
others of 733, the two lockup latches in chain 13) with ``cfg_clk`` 1 ns
late and 1 ns early. The latency check gave, on the RTL and on both netlists
alike::

    stage latency 17 to 17 cycles, 483 seeds
    latency 18 cycles, 237 seeds, min 18 max 18
    queue: 246 records waited, at most 16 held, full in 505 cycles, issue stopped 11 times

6 Views
=======

The abstract's 233 signal pins pass the pin plan check (each on its layer,
centre, size and edge, 7 buses in index order at their pitch), and the
models lie from -0.17 to +11.53 ps of the routed block at SS and from -0.10
to +6.26 ps at FF (``make check-views``). The largest is the hold of
``cfg_addr[3]`` in the SS model.

7 DRC draws
===========

The sign-off DRC draws 82 of the die's 408 windows (a grid of 24 by 17 of
9.73 by 9.86 um), favouring those that hold more signal wire. Eight further
draws (seeds 2 to 9, each with its own folder, four threads each, two at a
time) ran on the GDS of run final-10's build, and ``make drc-windows``
placed every window on the grid, with the draw of run final-10's ``make
signoff`` first. Every draw passed with no violation beyond the rules that
stock blocks break, each in 11 to 13 minutes.

=================  =======  ===  =====
Draw               Windows  New  Union
=================  =======  ===  =====
run final-10       82       82   82
seed 2             82       54   136
seed 3             82       37   173
seed 4             82       23   196
seed 5             82       14   210
seed 6             82       8    218
seed 7             82       11   229
seed 8             82       7    236
seed 9             82       7    243
=================  =======  ===  =====

The union covers 243 windows (59.6%), against 247 for release 1.0, and the
last seeds added 7 each. Of the 165 windows never checked, 92 lie at least
half over an SRAM, which the deck sees only as its pins and the wires above
it, and 15 partly. The other 58 lie along the west edge (columns 0 and 1 of
rows 0 to 10), in the channel above the SRAMs (row 9) and along the north
edge (rows 14 to 16). Fifteen of the 233 signal pins stand in windows never
checked: ``seg_data[0]`` to ``[12]`` (column 0, rows 9 and 10) and
``cfg_rdata[30]`` and ``[31]`` (column 17, row 16). The router's own check
found no violation there, but the kit's deck has not seen them. The windows
are listed below by row of the grid (row 0 at the south edge, column 0 at
the west edge); ``make drc-windows`` prints each one's corners, its share
under an SRAM and its pins::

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
11     0
12     0
13     0
14     4        19 to 20, 22 to 23
15     8        1, 4, 9, 19 to 23
16     15       0 to 7, 17 to 23
=====  =======  ================================================

8 Release
=========

Run final-10 cloned commit 2eb34dc into a new folder, linked its build
folder to an empty one and ran with an empty HOME. ``make signoff`` took 31
minutes with eight threads: the flow from synthesis to GDS, the views, the
whole sign-off and the own checks, every one of which passed. ``signoff run
signoff/chirchiq_ltl.toml --release`` then took 24 minutes::

    make signoff:   SIGNOFF PASS chirchiq_ltl: 30 passed; not applicable: frozen, antenna, levels, faults
    --release:      SIGNOFF PASS chirchiq_ltl: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1412 s
            note: survivor 9 (all): rtl/chirchiq_ltl.sv:207: bank_enable stuck at 1
            note: survivor 96 (control): rtl/chirchiq_ltl.sv:207: reader_enable stuck at 1

The record check found every main figure equal to ``runs/signoff.csv``,
renewed from run final-9. The placed database (``7_place.odb``, sha256
af7f44127c84) and the routed netlist (``final.v``, 4b926b7ac8c0) have the
hashes of run final-9's build, and the committed LEF and models equal the
built ones. At the release bars the design's own bench caught 29 of 30
mutants and 19 of 20 in control logic; the survivors hold a root clock
gate's enable at 1, which changes only power. The hashes of the hand-off
files are given in the release notes, section 7.2.

9 Rebuild on a new machine
==========================

Run final-11 rebuilt commit fde1f42, whose flow inputs equal those of
commit 2eb34dc, on a newly installed machine with sign-off command version
1.6d, from an empty build folder. ``make signoff`` passed, every own check
with it, in 58 minutes with eight threads, its first 16 alongside a CI run
of the same commit in a clean clone, which also passed. ``signoff run
signoff/chirchiq_ltl.toml --release`` then took 30 minutes::

    make signoff:   SIGNOFF PASS chirchiq_ltl: 30 passed; not applicable: frozen, antenna, levels, faults
    --release:      SIGNOFF PASS chirchiq_ltl: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1532 s
            note: survivor 9 (all): rtl/chirchiq_ltl.sv:207: bank_enable stuck at 1
            note: survivor 96 (control): rtl/chirchiq_ltl.sv:207: reader_enable stuck at 1

The GDS, the routed netlist, the SPEF and both mode SDCs came out with the
sha256 of run final-10 (release notes, section 7.2), and the committed LEF
and models equal the built ones, so release 1.1 rebuilds byte for byte on
another machine. The models are written one corner a session, from
constraints without ``set_driving_cell``, and the views' check holds the FF
model to at most 90% of the SS figures.
