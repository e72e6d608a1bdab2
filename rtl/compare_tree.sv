// ============================================================================
// compare_tree.sv    Running best over a seed's four candidate groups
// ============================================================================

module compare_tree #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [1:0]         in_group,
  input  logic [LANES-1:0]   in_valid,
  input  logic [8*LANES-1:0] in_chi2,
  output logic               out_strobe,
  output logic               out_found,
  output logic [7:0]         out_chi2,
  output logic [2:0]         out_slot,
  output logic               out_row
);

  // The comparisons below are written for four lanes
  always_comb
    assert (LANES == 4);

  // ==========================================================================
  // Group flags
  // ==========================================================================

  // Groups 1 to 3 follow group 0 on consecutive cycles
  logic open;

  always_ff @(posedge clk) begin
    if (rst) begin
      open       <= 1'b0;
      out_strobe <= 1'b0;
    end else begin
      out_strobe <= in_last;
      if (in_first)
        open <= 1'b1;
      else if (in_last)
        open <= 1'b0;
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic clock_best;
  logic clock_result;

  clock_gate u_gate_best   (.clk(clk), .enable(in_first | open | rst), .test_enable(scan_en), .gated_clk(clock_best));
  clock_gate u_gate_result (.clk(clk), .enable(in_last | rst),         .test_enable(scan_en), .gated_clk(clock_result));

  // ==========================================================================
  // Ranks
  // ==========================================================================

  // A key is {invalid, chi2}, so an invalid slot loses to every valid one
  // and its unknown chi2 never reaches a comparator. A rank is {key, slot,
  // row}, with the slot {upper half, lane}, so the lower rank wins and no
  // two candidates of a seed tie. With no valid candidate the rank of slot 0
  // in the partner row stays ahead.
  logic [8:0]  key  [4];
  logic [12:0] rank [4];
  logic [12:0] best;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (in_valid[lane])
        key[lane] = {1'b0, in_chi2[8*lane +: 8]};
      else
        key[lane] = 9'h1FF;
      rank[lane] = {key[lane], in_group[0], 2'(lane), in_group[1]};
    end
  end

  // ==========================================================================
  // Running best
  // ==========================================================================

  // All comparisons are made side by side, so the path is one comparator
  // and a select. A lane wins when it is the first lowest key of its group
  // and beats the best so far.
  logic [3:0]  lane_wins;
  logic [12:0] leader;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_wins[lane] = in_first || (rank[lane] < best);
      for (int other = 0; other < 4; other++) begin
        if (other < lane)
          lane_wins[lane] = lane_wins[lane] && (key[lane] < key[other]);
        else if (other > lane)
          lane_wins[lane] = lane_wins[lane] && (key[lane] <= key[other]);
      end
    end

    leader = (lane_wins == 4'd0) ? best : 13'd0;
    for (int lane = 0; lane < 4; lane++)
      leader = leader | ({13{lane_wins[lane]}} & rank[lane]);
  end

  always_ff @(posedge clock_best)
    best <= leader;

  always_ff @(posedge clock_result) begin
    if (rst) begin
      out_found <= 1'b0;
      out_chi2  <= 8'd255;
      out_slot  <= 3'd0;
      out_row   <= 1'b0;
    end else begin
      out_found <= !leader[12];
      out_chi2  <= leader[11:4];
      out_slot  <= leader[3:1];
      out_row   <= leader[0];
    end
  end

endmodule
