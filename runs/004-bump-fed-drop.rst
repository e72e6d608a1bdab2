==========================
Static drop from the bumps
==========================

1 Run
=====

The second whole sign-off run fed the grid from the bumps given under
``[power]`` in ``signoff/chirchiq_ltl.toml``. Each rail has a bump every
50 um in x and y, the ground bumps offset by 25 um in both, and each 16 um
pad feeds the M9 straps of its net beneath it. Setup, hold, clocks, routing,
DRC and LVS passed, and both rails broke the 3% limit.

::

    fail drop/VDD: 3.3551 % (at most 3), 23.5 mV at u_claim_table.g_claim[0].u_claim.u_regfile (227.935, 18.048)
    fail drop/VSS: 4.8581 % (at most 3), 34 mV at u_claim_table.g_claim[0].u_claim.u_regfile (227.935, 17.664)

2 Diagnosis
===========

The grid of this run had M7 straps 21.6 um apart for each net and the M8 and
M9 mesh at 10.8 um. The currents that sign-off wrote for VSS showed the claim
SRAMs fed sideways along M6, about 1 mA in each strap at the SRAM's west
edge, because the last M7 strap of either net lies west of them at x = 220 um.
The whole south-east corner is also farthest from a ground bump, which put
the cells there at 14 to 21 mV before the SRAM's own share.

Layouts were compared by running sign-off's own drop scripts
(``ir/VDD.tcl`` and ``ir/VSS.tcl``) on trial databases, with the instance
powers of this run and the source points moved onto each trial's straps.
On this run's layout they gave the same 23.5 and 34.0 mV.

3 Fix
=====

The M7 straps now stand 10.8 um apart and the M8 and M9 mesh 5.4 um apart,
with 1.1 um between the two nets. The SRAMs keep the M5 straps of their own
from the first run's fix. The bump points in the configuration were
recomputed for the new M9 straps, with the same bumps.

The table below gives the drop on each trial layout.

=============================  ==========  ==========
Grid                           VDD         VSS
=============================  ==========  ==========
M7 21.6 um, mesh 10.8 um       3.36%       4.86%
M7 10.8 um, mesh 10.8 um       1.98%       3.25%
M7 10.8 um, mesh 5.4 um        0.96%       1.99%
=============================  ==========  ==========

The third whole run confirmed the last row, with 0.97% on VDD and 2.00% on
VSS. Setup slack on the flow's extracted parasitics fell from +59.6 to +35.5 ps
with the denser grid, and hold stayed at +8.7 ps. The router ended with no
violation on each layout.

4 Not checked
=============

Only one placement of the bump array was tried. A shift of 25 um would swap
the rails' places, and the corner nearest the claim SRAMs would then have a
ground bump. The SRAM powers are the configuration's estimates of 3 and 1 mW,
and the current density is not judged.
