// ============================================================================
// match_lane.sv    Candidate residuals and chained chi-square
// ============================================================================

module match_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_row,
  input  logic [8:1]  row_stage,
  input  logic [63:0] in_seed,
  input  logic [63:0] in_cand,
  input  logic [9:0]  in_cz,
  input  logic [9:0]  in_cphi,
  input  logic [31:0] in_weight,
  input  logic [23:0] in_coef,
  output logic        out_valid,
  output logic [7:0]  out_chi2
);

  // Residual limit, -512 to +511
  function automatic logic signed [9:0] saturate_10(input logic signed [16:0] value);
    logic above;
    logic below;
    above = !value[16] && (value[15:9] != 7'h00);
    below = value[16] && (value[15:9] != 7'h7F);
    if (above)
      return 10'sh1FF;
    else if (below)
      return 10'sh200;
    else
      return value[9:0];
  endfunction

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  // The row valid of stages 2 to 9 (row_stage) is in_row delayed by one to
  // eight cycles, from one pipeline that every lane shares.
  logic [9:1] valid_stage;

  always_ff @(posedge clk) begin
    if (rst)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[8:1], in_valid};
  end

  assign out_valid = valid_stage[9];

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  // Reset opens every gate so that the synchronous reset reaches gated
  // registers.
  logic clock_s1;
  logic clock_s2;
  logic clock_s3;
  logic clock_s4;
  logic clock_s5;
  logic clock_s6;
  logic clock_s7;
  logic clock_s8;
  logic clock_s9;

  clock_gate u_gate_s1 (.clk(clk), .enable(in_row       | rst), .test_enable(scan_en), .gated_clk(clock_s1));
  clock_gate u_gate_s2 (.clk(clk), .enable(row_stage[1] | rst), .test_enable(scan_en), .gated_clk(clock_s2));
  clock_gate u_gate_s3 (.clk(clk), .enable(row_stage[2] | rst), .test_enable(scan_en), .gated_clk(clock_s3));
  clock_gate u_gate_s4 (.clk(clk), .enable(row_stage[3] | rst), .test_enable(scan_en), .gated_clk(clock_s4));
  clock_gate u_gate_s5 (.clk(clk), .enable(row_stage[4] | rst), .test_enable(scan_en), .gated_clk(clock_s5));
  clock_gate u_gate_s6 (.clk(clk), .enable(row_stage[5] | rst), .test_enable(scan_en), .gated_clk(clock_s6));
  clock_gate u_gate_s7 (.clk(clk), .enable(row_stage[6] | rst), .test_enable(scan_en), .gated_clk(clock_s7));
  clock_gate u_gate_s8 (.clk(clk), .enable(row_stage[7] | rst), .test_enable(scan_en), .gated_clk(clock_s8));
  clock_gate u_gate_s9 (.clk(clk), .enable(row_stage[8] | rst), .test_enable(scan_en), .gated_clk(clock_s9));

  // ==========================================================================
  // Stage 1: differences and sums
  // ==========================================================================

  logic signed [11:0] kappa_seed;
  logic signed [11:0] kappa_cand;
  logic signed [11:0] rho_seed;
  logic signed [11:0] rho_cand;
  logic        [13:0] phi_seed;
  logic        [13:0] phi_cand;
  logic signed [11:0] tanl_seed;
  logic signed [11:0] tanl_cand;
  logic signed [13:0] z_seed;
  logic signed [13:0] z_cand;

  assign kappa_seed = in_seed[63:52];
  assign kappa_cand = in_cand[63:52];
  assign rho_seed   = in_seed[51:40];
  assign rho_cand   = in_cand[51:40];
  assign phi_seed   = in_seed[39:26];
  assign phi_cand   = in_cand[39:26];
  assign tanl_seed  = in_seed[25:14];
  assign tanl_cand  = in_cand[25:14];
  assign z_seed     = in_seed[13:0];
  assign z_cand     = in_cand[13:0];

  logic signed [12:0] ksum;
  logic signed [12:0] tsum;

  assign ksum = kappa_seed + kappa_cand;
  assign tsum = tanl_seed + tanl_cand;

  logic signed [12:0] drho_s1;
  logic signed [12:0] ksum_s1;
  logic signed [9:0]  r_k_s1;
  logic signed [9:0]  r_t_s1;
  logic signed [11:0] tanl_s1;
  logic signed [14:0] z_difference_s1;
  logic        [13:0] phase_difference_s1;
  logic        [9:0]  cz_s1;
  logic signed [9:0]  cphi_s1;
  logic        [31:0] weight_s1;
  logic        [23:0] coef_s1;

  // The seed phase and the half turn are taken off the candidate phase here,
  // and the seed z off the candidate z, so later stages only subtract dphi
  // and dz.
  always_ff @(posedge clock_s1) begin
    drho_s1             <= rho_seed - rho_cand;
    ksum_s1             <= ksum;
    r_k_s1              <= saturate_10(17'(ksum));
    r_t_s1              <= saturate_10(17'(tsum));
    tanl_s1             <= tanl_seed;
    z_difference_s1     <= z_cand - z_seed;
    phase_difference_s1 <= phi_cand - phi_seed - 14'd8192;
    cz_s1               <= in_cz;
    cphi_s1             <= in_cphi;
    weight_s1           <= in_weight;
    coef_s1             <= in_coef;
  end

  // ==========================================================================
  // Stage 2: dz1, dphi, first square
  // ==========================================================================

  logic signed [24:0] dz1_product;
  logic signed [22:0] dphi_product;
  logic signed [19:0] e1_square;

  assign dz1_product  = tanl_s1 * drho_s1;
  assign dphi_product = ksum_s1 * cphi_s1;
  assign e1_square    = r_k_s1 * r_k_s1;

  logic signed [12:0] dz1_s2;
  logic        [13:0] dphi_s2;
  logic        [14:0] q1_s2;
  logic signed [9:0]  e1_s2;
  logic signed [9:0]  r_t_s2;
  logic signed [14:0] z_difference_s2;
  logic        [13:0] phase_difference_s2;
  logic        [9:0]  cz_s2;
  logic        [31:0] weight_s2;
  logic        [23:0] coef_s2;

  // Only the low 14 bits of dphi reach the phase
  always_ff @(posedge clock_s2) begin
    dz1_s2              <= dz1_product[23:11];
    dphi_s2             <= dphi_product[19:6];
    q1_s2               <= e1_square[18:4];
    e1_s2               <= r_k_s1;
    r_t_s2              <= r_t_s1;
    z_difference_s2     <= z_difference_s1;
    phase_difference_s2 <= phase_difference_s1;
    cz_s2               <= cz_s1;
    weight_s2           <= weight_s1;
    coef_s2             <= coef_s1;
  end

  // ==========================================================================
  // Stage 3: dz, phase residual, first weighting
  // ==========================================================================

  logic signed [23:0] dz_product;
  logic        [13:0] phase_error;
  logic        [22:0] k_product;

  assign dz_product  = dz1_s2 * $signed({1'b0, cz_s2});
  assign phase_error = phase_difference_s2 - dphi_s2;
  assign k_product   = q1_s2 * weight_s2[23:16];

  logic signed [15:0] dz_s3;
  logic signed [9:0]  r_phi_s3;
  logic        [13:0] term_k_s3;
  logic signed [9:0]  e1_s3;
  logic signed [9:0]  r_t_s3;
  logic signed [14:0] z_difference_s3;
  logic        [23:0] weight_s3;
  logic        [23:0] coef_s3;

  always_ff @(posedge clock_s3) begin
    dz_s3           <= dz_product[23:8];
    r_phi_s3        <= saturate_10(17'($signed(phase_error)));
    term_k_s3       <= k_product[21:8];
    e1_s3           <= e1_s2;
    r_t_s3          <= r_t_s2;
    z_difference_s3 <= z_difference_s2;
    weight_s3       <= {weight_s2[31:24], weight_s2[15:0]};
    coef_s3         <= coef_s2;
  end

  // ==========================================================================
  // Stage 4: e2, z residual
  // ==========================================================================

  logic signed [7:0]  a1;
  logic signed [17:0] a1_product;
  logic signed [11:0] a1_term;
  logic signed [12:0] e2_difference;
  logic signed [16:0] z_error;

  assign a1            = coef_s3[7:0];
  assign a1_product    = a1 * e1_s3;
  assign a1_term       = a1_product[17:6];
  assign e2_difference = 13'(r_phi_s3) - 13'(a1_term);
  assign z_error       = 17'(z_difference_s3) - 17'(dz_s3);

  logic signed [9:0]  e2_s4;
  logic signed [9:0]  r_t_s4;
  logic signed [9:0]  r_z_s4;
  logic        [13:0] term_k_s4;
  logic        [23:0] weight_s4;
  logic        [15:0] coef_s4;

  always_ff @(posedge clock_s4) begin
    e2_s4     <= saturate_10(17'(e2_difference));
    r_t_s4    <= r_t_s3;
    r_z_s4    <= saturate_10(z_error);
    term_k_s4 <= term_k_s3;
    weight_s4 <= weight_s3;
    coef_s4   <= coef_s3[23:8];
  end

  // ==========================================================================
  // Stage 5: e3, second square
  // ==========================================================================

  logic signed [7:0]  a2;
  logic signed [17:0] a2_product;
  logic signed [11:0] a2_term;
  logic signed [12:0] e3_difference;
  logic signed [19:0] e2_square;

  assign a2            = coef_s4[7:0];
  assign a2_product    = a2 * e2_s4;
  assign a2_term       = a2_product[17:6];
  assign e3_difference = 13'(r_t_s4) - 13'(a2_term);
  assign e2_square     = e2_s4 * e2_s4;

  logic signed [9:0]  e3_s5;
  logic        [14:0] q2_s5;
  logic signed [9:0]  r_z_s5;
  logic        [13:0] term_k_s5;
  logic        [23:0] weight_s5;
  logic        [7:0]  a3_s5;

  always_ff @(posedge clock_s5) begin
    e3_s5     <= saturate_10(17'(e3_difference));
    q2_s5     <= e2_square[18:4];
    r_z_s5    <= r_z_s4;
    term_k_s5 <= term_k_s4;
    weight_s5 <= weight_s4;
    a3_s5     <= coef_s4[15:8];
  end

  // ==========================================================================
  // Stage 6: e4, third square, phase weighting
  // ==========================================================================

  logic signed [17:0] a3_product;
  logic signed [11:0] a3_term;
  logic signed [12:0] e4_difference;
  logic signed [19:0] e3_square;
  logic        [22:0] phi_product;

  assign a3_product    = $signed(a3_s5) * e3_s5;
  assign a3_term       = a3_product[17:6];
  assign e4_difference = 13'(r_z_s5) - 13'(a3_term);
  assign e3_square     = e3_s5 * e3_s5;
  assign phi_product   = q2_s5 * weight_s5[7:0];

  logic signed [9:0]  e4_s6;
  logic        [14:0] q3_s6;
  logic        [13:0] term_phi_s6;
  logic        [13:0] term_k_s6;
  logic        [15:0] weight_s6;

  always_ff @(posedge clock_s6) begin
    e4_s6       <= saturate_10(17'(e4_difference));
    q3_s6       <= e3_square[18:4];
    term_phi_s6 <= phi_product[21:8];
    term_k_s6   <= term_k_s5;
    weight_s6   <= weight_s5[23:8];
  end

  // ==========================================================================
  // Stage 7: fourth square, dip weighting
  // ==========================================================================

  logic signed [19:0] e4_square;
  logic        [22:0] t_product;

  assign e4_square = e4_s6 * e4_s6;
  assign t_product = q3_s6 * weight_s6[15:8];

  logic        [14:0] q4_s7;
  logic        [13:0] term_t_s7;
  logic        [14:0] partial_s7;
  logic        [7:0]  w_z_s7;

  always_ff @(posedge clock_s7) begin
    q4_s7      <= e4_square[18:4];
    term_t_s7  <= t_product[21:8];
    partial_s7 <= term_k_s6 + term_phi_s6;
    w_z_s7     <= weight_s6[7:0];
  end

  // ==========================================================================
  // Stage 8: z weighting
  // ==========================================================================

  // The three-term sum is clamped at 256 to keep the last adder short. A
  // clamped value still saturates the final sum.
  logic [22:0] z_product;
  logic [15:0] partial_sum;
  logic [8:0]  partial_limited;

  assign z_product       = q4_s7 * w_z_s7;
  assign partial_sum     = 16'(partial_s7) + 16'(term_t_s7);
  assign partial_limited = (partial_sum > 16'd256) ? 9'd256 : partial_sum[8:0];

  logic [13:0] term_z_s8;
  logic [8:0]  partial_s8;

  always_ff @(posedge clock_s8) begin
    term_z_s8  <= z_product[21:8];
    partial_s8 <= partial_limited;
  end

  // ==========================================================================
  // Stage 9: sum and saturation
  // ==========================================================================

  // The sum of an invalid slot is forced to zero, because its candidate word
  // can be unknown in simulation.
  logic [14:0] total;
  logic [7:0]  chi2;

  assign total = 15'(term_z_s8) + 15'(partial_s8);
  assign chi2  = (total > 15'd255) ? 8'd255 : total[7:0];

  always_ff @(posedge clock_s9) begin
    if (rst)
      out_chi2 <= 8'd0;
    else if (valid_stage[8])
      out_chi2 <= chi2;
    else
      out_chi2 <= 8'd0;
  end

endmodule
