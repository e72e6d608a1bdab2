// ============================================================================
// reset_check.sv    Known control outputs after reset from all X
// ============================================================================

`timescale 1ns/1ps

module reset_check;
  import check_frames::*;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        cfg_clk    = 1'b0;
  logic        rst_n      = 1'b1;
  logic        cfg_rst_n  = 1'b1;
  logic        seg_valid  = 1'b0;
  logic        seg_ready;
  logic [63:0] seg_data   = 'x;
  logic        seg_eof    = 1'b0;
  logic        link_valid;
  logic        link_ready = 1'b1;
  logic [47:0] link_data;
  logic        cfg_req    = 1'b0;
  logic        cfg_we     = 1'bx;
  logic [11:0] cfg_addr   = 'x;
  logic [31:0] cfg_wdata  = 'x;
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

  // clk is 943 ps unless +period_ns gives another, at the 1 ps precision
  // with the odd picosecond low. The control clock starts at a phase that
  // no multiple of the core period reaches, at 943 ps and at 833 ps, since
  // the two clocks are asynchronous.
  localparam real CFG_HALF     = 5.0;
  localparam real CFG_START    = 3.217;
  localparam real RESET_START  = 4.1;
  localparam real RESET_LENGTH = 40.0;

  function automatic int clk_period_ps();
    real period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    return $rtoi(period_ns * 1000.0 + 0.5);
  endfunction

  initial begin
    int period;
    period = clk_period_ps();
    forever begin
      #((period - period / 2) / 1000.0) clk = 1'b1;
      #((period / 2) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #(CFG_START);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF);
      cfg_clk = 1'b0;
      #(CFG_HALF);
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("RESET ERROR at %0t: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Known outputs
  // ==========================================================================

  // The core outputs are 0 from the 4th clk edge after rst_n falls, and the
  // control outputs from the 4th cfg_clk edge. From then on every sample
  // must be known.
  int  core_edges = 0;
  int  control_edges = 0;
  bit  reset_seen = 1'b0;
  int  core_samples = 0;
  int  control_samples = 0;
  bit  unknown_at_start = 1'b0;

  // The run is only worth something if the registers start unknown
  initial begin
    #((clk_period_ps() - clk_period_ps() / 2) / 2000.0);
    unknown_at_start = $isunknown({seg_ready, link_valid, link_data});
  end

  always @(posedge clk)
    if (reset_seen)
      core_edges++;

  always @(posedge cfg_clk)
    if (reset_seen)
      control_edges++;

  always @(negedge clk) begin
    if (core_edges >= 4) begin
      core_samples++;
      if ($isunknown(seg_ready))
        fail("seg_ready is unknown");
      if ($isunknown(link_valid))
        fail("link_valid is unknown");
      if ($isunknown(link_data))
        fail($sformatf("link_data is unknown: %012x", link_data));
      if (!rst_n && (seg_ready !== 1'b0 || link_valid !== 1'b0))
        fail("a core port is open during reset");
    end
  end

  always @(negedge cfg_clk) begin
    if (control_edges >= 4) begin
      control_samples++;
      if ($isunknown(cfg_ack))
        fail("cfg_ack is unknown");
      if ($isunknown(cfg_rdata))
        fail($sformatf("cfg_rdata is unknown: %08x", cfg_rdata));
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int records = 0;
  int link_rises = 0;
  bit valid_before = 1'b0;

  always @(negedge clk) begin
    if (reset_seen && rst_n) begin
      if (link_valid === 1'b1) begin
        records++;
        link_rises += int'(!valid_before);
      end
      valid_before = (link_valid === 1'b1);
    end
  end

  // Data is unknown whenever it is not offered
  task automatic send_frame(input frame_t frame);
    int index;
    bit accepted;
    index = 0;
    @(negedge clk);
    while (index <= frame.size()) begin
      seg_valid = 1'b1;
      seg_eof   = (index == frame.size());
      seg_data  = seg_eof ? 'x : frame[index];
      accepted  = (seg_ready === 1'b1);
      @(negedge clk);
      if (accepted)
        index++;
    end
    seg_valid = 1'b0;
    seg_eof   = 1'b0;
    seg_data  = 'x;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    @(negedge cfg_clk);
    cfg_req  = 1'b1;
    cfg_we   = 1'b0;
    cfg_addr = address;
    while (cfg_ack !== 1'b1)
      @(negedge cfg_clk);
    value    = cfg_rdata;
    cfg_req  = 1'b0;
    cfg_we   = 1'bx;
    cfg_addr = 'x;
    while (cfg_ack !== 1'b0)
      @(negedge cfg_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    frame_t      frame;
    seed_t       seeds [$];
    logic [31:0] value;
    bit          core_only;

    frame = build_frame(12, 6, 0);
    void'(add_seeds(0, frame, seeds));

    // Both resets at their minimum length, 16 clk and 4 cfg_clk periods.
    // With +core_reset_only, rst_n alone, and cfg_rst_n stays at 1.
    core_only = $test$plusargs("core_reset_only");
    if (core_only)
      $display("reset: rst_n alone, cfg_rst_n at 1 from time 0");
    $assertoff(0, dut);
    #(RESET_START);
    rst_n      = 1'b0;
    cfg_rst_n  = core_only;
    reset_seen = 1'b1;
    #(RESET_LENGTH);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    $asserton(0, dut);

    fork
      begin
        read_register(12'h000, value);
        if (value !== 32'h4C544C04)
          fail($sformatf("ID reads %08x", value));
        send_frame(frame);
        wait (records >= seeds.size());
        repeat (100) @(posedge clk);
      end
      begin
        #20000;
        fail($sformatf("watchdog: %0d of %0d records", records, seeds.size()));
      end
    join_any
    disable fork;

    if (!unknown_at_start)
      fail("the core outputs were known before any clock edge, so the run did not start from X");
    if (link_rises == 0)
      fail("link_valid never rose");
    if (records != seeds.size())
      fail($sformatf("%0d records, expected %0d", records, seeds.size()));

    $display("reset: %0d clk and %0d cfg_clk samples, %0d records, ID %08x, %0d errors",
             core_samples, control_samples, records, value, errors);
    if (errors != 0)
      $fatal(1, "RESET FAIL: %0d errors", errors);
    $display("RESET PASS");
    $finish;
  end

endmodule
