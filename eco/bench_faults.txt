# Planted faults of the trailer that the patched testbench must catch: the
# patch to a copy of the patched RTL, the top, the run, and a piece of the
# first failure it must print

trailer_token_lost_when_idle.patch        | chirchiq_ltl_tb | +test=trailer  | no trailer after its 0 seed records
trailer_token_without_credit.patch        | chirchiq_ltl_tb | +test=trailer  | markers taken behind a full queue
trailer_format_before_copy.patch          | chirchiq_ltl_tb | +test=trailer  | expected trailer count 0
trailer_token_counted_in_flight.patch     | chirchiq_ltl_tb | +test=trailer  | not drained after
trailer_replaced_counts_trailer.patch     | chirchiq_ltl_tb | +test=trailer  | REPLACED (034) reads
trailer_count_field_11_bits.patch         | chirchiq_ltl_tb | +test=trailer  | expected trailer count 2048
trailer_active_format_kept_in_reset.patch | chirchiq_ltl_tb | +test=trailer  | got trailer count 300
trailer_shadow_format_kept_in_reset.patch | chirchiq_ltl_tb | +test=trailer  | FORMAT (006) reads 00000001
trailer_frame_wraps_at_15_bits.patch      | chirchiq_ltl_tb | +test=trailer  | frame 32752
trailer_token_one_cycle_late.patch        | chirchiq_ltl_tb | +test=workload | cycles after its last seed record, expected 2
trailer_frame_of_next.patch               | chirchiq_ltl_tb | +test=workload | expected trailer count
trailer_format_reads_all_bits.patch       | chirchiq_ltl_tb | +test=control  | FORMAT shadow after a write of ffffffff
trailer_count_off_by_one.patch            | chirchiq_ltl_tb | +test=trailer  | expected trailer count
trailer_format_shadow_in_use.patch        | chirchiq_ltl_tb | +test=trailer  | trailer
trailer_token_before_last_seed.patch      | chirchiq_ltl_tb | +test=trailer  | trailer
