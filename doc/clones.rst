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

2.1 Release 1.0: what the copies were for
-----------------------------------------

The placed path that calls for each group was found on a copy of the placed
database of release 1.0 (``7_place.odb`` of run final-6, sha256
d1ef618cd7a5) with estimated parasitics at SS and ideal clocks. Every reader
of copies 1 and up is moved onto copy 0, the scan inputs aside, and the worst
path through copy 0 of each row is timed. The same path, from the same group
to the same endpoint, is then timed on the unchanged database with the
copies. The results of ``make check-clones`` in that run are given below,
with the registers under their RTL names, and the last column gives what
release 1.1 did with each group.

============================  ========================================  ===========================================================  =========  =========  ========
Register                      Start, merged                             Endpoint                                                     Merged ps  Copies ps  1.1
============================  ========================================  ===========================================================  =========  =========  ========
Seed word                     ``u_seed_reader.seed_word[14]``           ``g_lane[1].u_lane.r_t_s1[0]``                               -469.2     +133.8     kept
Seed z constant               ``u_seed_reader.seed_cz[9]``              ``u_seed_reader.seed_cz[19]``                                +586.6     +726.8     merged
Seed phase constant           ``u_seed_reader.seed_cphi[3]``            ``u_seed_reader.seed_cphi[33]``                              +645.5     +767.2     merged
Seed weights                  ``u_seed_reader.seed_weight[19]``         ``u_seed_reader.seed_weight[115]``                           +638.7     +780.2     merged
Seed coefficients             ``u_seed_reader.seed_coef[13]``           ``u_seed_reader.seed_coef[85]``                              +661.8     +786.2     merged
Seed entry                    ``u_seed_reader.load_entry``              ``u_seed_reader.seed_word[231]``                             +123.8     +152.2     merged
Row valid in the lanes        ``g_lane[0].u_lane.row_stage[6]``         ``g_lane[2].u_lane.u_gate_s7.u_cell/ENA``                    +617.3     +769.4     merged
Partner curvature bin         ``u_claim_table.read_partner_bin[6]``     ``u_claim_table.flag_row[15]``                               +202.2     +279.4     merged
Compared curvature bin        ``u_claim_table.compare_partner_bin[6]``  ``u_claim_table.write_bin[6]``                               +702.8     +723.0     merged
Binner bin, phase part        ``u_binner.alloc_bin[2]``                 ``u_bin_counts.count_a[71][3]``                              +279.4     +290.8     merged
Binner bin, curvature part    ``u_binner.alloc_bin[6]``                 ``u_bin_counts.count_a[71][3]``                              +361.0     +373.3     merged
Bank address, phase part      ``u_binner.bank_address[1]``              ``u_bin_store.g_half[1].g_sram[3].u_bank.u_sram/wd_in[37]``  +467.2     +482.0     merged
Bank address, curvature part  ``u_binner.bank_address[6]``              ``u_bin_store.g_half[1].g_sram[3].u_bank.u_sram/wd_in[62]``  +443.1     +474.3     merged
Claim write parity            ``u_claim_table.write_parity``            ``u_claim_table.flag_even[184]``                             +523.2     +532.6     merged
============================  ========================================  ===========================================================  =========  =========  ========

The seed word was the only group that a placed path called for. With every
reader on copy 0, its path from bit 14 to the residual register of lane 1
missed by 469.2 ps; with the copies, lane 1 read its own copy and the same
path had 133.8 ps. Release 1.1 keeps its four copies.

The other seed fields kept at least 586 ps when merged, so no path of that
placement called for their copies at four lanes. Where the worst merged path
ended at another copy's input, it was that copy's hold loop through its input
multiplexer, which moved onto copy 0 with the other readers, and the lane
paths had more slack still. Release 1.1 removes copies 1 to 3 of the z and
phase constants, weights and coefficients, 228 registers with their load
multiplexers and scan flops. Copy 0 stays and holds the active values while
a seed's rows are in flight, and every lane reads it.

The remaining groups were registers that the RTL loaded with the value of
another register for a reader of their own. Each kept at least 123.8 ps when
merged, so release 1.1 merges each onto the register named first: the seed
entry serves both the row capture and the seed select; one row-valid
pipeline in the top level serves the stage clock gates of all four lanes;
the claim table's read and compare stages hold the shared curvature bin once,
in the partner bin, for the flag lookup, the neighbour bin and both SRAM
addresses; the binner's allocation and bank stages hold the word's phase and
curvature fields once, in the bin and the bank address; and the claim frame's
parity is the write parity. These merges remove 57 registers.

The claim tag's side (``u_seed_reader.tag_side``) loaded seed word bit 35,
and shared a group with the seed word's copies, so the table gives no path of
its own for it. On the same database, with a group of ``seed_word[35]`` and
``tag_side`` alone given to the check's path script
(``tests/checks/clone_paths.tcl``), the worst path through ``seed_word[35]``
with the tag's readers moved onto it kept 491.7 ps (607.2 ps apart), to lane
0's phase residual. Release 1.1 reads the tag's side from lane 0's copy of
the seed word.

2.2 Release 1.1
---------------

On the placed database of release 1.1 (``7_place.odb``, sha256
af7f44127c84, which runs final-8, final-9 and final-10 built alike), ``make
check-clones`` finds the seed word's four copies as the only group of equal
registers in the RTL, and no copy that synthesis or repair made:

====================  ===============================  ==========================================  =========  =========
Register              Start, merged                    Endpoint                                    Merged ps  Copies ps
====================  ===============================  ==========================================  =========  =========
Seed word             ``u_seed_reader.seed_word[0]``   ``g_lane[2].u_lane.z_difference_s1[13]``    -180.7     +172.3
====================  ===============================  ==========================================  =========  =========

With every reader on copy 0, the path from bit 0 to lane 2's z residual
misses by 180.7 ps, and with the copies it has 172.3 ps. The worst path
through any copy has 150.0 ps (``seed_word[206]`` to
``g_lane[3].u_lane.r_t_s1[0]``). The copies stay.

3 Equivalence
=============

The final routed netlist of release 1.1, with the seed word's copies
(``build/flow/final.v``, sha256 4b926b7ac8c0), is proved equal to the RTL by
the flow's equivalence run on that netlist (``make equiv
EQUIV_STAGE=final``), which ended with the verdict equivalent. The proof
holds ``scan_en`` at 0, compares the ten SRAMs at their pins, leaves the
registers free rather than pairing them by name, and drops the 98,231 fill,
decap and tap cells, which have no function. The sign-off command's own
equivalence check proves the synthesized netlist in the same run.

4 Copies by synthesis and repair
================================

The final netlist holds no register whose name is that of another register
with a copy suffix, so neither synthesis nor the layout's timing repair has
copied a register. Synthesis keeps the registers of the RTL under their names.
