=====================================
Closure sign-off of the frozen design
=====================================

1 Runs
======

The limits now hold the rate to 3.95 candidate pairs per cycle and the die
to 39,140 to 39,151 um2. Between the sixth run and the fifth, the floorplan
takes the frozen outline as given, an ECO stage runs between routing and the
final stage, shift times both clocks as one source, the bench gained the
root-gate bench, the exact ``cfg_ack`` edge and stalls in the latency check,
and ``make signoff`` builds and checks the hand-off views. The layout itself
is unchanged: the routed DEF of run final-6 equals that of run final-5 byte
for byte (md5 bbb0091819f2).

Run final-6 is ``make signoff SIGNOFF_FLAGS=--record`` at commit c01b969,
with eight threads, in 22 minutes. It renewed ``runs/signoff.csv`` whole.

::

    PASS  slack        42 of 42 items passed, 234 s
    PASS  crossings    8 of 8 items passed, 436 s
    PASS  gatesim      22 of 22 items passed, 1077 s
    PASS  drc          3 of 3 items passed, 1210 s
    PASS  ir           2 of 2 items passed, 1239 s
    PASS  mutants      2 of 2 items passed, 1251 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chirchiq_ltl: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks of the same run all passed (``make checks``,
``make layout-checks``, ``make check-views``).

Run final-7 is the release: a clean checkout of commit 113413c with an empty
build folder, ``make signoff`` (SIGNOFF PASS, 30 passed, the record check
among them, and every own check passed), then ``signoff run
signoff/chirchiq_ltl.toml --release``::

    PASS  mutants      2 of 2 items passed, 1335 s
            note: survivor 9 (all): rtl/chirchiq_ltl.sv:206: bank_enable stuck at 1
            note: survivor 96 (control): rtl/chirchiq_ltl.sv:206: reader_enable stuck at 1
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS chirchiq_ltl: 30 passed; not applicable: frozen, antenna, levels, faults

The release build gave the routed netlist, SPEF, GDS, LEF and timing models
of run final-6 with equal hashes (``doc/release.rst``). At the release bars
the root-gate bench does not count, so the two mutants that only it catches
survive, within the bars (29 of 30, and 19 of 20 in control logic).

2 ECO stage
===========

The ECO stage extracted the routed layout, read the parasitics for each
corner and found every slack above its margins of 5 ps, so it changed
nothing (``build/flow/reports/eco.rpt``)::

    eco: nothing to repair, every slack above setup margin 5 ps and hold margin 5 ps
    eco: 0 cells added, 0 resized, 0 removed, 0 nets rerouted
    slack            before      after
    setup_slow         43.5       43.5
    hold_slow          24.0       24.0
    setup_fast        238.0      238.0
    hold_fast           7.9        7.9

Its repair path was tried once on a scratch copy with margins of 46 ps and
12 ps. It added 1,975 hold buffers, resized 299 cells, rerouted 4,512 nets to
no router violation in under a minute, and took the fast hold slack from
+7.9 to +13.1 ps. The trial is not part of the flow.

3 Slack
=======

The worst slacks of sign-off are given below in ps, on extracted parasitics
with the uncertainty, the 5% derates and the SRAMs' 10% derate unchanged.

======  ======  =======  ======  =============  ============
Mode    Corner  Setup    Hold    Output setup   Output hold
======  ======  =======  ======  =============  ============
func    SS      +49.9    +26.0   +272.0         +91.3
func    TT      +191.5   +14.9   +326.0         +61.8
func    FF      +245.2   +7.7    +356.2         +43.9
shift   SS      +4,638   +26.0   +5,737         +91.3
shift   TT      +4,731   +14.9   +5,806         +61.8
shift   FF      +4,783   +7.7    +5,846         +43.9
======  ======  =======  ======  =============  ============

The worst setup path runs in lane 1 from ``weight_s6[10]`` to
``term_t_s7[11]``. It is the multiply of stage 7 of the scattering chain, a
weight times a term with its adder tree, and takes 760 ps from clock to data
at SS. The worst hold path is the scan hop from ``g_lane[1].u_lane.weight_s1[0]``
to ``g_lane[2].u_lane.e1_s3[6]/SI`` at FF, two neighbouring flops on
branches of different lanes' stage gates, so the margin is set by the skew
between the branches. In shift the worst setup path leaves
``scan_lockup_14_0`` for ``u_cfg_port.cfg_rdata[10]/SI``, half a period
after the ``clk`` edge.

4 Clocks and supply
===================

The mean clock arrival at the registers and the skew are given below in ps.

======  ===============  ==============  ===================  ==================
Corner  ``clk`` arrival  ``clk`` port    ``cfg_clk`` arrival  ``cfg_clk`` port
                         skew                                 skew
======  ===============  ==============  ===================  ==================
SS      286.4            17.8            62.4                 0.8
TT      210.0            11.1            46.3                 0.7
FF      166.8            7.8             37.1                 0.6
======  ===============  ==============  ===================  ==================

The clock skew of ``clk`` is 28.2 ps and the worst clock slew 24.7 ps at TT.
The static drop is 7.78 mV (1.11%) on ``VDD`` at a clock buffer at (179.2,
40.8) um and 13.6 mV (1.95%) on ``VSS`` at claim SRAM 0 at (228.2, 17.7) um,
with the supply bumps of the configuration.

5 Shift and latency
===================

``make check-scan-timing`` gave, at SS::

    clk       11928    296.4    308.9    326.9
    cfg_clk      92     67.5     68.4     69.0
    tree difference 259.5 ps, simulated skew 1000 ps
    scan_lockup_14_0   clk > cfg_clk         4888.3      49.5    4638.6    5234.3
    scan_lockup_14_1   cfg_clk > clk         4899.7      49.5    5093.8    4793.4

The scan check shifted all 16 chains with ``cfg_clk`` 1 ns late and 1 ns
early. The latency check gave, on the RTL and on both netlists alike::

    stage latency 17 to 17 cycles, 483 seeds
    latency 18 cycles, 237 seeds, min 18 max 18
    queue: 246 records waited, at most 16 held, full in 505 cycles, issue stopped 11 times

6 Not checked
=============

The DRC deck ran on a draw of 82 of the die's 408 windows in this run, and
161 windows were never checked by any draw (section 7). The SRAM views are typical only, so
the timing and power figures that involve them are estimates. Capture is not
a mode of the constraints, since the specification defines only ``func`` and
``shift``.

7 DRC draws
===========

The sign-off DRC draws 82 of the die's 408 windows (a grid of 24 by 17 of
9.73 by 9.86 um), favouring those that hold more signal wire. Eight further
draws (``make drc-draws``, seeds 2 to 9, each with its own folder) ran on the
GDS of the final layout, from the same DEF as run final-6, and
``make drc-windows`` placed every window on the grid. Every draw passed with
no violation beyond the rules that stock blocks break.

===========  =======  ===  =====
Draw         Windows  New  Union
===========  =======  ===  =====
run final-6  82       82   82
seed 2       82       55   137
seed 3       82       36   173
seed 4       82       27   200
seed 5       82       16   216
seed 6       82       9    225
seed 7       82       13   238
seed 8       82       6    244
seed 9       82       3    247
===========  =======  ===  =====

The union covers 247 windows (60.5%). Further seeds added fewer and fewer
windows, because the draw keeps returning to the dense ones. Of the 161
windows never checked, 96 lie mostly over the SRAMs, which the deck sees
only as their pins and the wires above them, 14 partly, and the rest in the
channels between the SRAMs and along the north edge. They are listed below
by row of the grid (row 0 at the south edge, column 0 at the west edge).

=====  =======  ================================================
Row    Windows  Columns never checked
=====  =======  ================================================
0      11       0, 3, 5 to 7, 10 to 12, 15 to 16, 23
1      12       3, 5 to 6, 8, 10 to 12, 14 to 17, 19
2      15       0 to 3, 5 to 7, 10, 12, 14 to 16, 19, 22 to 23
3      15       0 to 4, 6 to 7, 10 to 12, 14 to 16, 19, 23
4      16       0 to 3, 6 to 7, 10 to 12, 15 to 17, 19 to 21, 23
5      13       0, 2 to 3, 6 to 8, 10 to 12, 14 to 16, 19
6      18       0 to 3, 5 to 7, 10 to 12, 15 to 19, 21 to 23
7      15       0 to 8, 10 to 11, 14 to 16, 19
8      13       0 to 2, 4, 6 to 8, 10 to 12, 14 to 15, 19
9      3        3, 5, 18
13     1        21
14     4        20 to 23
15     10       1 to 2, 4, 6 to 7, 9, 20 to 23
16     15       0 to 8, 10, 19 to 23
=====  =======  ================================================
