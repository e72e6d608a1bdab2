=================================
Chirchiq-LTL integration notes
=================================

1 Design
========

Chirchiq-LTL is the recurling long-track linker of one detector quadrant, and
the filter ASIC places four of them. It is a flat ASAP7 hard macro with a
core clock ``clk`` at 1.06 GHz, a control clock ``cfg_clk`` at 100 MHz and
ten SRAM macros. Segments enter on the west edge, links leave on the east
edge, and control, scan, clocks and resets sit on the north edge. The port
behaviour is given in the interface description.

The figures below are those of the level ``chirchiq_ltl`` as release 1.7
lays it out. They come from its whole sign-off run final-18 (run record
"Release 1.7: core reset correction in every level"), which ended in
SIGNOFF PASS, and from the project's own checks of its build, unless
another source is named. That layout synthesized 56,502 standard cells and
placed 66,456 with the clock tree and repair buffers. The points left to
the top are listed in section 12.

2 Outline and orientation
=========================

The block is a rectangle with its origin at the lower left corner of the die,
and its views describe it in orientation R0. The outline was frozen with the
RTL and is unchanged since, and release 1.1 moved only the signal pins along
the same edges (section 3). The sizes below are those of the
specification, section 12, and of the sign-off report of run final-18.

==========  ==============  ==============
Figure      Die             Core
==========  ==============  ==============
Width       233.496 um      231.336 um
Height      167.670 um      165.510 um
Area        39,150 um2      38,288 um2
==========  ==============  ==============

The core lies 1.08 um inside the die on every side. The sorter abuts the west
edge, as the segment budget of 380 ps assumes, and the fitter takes the links
at the east edge. The drop of section 5 holds for R0 with its bumps, so
another orientation or bump placement needs the drop analysis run again.

3 Pins
======

The signal pins stand where the pin plan of the specification, section 12.1,
puts them, and the routed DEF of the layout and the LEF view in
``views/`` hold them there, as ``make check-views`` checks. Every pin is a
bar of 84 by 24 nm that touches the die edge, on M4 on the west and east
edges and on M5 on the north edge, centred on a track. Each group stands in
the order below at one pitch, every bus in index order from bit 0, from the
south on the west and east edges and from the west on the north edge, so an
abutting neighbour can match a bus bit for bit at the stated pitch.

=============  =====  =====  ======================  =====  ====  ==============================================
Group          Edge   Layer  Pin centres, um         Pitch  Pins  Order
=============  =====  =====  ======================  =====  ====  ==============================================
Segments       west   M4     y = 98.028 to 155.052   0.864  67    ``seg_data[0]`` to ``[63]``, ``seg_eof``,
                                                                  ``seg_valid``, ``seg_ready``
Links          east   M4     y = 100.044 to 123.564  0.480  50    ``link_data[0]`` to ``[47]``, ``link_valid``,
                                                                  ``link_ready``
Scan inputs    north  M5     x = 88.332 to 96.972    0.576  16    ``scan_in[0]`` to ``[15]``
Scan enable    north  M5     x = 98.124              none   1     ``scan_en``
Scan outputs   north  M5     x = 100.044 to 108.684  0.576  16    ``scan_out[0]`` to ``[15]``
Clock root     north  M5     x = 116.748 to 119.628  0.960  4     ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
Control port   north  M5     x = 121.548 to 166.476  0.576  79    ``cfg_req``, ``cfg_we``, ``cfg_ack``,
                                                                  ``cfg_addr[0]`` to ``[11]``,
                                                                  ``cfg_wdata[0]`` to ``[31]``,
                                                                  ``cfg_rdata[0]`` to ``[31]``
=============  =====  =====  ======================  =====  ====  ==============================================

The segments face the binner, the links the output queue and the control
port the register bank, and ``clk`` stands at the middle of the north edge,
where the clock tree starts. Release 1.0 placed the bits of each bus in the
order that the pin placer found shortest, so a neighbour built to its LEF
must be changed to this plan.

The supply pins are the M9 straps of the block's mesh, 1.6 um wide, the full
height of the die and 5.4 um apart for each net, with 1.1 um between
neighbouring straps of the two nets. The DEF of run final-18 has 42 ``VDD``
straps centred at x = 5.78 to 227.18 um and 43 ``VSS`` straps centred at
x = 3.08 to 229.88 um.

4 Layers
========

Signals are routed on M2 to M7 and clocks on M4 to M7, and M1 carries only the
cells' own shapes and the row rails. The power grid uses M1 and M2 rails, M5
to M7 straps and a mesh on M8 and M9. The SRAMs block M1 to M4 and are
crossed on M5 to M7. The abstract obstructs M1 to M9 over the whole die, so
the top routes no signal over the block. Signals reach the block only at the
pins of section 3, and the supply only from above M9, through the top's bumps
on the M9 straps.

5 Supply and static drop
========================

The static drop was computed from ideal sources at the bumps named under
``[power]`` in the sign-off configuration. Each rail has a bump every 50 um
in x and y, and the ground bumps are offset by 25 um in both. A bump is a
16 um pad, which feeds each strap of its net lying wholly beneath it, at the
pad's centre and 6 um above and below it, as listed below.

=======  =====  ======================================  =============
Rail     Bumps  Centres                                 Source points
=======  =====  ======================================  =============
``VDD``  15     x = 25, 75, 125, 175, 225 um at         108
                y = 25, 75, 125 um
``VSS``  12     x = 50, 100, 150, 200 um at             99
                y = 50, 100, 150 um
=======  =====  ======================================  =============

The analysis counts each ``fakeram_256x128`` at 3 mW and each
``fakeregfile_128x64`` at 1 mW, which are estimates, and the cells at their
power in the workload. The limit is 3% of the 0.7 V supply on each rail. The
block's own drop, from the bump points to the cells, is given below from the
sign-off report of run final-18. The top's drop up to the bump points adds to
it, and the remainder is what the top may spend if 3% is the total.

=======  ===============  =================================  ===============
Rail     Block drop       Worst place                        Remainder
=======  ===============  =================================  ===============
``VDD``  6.67 mV (0.95%)  clock buffer at (92.0, 41.3) um    14.3 mV (2.05%)
``VSS``  13.4 mV (1.91%)  claim SRAM C0 at (228.2, 17.7) um  7.6 mV (1.09%)
=======  ===============  =================================  ===============

6 Clocks
========

Both clock trees are built inside the block from the ``clk`` and ``cfg_clk``
pins. The mean arrival at the block's registers, counted from the pin, and
the skew over the registers that serve ports are given below in ps, from the
sign-off report of run final-18.

======  ===============  ===============  ===============  ===============
Corner  ``clk`` arrival  ``clk`` skew     ``cfg_clk``      ``cfg_clk``
                         at ports         arrival          skew at ports
======  ===============  ===============  ===============  ===============
SS      265.1            20.6             64.3             0.5
TT      194.6            15.6             47.6             0.5
FF      154.6            12.4             38.0             0.6
======  ===============  ===============  ===============  ===============

The same report gives a clock skew of 31.7 ps for ``clk`` and a worst clock
slew of 23.7 ps at TT, and the SRAM clock pins are reached 289.9 to 341.3 ps
after the pin at SS (own clock check of the same build).

The port budgets of the interface description, section 2, are counted from
the mean arrival above, not from the clock pin. The top must therefore
balance the sorter's and the fitter's registers to the ``clk`` pin plus
265.1 ps at SS and 154.6 ps at FF, and the control host's registers to the
``cfg_clk`` pin plus 64.3 ps at SS and 38.0 ps at FF. The timing models give
this insertion delay as clock-tree-path arcs. On these budgets run final-18
left at least 285 ps of output setup slack at SS and 42 ps of output hold
slack at FF.

7 Timing models and margins
===========================

Timing was closed with a setup uncertainty of 28 ps and a hold uncertainty of
8 ps on both clocks, and a derate of 5% on every cell and net delay. The
SRAMs' timing and power views are typical only, so their cell delays take
twice that derate (0.90 early and 1.10 late), and every figure that involves
an SRAM is an estimate. Run final-18 ended with +43.8 ps of setup slack in
``func`` at SS and +8.8 ps of hold slack at FF.

One timing model a corner serves both modes (``chirchiq_ltl_ss.lib`` and
``chirchiq_ltl_ff.lib`` in ``views/``). Each is written in a session with
that corner's libraries alone, from the routed parasitics and the functional
constraints without the ports' driving cell. The top loads one view a corner
for all its modes, and shift moves no arc at a port: it only holds
``scan_en`` at 1 and slows the clocks, the scan flops' checks on D and SI do
not depend on the scan enable, and the functional constraints already time
the scan ports. The models therefore carry ``scan_in`` setup and hold and
``scan_out`` clock-to-output beside the functional arcs. ``scan_en`` has no
arc, since both modes hold it constant.

The setup and hold arcs carry the block's derates (5%, and 10% on the
SRAMs). The clock-to-output arcs carry none, so the top's own 5% derate
applies to them, and no arc carries the clock uncertainty, which the top
applies itself. ``make check-views`` holds each model to the routed block
timed at that corner in both modes: every seg, link, control and scan arc
lies from 2 ps optimistic to 15 ps pessimistic of the block (in the build
of run final-18, -0.20 to +11.18 ps at SS and -0.16 to +6.10 ps at FF), and
the FF model's clock-to-output and minimum periods are at most 90% of the
SS model's.

8 Resets
========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a reset synchronizer, so the top may release a reset at any
time. Both clocks must run while either reset is asserted. The reset inputs
are timed only to the synchronizers' clear pins, with a bound of one ``clk``
period from the pin. The minimum lengths are listed below, and the outputs
around a reset are given in the interface description, section 7.

=============  ==========================================================
Reset          Minimum asserted length
=============  ==========================================================
``rst_n``      16 ``clk`` and 4 ``cfg_clk`` periods (40 ns at the nominal
               clocks)
``cfg_rst_n``  4 ``cfg_clk`` periods
=============  ==========================================================

9 Scan
======

The shift mode is entered with ``scan_en`` at 1 for the whole shift and both
resets held at 1. Both clocks are driven from one tester source at the shift
period of 10 ns, with their rising edges within 1 ns of each other at the
pins (specification, section 3.3). ``scan_in`` is driven and ``scan_out``
strobed on ``clk``. Capture is not a timed mode, so a capture must pulse one
clock at a time. The chains are listed below from the scan check of the
build of run final-18.

==================  ==========================================================
Figure              Value
==================  ==========================================================
Chains              16, chain i from ``scan_in[i]`` to ``scan_out[i]``
Lengths             734 flops on chain 0, and 733 on chains 1 to 15
Flops               11,729, every register but the 6 reset synchronizer flops
Lockup latches      2, in chain 13, where it passes from one clock to the
                    other
==================  ==========================================================

While ``scan_en`` is 1, every clock gate is open and every SRAM chip enable is
held at 0. In ``shift`` run final-18 left +4.67 ns of setup slack at SS and
+8.8 ps of hold slack at FF. The paths out of the two lockup latches keep
more than 4.6 ns of setup and hold slack, and the chains were shifted with
either clock 1 ns ahead of the other. ``scan_out`` has no function in
``func``.

10 Latency and throughput
=========================

The downstream fitter aligns hits by the latency, which is 18 ``clk`` cycles
from the bin-store read of a seed's partner row to the record in the output
register. Every seed reaches the link stage register 17 cycles after its
partner read, whatever the data and the backpressure, and the output register
one cycle later while the output queue is empty. The latency check of the
build of run final-18 measured both on all 483 seeds on the RTL, the
synthesized netlist and the final netlist, with ``link_ready`` at 1 and with
stalls that filled the queue. Records leave in seed order, four cycles apart
within a bin and one cycle more between bins. While
``link_ready`` is 0, records wait in a 16-entry queue, issue stops once the
queue and the pipeline hold 16 records, and none is dropped. The queue then
drains at one record a cycle.

The upstream sorter can pass a beat every cycle, but a segment filed into
slot 4 to 7 of its bin costs one more cycle, in which ``seg_ready`` is 0.
``seg_ready`` is also 0 from the cycle after an end-of-frame beat until the
halves swap, which waits for the previous frame to be linked. The designed
rate is 4.0 candidate pairs per cycle at four lanes, and run final-18 measured
4.001 on the sustained workload.

11 Power
========

Power was estimated at TT from the sustained workload of the testbench and
its idle run (no frames, clock running, control port live). The figures are
given below in mW, and those of the SRAMs are estimates.

=============================  ========  ======  ===========================
Figure                         Workload  Idle    Source
=============================  ========  ======  ===========================
Standard cells                 23.45     1.04    own idle check, final-18
SRAMs                          35.52     24.11   own idle check, final-18
Whole block                    80.09             sign-off, final-18
SRAMs within the whole block   59.95             sign-off, final-18
=============================  ========  ======  ===========================

The two checks differ in the SRAMs' power, and the larger sign-off figure is
the one to budget with. The idle standard-cell power is 4.4% of that in the
workload, against a limit of 15%.

12 Open points
==============

The points below are left to the top.

====  ========================================================================
No.   Point
====  ========================================================================
1     The split of the 3% static drop between the top and the block is to be
      agreed against the top's own drop analysis, which adds to the block's
      of section 5.
2     A capture cycle in test must pulse ``clk`` and ``cfg_clk`` one at a
      time, since the functional paths between them have no hold check in
      shift.
====  ========================================================================

13 Compact derivative (release 1.3)
===================================

13.1 Which block
----------------

Release 1.3 adds a second layout of release 1.2's function, the compact
derivative (specification, section 14), signed off as the level
``chirchiq_ltl_compact``. Its ports, behaviour, registers, latency, rate,
resets and scan are those of sections 8 to 10 and of release 1.2. Both
layouts keep the macro name ``chirchiq_ltl``, so a top uses either the
released block or the derivative, never both. The derivative's LEF, timing
models and spare list are in ``views/compact/``. The figures below come from
its whole sign-off run compact-8 of release 1.7, which ended in SIGNOFF
PASS, and from the own checks of that build (run record "Release 1.7: core
reset correction in every level").

13.2 Outline
------------

==========  ==============  ==============
Figure      Die             Core
==========  ==============  ==============
Width       209.304 um      207.144 um
Height      149.310 um      147.150 um
Area        31,251 um2      30,481 um2
==========  ==============  ==============

The block is a rectangle with its origin at the lower left corner of the
die, described in orientation R0, with the core 1.08 um inside the die.

13.3 Pins
---------

Every group of section 3 keeps its edge, layer, order and pitch and has
moved along its edge by whole tracks:

=============  =====  ==========================  ===================
Group          Edge   First pin, um               Move from 1.2
=============  =====  ==========================  ===================
Segments       west   y = 91.164                  6.864 um south
Links          east   y = 100.044                 none
Scan inputs    north  x = 76.236                  12.096 um west
Scan enable    north  x = 86.028                  12.096 um west
Scan outputs   north  x = 87.948                  12.096 um west
Clock root     north  x = 104.652                 12.096 um west
Control port   north  x = 109.452                 12.096 um west
=============  =====  ==========================  ===================

The last pin of each group is its first pin plus the pitch of section 3
times one less than its pin count. The sorter abuts the west edge and meets
the segment bus bit for bit if it starts its bus at the block's origin plus
91.164 um. A top that keeps the sorter where it meets release 1.2's bus,
and slides the derivative up by 6.864 um to meet it instead, puts the
block's origin 6.864 um above the bump array's rows, which the drop below
does not assume (section 13.4). The fitter's link bus is where it was.

13.4 Supply and static drop
---------------------------

The drop assumes the ASIC's bump array of section 5 taken from the block's
own origin: VDD bumps at x = 25, 75, 125, 175 um and y = 25, 75, 125 um, and
VSS bumps at x = 50, 100, 150, 200 um and y = 50, 100, 150 um, each a 16 um
pad over the M9 straps of its net. On this die VDD has 12 bumps with 90
source points, and VSS 8 whole bumps and the lowest points of the 4 in its
top row, 77 points in all; the sign-off configuration lists them, generated
from the grid. Another offset between the block and the array needs the
drop analysis run again.

=======  ===============  =====================================  ===============
Rail     Block drop       Worst place                            Remainder
=======  ===============  =====================================  ===============
``VDD``  9.60 mV (1.37%)  claim SRAM C0 at (204.0, 18.0) um      11.4 mV (1.63%)
``VSS``  9.53 mV (1.36%)  claim SRAM C0 at (204.0, 17.7) um      11.5 mV (1.64%)
=======  ===============  =====================================  ===============

The remainder is what the top may spend up to the bump points if 3% of the
0.7 V supply is the total. The SRAM powers are the estimates of section 5.

13.5 Clocks and timing
----------------------

The mean arrival at the registers, counted from the pin, in ps, from the
sign-off report of run compact-8:

======  ===============  ===============  ===============
Corner  ``clk`` arrival  ``clk`` skew     ``cfg_clk``
                         at ports         arrival
======  ===============  ===============  ===============
SS      261.7            14.9             75.7
TT      191.4            13.5             55.5
FF      151.3            12.3             43.7
======  ===============  ===============  ===============

Sign-off's ``clk`` skew is 29.6 ps, against 31.4 ps on the trailer ECO
level, and its worst clock slew 24.0 ps at TT. The top balances the
sorter's and the fitter's registers to the ``clk`` pin plus these arrivals,
as in section 6. Run compact-8 ended with +51.0 ps of setup slack in
``func`` at SS, +5.9 ps of hold slack at FF in both modes, and +273.8 ps of
output setup slack at SS and +42.5 ps of output hold slack at FF at the
port budgets. The timing
models are written as in section 7, and ``make check-views`` held them to
the routed derivative: -0.19 to +11.04 ps of the block at SS and -0.11 to
+6.04 ps at FF.

13.6 Scan, spares and power
---------------------------

The 16 chains hold 740 or 741 of 11,841 scan flops, every register but the
6 reset synchronizer flops, with 2 lockup latches in chain 13. 59 spare
groups, each of two NAND2x1, two NOR2x1, two INVx2, a BUFx2, an AOI21x1, an
OAI21x1 and an SDFHx1 with one TIELOx1 holding their inputs low, stand over
the logic area: ``views/compact/spares.txt`` gives every spare cell's name,
place, orientation and a flop's clock net. Gate outputs are open and the
gates are dont_touch. The spare flops are on the chains, so a pattern set
of the derivative differs from release 1.2's.

Power in the workload is 79.80 mW at TT by sign-off, of which the SRAMs'
estimate is 59.78 mW; the standard cells take 23.52 mW in the workload and
1.04 mW idle by the own check, an idle ratio of 4.4%.

14 Links-only records (release 1.4)
===================================

14.1 Which block
----------------

Release 1.4 adds the links-only option (specification, section 15) to the
compact derivative, signed off as the level ``chirchiq_ltl_compact_eco``.
Since release 1.7 it is laid out anew by the derivative's flow, with its
outline, pins, bump alignment, grid and spare stage, so a top placed with
the derivative takes it without any change to its floorplan. Its cells,
clock tree, obstructions and timing models are its own. The macro name
stays ``chirchiq_ltl``, and a top uses one of the levels' views, never two.
The LEF, timing models and spare list are in ``views/links/``; the LEF's
235 pins equal those of ``views/compact/`` shape for shape. The figures
below come from its whole sign-off run links-8 and the own checks of that
build (run record "Release 1.7: core reset correction in every level").

14.2 Links only
---------------

``FORMAT`` bit 1 enables links only and acts only together with bit 0, the
trailer enable (interface, section 4.6). With bit 1 at 0 the block behaves
exactly as release 1.3. In a links-only frame the seed records without an
accepted link are not offered, the frame still closes with its trailer, and
the trailer counts the frame's seeds and has bit 26 at 1. A fitter that
reads links-only frames must therefore not check its records against the
trailer's count. The counter identities with the option on are those of
the interface, section 6.3. On the sustained workload the option keeps the
link stream busy for fewer cycles; the rate at which seeds are linked, the
latency of kept records and the backpressure rules are unchanged.

14.3 Timing, supply and scan
----------------------------

The figures below are from sign-off run links-8 of the level, beside the
derivative's run compact-8.

===========================  ==============  ==============
Figure                       Links-only      Derivative
===========================  ==============  ==============
``clk`` arrival, SS          267.1 ps        261.7 ps
``clk`` arrival, TT          195.7 ps        191.4 ps
``clk`` arrival, FF          155.0 ps        151.3 ps
``cfg_clk`` arrival, SS      73.3 ps         75.7 ps
``clk`` skew at ports, SS    10.1 ps         14.9 ps
``clk`` skew                 23.1 ps         29.6 ps
Setup, ``func``, SS          +83.5 ps        +51.0 ps
Hold, both modes, FF         +7.8 ps         +5.9 ps
Static drop, VDD and VSS     1.37%, 1.35%    1.37%, 1.36%
Power on the workload, TT    79.61 mW        79.80 mW
===========================  ==============  ==============

The top balances its registers to the ``clk`` pin plus these arrivals as
for the derivative. The 16 chains hold 740 or 741 flops each, and the 59
spare groups are the derivative's kind, all unused
(``views/links/spares.txt``). A pattern set of the level is its own.

15 1.2 GHz speed grade (release 1.5)
====================================

15.1 Which block
----------------

Release 1.5 adds a faster speed grade of release 1.4's block
(specification, section 16), signed off as the level
``chirchiq_ltl_fast``. Its function, ports, registers, latency in cycles,
rate per cycle, resets and scan are the links-only level's, and its
outline, pins and bump alignment are the derivative's (section 13): the
LEF's 235 pins equal those of ``views/compact/`` shape for shape. It is a
layout of its own, so its cells, clock tree, obstructions, timing and spare
places differ from the links-only level's. Since release 1.7 its flow
builds release 1.6's layout, byte for byte. The macro name stays
``chirchiq_ltl``, and a top uses one level's views, never two. The LEF,
timing models and spare list of the grade are in ``views/fast/``. The
figures below come from its whole sign-off run fast-5 and from the own
checks of that build, with the links-only level's from run links-8 (run
record "Release 1.7: core reset correction in every level").

15.2 Clocks and budgets
-----------------------

The grade's figures against the links-only level's are given below.

===========================  ==============  ==============
Figure                       Links-only      1.2 GHz grade
===========================  ==============  ==============
``clk`` period, ``func``     943 ps          833 ps
Segment budget, in and out   380 ps          336 ps
Link budget, in and out      470 ps          416 ps
Control port budgets         4 ns            4 ns
``clk`` arrival, SS          267.1 ps        262.3 ps
``clk`` arrival, TT          195.7 ps        191.6 ps
``clk`` arrival, FF          155.0 ps        151.5 ps
``cfg_clk`` arrival, SS      73.3 ps         80.9 ps
``clk`` skew at ports, SS    10.1 ps         15.2 ps
``clk`` skew                 23.1 ps         29.2 ps
Setup, ``func``, SS          +83.5 ps        +38.0 ps
Hold, both modes, FF         +7.8 ps         +8.3 ps
Output setup at SS           +277.5 ps       +170.2 ps
Output hold at FF            +40.9 ps        +41.0 ps
===========================  ==============  ==============

The top balances the sorter's and the fitter's registers to the ``clk``
pin plus the grade's arrivals, as in section 6, and its own side of each
stream must meet the grade's budgets at 833 ps. The timing models are
written as in section 7 from the grade's constraints.

15.3 Power and supply
---------------------

Power on the workload is 89.55 mW at TT by sign-off, 12.5% above the
links-only level's 79.61 mW, of which the SRAMs' estimate is 67.37 mW at
3.40 mW for each bin-store SRAM and 1.14 mW for each claim SRAM. The
standard cells take 26.52 mW in the workload and 1.24 mW idle by the own
check, an idle ratio of 4.7% with both ``FORMAT`` bits set. The static drop
is 1.53% on VDD and 1.52% on VSS, at the claim SRAM C0, against 1.37% and
1.35% on the links-only level, which leaves the top at least 1.47% of
the 3% on each rail.

15.4 Scan and spares
--------------------

The 16 chains hold 740 or 741 flops, every register but the 6 reset
synchronizer flops, with 2 lockup latches. The 59 spare groups are the
derivative's kind, and 22 of their 59 spare flops are clocked from leaves
of the ungated ``clk`` branch; ``views/fast/spares.txt`` gives each spare
cell's place and each spare flop's clock net and clock gate or port. A
pattern set of the grade is its own.
