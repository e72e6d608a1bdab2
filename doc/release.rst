============================
Chirchiq-LTL release notes
============================

1 Release 1.7
=============

1.1 What changed
----------------

Release 1.7 carries release 1.6's correction of the control side's core
reset (specification, section 17) into every level. The change is now part
of ``rtl/cfg_port.sv``, so every level's RTL has it, and ``make signoff``
builds and signs off five levels from it: ``chirchiq_ltl``,
``chirchiq_ltl_eco``, ``chirchiq_ltl_compact``, ``chirchiq_ltl_compact_eco``
and ``chirchiq_ltl_fast``. A core reset alone at its minimum length brings
every level to its reset state from any start, a power-up or a scan shift
included (interface, sections 7.2 and 12).

- ``chirchiq_ltl``, ``chirchiq_ltl_compact``: laid out anew by their own
  flows from the corrected RTL, with their outlines, pins, grids and bump
  alignment.
- ``chirchiq_ltl_eco``: the trailer ECO on the new layout of
  ``chirchiq_ltl``, with the frozen table's list of removed cells renewed
  and the scan stitch of a new flop at a chain's end corrected.
- ``chirchiq_ltl_compact_eco``: laid out anew by the compact derivative's
  flow in place of the metal-only ECO on the derivative's spares, whose
  rules stay in ``links/spare_eco.mk`` and run at commit af5624e. Its
  frozen table and cell limits are gone.
- ``chirchiq_ltl_fast``: the grade's flow now builds release 1.6's layout,
  whose GDS, netlist, SPEF and SDCs it rebuilds byte for byte; its LEF and
  models differ from ``views/fix/`` only in the banner line. The level
  ``chirchiq_ltl_fast_fix``, ``fix/fix.mk`` and ``fix/rtl.patch`` left the
  build and CI, and run at commit af5624e.

For the top level:

- Function, ports, pins, registers, modes, windows, record format,
  latency in cycles, rate per cycle, budgets and clocks are each level's
  as before, and each LEF's pins are those of its level before.
- The cells, clock trees and timing models of every level are new, and the
  spare places of the two compact levels differ. A top reads each level's
  arrivals, drop and margins again from the integration notes.
- Each level's own checks run the start-state check and the four-state
  core reset on its RTL, synthesis and final netlist, with fault cases on
  copies of its RTL (checks, section 18).

1.2 Hand-off files
------------------

The LEF and timing models of each level are committed under ``views/``
(trailer ECO), ``views/compact/``, ``views/links/`` and ``views/fast/``,
with the spare lists of the three compact levels; ``make views`` builds
the block's into ``build/views``. The hashes are those of the builds of
the record runs below.

==============================  ==========================  ==========================================================================
Level                           File                        SHA-256
==============================  ==========================  ==========================================================================
``chirchiq_ltl``                ``chirchiq_ltl.gds``        ``98aa4a269407985f81212e86fd2a33066f8acf5bb09df286dae1b79c7a8f84dd``
                                ``chirchiq_ltl.v``          ``6e38f1585d14eb2e140a99d6a91a3033ebb8b0636b569c226126767904698f6b``
                                ``chirchiq_ltl.spef``       ``582727d4e0848b09a33bc9de070cdde3d57d5925caf60fac4156f32360881949``
                                ``chirchiq_ltl.lef``        ``68bce132c1db34e9c66b577a9bd208655a32aafa0a80fefd8e4dde6233365128``
                                ``chirchiq_ltl_ss.lib``     ``22f3c24c5051394085eb814b3a83ef610df95ec263070128a6d7dd7ff23c3908``
                                ``chirchiq_ltl_ff.lib``     ``75346c7b6251ecc9d3149df5326f78ee0c7e1e4c36ed3b3dd7cb0687a315af3c``
                                ``chirchiq_ltl_func.sdc``   ``71c75b336b1c331ed9bf35f6ac6343fbb6373b5849dd5b2f4fb6d8068d13dc96``
                                ``chirchiq_ltl_shift.sdc``  ``0e4f3c31f76030899becb2f7ff85756ad1d37d79093ca7dfea1fbd4d6de1f8d5``
``chirchiq_ltl_eco``            ``chirchiq_ltl.gds``        ``8e7b74f40b404a4fd12213cebf9377ae25e9b25531245de993254082f911f75a``
                                ``chirchiq_ltl.v``          ``69a4eaedea2d155bb1935f69f06a6f185b64d0f15e8251e10f730c523730e538``
                                ``chirchiq_ltl.spef``       ``c08ddaf75cfc1c85a16ae3727081cc4a38e38400b9d034f7e6364856ff0d9baf``
                                ``chirchiq_ltl.lef``        ``68bce132c1db34e9c66b577a9bd208655a32aafa0a80fefd8e4dde6233365128``
                                ``chirchiq_ltl_ss.lib``     ``512a029ea14e166b6e5572f64382d7274df4f92a659a57af1b5465c384f43cdb``
                                ``chirchiq_ltl_ff.lib``     ``580621e9f4d5b3d0194905d7c678a657878c01e0024c60c15d38411972aebdff``
                                ``chirchiq_ltl_func.sdc``   ``774bac01c434f4919aebbab71e05584c72fa7ee6c448311d66b6093c9fe16d37``
                                ``chirchiq_ltl_shift.sdc``  ``b6a15a1776d2450460fe6c2b1c588b65fec74caec9f27c7675d9ea95e729076f``
``chirchiq_ltl_compact``        ``chirchiq_ltl.gds``        ``f7146fb3ac816e78e2f294e83930b986f94f0ce9da16c860fda8f62497d2ac2b``
                                ``chirchiq_ltl.v``          ``3e89d90b6e7c645dbe3bc3eab335dc218576e17226058128d411f1bf045252aa``
                                ``chirchiq_ltl.spef``       ``92695bed362ef066291a72c73972a4665828f675f37532b186ff858c20be127f``
                                ``chirchiq_ltl.lef``        ``eb3f4031128678959d1adc88962e48ab015571d9afe34e3f211481def164be9f``
                                ``chirchiq_ltl_ss.lib``     ``98a199f1a674f0abc95c4448a66430ce95b2e029fb2c41f043d94727c5a3a884``
                                ``chirchiq_ltl_ff.lib``     ``5a7ad9705f0ce5f5f10386dc46e39cc1588540494481e5efef8a381e45eb771e``
                                ``chirchiq_ltl_func.sdc``   ``d858639cc34e593e792aa7c28536518a22c475846d5cc0e5cd94920ec8f2575f``
                                ``chirchiq_ltl_shift.sdc``  ``a9bb3708c2630eb1ec24233ab57ef5b274ab3b8e04c3e7d3a23c261ed897755e``
``chirchiq_ltl_compact_eco``    ``chirchiq_ltl.gds``        ``5dd13f0eb73ee3ec9c95470e83a7ee6bcf7fdf45874411c00bebdc040ede25e4``
                                ``chirchiq_ltl.v``          ``db14d30dca1efacb950cc5f41954731709934ae266155f913305e0c3e2784fae``
                                ``chirchiq_ltl.spef``       ``fb48e7c958f9588aa8b0586296b4bb067e60dc93d017d164ee8a8eb5b5c2877e``
                                ``chirchiq_ltl.lef``        ``8a3bb4203034c9b43fe1d626303a39fcc7f828ce734232993c69ac5755803424``
                                ``chirchiq_ltl_ss.lib``     ``c19111335cf67d736913299bf5b9eb028ab9417b07474dce596eb24d864f0873``
                                ``chirchiq_ltl_ff.lib``     ``57a254a338f8ffafd0c317e13e9b93eee4059e5118ad42a9cc508e0eb1bd69d1``
                                ``chirchiq_ltl_func.sdc``   ``026db0e37256357c62705afb9d3f8d2223b88c60940f873e05d878d14b9d0623``
                                ``chirchiq_ltl_shift.sdc``  ``90fc5b258802107e84f7a0637d5db0273f1584f618e9c54bb042d6ca6ee2607a``
``chirchiq_ltl_fast``           ``chirchiq_ltl.gds``        ``df7f2c069787fd5db57598d972c3a1199e00e8a26d266f93ac34a102bf2fd62e``
                                ``chirchiq_ltl.v``          ``5ba066cca021e595f7614d4bcf9c285a4775df0c0d247298549247cad180fc80``
                                ``chirchiq_ltl.spef``       ``24e84ecf0632b5326c7a604029354d505d4670b5795fb7fb313d8c4e6f56536e``
                                ``chirchiq_ltl.lef``        ``74d57a5ab4b05a849959959e1556a9a07a6e460a874094e586f8c0f5465697fc``
                                ``chirchiq_ltl_ss.lib``     ``b911ff59348fc40e3b5657bfc2ef99c4b03933a3a22f3d4f5060daea239c6a99``
                                ``chirchiq_ltl_ff.lib``     ``850871f0eb3e2aad7d9ca1574573707fe3d366820300480a4706a903ab09bc34``
                                ``chirchiq_ltl_func.sdc``   ``515b14b7e2eb85df0864d1b4759d9931210db968fc4574857d7ed16c50f66291``
                                ``chirchiq_ltl_shift.sdc``  ``ca1e35e8e1e66bb920569698e22843b1cb9437049168e6a63ca91c4314949b18``
==============================  ==========================  ==========================================================================

1.3 Results
-----------

The main figures of each level are given below, from its whole sign-off
run with ``--record`` and the own checks of its build (run record "Release
1.7: core reset correction in every level").

===============================  =============  =============  =============  =============  =============
Figure                           Block          Trailer ECO    Compact        Links-only     1.2 GHz
                                 final-18       eco-19         compact-8      links-8        fast-5
===============================  =============  =============  =============  =============  =============
``clk`` period                   943 ps         943 ps         943 ps         943 ps         833 ps
Setup slack, func, SS            +43.8 ps       +43.5 ps       +51.0 ps       +83.5 ps       +38.0 ps
Setup slack, shift, SS           +4.67 ns       +4.67 ns       +4.68 ns       +4.68 ns       +4.68 ns
Hold slack, both modes, FF       +8.8 ps        +5.9 ps        +5.9 ps        +7.8 ps        +8.3 ps
``clk`` skew                     31.7 ps        31.4 ps        29.6 ps        23.1 ps        29.2 ps
Static drop, VDD                 0.95%          0.94%          1.37%          1.37%          1.53%
Static drop, VSS                 1.91%          1.89%          1.36%          1.35%          1.52%
Power on the workload, TT        80.09 mW       79.83 mW       79.80 mW       79.61 mW       89.55 mW
Idle ratio                       4.4%           4.5%           4.4%           4.5%           4.7%
SLVT share                       1.7%           1.7%           5.3%           4.9%           5.3%
Cells, synthesized               56,502         56,007         56,007         55,893         56,289
Routed wire length               484,015 um     494,683 um     438,888 um     444,475 um     440,613 um
Candidate pairs per cycle        4.001          4.001          4.001          4.001          4.001
Latency, partner read to port    18 cycles      18 cycles      18 cycles      18 cycles      18 cycles
Mutants caught, all, control     100%, 100%     100%, 100%     100%, 100%     100%, 100%     100%, 100%
Start-state check                passes         passes         passes         passes         passes
===============================  =============  =============  =============  =============  =============

1.4 Closed and open
-------------------

Closed: every check of the sign-off command passes for each of the five
levels in runs final-18, eco-19, compact-8, links-8 and fast-5, each with
``--record``, and each level's own checks pass on the same build, the
reset checks from any start on its RTL, synthesis and final netlist and
their three fault cases included. The reset lane of CI passes on every
level's RTL and synthesis. Nothing stands in ``signoff/pending``.

Release runs (run record, section 6): a clean clone of commit 87d3d8f with
an empty build folder and HOME passed CI (``.ci/run``, 601 s), ``make gds
views eco compact links fast`` in it rebuilt all 40 hand-off files of the
five levels with the hashes of these notes, and ``signoff run --release``
there passed the block, the trailer ECO, the derivative and the links-only
level at the release bars with the recorded figures compared (runs
final-19, eco-20, compact-9 and links-9). The design's own bench catches 29
of 30 mutants and 19 of 20 in control logic on each.

Open: the grade's whole sign-off was not repeated at the release bars; its
layout is the one that passed them as release 1.6 (run fix-3). The own
checks did not run again in the clean clone.

1.5 Known weaknesses
--------------------

- The DRC draws of the new layouts checked 246 and 219 of the 408 windows
  of the block and the trailer ECO, and 148 and 141 of the 352 of the
  derivative and the links-only level, with no violation (run record,
  section 5); the grade's GDS is release 1.6's, with its nineteen draws
  (section 2.5).
- The block's synthesis maps 812 cells more than before the correction, in
  units that the change does not touch.
- Hold at FF keeps +5.9 ps on the trailer ECO level and on the derivative,
  the least of the five levels.
- The weaknesses of releases 1.1 to 1.6 that concern function, benches,
  SRAM models, capture, bumps and the derivative's grid stand (sections
  2.5 to 7.5).

2 Release 1.6
=============

2.1 What changed
----------------

Release 1.6 corrects the control side's response to a core reset alone
(specification, section 17) in the 1.2 GHz grade. A core reset returns the
control side to idle from every state but an acknowledged request still
held, and a request still held unacknowledged is captured again from the
bus. The correction was ``fix/rtl.patch``, a change of ``rtl/cfg_port.sv``
alone, applied after release 1.4's patches, and release 1.7 made it part of
``rtl/`` for every level (section 1).

The corrected block is the 1.2 GHz grade of release 1.5 laid out anew by
the grade's flow, signed off as the level ``chirchiq_ltl_fast_fix``. Its
record run fix-2 ended in SIGNOFF PASS, 29 passed. Release 1.6 is commit
9b2f475, the release run's; later commits add records only.

For the top level:

- Function, ports, pins, registers, modes, windows, record format, latency
  in cycles, rate per cycle, budgets and the 833 ps ``clk`` are release
  1.5's. A core reset alone now brings the block to its reset state from
  any start (interface, section 12).
- The outline and the pins are the derivative's; the LEF's 235 pins equal
  release 1.3's shape for shape. The cells, clock tree, obstructions and
  timing models are new. The macro name stays ``chirchiq_ltl``, and a top
  uses one grade's views, never two.
- 59 spare groups as in the grade, with 22 of the 59 spare flops on
  ungated ``clk`` leaves (``views/fix/spares.txt``).

The grade's make file and own checks gained settings, each of whose
defaults keeps release 1.5 as released (``make -n`` of the grade's flow,
view, check and sign-off targets prints the same commands as before):
``GRADE_NAME``, ``GRADE_TAG``, ``GRADE_DESIGN``, ``GRADE_PATCHES``,
``GRADE_PICTURE`` and ``GRADE_VIEWS_FOLDER`` in ``fast/fast.mk`` and
``fast/checks.mk``. The spare check's fault of ``fast/checks.mk`` now
names the derivative's database, which it reads, as a prerequisite. The
four-state reset check gained ``+core_reset_only``, whose default run is
unchanged.

2.2 Hand-off files
------------------

The LEF, the timing models and the spare list are committed under
``views/fix/``, built from the level's database by ``make fix-views`` into
``build/fix/views`` and copied by ``make fix-views-commit``. The hashes
are those of the build of runs fix-1 and fix-2, and run fix-3 rebuilt each
file with the same hash.

==========================  ==========================================================================
File                        SHA-256
==========================  ==========================================================================
``chirchiq_ltl.gds``        ``df7f2c069787fd5db57598d972c3a1199e00e8a26d266f93ac34a102bf2fd62e``
``chirchiq_ltl.v``          ``5ba066cca021e595f7614d4bcf9c285a4775df0c0d247298549247cad180fc80``
``chirchiq_ltl.spef``       ``24e84ecf0632b5326c7a604029354d505d4670b5795fb7fb313d8c4e6f56536e``
``chirchiq_ltl.lef``        ``363efea1f5eb6db64045771bef31fbfc241bf273cfaf4c2f5d5b50677e8266f8``
``chirchiq_ltl_ss.lib``     ``a1a4b7dda007d28208306fcc313d9a689a2d9ec924cad8a63c89add912d777d0``
``chirchiq_ltl_ff.lib``     ``e08b36f88669134079333ea73b8c3a4290db43322514714a1b5e64f596ef2188``
``chirchiq_ltl_func.sdc``   ``515b14b7e2eb85df0864d1b4759d9931210db968fc4574857d7ed16c50f66291``
``chirchiq_ltl_shift.sdc``  ``ca1e35e8e1e66bb920569698e22843b1cb9437049168e6a63ca91c4314949b18``
==========================  ==========================================================================

2.3 Results
-----------

The main figures are given below, from run fix-2 and the own checks of its
build, with release 1.5's from its record run fast-3. The run record
"Release 1.6: core reset from any start" gives the decisions behind them.

===============================  ====================  ====================
Figure                           Release 1.6           Release 1.5
===============================  ====================  ====================
``clk`` period                   833 ps                833 ps
Setup slack, func, SS            +38.0 ps              +46.7 ps
Setup slack, shift, SS           +4.68 ns              +4.71 ns
Hold slack, both modes, FF       +8.3 ps               +10.1 ps
``clk`` skew                     29.2 ps               35.3 ps
Static drop, VDD and VSS         1.53% and 1.52%       1.53% and 1.53%
Power on the workload, TT        89.55 mW              89.94 mW
Idle ratio, FORMAT 3             4.7%                  4.9%
SLVT share                       5.3%                  5.5%
Cells, synthesized               56,289                56,374
Routed wire length               440,613 um            440,058 um
Candidate pairs per cycle        4.001                 4.001
Latency, partner read to port    18 cycles             18 cycles
Start-state check, core reset    passes                fails
===============================  ====================  ====================

2.4 Closed and open
-------------------

Closed: every check of the sign-off command passes for the level in run
fix-2, and the project's own checks pass on its build (``make
fix-checks``): the grade's checks and the reset checks from any start on
its RTL, synthesis and final netlist, with their fault cases on the RTL and
synthesis of release 1.5. Eighteen further DRC draws pass (run record,
section 6).

Release run (run record, section 5): from a clean clone of commit 9b2f475
with an empty build folder and HOME, ``make fix-signoff
SIGNOFF_FLAGS=--release`` rebuilt the level and ended in SIGNOFF PASS at
the release bars, 30 passed with the record compared (run fix-3), with
every own check passing. The design's own bench caught 29 of 30 mutants and
19 of 20 in control logic. The same clone rebuilt the hand-off files of
releases 1.1 to 1.5, and all 48 of releases 1.1 to 1.6 equal these notes.

Open at the release: the whole sign-off of releases 1.1 to 1.5 was not
repeated. Their scripts changed only by the grade's settings, whose ``make
-n`` is unchanged, by the four-state reset check's new plusarg, whose
default run prints the same, and by new targets, and their hand-off files
rebuilt byte for byte.

2.5 Known weaknesses
--------------------

- The weaknesses of release 1.5 (section 3.5) stand for the level, with
  setup at SS at +38.0 ps and hold at FF at +8.3 ps.
- Nineteen DRC draws checked 232 of the level's 352 windows with no
  violation. The window at column 21, row 10, which holds ``link_data[0]``
  to ``[5]``, was in none of them.
- The four-state run with ``rst_n`` alone cannot show the defect on RTL,
  because the simulator takes an unknown state register to its default
  branch; it shows on a synthesis and in the two-state start-state check.
- The random start of the whole device rarely meets the defect, because
  the drawn control reset synchronizer often clears the control side by
  itself; the deposits and the port-driven starts find it.

3 Release 1.5
=============

3.1 What changed
----------------

Release 1.5 adds the 1.2 GHz speed grade, the level ``chirchiq_ltl_fast``
(specification, section 16): release 1.4's function, from the same
twice-patched RTL, synthesized and laid out anew at 833 ps on the compact
derivative's outline, with its pins, SRAM places, grid and bumps. No RTL
change was needed for timing. Releases 1.1 to 1.4 are unchanged, and
``make signoff`` builds and signs off all five levels. The grade's record
run fast-3 ended in SIGNOFF PASS, 29 passed. Release 1.5 is commit
2486362; the release run from a clean checkout is given in section 3.4.

For the top level:

- Function, ports, pins, registers, modes, resets, record format, latency
  in cycles and rate per cycle are release 1.4's. ``clk`` runs at 833 ps,
  and the segment and link budgets are 336 and 416 ps (interface, section
  11).
- The outline and the pins are the derivative's; the LEF's 235 pins equal
  release 1.3's shape for shape. The cells, clock tree, obstructions and
  timing models are new. The macro name stays ``chirchiq_ltl``, and a top
  uses one grade's views, never two.
- Power on the workload is 89.94 mW at TT, 13.0% above release 1.4's, with
  a static drop of 1.53% on each rail and a ``clk`` skew of 35.3 ps
  (integration notes, section 15).
- 59 spare groups as in the derivative, with 22 of the 59 spare flops on
  ungated ``clk`` leaves; ``views/fast/spares.txt`` gives each spare flop's
  clock gate or port.

Release flow scripts and own checks gained settings read from the
environment, each of whose defaults keeps releases 1.1 to 1.4 as released
(their 32 hand-off files rebuilt from a clean clone with the hashes of
sections 4.2 to 7.2, run record "Release 1.5: 1.2 GHz speed grade",
section 12):

- ``flow/eco.tcl``: ``ECO_SDC_AGAIN``, the constraints read again on the
  extracted parasitics.
- ``Makefile``: ``VIEW_SDC_DIR``, the constraints of the hand-off views.
- ``tools/tools.mk``: ``EQUIV_FOLDER``, the working folder of a proof.
- ``tests/checks/checks.mk`` and ``layout_checks.mk``: ``CHECK_SDC_DIR`` and
  ``CHECK_PERIOD_NS``, the constraints and period of the own checks, and
  ``CLONE_LIST``, now a setting; the latency, trailer, reset and power
  window benches take ``+period_ns``, by default 943 ps.
- ``tests/checks/spare_check.tcl``: ``SPARE_LIST_LEVEL``, the level named
  in the spare list, and ``SPARE_FREE_FLOPS``, the least number of spare
  flops on ungated ``clk`` leaves.

3.2 Hand-off files
------------------

The LEF, the timing models and the spare list are committed under
``views/fast/``, built from the grade's database by ``make fast-views``
into ``build/fast/views`` and copied by ``make fast-views-commit``. The
hashes are those of the build of run fast-3, and run fast-4 rebuilt each
file with the same hash.

==========================  ==========================================================================
File                        SHA-256
==========================  ==========================================================================
``chirchiq_ltl.gds``        ``1555410e7018ef14afeba54e5b33e6e8164a1da808342559baa64294301fdf23``
``chirchiq_ltl.v``          ``b531e0a6f6ab2174012d1d55c7ff48f7c71843fa32f44042a1a689f78cf15bd0``
``chirchiq_ltl.spef``       ``d456ed48a0c8308ac49e153c416ee278185e17c33468f8199b2667bd68afa7a3``
``chirchiq_ltl.lef``        ``74d57a5ab4b05a849959959e1556a9a07a6e460a874094e586f8c0f5465697fc``
``chirchiq_ltl_ss.lib``     ``b320348f22e3764b05c8dc5c5b07181b707eeea7c9b258c4fcfd6a7e770fc89d``
``chirchiq_ltl_ff.lib``     ``a2bd6277d63a6cf4b70b5d8a2018e36572473c20c0076d80eb8455cdd15d07d3``
``chirchiq_ltl_func.sdc``   ``144ed9a4f5943bb21bd9ff26425ccc1a771302c49bf9f4976a04041a1356db6d``
``chirchiq_ltl_shift.sdc``  ``628000fefda382a213abc8f3f872320b5a002724ad0b670a811a3179bf43d013``
==========================  ==========================================================================

The SDCs are written from the grade's constraints, which differ from
release 1.4's only in the period and the two stream budgets.

3.3 Results
-----------

The main figures are given below, from run fast-3 and the own checks of
its build, with release 1.4's from its record run links-2. The run record
"Release 1.5: 1.2 GHz speed grade" gives the decisions behind them.

===============================  ====================  ====================
Figure                           Release 1.5           Release 1.4
===============================  ====================  ====================
``clk`` period                   833 ps                943 ps
Setup slack, func, SS            +46.7 ps              +80.7 ps
Setup slack, shift, SS           +4.71 ns              +4.65 ns
Hold slack, both modes, FF       +10.1 ps              +6.8 ps
``clk`` skew                     35.3 ps               32.6 ps
Static drop, VDD and VSS         1.53% and 1.53%       1.37% and 1.36%
Power on the workload, TT        89.94 mW              79.61 mW
Idle ratio, FORMAT 3             4.9%                  4.6%
SLVT share                       5.5%                  4.0%
Cells, synthesized               56,374                55,951
Routed wire length               440,058 um            463,271 um
Candidate pairs per cycle        4.001                 4.001
Latency, partner read to port    18 cycles             18 cycles
===============================  ====================  ====================

3.4 Closed and open
-------------------

Closed: every check of the sign-off command passes for the level in run
fast-3: lock, rebuilt, placement, size, grid, structure, design, lvs,
crossings, parasitics, electrical, slack, corners, constrained, clocks,
exceptions, sdc, equiv, macros, coverage, power, routing, bench, ir, rtl,
gatesim, drc, mutants and goals, with frozen, antenna, levels and faults
not applicable and the record written. The project's own checks pass on
its build (``make fast-checks``), ten further DRC draws pass (run record,
section 13), and review rows G1 to G5 have their tests and runs. Nothing
stands in ``signoff/pending``.

Release run (run record, section 14): from a clean checkout of commit
2486362 with an empty build folder and HOME, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt all five levels and ended in SIGNOFF PASS
at the release bars for each (``chirchiq_ltl`` 29 passed,
``chirchiq_ltl_eco`` 31, ``chirchiq_ltl_compact`` 30,
``chirchiq_ltl_compact_eco`` 31, ``chirchiq_ltl_fast`` 30; runs final-17,
eco-17, compact-7, links-6 and fast-4), with every own check passing and
all 40 hand-off files of releases 1.1 to 1.5 equal to these notes. The
design's own bench caught 29 of the grade's 30 mutants and 19 of 20 in
control logic at the release bars.

Open: nothing for the release.

3.5 Known weaknesses
--------------------

- The weaknesses of release 1.4 (section 4.5) stand, but those of its
  metal-only change: the grade is a new base with no used spare.
- Setup at SS keeps +46.7 ps of the 833 ps period, against +80.7 ps in
  release 1.4; its worst path runs from the candidate row read to a lane's
  first stage.
- Hold at FF needed 773 buffers in the ECO once the port budgets were read
  from the extracted parasitics' reference register; a top that balances
  its registers away from the grade's arrivals moves the port hold with it.
- The near cones of the first placement held 30.5% of the cells, above the
  25% that SLVT may take. None needed SLVT at 833 ps, but a slower corner
  of the process or a tighter budget would be an RTL or floorplan case, not
  a Vt case.
- The drop of 1.53% on each rail rests on SRAM power estimates of 3.40 and
  1.14 mW, scaled with the clock.
- Eleven DRC draws checked 213 of the grade's 352 windows; of the 139
  never checked, 115 lie half or more under an SRAM, and no signal pin
  stands in them (run record, section 13).

4 Release 1.4
=============

4.1 What changed
----------------

Release 1.4 adds the links-only option (specification, section 15): bit 1
of ``FORMAT`` keeps seed records without an accepted link off the link
stream in frames whose set also enables the trailer, and such a frame's
trailer counts its seeds and has bit 26 at 1. The option is made on the
compact derivative's routed layout in metal alone and signed off as the
level ``chirchiq_ltl_compact_eco``. Releases 1.1, 1.2 and 1.3 are
unchanged, and ``make signoff`` builds and signs off all four levels. The
level's record run links-2 ended in SIGNOFF PASS, 30 passed.
Release 1.4 is commit a330e9b; the release runs from a clean checkout are
given in section 4.4. After the record run the twice-patched bench gained
two checks (run record "Release 1.4: links-only records", section 14),
which change no built file.

For the top level:

- Function with bit 1 at 0, ports, clocks, modes, resets, latency and rate
  are release 1.3's. With the option on, a links-only frame's records
  cannot be checked against its trailer's count (interface, section 4.6).
- The outline, the pins, the bump alignment, the cells and their places and
  the M8 and M9 grid are release 1.3's; the LEF's 235 pins equal release
  1.3's shape for shape. A top placed with release 1.3 takes release 1.4 in
  its place. The macro name stays ``chirchiq_ltl``.
- 93 of the 590 spares are used: 82 gates and 7 flops carry the change and
  4 buffers repair hold and slew. ``views/links/spares.txt`` gives every
  spare's use and each spare flop's clock gate or port.
- The clock tree differs in five moved spare flop clock pins: ``clk`` skew
  32.6 ps, hold at FF +6.8 ps (integration notes, section 14.3).

Release flow scripts and own checks gained settings read from the
environment whose defaults keep releases 1.1 to 1.3 as released:
``ECO_SKIP_REGISTERS`` in ``flow/eco_cones.py``, ``PICTURE_MARKED`` and
``PICTURE_MARK_LABEL`` in ``flow/picture.tcl``, ``SPARE_USES`` in
``tests/checks/spare_check.tcl``, ``IDLE_FORMAT`` in
``tests/checks/layout_checks.mk``, ``+links`` in the trailer check and
``+format`` in the power window bench. Two changes went beyond a setting.
``models/model.mk`` changed its defaults, from 2 to 4 threads and from a
time-out of 300 s to 1,200 s; no hand-off file depends on it. And the idle
check compares the originals' dates of ``final.v`` and ``final.odb``
within 600 s, in place of its copies' dates (section 4.4).

4.2 Hand-off files
------------------

The LEF, the timing models and the spare list are committed under
``views/links/``, built from the level's database by ``make links-views``
into ``build/links/views`` and copied by ``make links-views-commit``. The
hashes are those of the build of run links-2.

==========================  ==========================================================================
File                        SHA-256
==========================  ==========================================================================
``chirchiq_ltl.gds``        ``11b8a04f234db1b141654a1c4f7c445559b9a1197ba2b8992449f442ac140f6d``
``chirchiq_ltl.v``          ``5fce5900465a17fa2fe74ff49ed9c064929ba98b41c40c875f6d46c798501a49``
``chirchiq_ltl.spef``       ``58a6d5427ef38f9c7a5be64c7ca620e05da210aec553551bf7db114b81f1e5ad``
``chirchiq_ltl.lef``        ``8a3bb4203034c9b43fe1d626303a39fcc7f828ce734232993c69ac5755803424``
``chirchiq_ltl_ss.lib``     ``705b6b7aeee99d1a9bfed6f384d1edbd3456b5a22e62f38e47ea512ee5552211``
``chirchiq_ltl_ff.lib``     ``0492ef4de3de0b0fb43346794092ebb09c177ac5de543097d1b54b7ae1e46e87``
``chirchiq_ltl_func.sdc``   ``55db1d00fcc71162deccdeb099e0fea433d5ee91a2d497a71c36864341032b41``
``chirchiq_ltl_shift.sdc``  ``d325205cdad4f3c19b255cef2179f26825b29a071335734270dcfaa03db2655f``
==========================  ==========================================================================

The SDCs are release 1.3's, since constraints, uncertainty, derates and
port budgets are unchanged.

4.3 Results
-----------

The main figures are given below, from run links-2 and the own checks of
its build, with release 1.3's from run compact-3. The run record "Release
1.4: links-only records" gives the decisions behind them.

===============================  ====================  ====================
Figure                           Release 1.4           Release 1.3
===============================  ====================  ====================
Setup slack, func, SS            +80.7 ps              +90.1 ps
Setup slack, shift, SS           +4.65 ns              +4.65 ns
Hold slack, both modes, FF       +6.8 ps               +8.3 ps
``clk`` skew                     32.6 ps               26.6 ps
Static drop, VDD and VSS         1.37% and 1.36%       1.37% and 1.36%
Power on the workload, TT        79.61 mW              79.59 mW
Routed wire length               463,271 um            460,285 um
Cells added, removed, resized    0, 0, 0               (new base)
Nets rerouted                    181                   (new base)
Spares used                      93 of 590             none
Candidate pairs per cycle        4.001, links only     4.001
                                 off and on
Link-stream cycles, workload,    5,653 and 2,226       5,653
FORMAT 1 and 3 (Verilator)
===============================  ====================  ====================

4.4 Closed and open
-------------------

Closed: every check of the sign-off command passes for the level in run
links-2: lock, rebuilt, placement, grid, size, structure, design, frozen,
lvs, parasitics, electrical, slack, corners, crossings, macros,
constrained, exceptions, clocks, sdc, coverage, equiv, routing, power,
bench, gatesim, ir, drc, mutants, rtl and goals, with antenna, levels and
faults not applicable and the record written. The project's own checks
pass on its build (run record, section 10), ten further DRC draws pass
(section 11), and review rows L1 to L4 have their tests and runs. Nothing
stands in ``signoff/pending``.

Release runs (run record, section 12): from a clean checkout of commit
31cb042 with an empty build folder and HOME, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt all four levels and ended in SIGNOFF PASS
at the release bars for each (``chirchiq_ltl`` 29 passed,
``chirchiq_ltl_eco`` 31, ``chirchiq_ltl_compact`` 30,
``chirchiq_ltl_compact_eco`` 31; runs final-16, eco-16, compact-6 and
links-4), with all 32 hand-off files of releases 1.1 to 1.4 equal to these
notes, and every own check passing but the derivative's idle check, which
compared the dates of its own file copies. With that check mended and the
bench's two new checks (commit a330e9b), the same build passed the
derivative's own checks and release 1.4's sign-off at the release bars
again, with its own checks (run links-5, SIGNOFF PASS, 31 passed).

Open: nothing for the release. The review draw of mutants at seed 3
leaves two survivors that no port shows (section 4.5).

4.5 Known weaknesses
--------------------

- The weaknesses of release 1.3 (section 5.5) stand, but that its spare
  flops hang on gated leaves alone: five now hang on the free branch.
- A links-only frame's records cannot be checked against its trailer's
  count; the fitter sees a lost record only by other means.
- The used spares stand far from some of the pins they join (median wire
  estimate 34 um, longest 175 um), and the worst setup path now runs
  through them, at +80.7 ps against +90.1 ps.
- Hold at FF keeps +6.8 ps, against +8.3 ps in release 1.3; the moved clock
  pins took the margin of chain neighbours, which three spare buffers
  restore.
- The plan's case of a commit copied at once while an empty frame's token
  waits for a credit cannot arise in the design, so the bench tests a commit
  written during that wait, and a fault that takes bit 26 from the active
  set at the token's issue is not caught (design review, note 12).
- Eleven DRC draws checked 217 of the 352 windows; 135 were never checked,
  114 of them half or more under an SRAM. No used spare or rerouted net
  stands in them (run record, section 11).
- The bench catches every mutant at the default draw and at seed 2. At
  seed 3, a review draw, it catches 28 of 30 (26, 86.7%, by the design's own
  runs); the two survivors, a frame-number bit inverted between its load
  and its use and the claim SRAM's read enable inverted, change no port,
  since seeds are issued at least four cycles apart (run record, section
  14). The benches of releases 1.1 to 1.3 stay as released and catch 25,
  24 and 24 of their 30 mutants at that seed, below the 85% bar; two of
  their survivors are of the kinds that release 1.4's new checks catch.
- 15 cells of the derivative that the change leaves unread stay in place,
  with two data nets, since no cell may be removed; they draw leakage and
  the load of their inputs.

5 Release 1.3
=============

5.1 What changed
----------------

Release 1.3 adds the compact derivative, the level ``chirchiq_ltl_compact``
(specification, section 14): release 1.2's function, from the same patched
RTL and synthesis, laid out anew in an outline of 209.304 by 149.310 um,
31,251 um2, 20.2% below the released 39,150 um2, with 590 spare cells.
Releases 1.1 and 1.2 are unchanged, and ``make signoff`` builds and signs off
all three levels. The derivative's record run compact-3, on the layout built
from commit df4646e, ended in SIGNOFF PASS, 29 passed. Release 1.3 is commit
18ca5d8: from a clean checkout of it with an empty build folder and an empty
HOME, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt all three levels and
ended in SIGNOFF PASS at the release bars for each (``chirchiq_ltl`` 29
passed, ``chirchiq_ltl_eco`` 31, ``chirchiq_ltl_compact`` 30), with every own
check passing and every hand-off file of the three levels with the sha256
of these notes (runs final-14, eco-14 and compact-4).

For the top level:

- Function, ports, registers, clocks, modes, resets, record format, latency
  and rate are release 1.2's.
- Both layouts keep the macro name ``chirchiq_ltl``. A top uses either the
  released block or the derivative, never both.
- The outline, the pin places, the supply bumps that fall on the block and
  the timing models are new (integration notes, section 13). Every pin group
  keeps its edge, order and pitch: the segment group moves 6.864 um south
  and the north groups 12.096 um west; the links do not move.
- 59 spare groups, each of two NAND2, two NOR2, two inverters, a buffer, an
  AOI21, an OAI21 and a scan flop, with one tie cell, stand over the logic
  area for a later fix in metal. ``views/compact/spares.txt`` lists every
  spare cell with its place.

5.2 Hand-off files
------------------

The LEF, the timing models and the spare list are committed under
``views/compact/``, built from the derivative's database by ``make
compact-views`` into ``build/compact/views`` and copied by ``make
compact-views-commit``. The hashes are those of the build of run compact-3,
and run compact-4 rebuilt each file with the same hash.

==========================  ==========================================================================
File                        SHA-256
==========================  ==========================================================================
``chirchiq_ltl.gds``        ``e8c6064ca2569960a37f3d05073e64607b5a0d0893a5a7454a2320c2ba582acb``
``chirchiq_ltl.v``          ``bf203c6789538ce598fdde82137a8622909fc26d61b94aa044e79648bb78f7f4``
``chirchiq_ltl.spef``       ``67bdeccfa2ff48b11e5877df6b0cd55b87e84b42af40bb2247d907e5c73ada10``
``chirchiq_ltl.lef``        ``eb3f4031128678959d1adc88962e48ab015571d9afe34e3f211481def164be9f``
``chirchiq_ltl_ss.lib``     ``6547d7a64af9bd542f8a63f0d8eb4dc83b6520f6d49a683a5bbb80da87245ba9``
``chirchiq_ltl_ff.lib``     ``2f6e803380377f026e588f5168e875dcfbea5e4560c6bb87bab236349ffc1e06``
``chirchiq_ltl_func.sdc``   ``55db1d00fcc71162deccdeb099e0fea433d5ee91a2d497a71c36864341032b41``
``chirchiq_ltl_shift.sdc``  ``d325205cdad4f3c19b255cef2179f26825b29a071335734270dcfaa03db2655f``
==========================  ==========================================================================

5.3 Results
-----------

The main figures are given below, from run compact-3 and the own checks of
its build, with release 1.2's from run eco-10. The run record "Release 1.3:
compact derivative" gives the decisions behind them.

===============================  ====================  ====================
Figure                           Release 1.3           Release 1.2
===============================  ====================  ====================
Die                              209.304 x 149.310 um  233.496 x 167.670 um
                                 31,251 um2            39,150 um2
Utilization, scan stage (own)    67.9%                 54.2%
Utilization, sign-off (final)    71.2%                 57.0%
Placed cells                     66,596                67,083
Setup slack, func, SS            +90.1 ps              +20.3 ps
Setup slack, shift, SS           +4.65 ns              +4.68 ns
Hold slack, both modes, FF       +8.3 ps               +5.5 ps
``clk`` skew                     26.6 ps               57.2 ps
Static drop, VDD and VSS         1.37% and 1.36%       1.27% and 1.96%
Power on the workload, TT        79.59 mW              80.22 mW
Routed wire length               460,285 um            503,105 um
SLVT share (own check)           4.0%                  4.5%
Idle ratio (own check)           4.5%                  4.6%
Scan chains                      16 of 740 to 741      16 of 736 to 737
Spare cells                      590 and 59 ties       none
Candidate pairs per cycle        4.001                 4.001
===============================  ====================  ====================

5.4 Closed and open
-------------------

Closed: every check of the sign-off command passes for the derivative at
the release bars (run compact-4): lock, rebuilt, placement, size, grid,
structure, design, lvs, electrical, parasitics, slack, corners, equiv,
crossings, constrained, exceptions, clocks, sdc, bench, coverage, power,
macros, ir, rtl, routing, drc, gatesim, mutants, goals and record, with
frozen, antenna, levels and faults not applicable. The project's own checks
pass on its release build: latency and the trailer's timing on the patched
RTL, the patched synthesis and the derivative's netlist, four-state reset,
scan shift, shift timing, SLVT share, utilization, clock, idle ratio, the
clone list, the views against the routed block, the pin plan and pin
groups, the supply table, the floorplan and scan check and the spare check,
each with its fault where it has one. Releases 1.1 and 1.2 passed again in
the same run (final-14, eco-14) with their hand-off hashes. Eight further
DRC draws on the derivative's GDS passed (run record, section 9). Review
rows D1 to D5 have their tests and runs. Nothing stands in
``signoff/pending``.

Open: nothing for the release. The DRC deck has not seen 142 of the
derivative's 352 windows (run record, section 9).

5.5 Known weaknesses
--------------------

- The weaknesses of release 1.2 (section 6.5) stand, but for the ``clk``
  skew and the hold margin, which the derivative improves.
- Starting utilization is 67.4%, not the planned 70%, since the die was kept
  at the area limit so that eight ground bumps fall whole on it.
- The drop assumes the bump array taken from the derivative's own origin. A
  top that slides the derivative 6.864 um north to meet release 1.2's
  segment bus moves the bumps against it, and must run the drop analysis
  again.
- The two grid changes were judged together, not one at a time.
- The spare flops join the chains, so the derivative's test patterns differ
  from release 1.2's.
- Nine DRC draws on the derivative's GDS checked 210 of its 352 windows;
  of the 142 never checked, 116 lie half or more under an SRAM, and 19
  signal pins and 5 spare cells of group 53 stand in them.
- The design's own bench catches 29 of 30 mutants and 19 of 20 in control
  logic, as in release 1.2; the survivors hold the bank and seed reader
  root-gate enables at 1, which only power shows.
- SRAM clock pins reach their clock 291.6 to 333.4 ps after the pin at SS,
  up to 26 ps after the latest flop, as in the releases, whose SRAMs are
  later still.

6 Release 1.2
=============

6.1 What changed
----------------

Release 1.2 adds an optional trailer record that closes every frame on the
link stream (specification, section 13, and interface description, section
4.5). It is an ECO on the routed release 1.1 layout, signed off as the level
``chirchiq_ltl_eco`` by ``make signoff`` after release 1.1. Its whole
sign-off at commit bef5967 (run eco-10, with ``--record``) ended in SIGNOFF
PASS, 30 passed. Release 1.2 is commit 250b4d5: from a clean checkout of it
with an empty build folder and an empty HOME, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt both levels and ended in SIGNOFF PASS at
the release bars for each, ``chirchiq_ltl`` with 29 passed and
``chirchiq_ltl_eco`` with 31 passed, with every own check passing (runs
final-13 and eco-13). The records of both levels were renewed on a clean
build of the same commit (runs final-12 and eco-12) and did not change.

For the top level:

- ``FORMAT`` at 0x006 is a new shadow register. Bit 0 enables the trailer
  and follows the shadow and commit rules of ``CUT``. It is 0 after a core
  reset, and with it at 0 the block behaves exactly as release 1.1, so a
  top that never writes 0x006 sees no change. Software that wrote 0x006,
  which release 1.1 left unmapped, now sets the enable.
- With the enable at 1, each linked frame, empty ones too, ends with one
  trailer record: bits 47:36 the frame's seed-record count, 25:18 at 255,
  17:16 at 01 and 15:0 the frame number. It enters the output register 20
  cycles after the last seed's partner-row read or an empty frame's swap,
  with the queue empty. Trailers issue at least 17 cycles apart.
- ``REPLACED`` counts only records with ``linked`` and ``replaces`` set, so a
  trailer never counts. Reset behaviour is that of release 1.1.
- The LEF is byte for byte release 1.1's, so pins, pin order, outline and
  obstructions do not change. The GDS, netlist, SPEF and timing models are
  new.

6.2 Hand-off files
------------------

The LEF and the timing models are committed under ``views/``, built from the
ECO database by ``make eco-views`` into ``build/eco/views`` and copied by
``make eco-views-commit``. The hashes are those of run eco-10's build, and
runs eco-11 and eco-13 rebuilt each file with the same hash.

==========================  ==========================================================================
File                        SHA-256
==========================  ==========================================================================
``chirchiq_ltl.gds``        ``1b4226dfc13ba0f24f55994eda903cceed86291f5a65cd90c6f129791f5c6ca3``
``chirchiq_ltl.v``          ``505c7c9278639254f38c9d1bc7c1f01d95ff7d5e3587849ade59545500137c10``
``chirchiq_ltl.spef``       ``e551efb4b5a3f0d734ce60650a131654ff5ea46c97ae081b65cd0595e2fead4e``
``chirchiq_ltl.lef``        ``68bce132c1db34e9c66b577a9bd208655a32aafa0a80fefd8e4dde6233365128``
``chirchiq_ltl_ss.lib``     ``248d587a8269fbdb76720f0592e3b847a32380aaa74ec8fa6cbb16634cc6fcfc``
``chirchiq_ltl_ff.lib``     ``1ae406838eb60356c1a1f227498a1b4d8d7864ed251f6686686f7c97ec0afbb2``
``chirchiq_ltl_func.sdc``   ``1c1e5ddf4ef9678bb81197415ce7d766bb6cb6ca0459275d6b1f8bcf96438450``
``chirchiq_ltl_shift.sdc``  ``ef88161e5990d0c0ff80bdc9c56f92483cc6ad2825fab2e6824358212392b2b2``
==========================  ==========================================================================

6.3 Results
-----------

The main figures are given below, from run eco-10 and the own checks of its
build. Runs eco-12 and eco-13 found the same main figures. The run record "Release 1.2: frame trailer as a functional ECO"
compares them with release 1.1.

===============================  ===============================
Figure                           Release 1.2
===============================  ===============================
Setup slack, func, SS            +20.3 ps
Setup slack, shift, SS           +4.68 ns
Hold slack, both modes, FF       +5.5 ps
Candidate pairs per cycle        4.001, trailer on
Latency                          18 cycles for every seed, 17 to
                                 the link stage; trailer 20 (19)
ECO cells added and removed      349 and 95, 784 nets rerouted
Idle ratio (own check)           4.6%, trailer on
SLVT share (own check)           4.5%
Power on the workload, TT        80.2 mW
Static IR drop, worst rail       1.96% (VSS)
Mutants caught, release bars     29 of 30, 19 of 20 in control
DRC draws, union of windows      243 of 408, no violation
===============================  ===============================

6.4 Closed and open
-------------------

Closed: every check of the sign-off command passes for both levels at the
release bars (runs final-13 and eco-13): for release 1.2 lock, rebuilt,
placement, size, grid, structure, design, frozen, parasitics, electrical,
slack, corners, crossings, lvs, equiv, macros, coverage, bench, exceptions,
constrained, clocks, sdc, routing, ir, gatesim, power, drc, mutants, goals
and record, with antenna, levels and faults not applicable. The project's
own checks pass on the release build of both levels: latency and the
trailer's timing on the patched RTL and both ECO netlists, four-state
reset, scan shift with either clock ahead, shift timing through the lockup
latches, SLVT share, utilization, clock, idle ratio with the trailer on,
the clone list, the views against the routed block, the pin plan on the
1.2 LEF and its pins equal to release 1.1's. Eight further DRC draws on the
1.2 GDS passed (run record "Release 1.2: frame trailer as a functional
ECO", section 9). Hold at FF keeps at least +5 ps. Nothing stands in
``signoff/pending``.

Open: nothing for the release. The DRC deck has not seen 165 of the 408
windows, the same as in release 1.1 (section 7.5).

6.5 Known weaknesses
--------------------

- The weaknesses of release 1.1 (section 7.5) stand: typical-only SRAM
  views, DRC on a draw of windows, capture not a mode, the views' 15 ps
  tolerance, the bump pattern of the static drop.
- Nine DRC draws on the 1.2 GDS checked 243 of the 408 windows; the 165
  never checked are release 1.1's, and 2 of the ECO's 349 new cells stand
  in one of them (column 16, row 9).
- Trailers issue at least 17 cycles apart, so with the trailer on an empty
  frame or one of fewer than about five seeds takes 17 cycles.
- Under backpressure a token waits one cycle more than its free place, since
  its credit is a register loaded without the cycle's pop.
- A token's queue place is counted one edge after its issue on the seed
  issue's input. That no seed issues in that cycle follows from the swap and
  the read schedule (at least three cycles to the next frame's first seed)
  and is asserted in simulation, not proved.
- The patch's cones were matched by random simulation. Sign-off proved the
  final netlist of run eco-8 equal to the patched RTL, and that of run
  eco-10 equal to the patched synthesis and to the patched RTL.


7 Release 1.1
=============

7.1 What changed
----------------

Release 1.1 of Chirchiq-LTL is the flat ASAP7 hard macro of commit 2eb34dc.
It was built from a clean checkout of that commit with an empty build folder
and an empty HOME by ``make signoff``, which ran the flow from synthesis to
GDS, the hand-off views, the whole sign-off and the project's own checks,
and then signed off by ``signoff run signoff/chirchiq_ltl.toml --release``
(run final-10), whose record check found every main figure equal to
``runs/signoff.csv``, renewed from the whole sign-off of commit 973b15f (run
final-9).

::

    make signoff:   SIGNOFF PASS chirchiq_ltl: 30 passed; not applicable: frozen, antenna, levels, faults
    --release:      SIGNOFF PASS chirchiq_ltl: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff`` took 31 minutes and the release run 24, with eight threads.
The build reproduced the layout of run final-9: its placed database and its
routed netlist have the hashes given for that run's build in the clone list
(``doc/clones.rst``, sections 2.2 and 3), and the committed LEF and timing
models equal the built ones. Later commits change documents and two
reports that read the layout (wire by unit, DRC windows), none of them an
input of the flow or of the sign-off.

For the top level, only the signal pins and the views that carry them change:

- Every signal pin stands where the pin plan of the specification, section
  12.1, puts it, each bus in index order from bit 0 at one pitch, and each
  interface in a stated span of its edge. The integration notes, section 3,
  give the spans. Release 1.0 left the order of the bits to the pin placer,
  so a neighbour or a top built to its LEF must be changed to this one.
- The LEF, the timing models, the netlist, the SPEF and the GDS are new.
  Function, outline, supply straps, layers, clocks, resets, modes, timing
  budgets and latency are unchanged.

Inside the block, the seed reader holds the active curvature-bin fields of a
seed once, and registers that the RTL loaded with the value of another
register are merged onto it: 285 registers fewer, none called for by a
placed path of release 1.0 (``doc/clones.rst``, section 2). The routed
netlist was proved equal to the RTL.

7.2 Hand-off files
------------------

The LEF and the timing models were committed under ``views/``, and the
others are built by ``make views`` into ``build/views``. The hashes below
are those of the release build of run final-10.

==========================  ==========================================================================
File                        SHA-256
==========================  ==========================================================================
``chirchiq_ltl.gds``        ``1f4265b5c64671c722a101f1d3986f02162c99c88aa80bc4a527f66004c74a03``
``chirchiq_ltl.v``          ``4b926b7ac8c0441c55c852e7ed7bdbd1627f194776a5ff0ff208270aae343fce``
``chirchiq_ltl.spef``       ``03a1808e12989cae529ac257576cfec58c1a38f3b9846f4edcc75f2b908d9b82``
``chirchiq_ltl.lef``        ``68bce132c1db34e9c66b577a9bd208655a32aafa0a80fefd8e4dde6233365128``
``chirchiq_ltl_ss.lib``     ``ab52934bbeb6c5f691262cfee166a85684bfb98d2da2316364c8d000ca2fbded``
``chirchiq_ltl_ff.lib``     ``624d32f85e37cd1b4fd49943d05995fce77db7210b18d11999e72228d418d681``
``chirchiq_ltl_func.sdc``   ``1c1e5ddf4ef9678bb81197415ce7d766bb6cb6ca0459275d6b1f8bcf96438450``
``chirchiq_ltl_shift.sdc``  ``3189fb2847ad87289df1f83d71d303ae872c68c7c455401b72965eba329bd066``
==========================  ==========================================================================

7.3 Results
-----------

The main figures of the release are given below, from run final-9 and the
own checks of its build. Run final-10 found the same main figures. The run
record "Release 1.1: pin plan and registers no path called for" compares them
with release 1.0.

===============================  ===============================
Figure                           Release 1.1
===============================  ===============================
Setup slack, func, SS            +46.7 ps
Setup slack, shift, SS           +4.68 ns
Hold slack, both modes, FF       +10.1 ps
Candidate pairs per cycle        4.001
Latency                          18 cycles for every seed, 17 to
                                 the link stage
Synthesized cells                55,690
Die area                         39,150 um2
Static IR drop, worst rail       1.98% (VSS)
Power on the workload, TT        80.5 mW
Idle ratio (own check)           4.6%
SLVT share (own check)           4.5%
Mutants caught, release bars     29 of 30, 19 of 20 in control
===============================  ===============================

7.4 Closed
----------

Every check of the sign-off command passes at the release bars, and the
project's own checks pass on the release build: latency with and without
stalls on the RTL and both netlists, four-state reset, scan shift with
either clock 1 ns ahead, shift timing through the lockup latches, SLVT
share, utilization and clock, idle power, the clone list, and the views
against the routed block, the abstract's pins against the pin plan among
them. Hold at FF keeps at least +5 ps for the top's flat timing. Nothing
stands in ``signoff/pending``.

7.5 Known weaknesses
--------------------

- The SRAM timing and power views are typical only, so every figure that
  involves an SRAM is an estimate, and the SRAMs take twice the cell derate.
- The DRC deck ran on a draw of 82 of the 408 windows in the release run.
  Nine draws together checked 243 windows, and the 165 never checked are
  listed in the run record "Release 1.1: pin plan and registers no path
  called for", section 7: 107 of them lie wholly or partly over the SRAMs,
  and 15 signal pins (``seg_data[0]`` to ``[12]``, ``cfg_rdata[30]`` and
  ``[31]``) stand in them.
- Capture is not a mode of the constraints. A tester must pulse one clock at
  a time in capture, since the functional paths between the clocks have no
  hold check in shift.
- At a release the root-gate bench does not count, and the design's own
  bench catches 29 of 30 mutants and 19 of 20 in control logic (run
  final-10). The one missed in each draw is a root gate's enable held at 1
  (the bin store's in the general draw, the seed reader's in the control
  draw), which changes only power.
- The views' check allows a model to be 15 ps pessimistic. The hold of
  ``cfg_addr[3]`` in the SS model is 11.53 ps above the routed block's.
- The static drop assumes the bump pattern of the sign-off configuration, and
  the top's own drop adds to it.
- The ``clk`` skew that sign-off reports rose from 28.2 to 55.8 ps; the port
  registers stay within 19.8 ps of the mean arrival at SS.

8 Release 1.0
=============

8.1 Release
-----------

Release 1.0 of Chirchiq-LTL is the flat ASAP7 hard macro of commit 113413c.
It was built from a clean checkout of that commit with an empty build folder
by ``make signoff``, which ran the flow from synthesis to GDS, the hand-off
views, the whole sign-off and the project's own checks, and then signed off
by ``signoff run signoff/chirchiq_ltl.toml --release`` (run final-7), whose
record check found every main figure equal to ``runs/signoff.csv``. Later
commits change documents and CI packages only.

::

    make signoff:   SIGNOFF PASS chirchiq_ltl: 30 passed; not applicable: frozen, antenna, levels, faults
    --release:      SIGNOFF PASS chirchiq_ltl: 30 passed; not applicable: frozen, antenna, levels, faults

The build reproduced the layout of run final-6 file for file: the routed
netlist, the SPEF, the GDS, the LEF and both timing models have the hashes
of that run's build.

8.2 Hand-off files
------------------

The files for the filter ASIC's top level are listed below. The LEF and the
timing models are committed under ``views/``, and the others are built by
``make views`` into ``build/views`` and are not committed. ``make
views-hashes`` prints the hashes of the uncommitted ones.

==========================  ==========================================================================
File                        SHA-256
==========================  ==========================================================================
``chirchiq_ltl.gds``        ``acb870ab8ab6d93ae71be4ca99cc482c6ddd4ff6133e32545e4358e673958e44``
``chirchiq_ltl.v``          ``8e926d177d6a11978c233c8153bcdee590926f20a79a94529fd798059dd91f12``
``chirchiq_ltl.spef``       ``c0764fd32d9ce30988f06f883ca6e4a0ae7790a60d2017533e4138e7cdd6fa5f``
``chirchiq_ltl.lef``        ``2e35adb432f9b99d0eb3336e5a63c3692e2490cc7432d16f6e2c8d0856ad8a2f``
``chirchiq_ltl_ss.lib``     ``a1cc00ce8340ad8c4e43fb1b7d746e5744ba42f04b66889b4f52674f5efc8f41``
``chirchiq_ltl_ff.lib``     ``49eee4a8f59c15e87f42a989ad52706f2fc857fd7b6c90446f040544c69910b6``
``chirchiq_ltl_func.sdc``   ``02f1cc4a4944aae2e191a8130a9ea89147e978365336cdaf5f5376c8725b2903``
``chirchiq_ltl_shift.sdc``  ``68ce7637702fe293b387ab3df5d81d8d05c4364794b59dc837ccfae7539c04c6``
==========================  ==========================================================================

The integration notes give the outline, pins, layers, supply, clocks, resets,
scan protocol, latency, power and the organisation of the timing models.

8.3 Results
-----------

The release run's main figures are given below. They equal those of run
final-6 (run record "Closure sign-off of the frozen design"), which holds the
slack table by mode and corner, the clocks, the drop per rail and the worst
paths.

===============================  ===============================
Figure                           Release run
===============================  ===============================
Setup slack, func, SS            +49.9 ps
Setup slack, shift, SS           +4.64 ns
Hold slack, both modes, FF       +7.7 ps
Candidate pairs per cycle        4.001
Latency                          18 cycles for every seed, 17 to
                                 the link stage
Synthesized cells                56,014
Die area                         39,150 um2
Static IR drop, worst rail       1.95% (VSS)
Power on the workload, TT        81.0 mW
Idle ratio (own check)           4.5%
SLVT share (own check)           7.6%
Mutants caught, release bars     29 of 30, 19 of 20 in control
===============================  ===============================

8.4 Closed
----------

Every check of the sign-off command passes at the release bars, and the
project's own checks pass on the release build: latency with and without
stalls on the RTL and both netlists, four-state reset, scan shift with either
clock 1 ns ahead, shift timing through the lockup latches, SLVT share,
utilization and clock, idle power, the clone list, and the views against the
routed block. The routed netlist, copies included, is proved equal to the
RTL. Nothing stands in ``signoff/pending``.

8.5 Known weaknesses
--------------------

- The SRAM timing and power views are typical only, so every figure that
  involves an SRAM is an estimate, and the SRAMs take twice the cell derate.
- The DRC deck ran on a draw of 82 of the 408 windows in the release run.
  Nine draws together checked 247 windows, and the 161 never checked are
  listed in the run record "Closure sign-off of the frozen design", section
  7.
- Capture is not a mode of the constraints. A tester must pulse one clock at
  a time in capture, since the functional paths between the clocks have no
  hold check in shift.
- At a release the root-gate bench does not count, and the design's own
  bench catches 29 of 30 mutants and 19 of 20 in control logic. The one
  missed in each draw is a root gate's enable held at 1 (the register
  bank's in the general draw, the seed reader's in the control draw), which
  changes only power.
- The views' check allows a model to be 15 ps pessimistic. The control
  port's input hold in the SS model is 10.6 ps above the routed block's.
- The copies of the seed weights and coefficients are not needed at four
  lanes, and keep at least 586 ps of slack when merged.
- The static drop assumes the bump pattern of the sign-off configuration, and
  the top's own drop adds to it.
