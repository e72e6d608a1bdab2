==========================
Cell count by unit
==========================

1 Counts
========

Each table was made from the netlist of ``make synth`` with the command
below, which counts every cell under the top-level instance that its
flattened name begins with. Areas are LEF areas.

::

    make cellcount
    # runs: tclsh flow/cell_count.tcl build/synth/chirchiq_ltl.v <cell and SRAM LEFs>

2 Four lanes
============

The RTL as laid out last is built with four lanes. Its netlist holds 58,204
cells, of which 12,000 are registers and 10 are SRAM macros, for 19,932 um2
(8,135 um2 of standard cells). The lanes are 18,380 cells (4,595 each) and the
rest 39,824 cells, about twice the plan's 19,000 for the units outside the
lanes. The table below gives the units.

======================  =========  ========  ===========
Unit                    Instances     Cells   Area (um2)
======================  =========  ========  ===========
g_lane[*]                       4     18380       2578.4
u_bin_counts                    1     11882       1549.1
u_seed_reader                   1     10389       1481.7
u_cfg_regs                      1      7115       1069.3
u_claim_table                   1      4777        645.4
u_link_output                   1      2779        436.5
u_bin_store                     1      1212        123.9
u_binner                        1       875        143.7
u_cfg_port                      1       286         40.8
u_compare_tree                  1       226         26.6
u_frame_ctrl                    1       188         25.6
top                             1        69          8.3
SRAM macros                    10        10      11797.6
u_core_reset                    1         4          1.3
u_control_reset                 1         4          1.3
u_core_reset_control            1         4          1.3
u_claim_gate                    1         1          0.3
u_reader_gate                   1         1          0.3
u_lane_gate                     1         1          0.3
u_counts_gate                   1         1          0.3
======================  =========  ========  ===========
total                                 58204      19932.1
======================  =========  ========  ===========

3 Eight lanes
=============

The first complete RTL was built with eight lanes. Its netlist held 76,238
cells, of which 15,267 were registers, for 22,500 um2 (10,702 um2 of standard
cells), against the plan's estimate of 55,000 cells. The table below gives
its units.

======================  =========  ========  ===========
Unit                    Instances     Cells   Area (um2)
======================  =========  ========  ===========
g_lane[*]                       8     36944       5174.3
u_seed_reader                   1     10647       1491.7
u_bin_counts                    1      9883       1423.2
u_cfg_regs                      1      7258       1058.3
u_claim_table                   1      5455        730.3
u_link_output                   1      2905        435.8
u_bin_store                     1      1210        123.4
u_binner                        1       983        144.1
u_compare_tree                  1       378         43.0
u_cfg_port                      1       283         40.7
u_frame_ctrl                    1       209         26.5
top                             1        57          6.2
SRAM macros                    10        10      11797.6
u_core_reset                    1         4          1.3
u_control_reset                 1         4          1.3
u_core_reset_control            1         4          1.3
u_reader_gate                   1         1          0.3
u_claim_gate                    1         1          0.3
u_lane_gate                     1         1          0.3
u_counts_gate                   1         1          0.3
======================  =========  ========  ===========
total                                 76238      22500.2
======================  =========  ========  ===========

4 Lane count
============

The lane count is set from the first synthesis to whichever of 8 and 4 comes
nearer the planned 50,000 cells. The eight-lane netlist held 76,238 cells, and
taking four lanes out (4 x 4,618 cells) leaves about 57,800, so the estimates
compare as follows.

=======  ==============  ======================
Lanes    Cells           Distance from 50,000
=======  ==============  ======================
8        76,238          26,238
4        about 57,800    about 7,800
=======  ==============  ======================

``LANES`` is therefore 4, and the four-lane netlist came out at 58,204 cells.
At four lanes each row takes two cycles, so the block links four candidate
pairs per cycle, half the eight-lane rate. The sign-off limit of 7.9 pairs per
cycle assumes eight lanes and stays listed as not met. The units outside the
lanes, about 39,800 cells, are twice the plan's estimate. Most of it is flip-
flops that the plan requires (the 2 x 256 bin counts, the double-buffered seed
buffer, the shadow and active parameter tables and the claim valid flops) and
the wide multiplexers that read them. ASAP7's flip-flops have only an
inverted output, and keeping every register at its RTL polarity adds about one
inverter per register, so 20,305 of the eight-lane netlist's cells were
inverters.
