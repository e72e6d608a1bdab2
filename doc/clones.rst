=====================
Chirchiq-LTL clones
=====================

1 Cloned registers
==================

The seed reader loads the seed of the row in flight into four copies, one for
each match lane, together with the curvature bin's weights and coefficients
and the prediction constants. Lane k reads copy k only, so the seed's fanout to
the lanes' multipliers is split four ways and each copy can be placed near its
lane. The copies also hold the active values for the four cycles in which the lanes
take the seed's rows, so a commit or a swap never reaches a seed in flight.

A few other registers of the RTL load the same value as another register,
each for its own reader. They are listed here because the netlist holds them
as copies.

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
Seed side                     ``u_seed_reader.seed_word[35]``                1     claim tag
                              ``u_seed_reader.tag_side``
Seed z constant               ``u_seed_reader.seed_cz[9:0]``                 10    lane k reads copy k
                              ``u_seed_reader.seed_cz[19:10]``
                              ``u_seed_reader.seed_cz[29:20]``
                              ``u_seed_reader.seed_cz[39:30]``
Seed phase constant           ``u_seed_reader.seed_cphi[9:0]``               10    lane k reads copy k
                              ``u_seed_reader.seed_cphi[19:10]``
                              ``u_seed_reader.seed_cphi[29:20]``
                              ``u_seed_reader.seed_cphi[39:30]``
Seed weights                  ``u_seed_reader.seed_weight[31:0]``            32    lane k reads copy k
                              ``u_seed_reader.seed_weight[63:32]``
                              ``u_seed_reader.seed_weight[95:64]``
                              ``u_seed_reader.seed_weight[127:96]``
Seed coefficients             ``u_seed_reader.seed_coef[23:0]``              24    lane k reads copy k
                              ``u_seed_reader.seed_coef[47:24]``
                              ``u_seed_reader.seed_coef[71:48]``
                              ``u_seed_reader.seed_coef[95:72]``
Seed entry                    ``u_seed_reader.load_entry``                   1     SRAM row capture, seed
                              ``u_seed_reader.row_entry``                          select
Row valid in the lanes        ``g_lane[0].u_lane.row_stage[8:1]``            8     stage clock gates of
                              ``g_lane[1].u_lane.row_stage[8:1]``                  each lane
                              ``g_lane[2].u_lane.row_stage[8:1]``
                              ``g_lane[3].u_lane.row_stage[8:1]``
Partner curvature bin         ``u_claim_table.read_partner_bin[7:4]``        4     flag lookup, claim SRAM
                              ``u_claim_table.read_neighbor_bin[7:4]``             addresses
                              ``u_claim_table.read_address[0][6:3]``
                              ``u_claim_table.read_address[1][6:3]``
Compared curvature bin        ``u_claim_table.compare_partner_bin[7:4]``     4     claim compare
                              ``u_claim_table.compare_neighbor_bin[7:4]``
Binner bin, phase part        ``u_binner.alloc_bin[3:0]``                    4     bin counts, bank write
                              ``u_binner.alloc_data[39:36]``
Binner bin, curvature part    ``u_binner.alloc_bin[6:4]``                    3     bin counts, bank write
                              ``u_binner.alloc_data[62:60]``
Bank address, phase part      ``u_binner.bank_address[3:0]``                 4     bin-store address and
                              ``u_binner.bank_data[39:36]``                        write data
Bank address, curvature part  ``u_binner.bank_address[6:4]``                 3     bin-store address and
                              ``u_binner.bank_data[62:60]``                        write data
Claim write parity            ``u_claim_table.write_parity``                 1     claim write, retire
                              ``u_claim_table.claim_frame[0]``
============================  =============================================  ====  ===========================

2 Placed paths
==============

The placed path that calls for each group is found on a copy of the placed
database (``7_place.odb`` of the last layout run, sha256 564bdd93fa74) with
estimated parasitics at SS and ideal clocks. Every reader of copies 1 and up
is moved onto copy 0, the scan inputs aside, and the worst path through copy
0 of each row is timed. The same path, from the same group to the same
endpoint, is then timed on the unchanged database with the copies. The results
of ``make check-clones`` are given below, with the registers under their RTL
names.

============================  ========================================  ===========================================================  =========  =========
Register                      Start, merged                             Endpoint                                                     Merged ps  Copies ps
============================  ========================================  ===========================================================  =========  =========
Seed word                     ``u_seed_reader.seed_word[1]``            ``g_lane[3].u_lane.z_difference_s1[13]``                     -310.7     +166.1
Seed z constant               ``u_seed_reader.seed_cz[8]``              ``u_seed_reader.seed_cz[38]``                                +618.5     +768.3
Seed phase constant           ``u_seed_reader.seed_cphi[4]``            ``u_seed_reader.seed_cphi[34]``                              +702.5     +763.4
Seed weights                  ``u_seed_reader.seed_weight[17]``         ``scan_out[5]``                                              +291.3     +371.5
Seed coefficients             ``u_seed_reader.seed_coef[8]``            ``u_seed_reader.seed_coef[32]``                              +691.9     +774.3
Seed entry                    ``u_seed_reader.load_entry``              ``u_seed_reader.seed_word[197]``                             +82.5      +136.7
Row valid in the lanes        ``g_lane[0].u_lane.row_stage[6]``         ``g_lane[1].u_lane.u_gate_s7.u_cell/ENA``                    +653.0     +775.3
Partner curvature bin         ``u_claim_table.read_partner_bin[4]``     ``u_claim_table.flag_row[2]``                                +149.0     +266.2
Compared curvature bin        ``u_claim_table.compare_partner_bin[4]``  ``u_claim_table.write_bin[4]``                               +723.4     +741.8
Binner bin, phase part        ``u_binner.alloc_bin[1]``                 ``u_bin_counts.count_a[137][0]``                             +332.6     +347.2
Binner bin, curvature part    ``u_binner.alloc_bin[5]``                 ``u_bin_counts.count_a[2][0]``                               +323.5     +333.1
Bank address, phase part      ``u_binner.bank_address[3]``              ``u_bin_store.g_half[1].g_sram[3].u_bank.u_sram/wd_in[39]``  +488.5     +501.3
Bank address, curvature part  ``u_binner.bank_address[4]``              ``u_bin_store.g_half[1].g_sram[3].u_bank.u_sram/wd_in[60]``  +479.8     +497.7
Claim write parity            ``u_claim_table.write_parity``            ``u_claim_table.flag_even[159]``                             +530.6     +537.0
============================  ========================================  ===========================================================  =========  =========

The seed word is the only group that a placed path calls for. Copy 0 of bit 1
is placed at (130, 7) um. With every reader on it, its path to the z residual
of lane 3 at (201, 24) um misses by 310.7 ps. With the copies, lane 3 reads
copy 3 at (176, 37) um and the same path has 166.1 ps. The worst path through
any copy then has 62.0 ps (``seed_word[142]`` to
``g_lane[2].u_lane.r_t_s1[0]``).

The other seed fields keep at least 291 ps when merged, so no path of this
placement calls for their copies at four lanes. Where the worst merged path
ends at another copy's input, it is that copy's hold loop through its input
multiplexer, which moved onto copy 0 with the other readers, and the lane
paths have more slack still. The remaining groups are registers that the RTL
loads with one value for two or more readers. They keep at least 82.5 ps when
merged.

3 Equivalence
=============

The netlist with every copy is proved equal to the RTL by the flow's
equivalence run (``make equiv``). Registers are paired by name there, so each
copy is proved against its own RTL register. The run was not repeated for
this list.

4 Copies by synthesis and repair
================================

The final netlist holds no register whose name is that of another register
with a copy suffix, so neither synthesis nor the layout's timing repair has
copied a register. Synthesis keeps the registers of the RTL under their names.
