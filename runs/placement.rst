=====================================
Placement, clock tree and routing
=====================================

1 Run
=====

The whole flow through detailed routing ran on the four-lane RTL with
``make route``, and the CI checks with ``make ci-flow``. The figures below are
those of that run, on the netlist of 58,204 cells in ``runs/cellcount.rst``.
Slacks are at SS for setup and at SS and FF for hold, on estimated wires.

=======================================  ================================
Figure                                   Value
=======================================  ================================
Core outline                             232.09 x 166.05 um (1.398:1)
Cells and macros before placement        9,009 + 11,798 um2
Utilization after the scan swap          54.5%
Utilization after placement              55.4%
Scan chains                              16 of 749 to 750 flops
Lockup latches                           2
Worst setup slack after placement        +28.0 ps, ideal clocks
Worst setup and hold slack after CTS     +20.5 ps, +9.8 ps
Worst setup and hold slack after route   +20.4 ps, +10.0 ps
Total negative slack                     0 at every stage
SLVT share after placement               7.2% (4,451 of 61,923 cells)
Hold buffers                             4,175 at CTS, 1,598 at routing
Router violations                        0
Illegal placements                       none (check_placement)
Run time, synthesis                      6 s
Run time, floorplan to detailed route    57 s
Run time, ``make ci-flow`` from clean    2 min 21 s
=======================================  ================================

The worst path after placement runs through the dip term of lane 0.

::

    Startpoint: g_lane[0].u_lane.weight_s6[10]$_DFF_P_
    Endpoint: g_lane[0].u_lane.term_t_s7[13]$_DFF_P_
                          -28.0  915.0   clock uncertainty
                          -31.8  883.2   library setup time
                                -855.3   data arrival time
                                  28.0   slack (MET)

The routed netlist (``9_route.v``) is proved equal to the RTL by the equivalence checker.
Most hold buffers pad scan paths between neighbouring flops.

2 Faults found and fixed
========================

Five runs failed or gave a wrong result on the way, and each led to a change
of the scripts. The first three ran on the eight-lane RTL.

2.1 SLVT cells of the congestion list
-------------------------------------

The placement stage bars SLVT during electrical repair and frees it for
timing repair. Freeing it also freed the SLVT cells of the platform's
congestion list (``*xp*``), which timing repair then used
(``AOI21xp5_ASAP7_75t_SL`` and ``O2A1O1Ixp33_ASAP7_75t_SL`` on the worst path).
The stage now sets the list again after freeing SLVT.

=======================  =============  =============
Figure                   Before         After
=======================  =============  =============
SLVT share               5.7%           2.0%
Cells of the list        present        0
Worst setup slack        +47.7 ps       +47.6 ps
=======================  =============  =============

2.2 Cells in the macro keep-outs
--------------------------------

The floorplan check failed on the stitched design because global placement
had left cells inside the SRAMs' keep-outs, such as
``g_lane[0].u_lane._06717_`` at the south core edge inside ``g_half[1].g_sram[0]``. Global placement reads
neither the macro halos nor the cut rows. The floorplan now puts a placement
blockage over each macro and its halo, and the global placement stage
legalizes before the chains are stitched, so the check, the stitch and the
early sign-off all see legal places.

2.3 A domain run of capturing flops only
----------------------------------------

The first stitch gave each spatial chain the cfg_clk flops that lay in it. One
chain then held only ``cfg_rdata`` flops of cfg_clk, which all capture data of
clk, so none of them could end the run before the lockup latch, and the stage
stopped. All cfg_clk flops now join the chain nearest to them, where the
state machine's flops can end the run. That chain changes domain twice,
through two lockup latches.

2.4 Corner settings reaching earlier stages
-------------------------------------------

The clock tree and routing stages read the FF libraries through a variable
set for their targets alone. make passes such a variable on to the
prerequisites, so the floorplan stage ran with the clock tree taken as built
and stopped on 16 unconstrained scan inputs. The variables are now private to
their stages.

2.5 Scan chains behind hold buffers
-----------------------------------

On the routed design the floorplan check lost three chains, because hold
repair had put up to a dozen buffers between flops and the check followed
only six. It now follows 32, and finds all 16 chains of 749 to 750 flops.

3 Eight-lane placement
======================

The first placement, of the eight-lane netlist of 76,238 cells, reached a
core of 247.27 x 176.85 um, 54.5% utilization after the scan swap, 16 chains
of 953 to 954 flops and a worst setup slack of +47.6 ps after placement at
2.0% SLVT. It was not taken further.

4 Not yet run or checked
========================

Parasitics are not extracted, so the slacks rest on placement and global
route estimates. No final database, GDS or whole sign-off run exists yet. The
SRAM views are typical only, and every figure that rests on them is an
estimate.
