// ============================================================================
// root_gates_tb.sv    Root clock-gate enables while units are idle
// ============================================================================

`timescale 1ns/1ps

// Enable pins of the seven root gates, filled in by the probes below
package root_gates;

  localparam int COUNT = 7;

  localparam string NAMES [COUNT] = '{"u_lane_gate", "u_reader_gate", "u_counts_gate", "u_claim_gate",
                                      "u_binner_gate", "u_queue_gate", "u_bank_gate"};

  logic enable [COUNT];
  int   probes = 0;

  // Index of the root gate whose cell holds this path, or -1 for a stage gate
  function automatic int index_of(input string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, string'(path[i])};
    for (int gate = 0; gate < COUNT; gate++) begin
      string key;
      key = {".dut.", NAMES[gate], ".u_cell."};
      for (int start = 0; start + key.len() <= plain.len(); start++)
        if (plain.substr(start, start + key.len() - 1) == key)
          return gate;
    end
    return -1;
  endfunction

endpackage

// Bound to the clock-gate cell by module name, so that it also finds the
// gates of a flattened copy of the RTL, where the wrappers are gone
module root_gate_probe (
  input logic enable
);

  int gate = -1;

  initial begin
    gate = root_gates::index_of($sformatf("%m"));
    if (gate >= 0)
      root_gates::probes++;
  end

  always @(enable or gate)
    if (gate >= 0)
      root_gates::enable[gate] = enable;

endmodule

bind ICGx1_ASAP7_75t_L root_gate_probe u_root_gate_probe (.enable(ENA));

module root_gates_tb;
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
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 0.943;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1.0;
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // The control clock starts at a phase that no multiple of the core period hits
  initial begin
    #3.217;
    forever begin
      cfg_clk = 1'b1;
      #5.0;
      cfg_clk = 1'b0;
      #5.0;
    end
  end

  // ==========================================================================
  // Failures
  // ==========================================================================

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL: %s (at %0.3f ns)", text, $realtime);
  endfunction

  // ==========================================================================
  // Root gate monitor
  // ==========================================================================

  // One bit a gate, in the order of root_gates::NAMES. A set bit means that
  // the gate's unit has nothing to do, so its enable must be 0.
  logic [root_gates::COUNT-1:0] closed = '0;
  string                        phase  = "reset";
  int                           open_cycles   [root_gates::COUNT];
  int                           closed_cycles [root_gates::COUNT];

  always @(negedge clk) begin
    for (int gate = 0; gate < root_gates::COUNT; gate++) begin
      if (root_gates::enable[gate] === 1'b1)
        open_cycles[gate]++;
      if (closed[gate]) begin
        closed_cycles[gate]++;
        if (root_gates::enable[gate] !== 1'b0)
          fail($sformatf("%s enable is %b during %s, where its unit has nothing to do", root_gates::NAMES[gate],
                         root_gates::enable[gate], phase));
      end
    end
  end

  // ==========================================================================
  // Segment stream
  // ==========================================================================

  logic [64:0] beats [$];
  int          expected = 0;

  // The ready seen between edges is the one that the next edge acts on
  initial begin
    forever begin
      @(negedge clk);
      seg_valid = (beats.size() > 0);
      seg_data  = seg_valid ? beats[0][63:0] : 64'd0;
      seg_eof   = seg_valid && beats[0][64];
      if (seg_valid && seg_ready)
        void'(beats.pop_front());
    end
  end

  function automatic logic [63:0] random_segment();
    return pack_segment($urandom_range(0, 4095) - 2048, $urandom_range(0, 4095) - 2048, $urandom_range(0, 16383),
                        $urandom_range(0, 4095) - 2048, $urandom_range(0, 16383) - 8192);
  endfunction

  // The records owed are counted when the marker is queued
  task automatic queue_segments(input int count, input bit close);
    static logic [63:0] words [$];
    frame_model         frame;
    for (int i = 0; i < count; i++) begin
      words.push_back(random_segment());
      beats.push_back({1'b0, words[words.size() - 1]});
    end
    if (close) begin
      frame = new;
      frame.load(words);
      expected += int'(frame.stored);
      words.delete();
      beats.push_back({1'b1, 64'd0});
    end
  endtask

  task automatic wait_beats_taken();
    while (beats.size() > 0)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Link stream
  // ==========================================================================

  int received = 0;
  int ready_percent = 100;

  initial begin
    forever begin
      @(negedge clk);
      link_ready = ($urandom_range(1, 100) <= ready_percent);
      if (link_valid && link_ready)
        received++;
    end
  end

  task automatic wait_records();
    while (received < expected)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Control port
  // ==========================================================================

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    @(negedge cfg_clk);
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    do
      @(negedge cfg_clk);
    while (!cfg_ack);
    rdata   = cfg_rdata;
    cfg_req = 1'b0;
    do
      @(negedge cfg_clk);
    while (cfg_ack);
  endtask

  task automatic cfg_reads(input int count);
    logic [31:0] data;
    for (int i = 0; i < count; i++) begin
      cfg_access(1'b0, (i % 3 == 0) ? ADDR_STATUS : ADDR_FRAMES + 12'(i % 5), 32'd0, data);
      if (i % 3 == 0 && data[1])
        fail($sformatf("STATUS %08h shows a frame linking during %s", data, phase));
    end
  endtask

  always @(phase)
    $display("%0.1f ns: %s, %0d of %0d records taken", $realtime, phase, received, expected);

  task automatic settle();
    repeat (40) @(negedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam logic [root_gates::COUNT-1:0] ALL_GATES  = '1;
  localparam logic [root_gates::COUNT-1:0] BANK_GATE  = 7'b100_0000;
  localparam logic [root_gates::COUNT-1:0] STALL_IDLE = 7'b101_1001;

  initial begin
    int          seed;
    logic [31:0] data;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("root gates, seed %0d, core period %0.3f ns", seed, period_ns);

    fork
      begin
        #60us;
        fail("watchdog");
        $display("BENCH FAIL: watchdog in %s", phase);
        $finish;
      end
    join_none

    // Reset
    #60;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    if (root_gates::probes != root_gates::COUNT) begin
      $display("BENCH FAIL: %0d of %0d root clock gates found", root_gates::probes, root_gates::COUNT);
      $finish;
    end

    // No frames, control port live
    phase  = "idle after reset";
    closed = ALL_GATES;
    cfg_reads(20);

    // Shadow write and commit, which only the register bank serves
    phase  = "a shadow write and commit";
    closed = ALL_GATES & ~BANK_GATE;
    cfg_access(1'b1, ADDR_CUT, 32'd120, data);
    cfg_access(1'b1, ADDR_COMMIT, 32'd1, data);
    do
      cfg_access(1'b0, ADDR_COMMIT, 32'd0, data);
    while (data[0]);
    settle();
    phase  = "idle after a commit";
    closed = ALL_GATES;
    cfg_reads(8);

    // Frames with backpressure, then idle again
    phase  = "traffic";
    closed = '0;
    ready_percent = 60;
    for (int frame = 0; frame < 3; frame++)
      queue_segments($urandom_range(60, 200), 1'b1);
    wait_beats_taken();
    wait_records();
    settle();
    phase  = "idle after the last record";
    closed = ALL_GATES;
    cfg_reads(8);

    // Loading paused inside a frame, with the linked frame finished
    phase  = "traffic";
    closed = '0;
    queue_segments(80, 1'b0);
    wait_beats_taken();
    settle();
    phase  = "a pause inside a loading frame";
    closed = ALL_GATES;
    cfg_reads(8);
    phase  = "traffic";
    closed = '0;
    queue_segments(20, 1'b1);
    wait_beats_taken();
    wait_records();
    settle();
    phase  = "idle after the paused frame";
    closed = ALL_GATES;
    repeat (200) @(negedge clk);

    // Issue stopped by link_ready held at 0. Lanes, compare tree, claim
    // table, binner and bank have nothing left once the queue is full.
    phase  = "traffic";
    closed = '0;
    ready_percent = 0;
    queue_segments(150, 1'b1);
    queue_segments(100, 1'b1);
    wait_beats_taken();
    repeat (400) @(negedge clk);
    if (!link_valid || received >= expected)
      fail("no record waits behind the stall");
    phase  = "a stall with issue stopped";
    closed = STALL_IDLE;
    repeat (400) @(negedge clk);
    phase  = "traffic";
    closed = '0;
    ready_percent = 80;
    wait_records();
    settle();
    phase  = "idle after the stall";
    closed = ALL_GATES;
    cfg_reads(4);
    closed = '0;

    // Every gate opened for its work, and was held to 0 somewhere
    for (int gate = 0; gate < root_gates::COUNT; gate++) begin
      $display("%s open %0d cycles, checked closed %0d cycles", root_gates::NAMES[gate], open_cycles[gate],
               closed_cycles[gate]);
      if (open_cycles[gate] == 0)
        fail($sformatf("%s never opened", root_gates::NAMES[gate]));
    end
    if (received != expected)
      fail($sformatf("%0d records, expected %0d", received, expected));
    $display("summary: %0d records, %0d errors", received, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
