// ============================================================================
// ltl_model.sv    Bit-exact frame reference model
// ============================================================================

package ltl_model;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h001;
  localparam logic [11:0] ADDR_COMMIT    = 12'h002;
  localparam logic [11:0] ADDR_CUT       = 12'h004;
  localparam logic [11:0] ADDR_PREDICT   = 12'h005;
  localparam logic [11:0] ADDR_WEIGHT    = 12'h010;
  localparam logic [11:0] ADDR_COEF      = 12'h020;
  localparam logic [11:0] ADDR_FRAMES    = 12'h030;
  localparam logic [11:0] ADDR_SEGMENTS  = 12'h031;
  localparam logic [11:0] ADDR_OVERFLOWS = 12'h032;
  localparam logic [11:0] ADDR_LINKS     = 12'h033;
  localparam logic [11:0] ADDR_REPLACED  = 12'h034;

  localparam logic [31:0] ID_VALUE       = 32'h4C544C04;
  localparam logic [31:0] CUT_RESET      = 32'h0000_00FF;
  localparam logic [31:0] PREDICT_RESET  = 32'h0040_0100;
  localparam logic [31:0] WEIGHT_RESET   = 32'h4040_4040;
  localparam logic [31:0] COEF_RESET     = 32'h0000_0000;

  // cfg_ack changes at this cfg_clk edge after cfg_req changes, without a reset
  localparam int          ACK_EDGE       = 4;

  localparam logic [31:0] CUT_MASK       = 32'h0000_00FF;
  localparam logic [31:0] PREDICT_MASK   = 32'h03FF_03FF;
  localparam logic [31:0] WEIGHT_MASK    = 32'hFFFF_FFFF;
  localparam logic [31:0] COEF_MASK      = 32'h00FF_FFFF;

  // ==========================================================================
  // Parameter set
  // ==========================================================================

  // Register images of one shadow or active table
  typedef struct packed {
    logic [31:0]        cut;
    logic [31:0]        predict;
    logic [15:0][31:0]  weight;
    logic [15:0][31:0]  coef;
  } param_set_t;

  function automatic param_set_t reset_params();
    param_set_t p;
    p.cut     = CUT_RESET;
    p.predict = PREDICT_RESET;
    for (int b = 0; b < 16; b++) begin
      p.weight[b] = WEIGHT_RESET;
      p.coef[b]   = COEF_RESET;
    end
    return p;
  endfunction

  // Defined bits of every shadow register
  function automatic param_set_t field_masks();
    param_set_t p;
    p.cut     = CUT_MASK;
    p.predict = PREDICT_MASK;
    for (int b = 0; b < 16; b++) begin
      p.weight[b] = WEIGHT_MASK;
      p.coef[b]   = COEF_MASK;
    end
    return p;
  endfunction

  function automatic bit is_shadow_addr(input logic [11:0] addr);
    return addr == ADDR_CUT || addr == ADDR_PREDICT
        || (addr >= ADDR_WEIGHT && addr < ADDR_WEIGHT + 16)
        || (addr >= ADDR_COEF && addr < ADDR_COEF + 16);
  endfunction

  // Register write into a shadow image
  function automatic param_set_t write_param(input param_set_t p, input logic [11:0] addr,
                                             input logic [31:0] data);
    param_set_t q = p;
    if (addr == ADDR_CUT)
      q.cut = data & CUT_MASK;
    else if (addr == ADDR_PREDICT)
      q.predict = data & PREDICT_MASK;
    else if (addr >= ADDR_WEIGHT && addr < ADDR_WEIGHT + 16)
      q.weight[addr[3:0]] = data & WEIGHT_MASK;
    else if (addr >= ADDR_COEF && addr < ADDR_COEF + 16)
      q.coef[addr[3:0]] = data & COEF_MASK;
    return q;
  endfunction

  function automatic logic [31:0] read_param(input param_set_t p, input logic [11:0] addr);
    if (addr == ADDR_CUT)
      return p.cut;
    if (addr == ADDR_PREDICT)
      return p.predict;
    if (addr >= ADDR_WEIGHT && addr < ADDR_WEIGHT + 16)
      return p.weight[addr[3:0]];
    if (addr >= ADDR_COEF && addr < ADDR_COEF + 16)
      return p.coef[addr[3:0]];
    return 32'h0;
  endfunction

  // ==========================================================================
  // Segment word and bins
  // ==========================================================================

  typedef struct {
    longint kappa;
    longint rho;
    longint phi;
    longint tanl;
    longint z;
  } segment_t;

  function automatic segment_t unpack_segment(input logic [63:0] w);
    segment_t s;
    s.kappa = longint'($signed(w[63:52]));
    s.rho   = longint'($signed(w[51:40]));
    s.phi   = longint'({1'b0, w[39:26]});
    s.tanl  = longint'($signed(w[25:14]));
    s.z     = longint'($signed(w[13:0]));
    return s;
  endfunction

  // Fields are taken modulo their width, so callers must range-check first
  function automatic logic [63:0] pack_segment(input longint kappa, input longint rho,
                                               input longint phi, input longint tanl,
                                               input longint z);
    logic [63:0] w;
    w[63:52] = kappa[11:0];
    w[51:40] = rho[11:0];
    w[39:26] = phi[13:0];
    w[25:14] = tanl[11:0];
    w[13:0]  = z[13:0];
    return w;
  endfunction

  function automatic logic [7:0] bin_of(input logic [63:0] w);
    return {~w[63], w[62:60], w[39:36]};
  endfunction

  function automatic logic [7:0] partner_bin(input logic [7:0] seed_bin);
    logic [3:0] c = seed_bin[7:4];
    logic [3:0] p = seed_bin[3:0];
    return {4'd15 - c, p + 4'd8};
  endfunction

  function automatic logic [7:0] neighbor_bin(input logic [7:0] seed_bin, input logic [63:0] seed);
    logic [3:0] c = seed_bin[7:4];
    logic [3:0] p = seed_bin[3:0];
    if (seed[35])
      return {4'd15 - c, p + 4'd9};
    return {4'd15 - c, p + 4'd7};
  endfunction

  // ==========================================================================
  // Lane arithmetic
  // ==========================================================================

  function automatic longint sat10(input longint x);
    if (x > 511)
      return 511;
    if (x < -512)
      return -512;
    return x;
  endfunction

  function automatic longint wrap14(input longint x);
    longint y = x & 64'h3FFF;
    if (y >= 8192)
      y = y - 16384;
    return y;
  endfunction

  // Intermediate values of one seed and candidate pair
  typedef struct {
    longint drho;
    longint ksum;
    longint tsum;
    longint dz1;
    longint dz;
    longint dphi;
    longint z_pred;
    longint phi_prd;
    longint r_k;
    longint r_t;
    longint r_phi;
    longint r_z;
    longint e1;
    longint e2;
    longint e3;
    longint e4;
    longint q1;
    longint q2;
    longint q3;
    longint q4;
    longint chi2;
  } lane_trace_t;

  function automatic lane_trace_t lane_trace(input logic [63:0] seed_word, input logic [63:0] cand_word,
                                             input param_set_t p);
    lane_trace_t t;
    segment_t    s = unpack_segment(seed_word);
    segment_t    c = unpack_segment(cand_word);
    logic [7:0]  seed_bin = bin_of(seed_word);
    logic [3:0]  cbin = seed_bin[7:4];
    longint      cz, cphi, w_phi, w_z, w_k, w_t, a1, a2, a3, sum;

    // Global and per-bin constants
    cz    = longint'({1'b0, p.predict[9:0]});
    cphi  = longint'($signed(p.predict[25:16]));
    w_phi = longint'({1'b0, p.weight[cbin][7:0]});
    w_z   = longint'({1'b0, p.weight[cbin][15:8]});
    w_k   = longint'({1'b0, p.weight[cbin][23:16]});
    w_t   = longint'({1'b0, p.weight[cbin][31:24]});
    a1    = longint'($signed(p.coef[cbin][7:0]));
    a2    = longint'($signed(p.coef[cbin][15:8]));
    a3    = longint'($signed(p.coef[cbin][23:16]));

    // Prediction and residuals
    t.drho    = s.rho - c.rho;
    t.ksum    = s.kappa + c.kappa;
    t.tsum    = s.tanl + c.tanl;
    t.dz1     = (s.tanl * t.drho) >>> 11;
    t.dz      = (t.dz1 * cz) >>> 8;
    t.dphi    = (t.ksum * cphi) >>> 6;
    t.z_pred  = s.z + t.dz;
    t.phi_prd = (s.phi + 8192 + t.dphi) & 64'h3FFF;
    t.r_k     = sat10(t.ksum);
    t.r_t     = sat10(t.tsum);
    t.r_phi   = sat10(wrap14(c.phi - t.phi_prd));
    t.r_z     = sat10(c.z - t.z_pred);

    // Scattering chain
    t.e1 = t.r_k;
    t.e2 = sat10(t.r_phi - ((a1 * t.e1) >>> 6));
    t.e3 = sat10(t.r_t - ((a2 * t.e2) >>> 6));
    t.e4 = sat10(t.r_z - ((a3 * t.e3) >>> 6));

    // Weighted chi-square
    t.q1 = (t.e1 * t.e1) >> 4;
    t.q2 = (t.e2 * t.e2) >> 4;
    t.q3 = (t.e3 * t.e3) >> 4;
    t.q4 = (t.e4 * t.e4) >> 4;
    sum  = ((t.q1 * w_k) >> 8) + ((t.q2 * w_phi) >> 8) + ((t.q3 * w_t) >> 8) + ((t.q4 * w_z) >> 8);
    t.chi2 = (sum > 255) ? 255 : sum;
    return t;
  endfunction

  function automatic logic [7:0] lane_chi2(input logic [63:0] seed_word, input logic [63:0] cand_word,
                                           input param_set_t p);
    lane_trace_t t = lane_trace(seed_word, cand_word, p);
    return t.chi2[7:0];
  endfunction

  // ==========================================================================
  // Link record
  // ==========================================================================

  function automatic logic [47:0] make_record(input logic [10:0] seed_id, input logic [10:0] partner_id,
                                              input logic [7:0] chi2, input bit linked, input bit replaces,
                                              input logic [15:0] frame);
    return {seed_id, partner_id, chi2, linked, replaces, frame};
  endfunction

  function automatic string record_text(input logic [47:0] r);
    return $sformatf("seed %02h.%0d partner %02h.%0d chi2 %3d linked %0d replaces %0d frame %0d",
                     r[47:40], r[39:37], r[36:29], r[28:26], r[25:18], r[17], r[16], r[15:0]);
  endfunction

  // ==========================================================================
  // Frame model
  // ==========================================================================

  class frame_model;
    logic [63:0]  slot_word [256][8];
    int unsigned  count [256];
    logic [7:0]   claim [256][8];

    logic [47:0]  records [$];
    int unsigned  stored;
    int unsigned  overflows;
    int unsigned  links;
    int unsigned  replaced;
    int unsigned  occupied;

    // Binning in arrival order, with overflow drop
    function void load(input logic [63:0] words [$]);
      stored    = 0;
      overflows = 0;
      occupied  = 0;
      for (int b = 0; b < 256; b++)
        count[b] = 0;
      foreach (words[i]) begin
        logic [7:0] b = bin_of(words[i]);
        if (count[b] < 8) begin
          slot_word[b][count[b]] = words[i];
          count[b]++;
          stored++;
        end else begin
          overflows++;
        end
      end
      for (int b = 0; b < 256; b++)
        if (count[b] != 0)
          occupied++;
    endfunction

    // Seeds in ascending bin then slot, fresh claim table
    function void link(input param_set_t p, input logic [15:0] frame);
      records.delete();
      links    = 0;
      replaced = 0;
      for (int b = 0; b < 256; b++)
        for (int s = 0; s < 8; s++)
          claim[b][s] = 8'hFF;

      for (int b = 0; b < 256; b++) begin
        for (int s = 0; s < int'(count[b]); s++) begin
          logic [63:0] seed = slot_word[b][s];
          logic [7:0]  row_bin [2];
          bit          found = 0;
          logic [7:0]  best_chi2 = 8'hFF;
          logic [7:0]  best_bin = 8'h00;
          logic [2:0]  best_slot = 3'd0;
          bit          linked = 0;
          bit          replaces = 0;

          row_bin[0] = partner_bin(8'(b));
          row_bin[1] = neighbor_bin(8'(b), seed);

          // Priority order is chi2, then slot, then partner row
          for (int k = 0; k < 8; k++) begin
            for (int row = 0; row < 2; row++) begin
              if (k < int'(count[row_bin[row]])) begin
                logic [7:0] chi2 = lane_chi2(seed, slot_word[row_bin[row]][k], p);
                if (!found || chi2 < best_chi2) begin
                  found     = 1;
                  best_chi2 = chi2;
                  best_bin  = row_bin[row];
                  best_slot = 3'(k);
                end
              end
            end
          end

          // Claim
          if (found) begin
            logic [7:0] old = claim[best_bin][best_slot];
            if (best_chi2 < p.cut[7:0] && best_chi2 < old) begin
              linked   = 1;
              replaces = (old != 8'hFF);
              claim[best_bin][best_slot] = best_chi2;
            end
          end

          if (linked)
            links++;
          if (replaces)
            replaced++;
          records.push_back(make_record({8'(b), 3'(s)}, found ? {best_bin, best_slot} : 11'd0,
                                        best_chi2, linked, replaces, frame));
        end
      end
    endfunction

    function void run(input logic [63:0] words [$], input param_set_t p, input logic [15:0] frame);
      load(words);
      link(p, frame);
    endfunction
  endclass

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  // Candidate whose residuals against the seed are exactly the ones given
  // (before saturation), unless a field leaves its range. Returns 0 then.
  function automatic bit predict_partner(input logic [63:0] seed_word, input param_set_t p,
                                         input longint rho_c, input longint r_k, input longint r_t,
                                         input longint r_phi, input longint r_z,
                                         output logic [63:0] cand_word);
    segment_t s = unpack_segment(seed_word);
    longint   cz   = longint'({1'b0, p.predict[9:0]});
    longint   cphi = longint'($signed(p.predict[25:16]));
    longint   kappa_c, tanl_c, drho, dz1, dz, dphi, phi_c, z_c;

    kappa_c = r_k - s.kappa;
    tanl_c  = r_t - s.tanl;
    drho    = s.rho - rho_c;
    dz1     = (s.tanl * drho) >>> 11;
    dz      = (dz1 * cz) >>> 8;
    dphi    = (r_k * cphi) >>> 6;
    phi_c   = (s.phi + 8192 + dphi + r_phi) & 64'h3FFF;
    z_c     = s.z + dz + r_z;
    cand_word = pack_segment(kappa_c, rho_c, phi_c, tanl_c, z_c);
    return kappa_c >= -2048 && kappa_c <= 2047 && tanl_c >= -2048 && tanl_c <= 2047
        && rho_c >= -2048 && rho_c <= 2047 && z_c >= -8192 && z_c <= 8191;
  endfunction

endpackage
