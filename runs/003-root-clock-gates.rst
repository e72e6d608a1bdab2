==================================
Root clock gates at the clock root
==================================

1 Runs
======

The four root clock gates (``u_lane_gate``, ``u_reader_gate``,
``u_counts_gate`` and ``u_claim_gate``) were first left to the placer. The
final stage now checks that each gate lies within 15 um of the clock root, the
centre of the lane band at (116.6, 125.8) um, and that its enable register
lies within 8 um of the gate, measured between cell centres. Three trial
builds under ``build/trial`` were needed before it passed.

::

    root clock gates: u_lane_gate is 53.9 um from the clock root; ...
      u_claim_gate is 115.5 um from the clock root; the enable register of u_claim_gate is 111.1 um from it
    root clock gates: the enable register of u_reader_gate.u_cell is 5.5 um from it
    root clock gates: the enable register of u_lane_gate.u_cell is 9.4 um from it

2 Diagnosis
===========

In the first build the global placement stage had put the gates and their
registers at the clock root and left them movable. The tree builder then
moved each gate towards its sinks, by up to 115 um, and upsized it. Holding
the gates fixed through the tree left the registers, which timing repair and
legalization moved by 5.5 to 9.4 um.

3 Fix
=====

The global placement stage places each gate and its register on the row
through the clock root, on the site grid, 4 um apart, and fixes both for the
rest of the flow. The table below compares the first and the last build.

=================================  =================  ===============
Figure                             Gates left free    Gates fixed
=================================  =================  ===============
Farthest gate from the root        115.5 um           6.6 um
Farthest enable register           111.1 um           1.2 um
Gate cell                          ICGx4 to ICGx8DC   ICGx1
Worst setup slack (extracted)      +48.0 ps           +59.6 ps
Worst hold slack (extracted)       +8.9 ps            +5.8 ps
=================================  =================  ===============

4 Not checked
=============

The gates keep their smallest drive, and the tree builder buffers each gated
net below them. The enable paths were timed by the sign-off slack check, but
no separate report of the gating checks was kept. The idle power target is
left to the power check and the testbench's idle run.
