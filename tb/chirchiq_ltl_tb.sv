// ============================================================================
// chirchiq_ltl_tb.sv    Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module chirchiq_ltl_tb;
  import ltl_model::*;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic        cfg_clk    = 1'b0;
  logic        cfg_rst_n  = 1'b0;
  logic        seg_valid  = 1'b0;
  logic        seg_ready;
  logic [63:0] seg_data   = '0;
  logic        seg_eof    = 1'b0;
  logic        link_valid;
  logic        link_ready = 1'b0;
  logic [47:0] link_data;
  logic        cfg_req    = 1'b0;
  logic        cfg_we     = 1'b0;
  logic [11:0] cfg_addr   = '0;
  logic [31:0] cfg_wdata  = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en    = 1'b0;
  logic [15:0] scan_in    = '0;
  logic [15:0] scan_out;

  chirchiq_ltl dut (
    .seg_valid  (seg_valid),
    .seg_ready  (seg_ready),
    .seg_data   (seg_data),
    .seg_eof    (seg_eof),
    .link_valid (link_valid),
    .link_ready (link_ready),
    .link_data  (link_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam longint CLK_T0_PS     = 1000;
  localparam longint CFG_PERIOD_PS = 10000;
  localparam longint CFG_T0_PS     = 3217;

  real    period_ns     = 0.943;
  longint clk_period_ps = 943;
  longint clk_high_ps   = 471;
  longint cycle         = 0;

  function automatic longint now_ps();
    real t;
    t = $realtime;
    return longint'($rtoi(t * 1000.0 + 0.5));
  endfunction

  task automatic wait_ps(input longint ps);
    #(real'(ps) / 1000.0);
  endtask

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    clk_high_ps   = clk_period_ps / 2;
    wait_ps(CLK_T0_PS);
    forever begin
      clk = 1'b1;
      wait_ps(clk_high_ps);
      clk = 1'b0;
      wait_ps(clk_period_ps - clk_high_ps);
    end
  end

  // The control clock starts at a phase that no multiple of the core period hits
  initial begin : control_clock
    wait_ps(CFG_T0_PS);
    forever begin
      cfg_clk = 1'b1;
      wait_ps(CFG_PERIOD_PS / 2);
      cfg_clk = 1'b0;
      wait_ps(CFG_PERIOD_PS / 2);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic bit near_edge(input longint t);
    longint d;
    if (t >= CLK_T0_PS) begin
      d = (t - CLK_T0_PS) % clk_period_ps;
      if (d <= 3 || d >= clk_period_ps - 3 || (d >= clk_high_ps - 3 && d <= clk_high_ps + 3))
        return 1;
    end
    if (t >= CFG_T0_PS) begin
      d = (t - CFG_T0_PS) % (CFG_PERIOD_PS / 2);
      if (d <= 3 || d >= CFG_PERIOD_PS / 2 - 3)
        return 1;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Run control and failures
  // ==========================================================================

  string  test_name = "workload";
  int     seed      = 1;
  int     errors    = 0;
  longint records_checked = 0;
  longint checks_done     = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 8)
      $display("BENCH FAIL: %s (at %0.3f ns, cycle %0d)", text, $realtime, cycle);
    if (errors == 8) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void check(input bit condition, input string text);
    checks_done++;
    if (!condition)
      fail(text);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Kept in a class, since the simulator inlines module functions at every call
  class generator;
    longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

    function longint unsigned rand64();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state;
    endfunction

    function int urange(input int lo, input int hi);
      longint unsigned span;
      span = longint'(hi - lo + 1);
      return lo + int'(rand64() % span);
    endfunction

    function bit chance(input int percent);
      return urange(0, 99) < percent;
    endfunction

    function longint clamp(input longint x, input longint lo, input longint hi);
      if (x < lo)
        return lo;
      if (x > hi)
        return hi;
      return x;
    endfunction

    function longint rho_of(input longint kappa);
      if (kappa == 0)
        return 2047;
      return clamp(262144 / kappa, -2048, 2047);
    endfunction

    function logic [63:0] random_segment();
      longint kappa;
      kappa = urange(-2048, 2047);
      return pack_segment(kappa, rho_of(kappa), urange(0, 16383), urange(-1200, 1200), urange(-6000, 6000));
    endfunction

    // Kappa and phi near the middle of the bin when spread is small
    function logic [63:0] segment_in_bin(input logic [7:0] bin, input int spread);
      logic [11:0] kappa;
      logic [13:0] phi;
      kappa = {bin[7:4] ^ 4'h8, 8'(urange(128 - spread, 127 + spread))};
      phi   = {bin[3:0], 10'(urange(512 - 4 * spread, 511 + 4 * spread))};
      return pack_segment(longint'($signed(kappa)), rho_of(longint'($signed(kappa))), longint'(phi),
                          urange(-1200, 1200), urange(-6000, 6000));
    endfunction

    // Returning half-turn of a seed, as the lanes predict it plus noise
    function logic [63:0] partner_of(input logic [63:0] seed_word, input param_set_t p, input int noise);
      segment_t    s;
      logic [63:0] word;
      s = unpack_segment(seed_word);
      for (int attempt = 0; attempt < 8; attempt++) begin
        longint rho_c;
        rho_c = clamp(-s.rho + urange(-8, 8), -2048, 2047);
        if (predict_partner(seed_word, p, rho_c, -1 + urange(-noise / 8, noise / 8), urange(-noise / 3, noise / 3),
                            urange(-noise, noise), urange(-noise, noise), word))
          return word;
      end
      return random_segment();
    endfunction

    function void shuffle_words(ref logic [63:0] words [$]);
      for (int i = words.size() - 1; i > 0; i--) begin
        int          j;
        logic [63:0] t;
        j        = urange(0, i);
        t        = words[i];
        words[i] = words[j];
        words[j] = t;
      end
    endfunction

    // Pairs, unpaired noise, near-copies of seeds that contend for one partner, and exact duplicates
    function void build_event(input int segments, input param_set_t p, ref logic [63:0] words [$]);
      words.delete();
      while (words.size() < segments) begin
        logic [63:0] s;
        logic [63:0] c;
        int          kind;
        kind = urange(0, 99);
        s = random_segment();
        if (kind < 30) begin
          words.push_back(s);
        end else begin
          c = partner_of(s, p, chance(75) ? 24 : 90);
          words.push_back(s);
          words.push_back(c);
          if (kind >= 90) begin
            logic [63:0] ghost;
            ghost = s;
            ghost[13:0]  = s[13:0] + 14'(urange(-12, 12));
            ghost[39:26] = s[39:26] + 14'(urange(-12, 12));
            words.push_back(ghost);
          end else if (kind >= 85) begin
            words.push_back(c);
          end
        end
      end
      shuffle_words(words);
    endfunction

    function param_set_t random_set(input int cut_lo);
      param_set_t p;
      p         = reset_params();
      p.cut     = 32'(urange(cut_lo, 255));
      p.predict = {6'd0, 10'(urange(-128, 127)), 6'd0, 10'(urange(0, 1023))};
      for (int b = 0; b < 16; b++) begin
        p.weight[b] = {8'(urange(0, 255)), 8'(urange(0, 255)), 8'(urange(0, 255)), 8'(urange(0, 255))};
        p.coef[b]   = {8'd0, 8'(urange(-128, 127)), 8'(urange(-128, 127)), 8'(urange(-128, 127))};
      end
      return p;
    endfunction

    function param_set_t workload_set();
      param_set_t p;
      p         = reset_params();
      p.cut     = 32'd90;
      p.predict = {6'd0, 10'd64, 6'd0, 10'd256};
      for (int b = 0; b < 16; b++) begin
        p.weight[b] = {8'(urange(40, 90)), 8'(urange(40, 90)), 8'(urange(40, 90)), 8'(urange(40, 90))};
        p.coef[b]   = {8'd0, 8'(urange(-16, 16)), 8'(urange(-16, 16)), 8'(urange(-16, 16))};
      end
      return p;
    endfunction

    // Slots 0 up to last_slot of one bin, arriving last, with partners of the first and last loaded ahead
    function void rmw_frame(input logic [7:0] bin, input int last_slot, input param_set_t p,
                            ref logic [63:0] words [$]);
      logic [63:0] s;
      words.delete();
      for (int k = 0; k <= last_slot; k++) begin
        s = segment_in_bin(bin, 20);
        words.push_back(s);
        if (k == last_slot || k == 0)
          words.push_front(partner_of(s, p, 10));
      end
      // A seed in the partner bin that sees the last slot as its candidate
      words.push_front(partner_of(words[words.size() - 1], p, 10));
    endfunction
  endclass

  generator gen = new;

  // ==========================================================================
  // Parameter sets and scoreboard state
  // ==========================================================================

  // sets[0] is the reset table, sets[k] the shadow at the k-th commit
  param_set_t sets [$];
  param_set_t shadow;
  int         commits_acked = 0;
  int         set_floor     = 0;
  int         reset_epoch   = 0;

  class expected_frame;
    logic [63:0] words [$];
    logic [15:0] number;
    int          min_set;
    int          seeds;
    int          occupied;
    int          received;
    int          feasible [$];
    frame_model  result [int];
    longint      first_cycle;
    longint      last_cycle;
    logic [7:0]  last_bin;
  endclass

  expected_frame exp_frames [$];

  // Loading frame as the testbench sees it
  logic [63:0] load_words [$];
  int          load_count [256];
  int          load_stored = 0;
  int          load_dropped = 0;

  // Totals since the last core reset, and what the link stream has shown of them
  longint rx_records    = 0;
  longint rx_links      = 0;
  longint rx_replaced   = 0;
  longint rx_frames     = 0;
  longint frames_closed = 0;
  longint tot_segments  = 0;
  longint tot_overflows = 0;
  longint tot_links     = 0;
  longint tot_replaced  = 0;

  // Throughput window. Schedule faults are reported once and counted, so that the run
  // still reaches its figure.
  bit     check_span     = 0;
  longint span_faults    = 0;
  longint spacing_faults = 0;
  bit     meas_active    = 0;
  longint meas_first     = -1;
  longint meas_last      = -1;
  longint meas_seeds     = 0;
  longint meas_bins      = 0;
  longint frames_linked  = 0;
  int     last_new_set_frame = -1;

  function automatic void scoreboard_reset();
    exp_frames.delete();
    load_words.delete();
    load_stored   = 0;
    load_dropped  = 0;
    for (int b = 0; b < 256; b++)
      load_count[b] = 0;
    rx_records    = 0;
    rx_links      = 0;
    rx_replaced   = 0;
    rx_frames     = 0;
    frames_closed = 0;
    tot_segments  = 0;
    tot_overflows = 0;
    tot_links     = 0;
    tot_replaced  = 0;
    sets.delete();
    sets.push_back(reset_params());
    shadow        = reset_params();
    commits_acked = 0;
    set_floor     = 0;
    reset_epoch++;
  endfunction

  function automatic logic [47:0] expected_record(input expected_frame f, input int k, input int index);
    frame_model fm;
    if (!f.result.exists(k)) begin
      fm = new;
      fm.run(f.words, sets[k], f.number);
      f.result[k] = fm;
    end
    fm = f.result[k];
    return fm.records[index];
  endfunction

  typedef enum int {BEAT_NONE, BEAT_PLAIN, BEAT_RMW, BEAT_DROPPED, BEAT_MARKER} beat_kind_t;

  // A frame closed after a commit was acknowledged swaps in after the copy, so it must use that set
  function automatic beat_kind_t accept_beat(input logic [64:0] beat);
    if (beat[64]) begin
      expected_frame f;
      frame_model    fm;
      f  = new;
      fm = new;
      f.words    = load_words;
      f.number   = 16'(frames_closed);
      f.min_set  = commits_acked;
      f.received = 0;
      fm.load(f.words);
      f.seeds    = int'(fm.stored);
      f.occupied = int'(fm.occupied);
      frames_closed++;
      tot_segments  += fm.stored;
      tot_overflows += fm.overflows;
      if (f.seeds > 0)
        exp_frames.push_back(f);
      load_words.delete();
      load_stored  = 0;
      load_dropped = 0;
      for (int b = 0; b < 256; b++)
        load_count[b] = 0;
      return BEAT_MARKER;
    end else begin
      logic [7:0] b;
      int         slot;
      b    = bin_of(beat[63:0]);
      slot = load_count[b];
      load_words.push_back(beat[63:0]);
      if (slot >= 8) begin
        load_dropped++;
        return BEAT_DROPPED;
      end
      load_count[b]++;
      load_stored++;
      return (slot >= 4) ? BEAT_RMW : BEAT_PLAIN;
    end
  endfunction

  // First to last record of a frame linked in 4n + b cycles. The first two
  // seed-bin reads come before the first partner row, and the last bin needs
  // no read ahead.
  function automatic longint frame_span(input int seeds, input int occupied);
    if (occupied < 2)
      return longint'(4 * seeds - 4);
    return longint'(4 * seeds + occupied - 6);
  endfunction

  function automatic void complete_frame(input expected_frame f);
    int         chosen;
    frame_model fm;
    chosen = f.feasible[0];
    fm     = f.result[chosen];
    if (chosen != set_floor) begin
      $display("frame %0d is the first linked with parameter set %0d", f.number, chosen);
      last_new_set_frame = int'(f.number);
    end
    set_floor = chosen;
    tot_links    += fm.links;
    tot_replaced += fm.replaced;
    frames_linked++;
    if (check_span) begin
      longint span;
      span = frame_span(f.seeds, f.occupied);
      checks_done++;
      if (f.last_cycle - f.first_cycle != span) begin
        span_faults++;
        if (span_faults == 1)
          fail($sformatf("frame %0d of %0d seeds in %0d bins spans %0d cycles, expected %0d", f.number, f.seeds,
                         f.occupied, f.last_cycle - f.first_cycle, span));
      end
    end
    if (meas_active) begin
      if (meas_first < 0)
        meas_first = f.first_cycle;
      meas_last   = f.last_cycle;
      meas_seeds += f.seeds;
      meas_bins  += f.occupied;
    end
    void'(exp_frames.pop_front());
  endfunction

  function automatic void receive_record(input logic [47:0] r, input longint at_cycle);
    expected_frame f;
    int            kept [$];
    if (exp_frames.size() == 0) begin
      fail($sformatf("record with none expected: %s", record_text(r)));
      return;
    end
    f = exp_frames[0];
    if (f.received == 0) begin
      int low;
      low = (f.min_set > set_floor) ? f.min_set : set_floor;
      f.feasible.delete();
      for (int k = low; k < sets.size(); k++)
        f.feasible.push_back(k);
      f.first_cycle = at_cycle;
    end
    // Four cycles between seeds of one bin, five across a seed-bin read
    if (check_span && f.received > 0) begin
      longint gap;
      bit     same;
      gap  = at_cycle - f.last_cycle;
      same = (r[47:40] == f.last_bin);
      checks_done++;
      if ((same && gap != 4) || (!same && (gap < 4 || gap > 5))) begin
        spacing_faults++;
        if (spacing_faults == 1)
          fail($sformatf("frame %0d: records of bins %02h and %02h %0d cycles apart", f.number, f.last_bin,
                         r[47:40], gap));
      end
    end
    f.last_bin = r[47:40];
    foreach (f.feasible[i]) begin
      logic [47:0] e;
      e = expected_record(f, f.feasible[i], f.received);
      if (e == r)
        kept.push_back(f.feasible[i]);
    end
    checks_done++;
    if (kept.size() == 0) begin
      logic [47:0] e;
      e = expected_record(f, f.feasible[0], f.received);
      fail($sformatf("record %0d of frame %0d: expected %s, got %s (%012h)", f.received, f.number,
                     record_text(e), record_text(r), r));
    end else begin
      f.feasible = kept;
    end
    f.received++;
    rx_records++;
    rx_links    += r[17];
    rx_replaced += r[16];
    rx_frames    = longint'(r[15:0]) + 1;
    f.last_cycle = at_cycle;
    records_checked++;
    if (f.received == f.seeds)
      complete_frame(f);
  endfunction

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // Edges are counted as each domain sees them. Outputs must be idle from the
  // fourth edge after a reset falls up to the fifth edge after it rises.
  int core_edges_low   = 0;
  int core_edges_high  = 99;
  int ccore_edges_low  = 0;
  int ccore_edges_high = 99;
  int cfg_edges_low    = 0;
  int cfg_edges_high   = 99;

  function automatic bit in_window(input bit level, input int low_edges, input int high_edges, input int last_edge);
    if (!level)
      return low_edges >= 4;
    return high_edges <= last_edge;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges_low  <= core_edges_low + 1;
      core_edges_high <= 0;
    end else begin
      core_edges_high <= core_edges_high + 1;
      if (core_edges_high > 6)
        core_edges_low <= 0;
    end
  end

  always @(posedge cfg_clk) begin
    if (!rst_n) begin
      ccore_edges_low  <= ccore_edges_low + 1;
      ccore_edges_high <= 0;
    end else begin
      ccore_edges_high <= ccore_edges_high + 1;
      if (ccore_edges_high > 6)
        ccore_edges_low <= 0;
    end
    if (!cfg_rst_n) begin
      cfg_edges_low  <= cfg_edges_low + 1;
      cfg_edges_high <= 0;
    end else begin
      cfg_edges_high <= cfg_edges_high + 1;
      if (cfg_edges_high > 6)
        cfg_edges_low <= 0;
    end
  end

  // Outputs are judged only once the first reset has reached them, since the
  // start state can be random
  bit core_judged = 0;
  bit cfg_judged  = 0;

  always @(posedge clk)
    if (core_edges_low >= 4)
      core_judged <= 1;

  always @(posedge cfg_clk)
    if (ccore_edges_low >= 4 && cfg_edges_low >= 4)
      cfg_judged <= 1;

  // The core ports stay idle up to edge 4 after the rise. A request is taken
  // from edge 5 at the earliest, so cfg_ack is still 0 at that edge.
  function automatic bit core_window();
    return core_edges_low >= 4 && in_window(rst_n, core_edges_low, core_edges_high, 4);
  endfunction

  function automatic bit cfg_window();
    return (ccore_edges_low >= 4 && in_window(rst_n, ccore_edges_low, ccore_edges_high, 5))
        || (cfg_edges_low >= 4 && in_window(cfg_rst_n, cfg_edges_low, cfg_edges_high, 5));
  endfunction

  // Any reset asserted or released within the last ten control cycles
  function automatic bit cfg_reset_recent();
    return !rst_n || !cfg_rst_n || ccore_edges_high < 10 || cfg_edges_high < 10;
  endfunction

  // ==========================================================================
  // Segment stream
  // ==========================================================================

  logic [64:0] beat_queue [$];
  logic [64:0] beat_current;
  bit          beat_active  = 0;
  bit          beat_force   = 0;
  bit          mid_frame    = 0;
  int          seg_gap_pct  = 0;
  longint      beats_sent   = 0;

  function automatic void queue_frame(input logic [63:0] words [$]);
    foreach (words[i])
      beat_queue.push_back({1'b0, words[i]});
    beat_queue.push_back({1'b1, gen.rand64()});
  endfunction

  // Each beat filed into slot 4 to 7 costs the binner one cycle. seg_ready is
  // 0 for exactly that cycle, unless the sorter left an idle cycle that the
  // write can use instead. It is also 0 from the cycle after a marker until
  // the swap, and 1 in every other cycle. The binner's depth is not given, so
  // the cost may fall up to RMW_GAP_LIMIT cycles after its beat or after the
  // cost before it.
  localparam int RMW_GAP_LIMIT = 8;

  beat_kind_t last_taken  = BEAT_NONE;
  bit         swap_wait   = 0;
  bit         ready_edge5 = 0;
  longint     rmw_pending [$];
  longint     rmw_last_gap = 0;
  longint     rmw_gaps     = 0;
  longint     rmw_absorbed = 0;

  // An idle cycle offered by the sorter pays the oldest read-modify-write
  function automatic void absorb_rmw();
    if (rmw_pending.size() > 0 && rmw_pending[0] <= cycle) begin
      void'(rmw_pending.pop_front());
      rmw_last_gap = cycle;
      rmw_absorbed++;
    end
  endfunction

  function automatic void judge_seg_ready(input bit ready, input bit idle);
    if (!core_judged || !rst_n || core_edges_high < 5) begin
      rmw_pending.delete();
      return;
    end
    if (core_edges_high == 5) begin
      ready_edge5 = ready;
      return;
    end
    checks_done++;
    if (core_edges_high == 6) begin
      if (!ready_edge5 && !ready)
        fail("seg_ready not 1 by the sixth clk edge after the core reset");
    end else if (last_taken == BEAT_MARKER) begin
      if (ready)
        fail("seg_ready is 1 in the cycle after an end-of-frame beat");
    end else if (swap_wait) begin
      ;
    end else if (!ready) begin
      if (rmw_pending.size() == 0) begin
        fail($sformatf("seg_ready is 0 after %s with no read-modify-write or closed frame pending",
                       last_taken == BEAT_DROPPED ? "a dropped beat" : (last_taken == BEAT_RMW ? "a beat into slot 4 to 7" :
                       (last_taken == BEAT_PLAIN ? "a plain beat" : "an idle cycle"))));
      end else begin
        void'(rmw_pending.pop_front());
        rmw_last_gap = cycle;
        rmw_gaps++;
      end
    end else if (idle) begin
      absorb_rmw();
    end
    if (ready && rmw_pending.size() > 0) begin
      longint since;
      since = (rmw_pending[0] > rmw_last_gap) ? rmw_pending[0] : rmw_last_gap;
      if (cycle - since > RMW_GAP_LIMIT) begin
        fail($sformatf("no seg_ready gap within %0d cycles of a beat into slot 4 to 7", RMW_GAP_LIMIT));
        rmw_pending.delete();
      end
    end
    if (ready)
      swap_wait = 0;
  endfunction

  initial begin : segment_driver
    forever begin
      bit ready;
      @(negedge clk);
      ready = seg_ready;
      if (core_window())
        check(ready == 1'b0, "seg_ready is 1 in core reset");
      if (!beat_active && beat_queue.size() > 0 && (beat_force || !gen.chance(seg_gap_pct))) begin
        beat_current = beat_queue.pop_front();
        beat_active  = 1;
      end
      beat_force = 0;
      judge_seg_ready(ready, !beat_active);
      last_taken = BEAT_NONE;
      if (beat_active) begin
        seg_valid = 1'b1;
        seg_data  = beat_current[63:0];
        seg_eof   = beat_current[64];
      end else begin
        seg_valid = 1'b0;
        seg_data  = gen.rand64();
        seg_eof   = gen.chance(50);
      end
      if (beat_active && ready) begin
        last_taken = accept_beat(beat_current);
        if (last_taken == BEAT_MARKER) begin
          swap_wait = 1;
          rmw_pending.delete();
        end else if (last_taken == BEAT_RMW) begin
          rmw_pending.push_back(cycle + 1);
        end
        mid_frame   = !beat_current[64];
        beat_active = 0;
        beats_sent++;
      end
    end
  end

  // Drop the rest of a frame cut by a core reset, and offer the next beat at once
  function automatic void segment_reset_release();
    if (mid_frame) begin
      bit eof_seen;
      eof_seen = beat_active && beat_current[64];
      beat_active = 0;
      while (!eof_seen && beat_queue.size() > 0) begin
        logic [64:0] beat;
        beat = beat_queue.pop_front();
        eof_seen = beat[64];
      end
    end
    mid_frame  = 0;
    beat_force = 1;
    swap_wait  = 0;
    last_taken = BEAT_NONE;
  endfunction

  // ==========================================================================
  // Link stream
  // ==========================================================================

  typedef enum int {READY_ONE, READY_ZERO, READY_RANDOM, READY_BURST} ready_mode_t;

  ready_mode_t ready_mode    = READY_ONE;
  int          ready_pct     = 100;
  int          burst_low     = 5;
  int          burst_period  = 20;
  longint      link_transfers = 0;
  bit          log_transfers  = 0;
  longint      transfer_log [$];

  function automatic bit next_ready();
    case (ready_mode)
      READY_ONE:    return 1'b1;
      READY_ZERO:   return 1'b0;
      READY_RANDOM: return gen.chance(ready_pct);
      default:      return (cycle % longint'(burst_period)) >= longint'(burst_low);
    endcase
  endfunction

  initial begin : link_monitor
    static bit          stalled = 0;
    static logic [47:0] stalled_data = '0;
    static int          stalled_epoch = 0;
    forever begin
      bit          valid;
      bit          ready;
      logic [47:0] data;
      @(negedge clk);
      if (!core_judged) begin
        link_ready = 1'b0;
        continue;
      end
      valid = link_valid;
      data  = link_data;
      checks_done++;
      if (!valid && data != 48'h0)
        fail($sformatf("link_data %012h while link_valid is 0", data));
      if (core_window())
        check(valid == 1'b0, "link_valid is 1 in core reset");
      if (stalled && stalled_epoch == reset_epoch && rst_n && !core_window())
        check(valid && data == stalled_data, "link record changed or withdrawn while link_ready was 0");
      ready = next_ready();
      link_ready = ready;
      if (valid && ready) begin
        link_transfers++;
        if (log_transfers)
          transfer_log.push_back(cycle + 1);
        receive_record(data, cycle + 1);
      end
      stalled       = valid && !ready;
      stalled_data  = data;
      stalled_epoch = reset_epoch;
    end
  end

  // ==========================================================================
  // Control port
  // ==========================================================================

  // Watchdog for a request that meets a reset. Without one, both edges of
  // cfg_ack come exactly ACK_EDGE control edges after those of cfg_req.
  localparam int ACK_LIMIT = 24;

  typedef struct {
    bit          acked;
    bit          aborted;
    logic [31:0] rdata;
    longint      raise_ps;
    longint      ack_ps;
    int          latency;
    int          release_latency;
    bit          held;
  } cfg_result_t;

  semaphore cfg_lock = new(1);
  bit       cfg_current_we = 0;
  int       cfg_requests = 0;
  int       cfg_worst_latency = 0;
  int       cfg_worst_release = 0;
  int       cfg_held_resets = 0;

  // Latest fall or rise of either reset
  longint reset_event_ps = 0;

  function automatic bit reset_since(input longint from_ps);
    return reset_event_ps >= from_ps || !rst_n || !cfg_rst_n;
  endfunction

  // One process drives the port, so that callers stay small where the simulator inlines them.
  // With host_hold the request stays 1 through a control reset, which makes it a new request.
  bit          host_go   = 0;
  bit          host_done = 0;
  bit          host_hold = 0;
  int          host_linger = 0;
  bit          host_we;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  cfg_result_t host_result;

  initial begin : cfg_host
    forever begin
      cfg_result_t res;
      int          waited;
      bit          quiet;
      wait (host_go);
      res.acked           = 0;
      res.aborted         = 0;
      res.rdata           = '0;
      res.ack_ps          = -1;
      res.latency         = 0;
      res.release_latency = 0;
      res.held            = 0;
      if (!cfg_rst_n)
        wait (cfg_rst_n);
      @(negedge cfg_clk);
      cfg_we    = host_we;
      cfg_addr  = host_addr;
      cfg_wdata = host_wdata;
      cfg_req   = 1'b1;
      cfg_current_we = host_we;
      cfg_requests++;
      res.raise_ps = now_ps();
      quiet = !reset_since(res.raise_ps - 10 * CFG_PERIOD_PS);

      // Acknowledge
      waited = 0;
      forever begin
        @(negedge cfg_clk);
        res.latency++;
        if (cfg_ack) begin
          res.acked  = 1;
          res.rdata  = cfg_rdata;
          res.ack_ps = now_ps();
          break;
        end
        if (!cfg_rst_n && !host_hold) begin
          res.aborted = 1;
          break;
        end
        if (!cfg_rst_n)
          res.held = 1;
        if (!rst_n || !cfg_rst_n)
          waited = 0;
        else
          waited++;
        if (waited > ACK_LIMIT) begin
          fail($sformatf("no cfg_ack within %0d control cycles (we %0d, address %03h)", ACK_LIMIT, host_we,
                         host_addr));
          break;
        end
      end
      // A slow host keeps cfg_req at 1 for a while after the acknowledge
      if (res.acked)
        repeat (host_linger) @(negedge cfg_clk);
      cfg_req = 1'b0;
      if (res.held)
        cfg_held_resets++;
      if (res.acked && quiet && !reset_since(res.raise_ps)) begin
        if (res.latency > cfg_worst_latency)
          cfg_worst_latency = res.latency;
        checks_done++;
        if (res.latency != ACK_EDGE)
          fail($sformatf("cfg_ack rose at control edge %0d after cfg_req (we %0d, address %03h), expected edge %0d",
                         res.latency, host_we, host_addr, ACK_EDGE));
      end

      // Release
      waited = 0;
      while (res.acked && cfg_rst_n) begin
        @(negedge cfg_clk);
        res.release_latency++;
        if (!cfg_ack)
          break;
        waited++;
        if (waited > ACK_LIMIT) begin
          fail("cfg_ack stays 1 after the request fell");
          break;
        end
      end
      if (res.acked && quiet && !reset_since(res.raise_ps)) begin
        if (res.release_latency > cfg_worst_release)
          cfg_worst_release = res.release_latency;
        checks_done++;
        if (res.release_latency != ACK_EDGE)
          fail($sformatf("cfg_ack fell at control edge %0d after cfg_req fell, expected edge %0d (held %0d cycles)",
                         res.release_latency, ACK_EDGE, host_linger));
      end
      cfg_we    = gen.rand64();
      cfg_addr  = gen.rand64();
      cfg_wdata = gen.rand64();
      host_result = res;
      host_done   = 1;
      wait (!host_go);
      host_done   = 0;
    end
  end

  task automatic cfg_transfer(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                              output cfg_result_t res);
    cfg_lock.get(1);
    host_we    = we;
    host_addr  = addr;
    host_wdata = wdata;
    host_go    = 1;
    wait (host_done);
    res     = host_result;
    host_go = 0;
    wait (!host_done);
    cfg_lock.put(1);
  endtask

  task automatic cfg_read(input logic [11:0] addr, output logic [31:0] data);
    cfg_result_t res;
    cfg_transfer(1'b0, addr, 32'h0, res);
    data = res.rdata;
    if (!res.acked)
      fail($sformatf("read of %03h was not acknowledged", addr));
  endtask

  task automatic cfg_write(input logic [11:0] addr, input logic [31:0] data);
    cfg_result_t res;
    cfg_transfer(1'b1, addr, data, res);
    if (!res.acked)
      fail($sformatf("write of %03h was not acknowledged", addr));
    else if (is_shadow_addr(addr))
      shadow = write_param(shadow, addr, data);
  endtask

  task automatic cfg_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    cfg_read(addr, data);
    check(data == value, $sformatf("%s (%03h) reads %08h, expected %08h", what, addr, data, value));
  endtask

  // Fields read back as written, without sign extension, and unused bits as 0
  task automatic cfg_expect_field(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [31:0] mask;
    mask = read_param(field_masks(), addr);
    cfg_read(addr, data);
    check(data == (value & mask), $sformatf("%s (%03h) reads %08h, expected %08h", what, addr, data, value & mask));
  endtask

  // The candidate set joins before the request, since a swap can take it before the acknowledge arrives
  task automatic commit();
    cfg_result_t res;
    sets.push_back(shadow);
    cfg_transfer(1'b1, ADDR_COMMIT, 32'h1, res);
    if (!res.acked)
      fail("commit was not acknowledged");
    commits_acked = sets.size() - 1;
  endtask

  task automatic write_set(input param_set_t p);
    cfg_write(ADDR_CUT, p.cut);
    cfg_write(ADDR_PREDICT, p.predict);
    for (int b = 0; b < 16; b++) begin
      if (p.weight[b] != shadow.weight[b])
        cfg_write(ADDR_WEIGHT + 12'(b), p.weight[b]);
      if (p.coef[b] != shadow.coef[b])
        cfg_write(ADDR_COEF + 12'(b), p.coef[b]);
    end
  endtask

  task automatic wait_commit_applied(input int max_reads);
    logic [31:0] data;
    for (int i = 0; i < max_reads; i++) begin
      cfg_read(ADDR_COMMIT, data);
      if (!data[0])
        return;
    end
    fail($sformatf("commit still pending after %0d reads", max_reads));
  endtask

  // Handshake rules and idle read data
  initial begin : cfg_monitor
    static bit req_at_edge = 0;
    static bit ack_prev    = 0;
    static int ack_rises   = 0;
    static bit req_prev    = 0;
    forever begin
      bit          ack;
      logic [31:0] rdata;
      @(posedge cfg_clk);
      req_at_edge = cfg_req;
      if (req_at_edge && !req_prev)
        ack_rises = 0;
      req_prev = req_at_edge;
      @(negedge cfg_clk);
      if (!cfg_judged)
        continue;
      ack   = cfg_ack;
      rdata = cfg_rdata;
      checks_done++;
      if (!ack && rdata != 32'h0)
        fail($sformatf("cfg_rdata %08h while cfg_ack is 0", rdata));
      else if (ack && cfg_current_we && rdata != 32'h0)
        fail($sformatf("cfg_rdata %08h after a write", rdata));
      if (cfg_window())
        check(!ack, "cfg_ack is 1 in reset");
      if (ack && !ack_prev) begin
        check(req_at_edge || !cfg_rst_n, "cfg_ack rose without a request");
        ack_rises++;
        check(ack_rises == 1, "cfg_ack rose twice for one request");
      end
      if (!ack && ack_prev && req_at_edge && !cfg_reset_recent())
        fail("cfg_ack fell while the request was held");
      ack_prev = ack;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  longint core_fall_ps = 0;
  longint core_rise_ps = 0;

  function automatic longint reset_length_ps(input bit core);
    longint by_clk;
    by_clk = 16 * clk_period_ps;
    if (core && by_clk > 4 * CFG_PERIOD_PS)
      return by_clk;
    return 4 * CFG_PERIOD_PS;
  endfunction

  // Both resets at exactly their minimum length, moved off any clock edge
  task automatic pulse_reset(input bit core, input bit control);
    longint length;
    length = reset_length_ps(core);
    if (control && reset_length_ps(0) > length)
      length = reset_length_ps(0);
    while (near_edge(now_ps()) || near_edge(now_ps() + length))
      wait_ps(2);
    if (core) begin
      rst_n = 1'b0;
      core_fall_ps = now_ps();
    end
    if (control)
      cfg_rst_n = 1'b0;
    reset_event_ps = now_ps();
    wait_ps(length);
    if (core) begin
      rst_n = 1'b1;
      core_rise_ps = now_ps();
      scoreboard_reset();
      segment_reset_release();
    end
    if (control)
      cfg_rst_n = 1'b1;
    reset_event_ps = now_ps();
  endtask

  // ==========================================================================
  // Counters and status
  // ==========================================================================

  task automatic check_counters(input string where);
    cfg_expect(ADDR_FRAMES,    32'(frames_closed), {where, ": FRAMES"});
    cfg_expect(ADDR_SEGMENTS,  32'(tot_segments),  {where, ": SEGMENTS"});
    cfg_expect(ADDR_OVERFLOWS, 32'(tot_overflows), {where, ": OVERFLOWS"});
    cfg_expect(ADDR_LINKS,     32'(tot_links),     {where, ": LINKS"});
    cfg_expect(ADDR_REPLACED,  32'(tot_replaced),  {where, ": REPLACED"});
  endtask

  // Commit pending and loading half, once every closed frame has swapped
  task automatic check_status_quiet(input string where);
    logic [31:0] data;
    cfg_read(ADDR_STATUS, data);
    check(data[0] == 1'b0, $sformatf("%s: STATUS shows a commit pending (%08h)", where, data));
    check(data[2] == frames_closed[0], $sformatf("%s: STATUS loading half %0d after %0d frames", where,
                                                 data[2], frames_closed));
  endtask

  longint counter_last [5];
  int     counter_epoch = -1;

  // Records owed by frames already closed
  function automatic longint records_owed();
    longint owed;
    owed = 0;
    foreach (exp_frames[i])
      owed += exp_frames[i].seeds - exp_frames[i].received;
    return owed;
  endfunction

  // Counters only grow. They are at least what the link stream has shown and
  // at most what the testbench has sent, or could still receive.
  task automatic poll_counters();
    logic [31:0] value [5];
    longint      low [5];
    longint      high [5];
    int          epoch;
    epoch  = reset_epoch;
    low[0] = rx_frames;
    low[1] = rx_records;
    low[2] = 0;
    low[3] = rx_links;
    low[4] = rx_replaced;
    for (int i = 0; i < 5; i++)
      cfg_read(ADDR_FRAMES + 12'(i), value[i]);
    high[0] = frames_closed;
    high[1] = tot_segments + load_stored;
    high[2] = tot_overflows + load_dropped;
    high[3] = rx_links + records_owed();
    high[4] = rx_replaced + records_owed();
    if (epoch != reset_epoch || !rst_n)
      return;
    for (int i = 0; i < 5; i++) begin
      check(longint'(value[i]) >= low[i] && longint'(value[i]) <= high[i],
            $sformatf("counter %03h reads %0d, outside %0d to %0d", ADDR_FRAMES + 12'(i), value[i], low[i], high[i]));
      if (counter_epoch == epoch)
        check(longint'(value[i]) >= counter_last[i], $sformatf("counter %03h fell from %0d to %0d",
                                                              ADDR_FRAMES + 12'(i), counter_last[i], value[i]));
      counter_last[i] = longint'(value[i]);
    end
    counter_epoch = epoch;
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic drain(input int max_cycles, input string where);
    int n;
    n = 0;
    while (beat_queue.size() > 0 || beat_active || exp_frames.size() > 0) begin
      @(negedge clk);
      n++;
      if (n > max_cycles) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d beats queued, %0d frames with records due)", where,
                       max_cycles, beat_queue.size(), exp_frames.size()));
        return;
      end
    end
    repeat (12) @(negedge clk);
  endtask

  // The last segment of the frame must land in the read-modify-write slot asked for
  function automatic void check_rmw_end(input logic [63:0] words [$], input int slot);
    frame_model  fm;
    logic [7:0]  b;
    fm = new;
    b  = bin_of(words[words.size() - 1]);
    fm.load(words);
    check(int'(fm.count[b]) == slot + 1, $sformatf("frame meant to end in slot %0d ends in slot %0d", slot,
                                                  int'(fm.count[b]) - 1));
  endfunction

  task automatic wait_beats_sent();
    while (beat_queue.size() > 0 || beat_active)
      @(negedge clk);
  endtask

  task automatic idle_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  // ==========================================================================
  // Model self-test
  // ==========================================================================

  // Figures worked by hand from the lane arithmetic
  task automatic model_selftest();
    param_set_t  p;
    logic [63:0] s1, c1, s3, sb, cb;
    logic [63:0] words [$];
    logic [47:0] hand [4];
    frame_model  fm;

    p  = reset_params();
    s1 = pack_segment(300, 100, 1000, 200, 500);
    c1 = pack_segment(-290, -120, 9300, -190, 541);
    s3 = pack_segment(300, 100, 1000, 200, 510);
    check(lane_chi2(s1, c1, p) == 8'd158, "model: chi2 of s1 and c1 is not 158");
    check(lane_chi2(s3, c1, p) == 8'd153, "model: chi2 of s3 and c1 is not 153");
    check(lane_chi2(c1, s1, p) == 8'd255, "model: chi2 of c1 and s1 is not 255");

    p.predict   = 32'h02D4_02BC;
    p.weight[2] = 32'h01FF_0101;
    p.coef[2]   = 32'h00FD_259C;
    sb = pack_segment(-1500, -1000, 16000, -700, -8000);
    cb = pack_segment(1510, 900, 7500, 650, -7000);
    check(bin_of(sb) == 8'h2F, "model: bin of sb is not 2F");
    check(lane_chi2(sb, cb, p) == 8'd83, "model: chi2 of sb and cb is not 83");
    p.weight[2] = 32'h01FF_11C8;
    check(lane_chi2(sb, cb, p) == 8'd255, "model: chi2 of sb and cb does not saturate");

    check(partner_bin(8'h0F) == 8'hF7 && neighbor_bin(8'h0F, 64'h0) == 8'hF6
          && neighbor_bin(8'h0F, 64'h8_0000_0000) == 8'hF8, "model: partner or neighbor bin of 0F");

    // Tie to slot 0, a rejection at an equal claim and a replacement
    hand[0] = make_record({8'h69, 3'd0}, {8'h90, 3'd0}, 8'd255, 0, 0, 16'd5);
    hand[1] = make_record({8'h90, 3'd0}, {8'h69, 3'd0}, 8'd158, 1, 0, 16'd5);
    hand[2] = make_record({8'h90, 3'd1}, {8'h69, 3'd0}, 8'd158, 0, 0, 16'd5);
    hand[3] = make_record({8'h90, 3'd2}, {8'h69, 3'd0}, 8'd153, 1, 1, 16'd5);
    words = {s1, c1, s1, s3};
    fm = new;
    fm.run(words, reset_params(), 16'd5);
    check(fm.records.size() == 4, "model: hand frame does not give four records");
    for (int i = 0; i < 4 && i < fm.records.size(); i++)
      check(fm.records[i] == hand[i], $sformatf("model: hand record %0d is %s", i, record_text(fm.records[i])));
    check(fm.links == 2 && fm.replaced == 1, "model: hand frame counts");

    // Ninth segment of a bin is dropped
    words.delete();
    for (int i = 0; i < 9; i++)
      words.push_back(s1);
    fm.run(words, reset_params(), 16'd0);
    check(fm.stored == 8 && fm.overflows == 1 && fm.records.size() == 8, "model: overflow of a full bin");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Both resets from time 0, released at their minimum length after the later clock starts
  task automatic start_run();
    scoreboard_reset();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    wait_ps(CFG_T0_PS - 1 + reset_length_ps(1));
    while (near_edge(now_ps()))
      wait_ps(2);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    core_rise_ps   = now_ps();
    reset_event_ps = now_ps();
    idle_cycles(10);
  endtask

  task automatic finish_run(input longint min_records);
    if (records_checked < min_records)
      fail($sformatf("only %0d records checked, at least %0d expected", records_checked, min_records));
    if (exp_frames.size() != 0)
      fail($sformatf("%0d frames still owe records", exp_frames.size()));
    if (span_faults > 0 || spacing_faults > 0)
      $display("BENCH FAIL: %0d frames over their linking time, %0d records off the seed schedule", span_faults,
               spacing_faults);
    $display("summary: test %s, %0d beats, %0d records, %0d frames linked, %0d checks", test_name, beats_sent,
             records_checked, frames_linked, checks_done);
    $display("binner: %0d seg_ready gaps after slots 4 to 7, %0d more taken in idle cycles", rmw_gaps, rmw_absorbed);
    $display("control: %0d accesses, %0d held through a control reset, worst acknowledge %0d cycles, worst release %0d cycles",
             cfg_requests, cfg_held_resets, cfg_worst_latency, cfg_worst_release);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------

  // Four lanes give 4.0 candidate pairs per cycle. The 7.9 sign-off goal
  // assumes eight lanes and is not claimed here.
  localparam real MIN_RATE = 3.95;

  task automatic test_workload();
    param_set_t  p;
    logic [63:0] words [$];
    real         figure;
    int          frames;
    frames = 14;
    p = gen.workload_set();
    write_set(p);
    commit();
    wait_commit_applied(4);
    ready_mode  = READY_ONE;
    seg_gap_pct = 0;
    check_span  = 1;
    meas_active = 1;
    for (int f = 0; f < frames; f++) begin
      gen.build_event(gen.urange(360, 440), p, words);
      queue_frame(words);
    end
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    fork
      begin
        while (beat_queue.size() > 0) begin
          idle_cycles(1500);
          poll_counters();
        end
      end
      drain(40 * 1000 * frames, "workload");
    join
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    meas_active = 0;
    if (meas_last > meas_first && meas_seeds > 0) begin
      figure = 16.0 * real'(meas_seeds) / real'(meas_last - meas_first + 3 - meas_bins);
      $display("throughput: %0d seeds in %0d bins, first to last record %0d cycles", meas_seeds, meas_bins,
               meas_last - meas_first);
      $display("FIGURE pairs_per_cycle %0.3f", figure);
      check(figure >= MIN_RATE, $sformatf("pairs per cycle %0.3f below %0.2f", figure, MIN_RATE));
    end else begin
      fail("workload gave no records to measure");
    end
    check(tot_links > 0 && tot_replaced > 0 && tot_links < records_checked,
          $sformatf("workload lacks links, rejections or replacements (%0d links, %0d replaced)", tot_links,
                    tot_replaced));
    check_counters("workload");
    check_status_quiet("workload");
    finish_run(4000);
  endtask

  // ---------------------------------------------------------------------------
  // Idle with the control port live
  // ---------------------------------------------------------------------------

  task automatic test_idle();
    logic [31:0] data;
    ready_mode = READY_RANDOM;
    ready_pct  = 50;
    cfg_expect(ADDR_ID, ID_VALUE, "ID");
    cfg_write(ADDR_CUT, 32'h0000_0040);
    commit();
    wait_commit_applied(3);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    for (int i = 0; i < 40; i++) begin
      check_counters("idle");
      cfg_read(ADDR_STATUS, data);
      check(data == 32'h0, $sformatf("idle STATUS %08h", data));
      idle_cycles(gen.urange(100, 300));
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check(link_transfers == 0, "records left an idle linker");
    check(cfg_requests >= 200, "too few control accesses in idle");
    finish_run(0);
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic with backpressure on both streams
  // ---------------------------------------------------------------------------

  bit traffic_stop = 0;

  task automatic random_control();
    while (!traffic_stop) begin
      int          pick;
      logic [31:0] data;
      idle_cycles(gen.urange(800, 3000));
      host_linger = gen.urange(0, 3);
      pick = gen.urange(0, 9);
      if (pick < 4) begin
        param_set_t p;
        p = gen.random_set(gen.urange(0, 1) == 0 ? 40 : 200);
        for (int i = 0; i < 4; i++) begin
          int b;
          b = gen.urange(0, 15);
          cfg_write(ADDR_WEIGHT + 12'(b), p.weight[b]);
          cfg_write(ADDR_COEF + 12'(b), p.coef[b]);
        end
        cfg_write(ADDR_CUT, p.cut);
        if (gen.chance(50))
          cfg_write(ADDR_PREDICT, p.predict);
        // Software waits for the commit before it writes the next set
        commit();
        do
          cfg_read(ADDR_COMMIT, data);
        while (data[0] && !traffic_stop);
      end else if (pick < 7) begin
        poll_counters();
      end else begin
        cfg_read(ADDR_WEIGHT + 12'(gen.urange(0, 15)), data);
      end
    end
  endtask

  task automatic random_backpressure();
    while (!traffic_stop) begin
      int pick;
      pick = gen.urange(0, 9);
      if (pick < 3) begin
        ready_mode = READY_RANDOM;
        ready_pct  = gen.urange(10, 100);
      end else if (pick < 5) begin
        ready_mode   = READY_BURST;
        burst_period = gen.urange(4, 60);
        burst_low    = gen.urange(1, burst_period - 1);
      end else if (pick < 6) begin
        ready_mode = READY_ZERO;
      end else begin
        ready_mode = READY_ONE;
      end
      seg_gap_pct = gen.chance(40) ? 0 : gen.urange(5, 80);
      idle_cycles(gen.urange(20, 600));
    end
    ready_mode  = READY_ONE;
    seg_gap_pct = 0;
  endtask

  function automatic int random_frame_size();
    int pick;
    pick = gen.urange(0, 99);
    if (pick < 15)
      return 0;
    if (pick < 35)
      return gen.urange(1, 4);
    if (pick < 75)
      return gen.urange(5, 60);
    return gen.urange(60, 320);
  endfunction

  task automatic test_random();
    logic [63:0] words [$];
    fork
      random_control();
      random_backpressure();
      begin
        for (int f = 0; f < 90; f++) begin
          int n;
          n = random_frame_size();
          if (gen.chance(20)) begin
            words.delete();
            for (int i = 0; i < n; i++)
              words.push_back(gen.segment_in_bin(8'(gen.urange(0, 5) * 17), 40));
          end else begin
            gen.build_event(n, sets[sets.size() - 1], words);
            while (words.size() > n)
              void'(words.pop_back());
          end
          queue_frame(words);
          while (beat_queue.size() > 200)
            idle_cycles(20);
        end
        wait_beats_sent();
        traffic_stop = 1;
      end
    join
    drain(60000, "random");
    begin
      logic [31:0] data;
      cfg_read(ADDR_COMMIT, data);
      if (data[0]) begin
        words.delete();
        queue_frame(words);
        drain(2000, "random, swap for the last commit");
      end
    end
    check_counters("random");
    check_status_quiet("random");
    finish_run(1500);
  endtask

  // ---------------------------------------------------------------------------
  // Directed edge cases
  // ---------------------------------------------------------------------------

  // A long stall fills the pipeline and queue with exactly 16 records, which
  // leave back to back. Issue restarts only as room appears, so a gap follows.
  task automatic check_queue_depth(input param_set_t p);
    logic [63:0] words [$];
    longint      released;
    int          run;
    ready_mode = READY_ZERO;
    gen.build_event(80, p, words);
    queue_frame(words);
    wait_beats_sent();
    idle_cycles(300);
    check(link_valid == 1'b1, "no record waits behind the stall");
    transfer_log.delete();
    log_transfers = 1;
    @(negedge clk);
    released = cycle + 1;
    ready_mode = READY_ONE;
    idle_cycles(60);
    log_transfers = 0;
    run = 0;
    while (run < transfer_log.size() && transfer_log[run] == transfer_log[0] + run)
      run++;
    check(transfer_log.size() > 0 && transfer_log[0] <= released + 1, "no record left when link_ready rose");
    check(run == 16, $sformatf("%0d records left back to back after a long stall, expected 16", run));
    drain(8000, "queue depth");
  endtask

  task automatic test_directed();
    logic [63:0] words [$];
    logic [63:0] more [$];
    param_set_t  p;
    logic [63:0] s1, c1, s3;
    longint      dropped;
    longint      extremes [9] = '{-2048, -2047, -1, 0, 1, 2047, 2046, -256, 255};

    // Empty frames first, then the frame worked by hand
    words.delete();
    queue_frame(words);
    queue_frame(words);
    queue_frame(words);
    s1 = pack_segment(300, 100, 1000, 200, 500);
    c1 = pack_segment(-290, -120, 9300, -190, 541);
    s3 = pack_segment(300, 100, 1000, 200, 510);
    words = {s1, c1, s1, s3};
    queue_frame(words);
    drain(4000, "hand frame");
    check(frames_linked == 1 && frames_closed == 4, "hand frame was not the fourth frame");
    check_counters("empty and hand frames");

    // Full bins and overflow: twelve in one bin, nine in its partner
    p = sets[0];
    words.delete();
    for (int i = 0; i < 12; i++)
      words.push_back(gen.segment_in_bin(8'h3A, 30));
    for (int i = 0; i < 9; i++)
      words.push_back(gen.partner_of(words[i], p, 16));
    queue_frame(words);

    // All segments in one bin, so no seed has a candidate
    words.delete();
    for (int i = 0; i < 8; i++)
      words.push_back(gen.segment_in_bin(8'h5C, 60));
    queue_frame(words);

    // Sixteen candidates for every seed
    words.delete();
    for (int i = 0; i < 8; i++) begin
      logic [63:0] s;
      s = gen.segment_in_bin(8'h21, 10);
      s[35] = 1'b1;
      words.push_back(s);
      words.push_back(gen.segment_in_bin(8'hD9, 10));
      words.push_back(gen.segment_in_bin(8'hDA, 10));
    end
    words.push_back(gen.partner_of(words[0], p, 4));
    queue_frame(words);
    drain(4000, "full bins");
    check_counters("full bins");

    // Phase wrap at both ends of the turn, on both sides of phi[9]
    words.delete();
    for (int i = 0; i < 24; i++) begin
      logic [63:0] s;
      s = gen.segment_in_bin(8'(gen.urange(0, 15) * 16 + (gen.chance(50) ? 15 : 0)), 127);
      s[39:26] = gen.chance(50) ? 14'(16383 - gen.urange(0, 700)) : 14'(gen.urange(0, 700));
      words.push_back(s);
      words.push_back(gen.partner_of(s, p, 30));
      if (gen.chance(50))
        words.push_back(gen.partner_of(s, p, 600));
    end
    gen.shuffle_words(words);
    queue_frame(words);

    // Curvature extremes and their mirror bins
    words.delete();
    foreach (extremes[i]) begin
      longint k;
      logic [63:0] s;
      k = extremes[i];
      s = pack_segment(k, gen.rho_of(k), gen.urange(0, 16383), gen.urange(-500, 500), gen.urange(-3000, 3000));
      words.push_back(s);
      words.push_back(gen.partner_of(s, p, 12));
      words.push_back(pack_segment(-k - 1, gen.rho_of(-k - 1), gen.urange(0, 16383), 0, 0));
    end
    queue_frame(words);
    drain(4000, "wrap and curvature");

    // Saturated residuals and chi-square 255 with the heaviest weights
    p = reset_params();
    p.cut = 32'd254;
    for (int b = 0; b < 16; b++) begin
      p.weight[b] = 32'hFFFF_FFFF;
      p.coef[b]   = {8'd0, 8'h80, 8'h7F, 8'h80};
    end
    write_set(p);
    commit();
    wait_commit_applied(4);
    words.delete();
    for (int i = 0; i < 40; i++) begin
      logic [63:0] s;
      s = gen.random_segment();
      words.push_back(s);
      words.push_back(gen.partner_of(s, p, gen.chance(50) ? 3 : 2000));
      words.push_back(pack_segment(-2048, -2048, gen.urange(0, 16383), -2048, -8192));
      words.push_back(pack_segment(2047, 2047, gen.urange(0, 16383), 2047, 8191));
    end
    queue_frame(words);
    drain(6000, "saturation");

    // Ties: the phase weight is zero, so rows that differ only in phase tie
    p = reset_params();
    p.cut = 32'd200;
    for (int b = 0; b < 16; b++)
      p.weight[b] = 32'h4040_4000;
    write_set(p);
    commit();
    wait_commit_applied(4);
    words.delete();
    for (int i = 0; i < 16; i++) begin
      logic [63:0] s;
      logic [63:0] c;
      logic [63:0] d;
      logic [7:0]  b;
      logic [7:0]  n;
      s = gen.segment_in_bin({4'(i), 4'(gen.urange(0, 15))}, 30);
      c = gen.partner_of(s, p, 6);
      b = bin_of(s);
      n = neighbor_bin(b, s);
      d = c;
      d[39:36] = n[3:0];
      // Same word in the partner row and the neighbor row, at equal and at different slots
      more.delete();
      if (i % 4 == 2)
        more.push_back(gen.segment_in_bin(partner_bin(b), 127));
      more.push_back(c);
      if (i % 4 == 1)
        more.push_back(gen.segment_in_bin(n, 127));
      more.push_back(d);
      if (i % 4 == 3)
        more.push_back(c);
      words.push_back(s);
      foreach (more[j])
        words.push_back(more[j]);
      words.push_back(s);
    end
    queue_frame(words);
    drain(4000, "ties");

    // A frame ending on each read-modify-write slot, marker in the next cycle, linker idle
    p = sets[sets.size() - 1];
    for (int slot = 4; slot < 8; slot++) begin
      gen.rmw_frame(8'h47 + 8'(slot), slot, p, words);
      check_rmw_end(words, slot);
      queue_frame(words);
      drain(3000, "read-modify-write end, idle");
    end

    // The same while a large frame is linked
    for (int slot = 4; slot < 8; slot++) begin
      gen.build_event(300, p, more);
      queue_frame(more);
      gen.rmw_frame(8'hB3 - 8'(slot), slot, p, words);
      check_rmw_end(words, slot);
      queue_frame(words);
    end
    drain(20000, "read-modify-write end, busy");
    check_queue_depth(p);

    // More than 2^16 empty frames, so FRAMES carries into its upper half
    words.delete();
    for (int i = 0; i < 65537; i++)
      queue_frame(words);
    drain(400000, "frame count");
    check_counters("frame count");

    // More than 2^16 drops at one full bin, so OVERFLOWS carries into its upper half
    dropped = tot_overflows;
    words.delete();
    s1 = gen.segment_in_bin(8'h6B, 30);
    for (int i = 0; i < 65545; i++)
      words.push_back(s1);
    queue_frame(words);
    drain(80000, "overflow count");
    check(tot_overflows - dropped == 65537, $sformatf("%0d segments dropped, 65537 intended", tot_overflows - dropped));
    check_counters("directed");
    check_status_quiet("directed");
    finish_run(900);
  endtask

  // ---------------------------------------------------------------------------
  // Control port, shadow and commit
  // ---------------------------------------------------------------------------

  task automatic test_control();
    logic [31:0] data;
    logic [63:0] words [$];
    param_set_t  p;
    cfg_result_t res;
    int          frame_at_commit;
    logic [11:0] unmapped [12] = '{12'h003, 12'h006, 12'h00F, 12'h035, 12'h03F, 12'h040, 12'h0FF, 12'h100,
                                   12'h410, 12'h804, 12'h800, 12'hFFF};

    // Reset values, unmapped and read-only addresses
    cfg_expect(ADDR_ID, ID_VALUE, "ID");
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    cfg_expect(ADDR_COMMIT, 32'h0, "COMMIT after reset");
    cfg_expect(ADDR_CUT, CUT_RESET, "CUT after reset");
    cfg_expect(ADDR_PREDICT, PREDICT_RESET, "PREDICT after reset");
    for (int b = 0; b < 16; b++) begin
      cfg_expect(ADDR_WEIGHT + 12'(b), WEIGHT_RESET, "WEIGHT after reset");
      cfg_expect(ADDR_COEF + 12'(b), COEF_RESET, "COEF after reset");
    end
    check_counters("after reset");
    foreach (unmapped[i]) begin
      cfg_write(unmapped[i], 32'hFFFF_FFFF);
      cfg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    cfg_expect(ADDR_CUT, CUT_RESET, "CUT after writes to unmapped addresses");
    cfg_expect(ADDR_WEIGHT, WEIGHT_RESET, "WEIGHT[0] after writes to unmapped addresses");
    cfg_write(ADDR_ID, 32'h1234_5678);
    cfg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    cfg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    cfg_write(ADDR_FRAMES, 32'h55);
    cfg_write(ADDR_LINKS, 32'h55);
    check_counters("after counter writes");

    // Slow host, cfg_req held past the acknowledge
    for (int linger = 1; linger <= 6; linger++) begin
      host_linger = linger;
      cfg_expect(ADDR_ID, ID_VALUE, "ID read by a slow host");
      cfg_write(ADDR_COMMIT, 32'h0);
    end
    host_linger = 0;

    // Shadow writes read back and stay out of use until committed
    p = gen.random_set(60);
    write_set(p);
    cfg_expect_field(ADDR_CUT, p.cut, "CUT shadow");
    cfg_expect_field(ADDR_PREDICT, p.predict, "PREDICT shadow");
    for (int b = 0; b < 16; b++) begin
      cfg_expect_field(ADDR_WEIGHT + 12'(b), p.weight[b], "WEIGHT shadow");
      cfg_expect_field(ADDR_COEF + 12'(b), p.coef[b], "COEF shadow");
    end
    for (int f = 0; f < 3; f++) begin
      gen.build_event(60, p, words);
      queue_frame(words);
    end
    drain(6000, "uncommitted shadow");
    check(set_floor == 0, "frames used an uncommitted shadow");

    // Writes and commit while a stream of frames loads and links
    p = gen.random_set(80);
    for (int f = 0; f < 24; f++) begin
      gen.build_event(150, p, words);
      queue_frame(words);
    end
    idle_cycles(300);
    write_set(p);
    check(beat_queue.size() > 0, "frames ran out before the commit");
    frame_at_commit = int'(frames_closed);
    commit();
    $display("commit acknowledged while frame %0d loads", frame_at_commit);
    drain(20000, "commit mid-frame");
    check(set_floor == sets.size() - 1, "the committed set was never used");
    check_counters("commit mid-frame");

    // Issue stopped by link_ready held low: writes and commit are still acknowledged at once
    ready_mode = READY_ZERO;
    p = gen.random_set(40);
    for (int f = 0; f < 4; f++) begin
      gen.build_event(200, p, words);
      queue_frame(words);
    end
    idle_cycles(1500);
    check(link_valid == 1'b1, "no record waits while link_ready is held low");
    cfg_worst_latency = 0;
    for (int b = 0; b < 16; b++) begin
      cfg_transfer(1'b1, ADDR_WEIGHT + 12'(b), p.weight[b], res);
      check(res.acked && res.latency == ACK_EDGE, $sformatf("weight write with issue stopped: ack at edge %0d",
                                                            res.latency));
      shadow = write_param(shadow, ADDR_WEIGHT + 12'(b), p.weight[b]);
    end
    cfg_write(ADDR_CUT, p.cut);
    sets.push_back(shadow);
    cfg_transfer(1'b1, ADDR_COMMIT, 32'h1, res);
    check(res.acked && res.latency == ACK_EDGE, $sformatf("commit with issue stopped: ack at edge %0d", res.latency));
    commits_acked = sets.size() - 1;
    frame_at_commit = int'(frames_closed);
    cfg_read(ADDR_COMMIT, data);
    check(data[0] == 1'b1, "COMMIT does not show the commit pending while seeds wait");
    cfg_read(ADDR_STATUS, data);
    check(data[0] == 1'b1 && data[1] == 1'b1, $sformatf("STATUS %08h while a commit waits on a linked frame", data));
    poll_counters();

    // A shadow write while the commit waits joins it
    cfg_write(ADDR_CUT, 32'd20);
    cfg_read(ADDR_COMMIT, data);
    check(data == 32'h1, $sformatf("COMMIT reads %08h after a shadow write with the commit waiting", data));
    sets[sets.size() - 1] = shadow;
    idle_cycles(500);
    ready_mode = READY_RANDOM;
    ready_pct  = 60;
    drain(40000, "commit with issue stopped");
    ready_mode = READY_ONE;
    check(set_floor == sets.size() - 1, "the set committed with issue stopped was never used");
    $display("commit with issue stopped: acknowledged while frame %0d loaded, first used by frame %0d",
             frame_at_commit, last_new_set_frame);
    check_counters("issue stopped");

    // Commit after the last frame: applied at once, used by the next frame
    p = gen.random_set(100);
    write_set(p);
    commit();
    wait_commit_applied(3);
    gen.build_event(150, p, words);
    queue_frame(words);
    drain(6000, "commit after the last frame");
    check(set_floor == sets.size() - 1 && last_new_set_frame == int'(frames_closed) - 1,
          "the frame after a commit at rest did not use the new set");

    // A second commit without changes, and a shadow write that is never committed.
    // COMMIT written with bit 0 at 0 commits nothing.
    commit();
    wait_commit_applied(3);
    cfg_write(ADDR_CUT, 32'h0);
    cfg_write(ADDR_COMMIT, 32'h0);
    cfg_write(ADDR_COMMIT, 32'hFFFF_FFFE);
    cfg_expect(ADDR_COMMIT, 32'h0, "COMMIT after writes with bit 0 at 0");
    cfg_expect(ADDR_STATUS, {29'd0, frames_closed[0], 2'b00}, "STATUS after writes of COMMIT with bit 0 at 0");
    gen.build_event(100, p, words);
    queue_frame(words);
    drain(6000, "uncommitted cut");
    check_counters("control");
    check_status_quiet("control");
    finish_run(1500);
  endtask

  // ---------------------------------------------------------------------------
  // Resets mid-traffic
  // ---------------------------------------------------------------------------

  bit background_on = 0;

  task automatic background_traffic();
    logic [63:0] words [$];
    while (background_on) begin
      if (beat_queue.size() < 60) begin
        gen.build_event(gen.urange(0, 50), sets[0], words);
        queue_frame(words);
      end
      idle_cycles(10);
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    param_set_t  p;
    cfg_result_t res;
    logic [63:0] words [$];

    // A committed set, so that a core reset must bring back the reset table
    p = gen.random_set(120);
    write_set(p);
    commit();
    wait_commit_applied(4);
    ready_mode = READY_RANDOM;
    ready_pct  = 80;
    background_on = 1;
    fork
      background_traffic();
    join_none

    // Core reset alone, with a beat and a request offered in the first cycle after it
    idle_cycles(2000);
    pulse_reset(1, 0);
    cfg_transfer(1'b0, ADDR_CUT, 32'h0, res);
    check(res.acked && res.rdata == CUT_RESET, $sformatf("first read after core reset gives %08h", res.rdata));
    idle_cycles(1500);
    cfg_expect(ADDR_WEIGHT + 12'd3, WEIGHT_RESET, "WEIGHT after core reset");
    cfg_expect(ADDR_COEF + 12'd9, COEF_RESET, "COEF after core reset");
    poll_counters();

    // Control reset alone while a write waits for its acknowledge
    write_set(p);
    commit();
    wait_commit_applied(400);
    idle_cycles(800);
    fork
      cfg_transfer(1'b1, ADDR_WEIGHT + 12'd5, 32'hA5A5_5A5A, res);
      begin
        wait (cfg_req);
        wait_ps(12000);
        pulse_reset(0, 1);
      end
    join
    cfg_read(ADDR_WEIGHT + 12'd5, data);
    check(data == p.weight[5] || data == 32'hA5A5_5A5A, $sformatf("WEIGHT[5] is %08h after a write cut by a control reset", data));
    if (res.acked)
      check(data == 32'hA5A5_5A5A, "an acknowledged write was lost to a control reset");
    shadow = write_param(shadow, ADDR_WEIGHT + 12'd5, data);
    cfg_expect_field(ADDR_CUT, p.cut, "CUT after control reset");
    idle_cycles(1500);
    poll_counters();

    // Control reset with no request, then one in the first cycle after it
    pulse_reset(0, 1);
    cfg_expect(ADDR_ID, ID_VALUE, "ID after control reset");

    // Both together
    idle_cycles(1200);
    pulse_reset(1, 1);
    cfg_expect(ADDR_PREDICT, PREDICT_RESET, "PREDICT after both resets");
    idle_cycles(1500);

    // Core reset with records queued behind a low link_ready and no traffic after it
    background_on = 0;
    gen.build_event(120, sets[0], words);
    queue_frame(words);
    wait_beats_sent();
    ready_mode = READY_ZERO;
    idle_cycles(600);
    check(link_valid == 1'b1, "no record waits before the core reset");
    pulse_reset(1, 0);
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      if (link_valid) begin
        fail("a record left after the core reset with no frame sent");
        break;
      end
    end
    ready_mode = READY_ONE;
    gen.build_event(80, sets[0], words);
    queue_frame(words);
    drain(20000, "resets");
    check_counters("resets");
    check_status_quiet("resets");
    finish_run(300);
  endtask

  // ---------------------------------------------------------------------------
  // Reset start swept across a control transfer
  // ---------------------------------------------------------------------------

  task automatic test_reset_sweep();
    cfg_result_t res;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    int          offsets;
    int          step_ps;
    ready_mode = READY_RANDOM;
    ready_pct  = 85;
    background_on = 1;
    fork
      background_traffic();
    join_none
    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit control;
      core    = (kind != 1);
      control = (kind != 0);
      // Steps shorter than a core period, so the reset meets every core cycle of the transfer
      offsets = core ? 158 : 80;
      step_ps = core ? 701 : 1450;
      for (int step = 0; step < 3 * offsets; step++) begin
        int          i;
        bit          is_write;
        bit          read_id;
        bit          after;
        logic [31:0] made;
        i        = step / 3;
        is_write = (step % 3 == 0);
        read_id  = (step % 3 == 2);
        if (read_id && i % 4 != 0)
          continue;
        previous = shadow.cut;
        value  = 32'(gen.urange(1, 254));
        if (value == previous)
          value = value ^ 32'h1;

        // Every other offset keeps cfg_req at 1 through a control reset. With a core reset alone the host
        // may keep cfg_req at 1 after the acknowledge, so that the reset also meets that phase.
        host_hold   = control && (i % 2 == 1);
        host_linger = control ? 0 : gen.urange(0, 8);
        fork
          cfg_transfer(is_write, read_id ? ADDR_ID : ADDR_CUT, value, res);
          begin
            wait (cfg_req);
            wait_ps(longint'(i * step_ps) + 311);
            pulse_reset(core, control);
          end
        join
        host_hold   = 0;
        host_linger = 0;

        // What the port must hold after the reset. Fields read back whole, unused bits at 0.
        cfg_read(ADDR_CUT, data);
        after = res.acked && res.ack_ps >= core_rise_ps;
        if (kind == 0) begin
          check(res.acked, "request cut by a core reset was never acknowledged");
          if (is_write)
            check(data == (after ? value : CUT_RESET),
                  $sformatf("core reset at offset %0d: CUT %08h after a write of %08h acknowledged %s the reset",
                            i, data, value, after ? "after" : "before"));
          else if (!read_id)
            check(res.rdata == (after ? CUT_RESET : previous),
                  $sformatf("core reset at offset %0d: read of CUT acknowledged %s the reset gave %08h, expected %08h",
                            i, after ? "after" : "before the end of", res.rdata, after ? CUT_RESET : previous));
        end else begin
          // An access acknowledged after the resets rose was made on the state they left. A request held
          // through a control reset must be acknowledged, and one dropped during it may or may not be made.
          after = res.acked && res.ack_ps >= reset_event_ps;
          if (res.held)
            check(res.acked, $sformatf("%s reset at offset %0d: a request held through it was never acknowledged",
                                       core ? "both" : "control", i));
          if (res.acked && !is_write && !read_id)
            check(res.rdata == ((after && core) ? CUT_RESET : previous),
                  $sformatf("%s reset at offset %0d: read of CUT acknowledged %s the reset gave %08h",
                            core ? "both" : "control", i, after ? "after" : "before", res.rdata));
          if (core)
            made = (after && is_write) ? value : CUT_RESET;
          else
            made = (res.acked && is_write) ? value : previous;
          check(data == made || (!res.acked && !core && is_write && data == value),
                $sformatf("%s reset at offset %0d: CUT %08h after a %s %s, expected %08h", core ? "both" : "control",
                          i, data, res.held ? "held" : "dropped", is_write ? "write" : "read", made));
        end
        if (res.acked && read_id)
          check(res.rdata == ID_VALUE, $sformatf("read of ID around a reset gave %08h", res.rdata));
        shadow.cut = data;

        // The port works in the next transfer, and the next step reads the value back
        cfg_write(ADDR_CUT, 32'(gen.urange(1, 254)));
        idle_cycles(gen.urange(1, 20));
      end
    end
    background_on = 0;
    ready_mode = READY_ONE;
    check(cfg_held_resets >= 40, $sformatf("only %0d requests were held through a control reset", cfg_held_resets));
    drain(20000, "reset sweep");
    check_counters("reset sweep");
    finish_run(200);
  endtask

  // ---------------------------------------------------------------------------
  // Review findings
  // ---------------------------------------------------------------------------

  // R1: the last two seeds of a frame share a partner, then an empty and a tiny frame
  task automatic review_claims(input param_set_t p);
    logic [63:0] words [$];
    frame_model  fm;
    int          contested;
    fm     = new;
    contested = 0;
    for (int round = 0; round < 8; round++) begin
      logic [63:0] s;
      logic [63:0] c;
      logic [63:0] ghost;
      logic [7:0]  top;
      int          fill;
      words.delete();
      fill = gen.urange(4, 30);
      for (int i = 0; i < fill; i++)
        words.push_back(gen.segment_in_bin(8'(gen.urange(0, 8'hDF)), 60));
      top = 8'hE0 + 8'(gen.urange(0, 15));
      s = gen.segment_in_bin(top, 20);
      c = gen.partner_of(s, p, 8);
      ghost = s;
      ghost[13:0] = s[13:0] + 14'(gen.urange(-6, 6));
      words.push_back(s);
      words.push_back(ghost);
      words.push_back(c);
      fm.run(words, p, 16'd0);
      // The claim, not the cut, must decide the second seed
      if (fm.records.size() >= 2 && fm.records[fm.records.size() - 1][36:26] == fm.records[fm.records.size() - 2][36:26]
          && fm.records[fm.records.size() - 2][17] && fm.records[fm.records.size() - 1][25:18] < p.cut[7:0])
        contested++;
      queue_frame(words);
      words.delete();
      queue_frame(words);
      if (round % 2 == 1)
        queue_frame(words);
      words.push_back(s);
      if (round % 3 == 0)
        words.push_back(c);
      queue_frame(words);
    end
    check(contested >= 6, $sformatf("R1: the last two seeds share a claimed partner in only %0d of 8 frames", contested));
    drain(8000, "R1");
  endtask

  // R4: the last seed finds its best partner in the neighbor row, and the next frame fills that bin
  task automatic review_neighbor(input param_set_t p);
    logic [63:0] words [$];
    frame_model  fm;
    int          in_neighbor;
    fm          = new;
    in_neighbor = 0;
    for (int round = 0; round < 10; round++) begin
      logic [63:0] s;
      logic [63:0] c;
      logic [7:0]  b;
      logic [7:0]  n;
      words.delete();
      for (int i = 0; i < 20; i++)
        words.push_back(gen.segment_in_bin(8'(gen.urange(0, 8'hEF)), 60));
      b = 8'hF0 + 8'(gen.urange(0, 15));
      s = gen.segment_in_bin(b, 20);
      // Phase at the edge of the seed bin, so the predicted phase crosses into the neighbor
      s[35:26] = round[0] ? 10'(1023 - gen.urange(0, 3)) : 10'(gen.urange(0, 3));
      if (!predict_partner(s, p, -longint'($signed(s[51:40])), -1, 2, round[0] ? 24 : -24, 3, c))
        c = gen.random_segment();
      n = neighbor_bin(b, s);
      words.push_back(s);
      words.push_back(c);
      words.push_back(gen.segment_in_bin(partner_bin(b), 127));
      fm.run(words, p, 16'd0);
      if (fm.records[fm.records.size() - 1][36:29] == n)
        in_neighbor++;
      queue_frame(words);
      words.delete();
      for (int i = 0; i < 8; i++)
        words.push_back(gen.segment_in_bin(n, 127));
      for (int i = 0; i < 10; i++)
        words.push_back(gen.segment_in_bin(8'(gen.urange(0, 255)), 60));
      queue_frame(words);
    end
    check(in_neighbor >= 8, $sformatf("R4: the last seed wins in the neighbor row in only %0d of 10 frames",
                                      in_neighbor));
    drain(10000, "R4");
  endtask

  // R5: curvature at -2048, -1, 0 and +2047 with partners in the mirrored bins
  task automatic review_kappa(input param_set_t p);
    logic [63:0] words [$];
    longint      extremes [4] = '{-2048, -1, 0, 2047};
    for (int round = 0; round < 3; round++) begin
      words.delete();
      foreach (extremes[i]) begin
        longint      k;
        logic [63:0] s;
        k = extremes[i];
        s = pack_segment(k, gen.rho_of(k), gen.urange(0, 16383), gen.urange(-400, 400), gen.urange(-2000, 2000));
        words.push_back(s);
        words.push_back(gen.partner_of(s, p, 10));
        words.push_back(gen.partner_of(s, p, 40));
      end
      gen.shuffle_words(words);
      queue_frame(words);
    end
    drain(4000, "R5");
  endtask

  // R11: consecutive seed bins in different curvature bins, weights changed between frames
  task automatic review_weights();
    logic [63:0] words [$];
    param_set_t  p;
    for (int round = 0; round < 3; round++) begin
      p = gen.random_set(150);
      write_set(p);
      drain(8000, "R11");
      commit();
      wait_commit_applied(20);
      for (int f = 0; f < 2; f++) begin
        words.delete();
        for (int c = 0; c < 15; c++) begin
          logic [63:0] s;
          logic [63:0] t;
          s = gen.segment_in_bin({4'(c), 4'hF}, 20);
          t = gen.segment_in_bin({4'(c + 1), 4'h0}, 20);
          words.push_back(s);
          words.push_back(t);
          words.push_back(gen.partner_of(s, p, 10));
          words.push_back(gen.partner_of(t, p, 10));
        end
        queue_frame(words);
      end
    end
    drain(8000, "R11");
  endtask

  task automatic test_review();
    param_set_t  p;
    logic [63:0] words [$];
    ready_mode  = READY_ONE;
    seg_gap_pct = 0;
    p = sets[0];
    review_claims(p);
    review_neighbor(p);
    review_kappa(p);
    check_counters("R1 R4 R5");

    // R6: read-modify-write slot last, marker next, idle then busy
    for (int slot = 4; slot < 8; slot++) begin
      gen.rmw_frame(8'h80 + 8'(slot * 9), slot, p, words);
      check_rmw_end(words, slot);
      queue_frame(words);
      drain(3000, "R6 idle");
      gen.build_event(200, p, words);
      queue_frame(words);
      gen.rmw_frame(8'h10 + 8'(slot * 7), slot, p, words);
      check_rmw_end(words, slot);
      queue_frame(words);
      drain(6000, "R6 busy");
    end

    // R8: order and completeness under bursts of backpressure
    ready_mode   = READY_BURST;
    burst_period = 9;
    burst_low    = 5;
    for (int f = 0; f < 6; f++) begin
      gen.build_event(gen.urange(20, 150), p, words);
      queue_frame(words);
    end
    wait_beats_sent();
    ready_mode = READY_RANDOM;
    ready_pct  = 15;
    for (int f = 0; f < 4; f++) begin
      gen.build_event(gen.urange(20, 150), p, words);
      queue_frame(words);
    end
    wait_beats_sent();
    ready_mode = READY_ZERO;
    idle_cycles(400);
    ready_mode = READY_ONE;
    drain(20000, "R8");

    review_weights();
    check_counters("review");
    check_status_quiet("review");
    finish_run(700);
  endtask

  // ---------------------------------------------------------------------------
  // R7: one seed in every bin, rate checked per frame and over the run
  // ---------------------------------------------------------------------------

  task automatic test_rate();
    logic [63:0] words [$];
    param_set_t  p;
    real         rate;
    p = sets[0];
    ready_mode  = READY_ONE;
    seg_gap_pct = 0;
    check_span  = 1;
    meas_active = 1;
    for (int f = 0; f < 6; f++) begin
      words.delete();
      for (int c = 0; c < 8; c++)
        for (int ph = 0; ph < 16; ph++) begin
          logic [63:0] s;
          logic [63:0] t;
          s = gen.segment_in_bin({4'(c), 4'(ph)}, 8);
          t = gen.partner_of(s, p, 8);
          if (bin_of(t) != partner_bin(bin_of(s)))
            t = gen.segment_in_bin(partner_bin(bin_of(s)), 8);
          words.push_back(s);
          words.push_back(t);
        end
      gen.shuffle_words(words);
      queue_frame(words);
    end
    drain(20000, "R7");
    meas_active = 0;
    rate = 16.0 * real'(meas_seeds) / real'(meas_last - meas_first + 3 - meas_bins);
    $display("rate with one seed in every bin: %0d seeds in %0d bins over %0d cycles, %0.3f pairs per cycle",
             meas_seeds, meas_bins, meas_last - meas_first, rate);
    check(meas_seeds == 6 * 256 && meas_bins == 6 * 256, "R7 frames do not fill every bin once");
    check(rate >= MIN_RATE, $sformatf("pairs per cycle %0.3f below %0.2f with one seed in every bin", rate, MIN_RATE));
    check_counters("rate");
    finish_run(1536);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    longint watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    gen.rng_state = gen.rng_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(gen.rand64());
    $display("test %s, seed %0d, core period %0d ps", test_name, seed, clk_period_ps);

    model_selftest();
    if (errors != 0) begin
      $display("BENCH FAIL: model self-test");
      $finish;
    end

    case (test_name)
      "workload":    watchdog_ns = 100000;
      "idle":        watchdog_ns = 60000;
      "random":      watchdog_ns = 120000;
      "directed":    watchdog_ns = 520000;
      "control":     watchdog_ns = 120000;
      "resets":      watchdog_ns = 60000;
      "reset_sweep": watchdog_ns = 600000;
      "review":      watchdog_ns = 80000;
      "rate":        watchdog_ns = 40000;
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    fork
      begin
        #(real'(watchdog_ns));
        fail($sformatf("watchdog after %0d ns", watchdog_ns));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    start_run();
    case (test_name)
      "workload":    test_workload();
      "idle":        test_idle();
      "random":      test_random();
      "directed":    test_directed();
      "control":     test_control();
      "resets":      test_resets();
      "reset_sweep": test_reset_sweep();
      "review":      test_review();
      "rate":        test_rate();
      default: ;
    endcase
  end

endmodule
