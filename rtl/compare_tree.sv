// ============================================================================
// compare_tree.sv    Best candidate over a seed's two rows
// ============================================================================

module compare_tree #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_first,
  input  logic               in_second,
  input  logic [LANES-1:0]   in_valid,
  input  logic [8*LANES-1:0] in_chi2,
  output logic               out_strobe,
  output logic               out_found,
  output logic [7:0]         out_chi2,
  output logic [2:0]         out_slot,
  output logic               out_row
);

  // The tree below is written for eight slots.
  always_comb
    assert (LANES == 8);

  // ==========================================================================
  // Row flags
  // ==========================================================================

  logic first_s1;
  logic second_s1;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_s1   <= 1'b0;
      second_s1  <= 1'b0;
      out_strobe <= 1'b0;
    end else begin
      first_s1   <= in_first;
      second_s1  <= in_second;
      out_strobe <= second_s1;
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic clock_row;
  logic clock_partner;
  logic clock_result;

  clock_gate u_gate_row     (.clk(clk), .enable(in_first | in_second | rst), .test_enable(scan_en), .gated_clk(clock_row));
  clock_gate u_gate_partner (.clk(clk), .enable(first_s1 | rst),             .test_enable(scan_en), .gated_clk(clock_partner));
  clock_gate u_gate_result  (.clk(clk), .enable(second_s1 | rst),            .test_enable(scan_en), .gated_clk(clock_result));

  // ==========================================================================
  // Row minimum
  // ==========================================================================

  // A key is {invalid, chi2}, so an invalid slot loses to every valid one
  // and its unknown chi2 never reaches a comparator.
  logic [8:0] key      [8];
  logic [8:0] pair_key [4];
  logic [2:0] pair_slot[4];
  logic [8:0] quad_key [2];
  logic [2:0] quad_slot[2];
  logic [8:0] row_key;
  logic [2:0] row_slot;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (in_valid[slot])
        key[slot] = {1'b0, in_chi2[8*slot +: 8]};
      else
        key[slot] = 9'h1FF;
    end

    // Each level keeps the left (lower) slot on a tie
    for (int pair = 0; pair < 4; pair++) begin
      if (key[2*pair+1] < key[2*pair]) begin
        pair_key[pair]  = key[2*pair+1];
        pair_slot[pair] = 3'(2*pair+1);
      end else begin
        pair_key[pair]  = key[2*pair];
        pair_slot[pair] = 3'(2*pair);
      end
    end

    for (int quad = 0; quad < 2; quad++) begin
      if (pair_key[2*quad+1] < pair_key[2*quad]) begin
        quad_key[quad]  = pair_key[2*quad+1];
        quad_slot[quad] = pair_slot[2*quad+1];
      end else begin
        quad_key[quad]  = pair_key[2*quad];
        quad_slot[quad] = pair_slot[2*quad];
      end
    end

    if (quad_key[1] < quad_key[0]) begin
      row_key  = quad_key[1];
      row_slot = quad_slot[1];
    end else begin
      row_key  = quad_key[0];
      row_slot = quad_slot[0];
    end
  end

  logic [8:0] row_key_s1;
  logic [2:0] row_slot_s1;

  always_ff @(posedge clock_row) begin
    row_key_s1  <= row_key;
    row_slot_s1 <= row_slot;
  end

  // ==========================================================================
  // Partner row hold
  // ==========================================================================

  logic [8:0] partner_key_s2;
  logic [2:0] partner_slot_s2;

  always_ff @(posedge clock_partner) begin
    partner_key_s2  <= row_key_s1;
    partner_slot_s2 <= row_slot_s1;
  end

  // ==========================================================================
  // Partner against neighbor
  // ==========================================================================

  // The slot joins the key here, and the partner row wins a full tie.
  logic       neighbor_wins;
  logic [8:0] best_key;
  logic [2:0] best_slot;

  assign neighbor_wins = {row_key_s1, row_slot_s1} < {partner_key_s2, partner_slot_s2};
  assign best_key      = neighbor_wins ? row_key_s1  : partner_key_s2;
  assign best_slot     = neighbor_wins ? row_slot_s1 : partner_slot_s2;

  always_ff @(posedge clock_result) begin
    if (rst) begin
      out_found <= 1'b0;
      out_chi2  <= 8'd255;
      out_slot  <= 3'd0;
      out_row   <= 1'b0;
    end else begin
      out_found <= !best_key[8];
      out_chi2  <= best_key[7:0];
      out_slot  <= best_slot;
      out_row   <= neighbor_wins;
    end
  end

endmodule
