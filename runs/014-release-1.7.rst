==================================================
Release 1.7: core reset correction in every level
==================================================

1 Defect
========

A core reset alone must bring the block to its reset state from any start,
a state left by a scan shift included (interface, section 7.2). Up to
release 1.5 the control side kept its request state over a core reset, so
that an unacknowledged request was raised again from the captured address
and data when the reset ended. From a start that no host made, with the
state machine in that state and ``cfg_req`` at 0, the core made the stale
access and ``cfg_ack`` rose with no request, and a write raised in the
first cycle after the reset took the stale access's acknowledge and was
never made. Release 1.6 corrected this in the 1.2 GHz grade alone, with
``fix/rtl.patch`` on a copy of the RTL (run record "Release 1.6: core
reset from any start"). The other five levels that ``make signoff`` signs
off kept the unchanged ``rtl/cfg_port.sv``: ``chirchiq_ltl``,
``chirchiq_ltl_eco``, ``chirchiq_ltl_compact``,
``chirchiq_ltl_compact_eco`` and ``chirchiq_ltl_fast``.

2 Correction
============

The change of ``fix/rtl.patch`` is now part of ``rtl/cfg_port.sv``, so
every level's RTL carries it and every level is built again from it: a
core reset returns the control side to idle from every state but an
acknowledged request still held, and a request still held unacknowledged
is captured again from the bus (specification, section 17). The trailer and
links-only patches apply to the corrected file unchanged. The 1.2 GHz
grade's sources are then those of release 1.6, and the grade's own flow
builds release 1.6's layout, so the level ``chirchiq_ltl_fast_fix``,
``fix/fix.mk`` and ``fix/rtl.patch`` leave the build and CI; they ran up to
commit af5624e.

Every level's own checks now run the start-state check and the four-state
core reset on its RTL, synthesis and final netlist, the start-state check
with both resets on its RTL, and three fault cases on copies of its RTL
(checks, section 18). ``tests/cases/core_reset_keeps_state.patch`` puts
back the core reset branch before the correction.

=================================  ========================================================
Fault case                         Result on every level
=================================  ========================================================
start-state check, RTL before the  fails with stale acknowledges (``cfg_ack`` rising at
correction                         ``cfg_clk`` edge 8 after ``rst_n`` rose with ``cfg_req``
                                   at 0) and lost writes
four-state core reset, synthesis   fails with ``cfg_ack is unknown``
of that RTL
both resets, control reset that    fails with missing acknowledges, lost writes and
keeps the state machine            registers away from their reset values
=================================  ========================================================

3 Runs
======

``make gds eco compact links fast`` rebuilt every level from the corrected
RTL in about five minutes, three flows side by side on eight threads each.

=============  =====================================================  ===========================================
Run            What ran                                               Outcome
=============  =====================================================  ===========================================
final-18       the block's flow to GDS, whole sign-off ``--record``   SIGNOFF PASS, 28 passed; the flow's timing
                                                                      ECO found nothing to repair
eco-18         the trailer ECO on final-18's layout, whole sign-off   SIGNOFF FAIL: ``gatesim``, ``equiv``,
               ``--record``                                           ``rtl``, ``structure``, ``electrical``
                                                                      (section 3.1)
eco-19         the ECO again from its stitch stage, with the stitch   SIGNOFF PASS, 30 passed; frozen: 342 cells
               corrected, whole sign-off ``--record``                 added, 132 removed, 888 nets rerouted
compact-8      the derivative's flow to GDS, whole sign-off           SIGNOFF PASS, 29 passed
               ``--record``
links-7        release 1.4's metal-only change on compact-8's         flow's repair stage at -19.0 ps setup, SS;
               database, through its repair stage                     stopped (section 3.2)
links-8        the level laid out by the derivative's flow, whole     SIGNOFF PASS, 29 passed
               sign-off ``--record``
fast-5         the grade's flow to GDS, whole sign-off ``--record``   SIGNOFF PASS, 29 passed; GDS, netlist, SPEF
                                                                      and SDCs equal release 1.6's
=============  =====================================================  ===========================================

The sign-off runs ran one at a time on eight threads, about 23 minutes
each, with each level's own checks beside them on three.

3.1 Trailer ECO
---------------

The trailer ECO ran on the new layout of ``chirchiq_ltl``. Its cone stage
now adds 319 cells and removes 132, against 329 and 95 on release 1.1's
layout. The removed cells are listed by name in the sign-off
configuration's frozen table, so that list was renewed from the cone
stage's plan (``build/eco/flow/1_cones/plan.json``, ``removed_cells``); the
cells are still the old terms of the finish and swap condition, the
occupancy count, the link stage data, the ``REPLACED`` event and read bit
0, with their buffers.

Run eco-18 failed sign-off:

.. code-block:: text

   FAIL  gatesim      20 of 24 items passed
     final/test=trailer : BENCH FAIL: record 8 of frame 65: expected trailer count 8 ..., got trailer count 2056 ...
   FAIL  rtl          registers : 2 of 11791 registers' next states differ from the RTL: u_link_output.stage_data[47], u_link_output.trailer_count[11]
   FAIL  structure    drivers : 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[2]
   FAIL  electrical   port_buffers : 1 ports meet logic with no buffer or pad between: scan_out[2]

The stitch stage had joined the new flop ``trailer_count[11]`` at the end
of chain 2 and handed it the ``scan_out[2]`` port itself, leaving the
port's buffer on the flop's scan input, so the flop's functional output
drove the port with no buffer. Release 1.2's run had never put a new flop
at a chain's end. ``flow/eco_stitch.tcl`` now puts such a flop before the
port's buffer, which takes the flop's output, and run eco-19 ran the ECO
again from its stitch stage: the repair stage added 23 cells and resized 4,
and the level signed off.

3.2 Links-only level
--------------------

Run links-7 made release 1.4's change in metal alone on the new
derivative's spares, as before. Its repair stage ended with a setup
violation at SS by the flow's own timing:

.. code-block:: text

   repair: after setup_slow -19.0, hold_slow 21.8, setup_fast 200.5, hold_fast 7.5 ps
   u_link_output.occupancy[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1143.6 1162.6  -19.0 (VIOLATED)
   spare_27_nand2_1   NAND2x1_ASAP7_75t_L      183.33   118.39    70.8  A=net5341,B=link_ready,Y=links__027_
   spare_28_nor2_1    NOR2x1_ASAP7_75t_L       169.24   111.64   152.5  A=net2389,B=links__031_,Y=...

The path is the one that set release 1.4's worst slack, +80.7 ps: from
``link_ready`` through the spare gates of the returned credit into the
occupancy count of the issue credits. On the new layout the spares nearest
its pins lie further away, one NOR2 drives 152.5 um of wire, and no cell
may be resized or added in a metal-only change. Rather than a second
assignment of spares, the level is laid out anew by the derivative's flow
(``links/links.mk``: each ``links-NAME`` is ``compact-NAME`` with the
level's RTL, synthesis, design description, views folder and picture),
which keeps the outline, pins, SRAM places, grid, bump alignment and spare
stage. The flow's ECO stage then found nothing to repair, with +78.4 ps at
SS by its own timing. The rules of the metal-only change stay in
``links/spare_eco.mk``, outside the build and CI, and the level's sign-off
configuration lost its frozen table and its limits on added, removed and
resized cells.

3.3 Synthesis
-------------

The corrected control port takes a few cells fewer, but synthesis maps the
rest of the design afresh. The block's synthesis has
56,502 cells against 55,690, with 812 more cells spread over the bin
counts, seed reader, register block, claim table and link output, which
the change does not touch, mostly inverters and ``OA332`` gates; the placed
cell area fell from 9,820 to 9,748 um2. The syntheses of the trailer and
links-only RTL moved by +44 and -58 cells, and the grade's is release
1.6's, 85 cells below release 1.5's.

4 Results
=========

The figures below come from the whole sign-off runs, each ``--record``,
and the own checks of their builds.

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

.. code-block:: text

   SIGNOFF PASS chirchiq_ltl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chirchiq_ltl_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS chirchiq_ltl_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS chirchiq_ltl_compact_eco: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS chirchiq_ltl_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup paths at SS run inside a lane on every level. The worst
hold paths at FF are scan shift paths, but on the derivative, where it ends
at a bin-store SRAM's write data input (+5.9 ps). Against the releases before
(run record "Release 1.5: 1.2 GHz speed grade", section 14), setup at SS
moved from +46.7 to +43.8 ps on the block, from +20.3 to +43.5 ps on the
trailer ECO, from +90.1 to +51.0 ps on the derivative and from +80.7 to
+83.5 ps on the links-only level, and hold at FF from +10.1, +5.5, +8.3
and +6.8 ps to +8.8, +5.9, +5.9 and +7.8 ps. The grade's figures are
release 1.6's (run fix-2), since its layout is the same. The trailer ECO
level's frozen check counts 342 cells added, 132 removed, none resized or
moved and 888 nets rerouted, within its goals of 400, 150 and 1,000.

Every level's own checks passed on its build, among them the start-state
check on its RTL (four-state run with deposits, then seeds 1 to 3 from a
random start, the first acknowledge after the rise always at ``cfg_clk``
edge 8), synthesis and final netlist (seed 1), with both resets on its
RTL, and the four-state core reset on all three, each with 0 errors. The
reset lane of CI (``make ci-reset``) passed on the RTL and synthesis of
every level in 10 minutes on three threads.

5 DRC draws
===========

The kit's DRC deck runs on a draw of the die's windows. Besides the
sign-off draws, seeds 2 to 9 were drawn on the block's GDS (``make
drc-draws``), seeds 2 to 6 on the trailer ECO's (``make eco-drc-draws``)
and seeds 2 and 3 on the derivative's and the links-only level's (``make
compact-drc-draws``, ``make links-drc-draws``), on three or four threads
beside the sign-off runs. Every draw passed with no violation. The grade's
GDS is release 1.6's, whose nineteen draws stand (run record "Release 1.6:
core reset from any start", section 6).

.. code-block:: text

   chirchiq_ltl                      82    82     82  pass, 0 violations
   signoff_drc_s9                    82     7    246  pass, 0 violations
   never checked: 162 windows, 94 half or more under a macro, 14 partly under a macro, 54 none under a macro; 48 of 233 signal pins in them
   chirchiq_ltl_eco                  82    82     82  pass, 0 violations
   signoff_eco_drc_s6                82    10    219  pass, 0 violations
   never checked: 189 windows, 97 half or more under a macro, 24 partly under a macro, 68 none under a macro; 72 of 233 signal pins in them
   signoff_compact_drc_s3            71    29    148  pass, 0 violations
   never checked: 204 windows, 132 half or more under a macro, 26 partly under a macro, 46 none under a macro; 55 of 233 signal pins in them
   signoff_links_drc_s3              71    24    141  pass, 0 violations
   never checked: 211 windows, 131 half or more under a macro, 28 partly under a macro, 52 none under a macro; 108 of 233 signal pins in them

Release 1.1's nine draws checked 243 of the block's 408 windows, and
release 1.3's nine 210 of the derivative's 352. The block's nine draws now
check 246; the compact levels, drawn three times, leave more than half
their windows, with 55 and 108 signal pins, never checked.

6 Release runs
==============

A clean clone of commit 87d3d8f, with an empty build folder and HOME,
passed CI (``.ci/run``, 601 s), and ``make gds views eco compact links
fast`` in it then rebuilt all 40 hand-off files of the five levels with the
hashes of the release notes. In that clone ``signoff run --release`` then
judged the block, the trailer ECO, the derivative and the links-only level
at the release bars, one at a time on eight threads, with the recorded
figures compared (runs final-19, eco-20, compact-9 and links-9). The own
checks were not run again in the clone.

.. code-block:: text

   SIGNOFF PASS chirchiq_ltl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chirchiq_ltl_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS chirchiq_ltl_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS chirchiq_ltl_compact_eco: 30 passed; not applicable: frozen, antenna, levels, faults

At the release bars the design's own bench catches 29 of 30 mutants and 19
of 20 in control logic on each of them; the survivors hold a root clock
gate's enable at 1 (``bank_enable`` and ``reader_enable`` stuck at 1), as
in releases 1.1 to 1.6. The grade was not run at the release bars again:
its layout, netlist, SPEF and SDCs are those that run fix-3 passed at the
release bars as the level ``chirchiq_ltl_fast_fix``.

7 Not done
==========

The grade's whole sign-off was not repeated at the release bars (section
6). The own checks of the five levels ran in the working build, on the
sources of commit 87d3d8f, and not again in the clean clone. The DRC of the
new layouts was drawn only as section 5 gives. Release 1.4's metal-only
change was not mapped onto the new derivative a second time with another
choice of spares.
