// ============================================================================
// scan_check.sv    Shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_check;

  localparam int CHAINS = 16;

  // ==========================================================================
  // Device
  // ==========================================================================

  // Both clocks come from one 100 MHz source and both resets are held
  // inactive. Each pass delays one clock against the other by +skew_ps, to
  // stand for the difference of the two clock trees, which the netlist runs
  // without.
  logic        source  = 1'b0;
  logic        clk     = 1'b0;
  logic        cfg_clk = 1'b0;
  realtime     clk_delay = 0ns;
  realtime     cfg_delay = 0ns;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;
  logic        seg_ready;
  logic        link_valid;
  logic [47:0] link_data;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  always #5.0 source = !source;
  always @(source) clk     <= #(clk_delay) source;
  always @(source) cfg_clk <= #(cfg_delay) source;

  chirchiq_ltl dut (
    .seg_valid  (1'b0),
    .seg_ready  (seg_ready),
    .seg_data   (64'd0),
    .seg_eof    (1'b0),
    .link_valid (link_valid),
    .link_ready (1'b0),
    .link_data  (link_data),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (12'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .clk        (clk),
    .rst_n      (1'b1),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (1'b1)
  );

  int expected [CHAINS];
  int longest = 0;
  int shortest = 1 << 30;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("SCAN ERROR: %s", message);
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // At each falling edge the outputs are sampled and the next inputs are
  // driven, so the bit driven at sample n leaves a chain of length L at
  // sample n + L.
  logic [15:0] sent     [$];
  logic [15:0] received [$];

  task automatic shift(input logic [15:0] bits);
    @(negedge clk);
    received.push_back(scan_out);
    sent.push_back(bits);
    scan_in = bits;
  endtask

  // A distinct 16-bit LFSR per chain, each starting its pattern with a 0
  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // ==========================================================================
  // One pass
  // ==========================================================================

  task automatic shift_pass();
    logic [15:0] zeros_out;
    logic [15:0] ones_out;
    logic [15:0] parity;
    logic [15:0] state [CHAINS];
    int          flush;
    int          start;
    int          pattern;
    int          measured [CHAINS];
    int          mismatches;
    int          agreeing;

    sent.delete();
    received.delete();
    flush   = longest + 64;
    pattern = 2 * longest + 64;

    // Flushes of zeros and ones give each chain's inversion parity. The
    // last 32 samples of each must be steady, known and complementary.
    repeat (flush)
      shift(16'h0000);
    zeros_out = received[$];
    for (int n = received.size() - 32; n < received.size(); n++)
      if (received[n] !== zeros_out)
        fail($sformatf("zero flush: outputs %04x, then %04x", zeros_out, received[n]));
    repeat (flush)
      shift(16'hFFFF);
    ones_out = received[$];
    for (int n = received.size() - 32; n < received.size(); n++)
      if (received[n] !== ones_out)
        fail($sformatf("one flush: outputs %04x, then %04x", ones_out, received[n]));
    if ($isunknown(zeros_out) || $isunknown(ones_out) || (zeros_out ^ ones_out) !== 16'hFFFF)
      fail($sformatf("flushes give %04x and %04x, which are not complements", zeros_out, ones_out));
    parity = zeros_out;

    // Pattern
    start = sent.size();
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 16'hACE1 ^ (16'(chain + 1) * 16'h1F35);
    for (int n = 0; n < pattern; n++) begin
      logic [15:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain]  = (n == 0) ? 1'b0 : state[chain][0];
        state[chain] = lfsr_step(state[chain]);
      end
      shift(bits);
    end
    repeat (longest + 8)
      shift(16'hFFFF);

    // Each chain's length is where its first 0 comes out. Every later bit
    // must match the pattern at that distance.
    $display("chain  expected  measured  parity  mismatches");
    agreeing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      measured[chain] = -1;
      for (int n = start; n < received.size(); n++) begin
        if (received[n][chain] === parity[chain]) begin
          measured[chain] = n - start;
          break;
        end
      end
      if (measured[chain] < 0) begin
        mismatches = pattern;
      end else begin
        for (int n = start; n < start + pattern; n++)
          if (received[n + measured[chain]][chain] !== (sent[n][chain] ^ parity[chain]))
            mismatches++;
      end
      $display("chain %2d  %8d  %8d  %6s  %10d  %s", chain, expected[chain], measured[chain],
               $isunknown(parity[chain]) ? "?" : parity[chain] ? "odd" : "even", mismatches,
               (measured[chain] == expected[chain] && mismatches == 0) ? "ok" : "FAIL");
      agreeing += int'(parity[chain] == 1'(expected[chain]));
      if (measured[chain] != expected[chain])
        fail($sformatf("chain %0d: length %0d, the stitch reports %0d", chain, measured[chain], expected[chain]));
      if (mismatches != 0)
        fail($sformatf("chain %0d: %0d of %0d pattern bits differ", chain, mismatches, pattern));
    end
    $display("scan: parity from the flushes, one inversion a flop on %0d of %0d chains", agreeing, CHAINS);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int skew_ps;
    int total;

    if (!$value$plusargs("skew_ps=%d", skew_ps) || skew_ps <= 0)
      $fatal(1, "SCAN FAIL: no positive +skew_ps");
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]))
        $fatal(1, "SCAN FAIL: no +length%0d from the stitch report", chain);
      longest  = (expected[chain] > longest) ? expected[chain] : longest;
      shortest = (expected[chain] < shortest) ? expected[chain] : shortest;
      total += expected[chain];
    end
    if (longest - shortest > 1)
      fail($sformatf("the stitch reports lengths from %0d to %0d", shortest, longest));
    $display("scan: %0d chains, %0d flops, lengths %0d to %0d, %0d pattern bits a chain", CHAINS, total,
             shortest, longest, 2 * longest + 64);

    // A skew change moves the next edges of one clock only, and the flushes
    // of the next pass clear whatever it left in the chains.
    cfg_delay = skew_ps * 1ps;
    $display("scan: cfg_clk %0d ps after clk", skew_ps);
    shift_pass();
    @(negedge clk);
    cfg_delay = 0ns;
    clk_delay = skew_ps * 1ps;
    $display("scan: cfg_clk %0d ps before clk", skew_ps);
    shift_pass();

    if (errors != 0)
      $fatal(1, "SCAN FAIL: %0d errors", errors);
    $display("SCAN PASS");
    $finish;
  end

endmodule
