// ============================================================================
// chirchiq_ltl.sv    Recurling long-track linker top level
// ============================================================================

module chirchiq_ltl #(
  parameter int LANES = 4
) (
  // Segments
  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [63:0] seg_data,
  input  logic        seg_eof,

  // Links
  output logic        link_valid,
  input  logic        link_ready,
  output logic [47:0] link_data,

  // Control port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n
);

  // A row of eight slots is taken over two cycles, so only four lanes are built
  always_comb
    assert (LANES == 4);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst;
  logic cfg_rst;
  logic core_rst_control;

  reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  reset_sync u_control_reset (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  reset_sync u_core_reset_control (
    .clk   (cfg_clk),
    .rst_n (rst_n),
    .rst   (core_rst_control)
  );

  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out    = 16'd0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // Frame control
  logic         loading_parity;
  logic         loading_closed;
  logic [15:0]  linked_frame;
  logic         linked_active;
  logic         swap;
  logic         clear_next;
  logic         clear_strobe;
  logic         clear_parity;
  logic         issue_enable;
  logic         parameter_copy;

  // Binner
  logic         frame_close;
  logic         binner_busy;
  logic         binner_pipeline_busy;
  logic [7:0]   lookup_bin;
  logic [3:0]   lookup_count;
  logic         store;
  logic [7:0]   store_bin;
  logic [3:0]   store_count;
  logic         bank_valid;
  logic         bank_write;
  logic         bank_merge;
  logic         bank_half;
  logic [1:0]   bank_sram;
  logic [7:0]   bank_address;
  logic [63:0]  bank_data;
  logic         segment_stored;
  logic         segment_dropped;

  // Bin counts
  logic [255:0] occupied_a;
  logic [255:0] occupied_b;
  logic         row_count_half;
  logic [7:0]   row_count_bin;
  logic [3:0]   row_count;

  // Seed reader
  logic         reader_done;
  logic         issue;
  logic         issue_parity;
  logic         issue_credit;
  logic         reader_busy;
  logic         read_valid;
  logic         read_half;
  logic [7:0]   read_address;
  logic [511:0] read_data;
  logic         row_next;
  logic         row_valid;
  logic [3:0]   cand_valid;
  logic [255:0] cand_data;
  logic [255:0] seed_word;
  logic [9:0]   seed_cz;
  logic [9:0]   seed_cphi;
  logic [31:0]  seed_weight;
  logic [23:0]  seed_coef;
  logic [8:1]   row_stage;
  logic         tag_push_next;
  logic         tag_push;
  logic [7:0]   tag_seed_bin;
  logic [2:0]   tag_seed_slot;
  logic         tag_side;
  logic [15:0]  tag_frame;
  logic [7:0]   tag_cut;

  // Lanes and compare tree
  logic [LANES-1:0]   lane_valid;
  logic [8*LANES-1:0] lane_chi2;
  logic               tree_first;
  logic               tree_last;
  logic [1:0]         tree_group;
  logic               tree_strobe;
  logic               tree_found;
  logic [7:0]         tree_chi2;
  logic [2:0]         tree_slot;
  logic               tree_row;

  // Claim table and output
  logic         retire;
  logic         retire_parity;
  logic         claim_busy;
  logic         record_valid;
  logic [47:0]  record_data;
  logic         queue_busy;
  logic         count_link;
  logic         count_replace;

  // Configuration
  logic         bank_busy;
  logic         request;
  logic         acknowledge;
  logic         capture_write;
  logic [11:0]  capture_address;
  logic [31:0]  capture_data;
  logic [31:0]  core_rdata;
  logic         commit_pending;
  logic [7:0]   active_cut;
  logic [9:0]   active_cz;
  logic [9:0]   active_cphi;
  logic [511:0] active_weight;
  logic [383:0] active_coef;

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  // Each enable is registered beside its gate and covers the next cycle.
  // Reset forces all of them on, so the synchronous reset reaches every
  // gated register.
  logic       lane_enable;
  logic       reader_enable;
  logic       counts_enable;
  logic       claim_enable;
  logic       binner_enable;
  logic       queue_enable;
  logic       bank_enable;
  logic [3:0] lane_countdown;
  logic       lane_clk;
  logic       reader_clk;
  logic       counts_clk;
  logic       claim_clk;
  logic       binner_clk;
  logic       queue_clk;
  logic       bank_clk;

  always_ff @(posedge clk) begin
    lane_enable   <= rst || row_next || (lane_countdown != 4'd0);
    reader_enable <= rst || reader_busy || loading_closed || frame_close;
    counts_enable <= rst || binner_busy || loading_closed || frame_close;
    claim_enable  <= rst || tag_push_next || tag_push || claim_busy || clear_next || clear_strobe;
    binner_enable <= rst || binner_pipeline_busy;
    queue_enable  <= rst || claim_busy || record_valid || queue_busy;
    bank_enable   <= rst || bank_busy;
  end

  // A row needs the lane clock until its result has left the compare tree
  always_ff @(posedge clk) begin
    if (rst)
      lane_countdown <= 4'd0;
    else if (row_next)
      lane_countdown <= 4'd15;
    else if (lane_countdown != 4'd0)
      lane_countdown <= lane_countdown - 4'd1;
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_reader_gate (
    .clk         (clk),
    .enable      (reader_enable),
    .test_enable (scan_en),
    .gated_clk   (reader_clk)
  );

  clock_gate u_counts_gate (
    .clk         (clk),
    .enable      (counts_enable),
    .test_enable (scan_en),
    .gated_clk   (counts_clk)
  );

  clock_gate u_claim_gate (
    .clk         (clk),
    .enable      (claim_enable),
    .test_enable (scan_en),
    .gated_clk   (claim_clk)
  );

  clock_gate u_binner_gate (
    .clk         (clk),
    .enable      (binner_enable),
    .test_enable (scan_en),
    .gated_clk   (binner_clk)
  );

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // ==========================================================================
  // Loading
  // ==========================================================================

  binner u_binner (
    .clk             (clk),
    .pipeline_clk    (binner_clk),
    .rst             (rst),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_data        (seg_data),
    .seg_eof         (seg_eof),
    .loading_half    (loading_parity),
    .swap            (swap),
    .frame_close     (frame_close),
    .busy            (binner_busy),
    .pipeline_busy   (binner_pipeline_busy),
    .lookup_bin      (lookup_bin),
    .lookup_count    (lookup_count),
    .store           (store),
    .store_bin       (store_bin),
    .store_count     (store_count),
    .bank_valid      (bank_valid),
    .bank_write      (bank_write),
    .bank_merge      (bank_merge),
    .bank_half       (bank_half),
    .bank_sram       (bank_sram),
    .bank_address    (bank_address),
    .bank_data       (bank_data),
    .segment_stored  (segment_stored),
    .segment_dropped (segment_dropped)
  );

  // The half that starts loading at a swap is the one just linked
  bin_counts u_bin_counts (
    .clk            (counts_clk),
    .rst            (rst),
    .load_half      (loading_parity),
    .lookup_bin     (lookup_bin),
    .lookup_count   (lookup_count),
    .store          (store),
    .store_bin      (store_bin),
    .store_count    (store_count),
    .clear          (swap),
    .clear_half     (!loading_parity),
    .read_half      (row_count_half),
    .read_bin       (row_count_bin),
    .read_count     (row_count),
    .occupied_a     (occupied_a),
    .occupied_b     (occupied_b)
  );

  bin_store u_bin_store (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bank_valid   (bank_valid),
    .bank_write   (bank_write),
    .bank_merge   (bank_merge),
    .bank_half    (bank_half),
    .bank_sram    (bank_sram),
    .bank_address (bank_address),
    .bank_data    (bank_data),
    .read_valid   (read_valid),
    .read_half    (read_half),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // ==========================================================================
  // Frame control
  // ==========================================================================

  frame_ctrl u_frame_ctrl (
    .clk            (clk),
    .rst            (rst),
    .frame_close    (frame_close),
    .reader_done    (reader_done),
    .issue          (issue),
    .issue_parity   (issue_parity),
    .retire         (retire),
    .retire_parity  (retire_parity),
    .commit_pending (commit_pending),
    .parameter_copy (parameter_copy),
    .loading_parity (loading_parity),
    .loading_closed (loading_closed),
    .linked_frame   (linked_frame),
    .linked_active  (linked_active),
    .swap           (swap),
    .clear_next     (clear_next),
    .clear_strobe   (clear_strobe),
    .clear_parity   (clear_parity),
    .issue_enable   (issue_enable)
  );

  // ==========================================================================
  // Linking
  // ==========================================================================

  seed_reader u_seed_reader (
    .clk            (reader_clk),
    .rst            (rst),
    .loading_parity (loading_parity),
    .loading_closed (loading_closed),
    .linked_active  (linked_active),
    .linked_frame   (linked_frame),
    .swap           (swap),
    .issue_enable   (issue_enable),
    .issue_credit   (issue_credit),
    .frame_done     (reader_done),
    .issue          (issue),
    .issue_parity   (issue_parity),
    .busy           (reader_busy),
    .occupied_a     (occupied_a),
    .occupied_b     (occupied_b),
    .count_half     (row_count_half),
    .count_bin      (row_count_bin),
    .count_value    (row_count),
    .read_valid     (read_valid),
    .read_half      (read_half),
    .read_address   (read_address),
    .read_data      (read_data),
    .active_cut     (active_cut),
    .active_cz      (active_cz),
    .active_cphi    (active_cphi),
    .active_weight  (active_weight),
    .active_coef    (active_coef),
    .row_next       (row_next),
    .row_valid      (row_valid),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .seed_word      (seed_word),
    .seed_cz        (seed_cz),
    .seed_cphi      (seed_cphi),
    .seed_weight    (seed_weight),
    .seed_coef      (seed_coef),
    .tag_push_next  (tag_push_next),
    .tag_push       (tag_push),
    .tag_seed_bin   (tag_seed_bin),
    .tag_seed_slot  (tag_seed_slot),
    .tag_side       (tag_side),
    .tag_frame      (tag_frame),
    .tag_cut        (tag_cut)
  );

  // The row valid of the lanes' stages 2 to 9 is the same in every lane, so
  // one pipeline serves the stage clock gates of all four
  always_ff @(posedge lane_clk) begin
    if (rst)
      row_stage <= '0;
    else
      row_stage <= {row_stage[7:1], row_valid};
  end

  // Lane k takes slot k in the first cycle of a row and slot k+4 in the
  // second. Every lane reads the one copy of the seed's active values.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    match_lane u_lane (
      .clk       (lane_clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (cand_valid[lane]),
      .in_row    (row_valid),
      .row_stage (row_stage),
      .in_seed   (seed_word[64*lane +: 64]),
      .in_cand   (cand_data[64*lane +: 64]),
      .in_cz     (seed_cz),
      .in_cphi   (seed_cphi),
      .in_weight (seed_weight),
      .in_coef   (seed_coef),
      .out_valid (lane_valid[lane]),
      .out_chi2  (lane_chi2[8*lane +: 8])
    );
  end

  compare_tree #(
    .LANES (LANES)
  ) u_compare_tree (
    .clk        (lane_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_first   (tree_first),
    .in_last    (tree_last),
    .in_group   (tree_group),
    .in_valid   (lane_valid),
    .in_chi2    (lane_chi2),
    .out_strobe (tree_strobe),
    .out_found  (tree_found),
    .out_chi2   (tree_chi2),
    .out_slot   (tree_slot),
    .out_row    (tree_row)
  );

  claim_table u_claim_table (
    .clk           (claim_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .tag_push      (tag_push),
    .tag_seed_bin  (tag_seed_bin),
    .tag_seed_slot (tag_seed_slot),
    .tag_side      (tag_side),
    .tag_frame     (tag_frame),
    .tag_cut       (tag_cut),
    .tree_first    (tree_first),
    .tree_last     (tree_last),
    .tree_group    (tree_group),
    .tree_strobe   (tree_strobe),
    .tree_found    (tree_found),
    .tree_chi2     (tree_chi2),
    .tree_slot     (tree_slot),
    .tree_row      (tree_row),
    .clear_strobe  (clear_strobe),
    .clear_parity  (clear_parity),
    .retire        (retire),
    .retire_parity (retire_parity),
    .busy          (claim_busy),
    .record_valid  (record_valid),
    .record_data   (record_data)
  );

  link_output u_link_output (
    .clk           (clk),
    .queue_clk     (queue_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .busy          (queue_busy),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .link_valid    (link_valid),
    .link_ready    (link_ready),
    .link_data     (link_data),
    .issue         (issue),
    .issue_credit  (issue_credit),
    .count_link    (count_link),
    .count_replace (count_replace)
  );

  // ==========================================================================
  // Control port
  // ==========================================================================

  cfg_port u_cfg_port (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .core_rst        (core_rst_control),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .request         (request),
    .capture_write   (capture_write),
    .capture_address (capture_address),
    .capture_data    (capture_data),
    .acknowledge     (acknowledge),
    .core_rdata      (core_rdata)
  );

  cfg_regs u_cfg_regs (
    .clk             (clk),
    .bank_clk        (bank_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .busy            (bank_busy),
    .request         (request),
    .acknowledge     (acknowledge),
    .capture_write   (capture_write),
    .capture_address (capture_address),
    .capture_data    (capture_data),
    .core_rdata      (core_rdata),
    .loading_half    (loading_parity),
    .linked_active   (linked_active),
    .commit_pending  (commit_pending),
    .parameter_copy  (parameter_copy),
    .frame_closed    (frame_close),
    .segment_stored  (segment_stored),
    .segment_dropped (segment_dropped),
    .count_link      (count_link),
    .count_replace   (count_replace),
    .active_cut      (active_cut),
    .active_cz       (active_cz),
    .active_cphi     (active_cphi),
    .active_weight   (active_weight),
    .active_coef     (active_coef)
  );

endmodule
