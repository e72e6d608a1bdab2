==========================================
Release 1.6: core reset from any start
==========================================

1 Defect
========

A core reset alone must bring the block to its reset state from any start,
a state left by a scan shift included (interface, section 7.2). In releases
1.1 to 1.5 the control side kept its request state over a core reset, so
that an unacknowledged request was raised again from the captured address
and data when the reset ended. From a start that no host made, with the
state machine in that state and ``cfg_req`` at 0, the core made the stale
access and ``cfg_ack`` rose with no request; a write raised in the first
cycle after the reset received the stale access's acknowledge and was
never made. ``rtl/cfg_port.sv`` is the same in every release, so every
level has the defect.

The start-state check (checks, section 18) was written from the interface
description and shows it on the RTL of releases 1.1 and 1.5 (runs below,
four-state run with deposits, then seeds 1 to 3 from a random start):

=====================  ======================  ====================================
Design                 Errors                  First lines
=====================  ======================  ====================================
release 1.1 RTL        73; 61 at seed 1        ``stale acknowledge: cfg_ack rose at
                                               cfg_clk edge 8 after rst_n rose with
                                               cfg_req at 0``; ``lost write:
                                               COEF[14] reads 00000000 after a write
                                               of edf58427``
release 1.5 RTL        65 (ports alone)        the same kinds
=====================  ======================  ====================================

On release 1.1's RTL the failed trials were 14 held requests whose host
gave up in the reset, 18 requests dropped before their acknowledge and 8
deposits, with none from the quiet, control and raised starts. The
four-state reset check with ``rst_n`` alone passes on every release's RTL,
since the simulator takes an unknown state register to its default branch,
but fails on release 1.5's synthesis with ``cfg_ack is unknown`` (3,987
errors), as an unknown start leaves it.

2 Correction
============

``fix/rtl.patch`` changes the core reset branch of the control side's state
machine alone: every state but an acknowledged request still held returns
to idle, and a request still held unacknowledged is captured again from the
bus when the reset ends (specification, section 17). The outcomes of
interface section 5.2 are unchanged, and the first acknowledge after a
reset still comes at ``cfg_clk`` edge 8.

===================================  ==========================  ==========================
Check                                Release 1.5 RTL             Release 1.6 RTL
===================================  ==========================  ==========================
start-state, ``rst_n`` alone         fails, 65 to 73 errors      passes, 0 errors at every
                                                                 seed
four-state, ``rst_n`` alone,         fails, ``cfg_ack``          passes, ID read and 32
synthesis                            unknown                     records
start-state, both resets             passes                      passes
===================================  ==========================  ==========================

Both resets together are the remedy for releases 1.1 to 1.5: the
start-state check with ``+both_resets`` passes on the RTL of releases 1.1
and 1.5 from every start that it makes (``make fix-both-resets``), and
fails on a copy of release 1.1's RTL whose control reset keeps the state
machine (``make fix-both-resets-fault``).

3 Runs
======

The corrected RTL is laid out anew by the 1.2 GHz grade's flow with the
grade's constraints, outline, pins, grid, bumps, band, spares and clone
list, as the level ``chirchiq_ltl_fast_fix``. The flow from synthesis to
GDS took about three minutes on eight threads.

=============  =====================================================  ===========================================
Run            What ran                                               Outcome
=============  =====================================================  ===========================================
fix-0          synthesis at 833 ps and the grade's flow to GDS,       56,299 cells, estimate -36 ps; 68.0% at the
               ``make fix-gds``; views, ``make fix-views-commit``     scan stage; final setup +32.5 ps SS, hold
                                                                      +8.1 ps FF by the flow; the ECO found
                                                                      nothing to repair
fix-1          whole sign-off, ``make fix-signoff``                   29 passed, record failed (no row yet);
                                                                      the spare check's fault failed on a
                                                                      missing derivative database
fix-2          whole sign-off of the same layout, ``--record``        SIGNOFF PASS, 29 passed; record written
=============  =====================================================  ===========================================

Run fix-1's only own-check failure came from the spare check's fault case,
which reads the derivative's final database to show too few ungated spare
flops there. That database had not been built on this machine, and the
fault's target did not name it; it now does, and the case passed once the
database was built.

4 Results
=========

The figures below come from run fix-2 and the own checks of its build,
with release 1.5's from run fast-3.

===============================  ====================  ====================
Figure                           Release 1.6           Release 1.5
===============================  ====================  ====================
Setup slack, func, SS            +38.0 ps              +46.7 ps
Setup slack, shift, SS           +4.68 ns              +4.71 ns
Hold slack, both modes, FF       +8.3 ps               +10.1 ps
``clk`` skew                     29.2 ps               35.3 ps
Static drop, VDD and VSS         1.53%, 1.52%          1.53%, 1.53%
Power on the workload, TT        89.55 mW              89.94 mW
Idle ratio, FORMAT 3             4.7%                  4.9%
SLVT share                       5.3%                  5.5%
Cells, synthesized               56,289                56,374
Routed wire length               440,613 um            440,058 um
Mutants caught                   100%                  100%
===============================  ====================  ====================

The worst setup path at SS runs inside a lane (``w_z_s7`` to
``term_z_s8``, +38.0 ps), and the worst hold path at FF is a scan shift
path in the register block (``active_weight[386]`` to a counter's scan
input, +8.3 ps); no path of the changed logic is near either. The static
drop is 1.53% on VDD and 1.52% on VSS, at the claim SRAM C0. The design's
own bench catches 96.7% of the mutants and 95.0% of those in control logic.

The synthesis has 85 cells fewer than release 1.5's. The control port has
6 fewer; the other 79 come from the same RTL elsewhere, 59 of them in the
bin counts, which synthesis mapped otherwise. Setup at SS is 8.7 ps below
release 1.5's on a layout placed anew.

5 Release run
=============

Run fix-3 started from a clean clone of commit 9b2f475 with an empty build
folder and HOME: ``make fix-signoff SIGNOFF_FLAGS=--release`` built the
level from its synthesis, signed it off at the release bars and ran its own
checks, in 53 minutes on eight threads with ``make fast-gds fast-views``
after it.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1378 s
           note: survivor 10 (all): build/fix/src/rtl/chirchiq_ltl.sv:219: bank_enable stuck at 1
           note: survivor 96 (control): build/fix/src/rtl/chirchiq_ltl.sv:219: reader_enable stuck at 1
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chirchiq_ltl_fast_fix: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed (make exit 0). At the release bars the design's own
bench catches 29 of 30 mutants and 19 of 20 in control logic; the
survivors hold a root clock gate's enable at 1, as in releases 1.3 to 1.5.
``make gds views eco compact links`` then rebuilt the hand-off files of
releases 1.1 to 1.4 in the same clone (343 s). All 48 hand-off files of
releases 1.1 to 1.6 came out with the sha256 of the release notes.

6 DRC draws
===========

The kit's DRC deck runs on a draw of 71 of the die's 352 windows. Besides
run fix-2's draw, seeds 2 to 19 were drawn on the level's GDS (``make
fix-drc-draws``; seeds 12 to 19 two at a time on seven threads each), and
``make fix-drc-windows`` joined them. Every draw passed with no violation.

.. code-block:: text

   chirchiq_ltl_fast_fix             71    71     71  pass, 0 violations
   signoff_fix_drc_s11               71     2    212  pass, 0 violations
   signoff_fix_drc_s15               71     3    219  pass, 0 violations
   signoff_fix_drc_s19               71     5    232  pass, 0 violations
   never checked: 120 windows, 98 half or more under a macro, 4 partly under a macro, 18 none under a macro; 6 of 233 signal pins in them

Seeds 2 to 11 left 20 signal pins in never-checked windows; seeds 12 to 15
checked the window of ``scan_en`` and ``scan_out[0]`` to ``[12]``. The
window at column 21, row 10 (199.79, 93.32 to 209.30, 102.65 um), which
holds ``link_data[0]`` to ``[5]``, was in none of the 19 draws.

7 Not done
==========

The whole sign-off of releases 1.1 to 1.5 was not repeated for this
release. Their scripts changed only by the grade's settings, whose ``make
-n`` output for the grade's flow, view, check and sign-off targets is
unchanged, by the four-state reset check's ``+core_reset_only``, whose
default run prints the same, and by new targets and includes, and their
hand-off files rebuild byte for byte (section 5).
