// ============================================================================
// tb_match_lane.sv    Lane chi-square, latency and bubble test
// ============================================================================

module tb_match_lane;

  localparam int LATENCY = 9;
  localparam int CYCLES  = 40000;

  logic        clk = 1'b0;
  logic        rst;
  logic        scan_en;
  logic        in_valid;
  logic        in_row;
  logic [63:0] in_seed;
  logic [63:0] in_cand;
  logic [9:0]  in_cz;
  logic [9:0]  in_cphi;
  logic [31:0] in_weight;
  logic [23:0] in_coef;
  logic        out_valid;
  logic [7:0]  out_chi2;

  always #5 clk = !clk;

  match_lane dut (.*);

  // ==========================================================================
  // Reference
  // ==========================================================================

  // Corner coverage, counted by the reference
  int hits[string];

  function automatic void hit(string name, bit condition);
    if (condition)
      hits[name] = hits.exists(name) ? hits[name] + 1 : 1;
  endfunction

  function automatic longint sat10(longint value, string name);
    hit({name, "_high"}, value > 511);
    hit({name, "_low"}, value < -512);
    if (value > 511)
      return 511;
    if (value < -512)
      return -512;
    return value;
  endfunction

  function automatic longint wrap14(longint value);
    longint low;
    low = value & 16383;
    return (low >= 8192) ? low - 16384 : low;
  endfunction

  function automatic int expected_chi2(logic [63:0] seed, logic [63:0] cand, logic [9:0] cz_bits,
                                       logic [9:0] cphi_bits, logic [31:0] weight, logic [23:0] coef);
    longint kappa_s, rho_s, phi_s, tanl_s, z_s;
    longint kappa_c, rho_c, phi_c, tanl_c, z_c;
    longint cz, cphi, w_phi, w_z, w_k, w_t, a1, a2, a3;
    longint drho, ksum, tsum, dz1, dz, dphi, z_pred, phi_sum, phi_prd;
    longint r_k, r_t, r_phi, r_z, e1, e2, e3, e4, q1, q2, q3, q4, sum;

    kappa_s = $signed(seed[63:52]);
    rho_s   = $signed(seed[51:40]);
    phi_s   = seed[39:26];
    tanl_s  = $signed(seed[25:14]);
    z_s     = $signed(seed[13:0]);
    kappa_c = $signed(cand[63:52]);
    rho_c   = $signed(cand[51:40]);
    phi_c   = cand[39:26];
    tanl_c  = $signed(cand[25:14]);
    z_c     = $signed(cand[13:0]);
    cz      = cz_bits;
    cphi    = $signed(cphi_bits);
    w_phi   = weight[7:0];
    w_z     = weight[15:8];
    w_k     = weight[23:16];
    w_t     = weight[31:24];
    a1      = $signed(coef[7:0]);
    a2      = $signed(coef[15:8]);
    a3      = $signed(coef[23:16]);

    drho    = rho_s - rho_c;
    ksum    = kappa_s + kappa_c;
    tsum    = tanl_s + tanl_c;
    dz1     = (tanl_s * drho) >>> 11;
    dz      = (dz1 * cz) >>> 8;
    dphi    = (ksum * cphi) >>> 6;
    z_pred  = z_s + dz;
    phi_sum = phi_s + 8192 + dphi;
    phi_prd = phi_sum & 16383;
    r_k     = sat10(ksum, "r_k");
    r_t     = sat10(tsum, "r_t");
    r_phi   = sat10(wrap14(phi_c - phi_prd), "r_phi");
    r_z     = sat10(z_c - z_pred, "r_z");
    hit("phase_wrap_high", phi_sum > 16383);
    hit("phase_wrap_low", phi_sum < 0);

    e1 = r_k;
    e2 = sat10(r_phi - ((a1 * e1) >>> 6), "e2");
    e3 = sat10(r_t - ((a2 * e2) >>> 6), "e3");
    e4 = sat10(r_z - ((a3 * e3) >>> 6), "e4");
    q1 = (e1 * e1) >> 4;
    q2 = (e2 * e2) >> 4;
    q3 = (e3 * e3) >> 4;
    q4 = (e4 * e4) >> 4;

    sum = ((q1 * w_k) >> 8) + ((q2 * w_phi) >> 8) + ((q3 * w_t) >> 8) + ((q4 * w_z) >> 8);
    hit("chi2_saturated", sum > 255);
    hit("chi2_unsaturated", sum < 255);
    return (sum > 255) ? 255 : int'(sum);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [11:0] pick_12();
    case ($urandom_range(7))
      0:       return 12'h800;
      1:       return 12'h7FF;
      2:       return 12'hFFF;
      3:       return 12'h000;
      default: return 12'($urandom());
    endcase
  endfunction

  function automatic logic [13:0] pick_14();
    case ($urandom_range(7))
      0:       return 14'h2000;
      1:       return 14'h1FFF;
      2:       return 14'h3FFF;
      3:       return 14'h0000;
      default: return 14'($urandom());
    endcase
  endfunction

  function automatic logic [7:0] pick_8();
    case ($urandom_range(5))
      0:       return 8'h00;
      1:       return 8'hFF;
      2:       return 8'h80;
      3:       return 8'h7F;
      default: return 8'($urandom());
    endcase
  endfunction

  function automatic logic [9:0] pick_10();
    case ($urandom_range(5))
      0:       return 10'h000;
      1:       return 10'h3FF;
      2:       return 10'h200;
      3:       return 10'h1FF;
      default: return 10'($urandom());
    endcase
  endfunction

  // Candidates close to the seed give small residuals and unsaturated sums
  function automatic logic [63:0] near(logic [63:0] seed);
    logic [63:0] word;
    word[63:52] = 12'(-seed[63:52] + 12'($urandom_range(6)) - 12'd3);
    word[51:40] = seed[51:40] + 12'($urandom_range(8)) - 12'd4;
    word[39:26] = seed[39:26] + 14'd8192 + 14'($urandom_range(8)) - 14'd4;
    word[25:14] = 12'(-seed[25:14] + 12'($urandom_range(6)) - 12'd3);
    word[13:0]  = seed[13:0] + 14'($urandom_range(16)) - 14'd8;
    return word;
  endfunction

  function automatic logic [63:0] pick_word();
    return {pick_12(), pick_12(), pick_14(), pick_12(), pick_14()};
  endfunction

  task automatic drive_row(bit row, bit valid);
    in_row   = row;
    in_valid = valid;
    if (valid) begin
      in_seed   = pick_word();
      in_cand   = ($urandom_range(2) == 0) ? near(in_seed) : pick_word();
      in_cz     = pick_10();
      in_cphi   = pick_10();
      in_weight = {pick_8(), pick_8(), pick_8(), pick_8()};
      in_coef   = ($urandom_range(3) == 0) ? 24'd0 : {pick_8(), pick_8(), pick_8()};
    end else begin
      in_seed   = 'x;
      in_cand   = 'x;
      in_cz     = 'x;
      in_cphi   = 'x;
      in_weight = 'x;
      in_coef   = 'x;
    end
  endtask

  // Directed rows at the field limits
  task automatic drive_corner(int index);
    logic [11:0] k;
    k         = index[0] ? 12'h800 : 12'h7FF;
    in_row    = 1'b1;
    in_valid  = 1'b1;
    in_seed   = {k, 12'h800, 14'h3FFF, 12'h800, 14'h2000};
    in_cand   = {k, 12'h7FF, 14'h0000, 12'h800, 14'h1FFF};
    in_cz     = index[1] ? 10'h3FF : 10'h000;
    in_cphi   = index[2] ? 10'h200 : 10'h1FF;
    in_weight = index[3] ? 32'hFFFF_FFFF : 32'h0000_0000;
    in_coef   = index[4] ? 24'h80_80_80 : 24'h7F_7F_7F;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  bit valid_history[CYCLES];
  bit reset_history[CYCLES];
  int chi2_history [CYCLES];
  int errors = 0;
  int compared = 0;

  function automatic bit arrives(int cycle, int launch);
    if (launch < 0)
      return 1'b0;
    if (!valid_history[launch])
      return 1'b0;
    for (int back = launch; back < cycle; back++) begin
      if (reset_history[back])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check(int cycle);
    bit want;
    if (cycle == 0)
      return;
    want = arrives(cycle, cycle - LATENCY);
    if (out_valid !== want) begin
      errors++;
      if (errors < 10)
        $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, want);
    end else if (want) begin
      compared++;
      if (out_chi2 !== 8'(chi2_history[cycle - LATENCY])) begin
        errors++;
        if (errors < 10)
          $display("cycle %0d: out_chi2 %0d, expected %0d", cycle, out_chi2, chi2_history[cycle - LATENCY]);
      end
    end
    if ($isunknown({out_valid, out_chi2})) begin
      errors++;
      if (errors < 10)
        $display("cycle %0d: unknown output %b %b", cycle, out_valid, out_chi2);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed_value;
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    void'($urandom(seed_value));

    scan_en = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      check(cycle);

      // Reset at the start and twice later with rows in flight
      rst = (cycle < 4) || (cycle >= 20000 && cycle < 20002) || (cycle == 30003);

      if (cycle >= 8 && cycle < 40)
        drive_corner(cycle - 8);
      else if (cycle < 2000)
        drive_row(1'b1, 1'b1);
      else begin
        case ($urandom_range(5))
          0:       drive_row(1'b0, 1'b0);
          1:       drive_row(1'b1, 1'b0);
          default: drive_row(1'b1, 1'b1);
        endcase
      end

      reset_history[cycle] = rst;
      valid_history[cycle] = in_valid;
      if (in_valid)
        chi2_history[cycle] = expected_chi2(in_seed, in_cand, in_cz, in_cphi, in_weight, in_coef);
    end

    foreach (hits[name])
      $display("corner %-16s %0d", name, hits[name]);
    begin
      string needed[] = '{"r_k_high", "r_k_low", "r_t_high", "r_t_low", "r_phi_high", "r_phi_low",
                          "r_z_high", "r_z_low", "e2_high", "e2_low", "e3_high", "e3_low",
                          "e4_high", "e4_low", "phase_wrap_high", "phase_wrap_low",
                          "chi2_saturated", "chi2_unsaturated"};
      foreach (needed[index]) begin
        if (!hits.exists(needed[index])) begin
          errors++;
          $display("corner %s never reached", needed[index]);
        end
      end
    end

    if (compared < 20000) begin
      errors++;
      $display("only %0d rows compared", compared);
    end

    if (errors != 0)
      $fatal(1, "FAIL match_lane: %0d errors, %0d rows compared", errors, compared);
    $display("PASS match_lane: %0d rows compared", compared);
    $finish;
  end

endmodule
