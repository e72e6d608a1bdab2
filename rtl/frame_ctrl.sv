// ============================================================================
// frame_ctrl.sv    Half ownership, swap and seeds in flight
// ============================================================================

module frame_ctrl (
  input  logic        clk,
  input  logic        rst,

  // Binner
  input  logic        frame_close,

  // Seed reader
  input  logic        reader_done,
  input  logic        issue,
  input  logic        issue_parity,

  // Claim table
  input  logic        retire,
  input  logic        retire_parity,

  // Configuration
  input  logic        commit_pending,
  output logic        parameter_copy,

  // Frame state
  output logic        loading_parity,
  output logic        loading_closed,
  output logic [15:0] linked_frame,
  output logic        linked_active,
  output logic        swap,

  // Claim flag clear
  output logic        clear_next,
  output logic        clear_strobe,
  output logic        clear_parity,
  output logic        issue_enable
);

  // ==========================================================================
  // Swap
  // ==========================================================================

  // Frame k always loads into half k[0], so the frame parity is the half
  logic [15:0] loading_frame;

  assign swap           = loading_closed && (!linked_active || reader_done);
  assign loading_parity = loading_frame[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      loading_frame  <= 16'd0;
      loading_closed <= 1'b0;
      linked_frame   <= 16'd0;
      linked_active  <= 1'b0;
    end else if (swap) begin
      loading_frame  <= loading_frame + 16'd1;
      loading_closed <= 1'b0;
      linked_frame   <= loading_frame;
      linked_active  <= 1'b1;
    end else begin
      if (frame_close)
        loading_closed <= 1'b1;
      if (reader_done)
        linked_active <= 1'b0;
    end
  end

  // ==========================================================================
  // Seeds in flight per parity
  // ==========================================================================

  // A seed counts for 16 cycles and seeds issue at least four cycles
  // apart, so no more than four are in flight.
  logic [2:0] inflight_even;
  logic [2:0] inflight_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight_even <= 3'd0;
      inflight_odd  <= 3'd0;
    end else begin
      if ((issue && !issue_parity) && !(retire && !retire_parity))
        inflight_even <= inflight_even + 3'd1;
      else if (!(issue && !issue_parity) && (retire && !retire_parity))
        inflight_even <= inflight_even - 3'd1;

      if ((issue && issue_parity) && !(retire && retire_parity))
        inflight_odd <= inflight_odd + 3'd1;
      else if (!(issue && issue_parity) && (retire && retire_parity))
        inflight_odd <= inflight_odd - 3'd1;
    end
  end

  // ==========================================================================
  // Claim flag clear
  // ==========================================================================

  // The new frame's parity is cleared only when no older seed of that parity
  // can still read or set a flag, and no seed of the new frame issues before.
  logic clear_pending;
  logic clear_count_zero;

  assign clear_count_zero = clear_parity ? (inflight_odd == 3'd0) : (inflight_even == 3'd0);
  assign clear_next       = clear_pending && clear_count_zero;
  assign issue_enable     = !clear_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
      clear_parity  <= 1'b0;
      clear_strobe  <= 1'b0;
    end else begin
      clear_strobe <= clear_next;
      if (swap) begin
        clear_pending <= 1'b1;
        clear_parity  <= loading_frame[0];
      end else if (clear_next) begin
        clear_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Parameter copy
  // ==========================================================================

  // The copy reaches every active register, so it is taken one edge after
  // the decision. Seeds of the old frame have loaded their values by then,
  // and the first seed of the new frame loads four edges later.
  logic quiet;

  assign quiet = !linked_active && (inflight_even == 3'd0) && (inflight_odd == 3'd0);

  always_ff @(posedge clk) begin
    if (rst)
      parameter_copy <= 1'b0;
    else
      parameter_copy <= commit_pending && (swap || quiet) && !parameter_copy;
  end

endmodule
