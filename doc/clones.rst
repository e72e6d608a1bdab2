=====================
Chirchiq-LTL clones
=====================

1 Cloned registers
==================

The seed reader loads the seed word of the row in flight into four copies,
one for each match lane. Lane k reads copy k only, so the seed's fanout to the
lanes' residual logic is split four ways and each copy can be placed near its
lane. The placed path of section 2 calls for these copies. The curvature
bin's weights and coefficients and the prediction constants are held once,
in copy 0, which every lane reads: it holds the active values for the four
cycles in which the lanes take the seed's rows, so a commit or a swap never
reaches a seed in flight.

Release 1.0 also held copies 1 to 3 of those fields, and some registers that
the RTL loaded with the value of another register for a reader of their own.
Release 1.1 removes them (section 2 gives the placed paths that decided each
group).

Every group of registers with equal inputs in the RTL, registers that load
such copies included, and every register that synthesis or repair copies, is
listed below. Bit i of each copy in a row forms one group, copy 0 is the first
in the row, and rows that share a register form one group.

============================  =============================================  ====  ===========================
Register                      Copies                                         Bits  Readers
============================  =============================================  ====  ===========================
Seed word                     ``u_seed_reader.seed_word[63:0]``              64    lane k reads copy k
                              ``u_seed_reader.seed_word[127:64]``
                              ``u_seed_reader.seed_word[191:128]``
                              ``u_seed_reader.seed_word[255:192]``
============================  =============================================  ====  ===========================

2 Placed paths
==============

The placed path that calls for each group is found on a copy of the placed
database of the release layout (``7_place.odb`` of run final-6, sha256
d1ef618cd7a5) with estimated parasitics at SS and ideal clocks. Every reader
of copies 1 and up is moved onto copy 0, the scan inputs aside, and the worst
path through copy 0 of each row is timed. The same path, from the same group
to the same endpoint, is then timed on the unchanged database with the
copies. The results of ``make check-clones`` in that run are given below,
with the registers under their RTL names.

============================  ========================================  ===========================================================  =========  =========
Register                      Start, merged                             Endpoint                                                     Merged ps  Copies ps
============================  ========================================  ===========================================================  =========  =========
Seed word                     ``u_seed_reader.seed_word[14]``           ``g_lane[1].u_lane.r_t_s1[0]``                               -469.2     +133.8
Seed z constant               ``u_seed_reader.seed_cz[9]``              ``u_seed_reader.seed_cz[19]``                                +586.6     +726.8
Seed phase constant           ``u_seed_reader.seed_cphi[3]``            ``u_seed_reader.seed_cphi[33]``                              +645.5     +767.2
Seed weights                  ``u_seed_reader.seed_weight[19]``         ``u_seed_reader.seed_weight[115]``                           +638.7     +780.2
Seed coefficients             ``u_seed_reader.seed_coef[13]``           ``u_seed_reader.seed_coef[85]``                              +661.8     +786.2
Seed entry                    ``u_seed_reader.load_entry``              ``u_seed_reader.seed_word[231]``                             +123.8     +152.2
Row valid in the lanes        ``g_lane[0].u_lane.row_stage[6]``         ``g_lane[2].u_lane.u_gate_s7.u_cell/ENA``                    +617.3     +769.4
Partner curvature bin         ``u_claim_table.read_partner_bin[6]``     ``u_claim_table.flag_row[15]``                               +202.2     +279.4
Compared curvature bin        ``u_claim_table.compare_partner_bin[6]``  ``u_claim_table.write_bin[6]``                               +702.8     +723.0
Binner bin, phase part        ``u_binner.alloc_bin[2]``                 ``u_bin_counts.count_a[71][3]``                              +279.4     +290.8
Binner bin, curvature part    ``u_binner.alloc_bin[6]``                 ``u_bin_counts.count_a[71][3]``                              +361.0     +373.3
Bank address, phase part      ``u_binner.bank_address[1]``              ``u_bin_store.g_half[1].g_sram[3].u_bank.u_sram/wd_in[37]``  +467.2     +482.0
Bank address, curvature part  ``u_binner.bank_address[6]``              ``u_bin_store.g_half[1].g_sram[3].u_bank.u_sram/wd_in[62]``  +443.1     +474.3
Claim write parity            ``u_claim_table.write_parity``            ``u_claim_table.flag_even[184]``                             +523.2     +532.6
============================  ========================================  ===========================================================  =========  =========

The seed word is the only group that a placed path calls for. With every
reader on copy 0, its path from bit 14 to the residual register of lane 1
misses by 469.2 ps. With the copies, lane 1 reads its own copy and the same
path has 133.8 ps. The worst path through any copy then has 121.0 ps
(``seed_word[206]`` to ``g_lane[3].u_lane.r_t_s1[0]``).

The other seed fields keep at least 586 ps when merged, so no path of this
placement calls for their copies at four lanes. Where the worst merged path
ends at another copy's input, it is that copy's hold loop through its input
multiplexer, which moved onto copy 0 with the other readers, and the lane
paths have more slack still. The remaining groups are registers that the RTL
loads with one value for two or more readers. They keep at least 123.8 ps
when merged.

3 Equivalence
=============

The final routed netlist of the release layout, copies included
(``build/flow/final.v`` of run final-6, sha256 8e926d177d6a), is proved equal
to the RTL by the flow's equivalence run on that netlist (``make equiv
EQUIV_STAGE=final``), which ended with the verdict equivalent. The proof
holds ``scan_en`` at 0, compares the ten SRAMs at their pins, leaves the
registers free rather than pairing them by name, and drops the 98,872 fill,
decap and tap cells, which have no function. The sign-off command's own
equivalence check proves the synthesized netlist in the same run.

4 Copies by synthesis and repair
================================

The final netlist holds no register whose name is that of another register
with a copy suffix, so neither synthesis nor the layout's timing repair has
copied a register. Synthesis keeps the registers of the RTL under their names.
