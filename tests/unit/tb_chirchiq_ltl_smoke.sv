// ============================================================================
// tb_chirchiq_ltl_smoke.sv    Top-level smoke test of order and latency
// ============================================================================

`timescale 1ns/1ps

module tb_chirchiq_ltl_smoke;

  // ==========================================================================
  // Clocks, reset and device
  // ==========================================================================

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        seg_valid = 1'b0;
  logic        seg_ready;
  logic [63:0] seg_data = 64'd0;
  logic        seg_eof = 1'b0;
  logic        link_valid;
  logic        link_ready = 1'b1;
  logic [47:0] link_data;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = 12'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  always #0.4715 clk = !clk;
  always #5.0 cfg_clk = !cfg_clk;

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

  int  expect_latency = 18;
  real minimum_rate   = 3.95;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("SMOKE ERROR at %0t: %s", $time, message);
  endtask

  // ==========================================================================
  // Stimulus model
  // ==========================================================================

  function automatic logic [63:0] make_segment(input int kappa, input int rho, input int phi,
                                               input int tanl, input int z);
    return {12'(kappa), 12'(rho), 14'(phi), 12'(tanl), 14'(z)};
  endfunction

  function automatic logic [7:0] bin_of(input logic [63:0] segment);
    return {!segment[63], segment[62:60], segment[39:36]};
  endfunction

  function automatic logic [7:0] partner_of(input logic [7:0] bin);
    return {~bin[7:4], bin[3:0] + 4'd8};
  endfunction

  function automatic logic [7:0] neighbor_of(input logic [7:0] bin, input logic side);
    return {~bin[7:4], bin[3:0] + (side ? 4'd9 : 4'd7)};
  endfunction

  typedef logic [63:0] frame_t [$];

  frame_t       frames [$];
  logic [10:0]  expected_seed [$];
  logic [15:0]  expected_frame [$];
  logic [63:0]  expected_word [$];
  int           frame_first_seed [$];
  int           stored_total = 0;
  int           dropped_total = 0;
  int           occupied_total = 0;
  int           seeds_phase_one = 0;
  int           bins_phase_one = 0;
  int           count_table [int][256];

  // Pairs that return half a turn later with small residuals, plus noise
  // and one bin filled past its eight slots.
  function automatic frame_t build_frame(input int pairs, input int noise, input int crowd, input bit mixed = 1'b1);
    frame_t frame;
    for (int index = 0; index < pairs; index++) begin
      int kappa = $urandom_range(100, 2000) * (($urandom_range(0, 1) == 1) ? 1 : -1);
      int rho   = $urandom_range(0, 4095) - 2048;
      int phi   = $urandom_range(0, 16383);
      int tanl  = $urandom_range(0, 1000) - 500;
      int z     = $urandom_range(0, 8000) - 4000;
      frame.push_back(make_segment(kappa, rho, phi, tanl, z));
      frame.push_back(make_segment(-kappa + $urandom_range(0, 2), rho, (phi + 8192 + $urandom_range(0, 3)) % 16384,
                                   -tanl + $urandom_range(0, 2), z + $urandom_range(0, 4)));
      // A second seed that competes for the same partner
      if ($urandom_range(0, 2) == 0)
        frame.push_back(make_segment(kappa, rho, phi, tanl, z + $urandom_range(0, 40) - 20));
    end
    for (int index = 0; index < noise; index++)
      frame.push_back({$urandom(), $urandom()});
    for (int index = 0; index < crowd; index++)
      frame.push_back(make_segment(-2048 + index, 17, 5000 + index, 3, 9));
    if (mixed)
      frame.shuffle();
    return frame;
  endfunction

  // Seeds leave in bin order, then slot order
  task automatic expect_frame(input int number, input frame_t frame);
    logic [63:0] stored [256][8];
    int          count [256];
    for (int bin = 0; bin < 256; bin++)
      count[bin] = 0;
    foreach (frame[index]) begin
      int bin = int'(bin_of(frame[index]));
      if (count[bin] < 8) begin
        stored[bin][count[bin]] = frame[index];
        count[bin]++;
        stored_total++;
      end else begin
        dropped_total++;
      end
    end
    frame_first_seed.push_back(expected_seed.size());
    for (int bin = 0; bin < 256; bin++) begin
      count_table[number][bin] = count[bin];
      if (count[bin] != 0)
        occupied_total++;
      for (int slot = 0; slot < count[bin]; slot++) begin
        expected_seed.push_back({8'(bin), 3'(slot)});
        expected_frame.push_back(16'(number));
        expected_word.push_back(stored[bin][slot]);
      end
    end
  endtask

  // ==========================================================================
  // Segment driver
  // ==========================================================================

  // Beats follow back to back. The ready seen between edges is the one
  // that the next edge acts on.
  // The marker beat carries the word of the crowded bin, which must not
  // count as a segment of it.
  logic [63:0] marker_data;

  initial
    marker_data = make_segment(-2048, 17, 5000, 3, 9);

  task automatic send_frame(input frame_t frame);
    int  index;
    bit  accepted;
    index = 0;
    @(negedge clk);
    while (index <= frame.size()) begin
      seg_valid = 1'b1;
      seg_eof   = (index == frame.size());
      seg_data  = seg_eof ? marker_data : frame[index];
      accepted  = seg_ready;
      @(negedge clk);
      if (accepted)
        index++;
    end
    seg_valid = 1'b0;
    seg_eof   = 1'b0;
  endtask

  // ==========================================================================
  // Control port
  // ==========================================================================

  task automatic cfg_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] result);
    @(negedge cfg_clk);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    while (!cfg_ack)
      @(negedge cfg_clk);
    result  = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack)
      @(negedge cfg_clk);
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // Sampled between edges: a read seen in cycle n is captured at edge n+1,
  // a record seen in cycle n entered the output register at edge n.
  int          cycle = 0;
  int          partner_edge [$];
  int          partner_last = 0;
  int          stage_edge [$];
  int          stage_checked = 0;
  int          issued = 0;
  int          received = 0;
  int          first_record_edge = -1;
  int          last_record_edge = -1;
  int          linked_total = 0;
  int          replaced_total = 0;
  int          latency_checked = 0;
  bit          check_latency = 1'b1;
  bit          queue_was_empty = 1'b1;
  int          claim [int];
  int          claim_frame = -1;

  always @(posedge clk)
    cycle++;

  // Partner-row reads at the bank SRAM pins
  always @(negedge clk) begin
    if (rst_n && dut.u_seed_reader.issue) begin
      logic [7:0] address;
      logic       enable;
      logic       write;
      if (dut.u_seed_reader.op_half) begin
        address = dut.u_bin_store.g_half[1].g_sram[0].u_bank.address;
        enable  = dut.u_bin_store.g_half[1].g_sram[0].u_bank.enable;
        write   = dut.u_bin_store.g_half[1].g_sram[0].u_bank.write;
      end else begin
        address = dut.u_bin_store.g_half[0].g_sram[0].u_bank.address;
        enable  = dut.u_bin_store.g_half[0].g_sram[0].u_bank.enable;
        write   = dut.u_bin_store.g_half[0].g_sram[0].u_bank.write;
      end
      if (issued >= expected_seed.size())
        fail($sformatf("partner read %0d beyond the %0d expected seeds", issued, expected_seed.size()));
      else if (!enable || write || (address != partner_of(expected_seed[issued][10:3])))
        fail($sformatf("partner read %0d: address %02x enable %0b write %0b, expected %02x",
                       issued, address, enable, write, partner_of(expected_seed[issued][10:3])));
      // The claim table has no forwarding, which needs seeds four cycles apart
      if ((issued > 0) && (cycle + 1 - partner_last < 4))
        fail($sformatf("partner read %0d only %0d cycles after the last", issued, cycle + 1 - partner_last));
      partner_last = cycle + 1;
      partner_edge.push_back(cycle + 1);
      stage_edge.push_back(cycle + 1);
      issued++;
    end
  end

  // Records at the link stage register, one edge ahead of the output
  // register whatever the backpressure
  always @(negedge clk) begin
    if (rst_n && dut.u_link_output.stage_valid) begin
      int capture;
      if (stage_edge.size() == 0) begin
        fail("link stage record without a partner read");
      end else begin
        capture = stage_edge.pop_front();
        stage_checked++;
        if (cycle - capture != expect_latency - 1)
          fail($sformatf("link stage record %0d: latency %0d, expected %0d", stage_checked - 1,
                         cycle - capture, expect_latency - 1));
      end
    end
  end

  // Records at the port
  always @(negedge clk) begin
    if (rst_n && link_valid && queue_was_empty) begin
      logic [10:0] seed;
      logic [10:0] partner;
      logic [7:0]  chi2;
      logic        linked;
      logic        replaces;
      logic [15:0] frame;
      int          capture;
      int          old_claim;
      seed     = link_data[47:37];
      partner  = link_data[36:26];
      chi2     = link_data[25:18];
      linked   = link_data[17];
      replaces = link_data[16];
      frame    = link_data[15:0];

      if (received >= expected_seed.size()) begin
        fail($sformatf("record %0d beyond the expected %0d", received, expected_seed.size()));
      end else begin
        if (seed != expected_seed[received])
          fail($sformatf("record %0d: seed %03x, expected %03x", received, seed, expected_seed[received]));
        if (frame != expected_frame[received])
          fail($sformatf("record %0d: frame %0d, expected %0d", received, frame, expected_frame[received]));

        capture = partner_edge.pop_front();
        if (check_latency) begin
          latency_checked++;
          if (cycle - capture != expect_latency)
            fail($sformatf("record %0d: latency %0d, expected %0d", received, cycle - capture, expect_latency));
        end

        // Claim bookkeeping, per frame
        if (int'(frame) != claim_frame) begin
          claim.delete();
          claim_frame = int'(frame);
        end
        if (chi2 != 8'd255 || partner != 11'd0) begin
          logic [7:0] seed_bin;
          logic       side;
          seed_bin = seed[10:3];
          side     = expected_word[received][35];
          if ((partner[10:3] != partner_of(seed_bin)) && (partner[10:3] != neighbor_of(seed_bin, side)))
            fail($sformatf("record %0d: partner bin %02x is not a candidate row of bin %02x", received, partner[10:3], seed_bin));
          if (int'(partner[2:0]) >= count_table[int'(frame)][int'(partner[10:3])])
            fail($sformatf("record %0d: partner slot %0d is empty", received, partner[2:0]));
          old_claim = claim.exists(int'(partner)) ? claim[int'(partner)] : 255;
          if (linked != ((chi2 < 8'd255) && (int'(chi2) < old_claim)))
            fail($sformatf("record %0d: linked %0b with chi2 %0d against claim %0d", received, linked, chi2, old_claim));
          if (replaces != (linked && (old_claim != 255)))
            fail($sformatf("record %0d: replaces %0b against claim %0d", received, replaces, old_claim));
          if (linked)
            claim[int'(partner)] = int'(chi2);
        end else if (linked || replaces) begin
          fail($sformatf("record %0d: linked without a winner", received));
        end

        linked_total   += int'(linked);
        replaced_total += int'(replaces);
      end

      if (first_record_edge < 0)
        first_record_edge = cycle;
      last_record_edge = cycle;
      received++;
    end
  end

  // Control outputs are known from the fourth edge of reset on, and the
  // ports are closed while the core is in reset.
  int reset_edges = 0;
  int cfg_edges = 0;

  always @(posedge clk)
    reset_edges = rst_n ? 0 : reset_edges + 1;

  // The design's own assertions hold from the first core reset on, since
  // registers start at random values
  initial begin
    $assertoff(0, dut);
    wait (reset_edges >= 4);
    $asserton(0, dut);
  end

  always @(posedge cfg_clk)
    cfg_edges++;

  always @(negedge clk) begin
    if (cycle >= 4) begin
      if ($isunknown({seg_ready, link_valid, link_data, scan_out}))
        fail("a core output is unknown");
      if ((reset_edges >= 4) && (seg_ready || link_valid))
        fail("a port is open during reset");
    end
  end

  always @(negedge cfg_clk) begin
    if ((cfg_edges >= 4) && $isunknown({cfg_ack, cfg_rdata}))
      fail("a control port output is unknown");
  end

  // A record is new in a cycle when the previous one was taken
  always @(posedge clk)
    queue_was_empty <= !link_valid || link_ready;

  // Watchdog
  initial begin
    #200000;
    $fatal(1, "SMOKE FAIL: watchdog expired after %0d records", received);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    int          phase_one_records;
    real         rate;

    void'($value$plusargs("expect_latency=%d", expect_latency));
    void'($value$plusargs("minimum_rate=%f", minimum_rate));

    // Phase one: link_ready high, three frames back to back
    frames.push_back(build_frame(60, 40, 0));
    frames.push_back(build_frame(50, 30, 11));
    frames.push_back(build_frame(40, 30, 0));

    // Phase two: an empty frame, one bin filled by consecutive beats, and a
    // crowded frame, under backpressure
    frames.push_back(build_frame(0, 0, 0));
    frames.push_back(build_frame(0, 0, 12, 1'b0));
    frames.push_back(build_frame(25, 10, 9));

    foreach (frames[index])
      expect_frame(index, frames[index]);
    seeds_phase_one = frame_first_seed[3];
    for (int number = 0; number < 3; number++)
      for (int bin = 0; bin < 256; bin++)
        bins_phase_one += int'(count_table[number][bin] != 0);

    #60;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (10) @(posedge clk);

    cfg_access(1'b0, 12'h000, 32'd0, value);
    if (value != 32'h4C544C04)
      fail($sformatf("ID reads %08x", value));

    for (int index = 0; index < 3; index++)
      send_frame(frames[index]);

    while (received < seeds_phase_one)
      @(posedge clk);
    phase_one_records = received;
    rate = 16.0 * seeds_phase_one / real'(last_record_edge - first_record_edge + 3 - bins_phase_one);
    $display("FIGURE pairs_per_cycle %0.3f", rate);
    if (rate < minimum_rate)
      fail($sformatf("pairs per cycle %0.3f below %0.2f", rate, minimum_rate));

    check_latency = 1'b0;
    fork
      begin
        while (received < expected_seed.size()) begin
          @(negedge clk);
          link_ready = ($urandom_range(0, 2) != 0);
        end
        link_ready = 1'b1;
      end
      begin
        for (int index = 3; index < 6; index++)
          send_frame(frames[index]);
      end
    join

    repeat (50) @(posedge clk);

    cfg_access(1'b0, 12'h030, 32'd0, value);
    if (value != 32'd6)
      fail($sformatf("FRAMES reads %0d", value));
    cfg_access(1'b0, 12'h031, 32'd0, value);
    if (value != 32'(stored_total))
      fail($sformatf("SEGMENTS reads %0d, expected %0d", value, stored_total));
    cfg_access(1'b0, 12'h032, 32'd0, value);
    if (value != 32'(dropped_total))
      fail($sformatf("OVERFLOWS reads %0d, expected %0d", value, dropped_total));
    cfg_access(1'b0, 12'h033, 32'd0, value);
    if (value != 32'(linked_total))
      fail($sformatf("LINKS reads %0d, expected %0d", value, linked_total));

    // A read held across a core reset completes once, with intact data
    begin
      int acks;
      acks = 0;
      fork
        cfg_access(1'b0, 12'h000, 32'd0, value);
        begin
          #15;
          rst_n = 1'b0;
          #60;
          rst_n = 1'b1;
        end
        begin
          logic previous;
          previous = 1'b0;
          repeat (60) begin
            @(posedge cfg_clk);
            if (cfg_ack && !previous)
              acks++;
            previous = cfg_ack;
          end
        end
      join
      if (value != 32'h4C544C04)
        fail($sformatf("ID across a core reset reads %08x", value));
      if (acks != 1)
        fail($sformatf("cfg_ack rose %0d times for one request", acks));
      cfg_access(1'b0, 12'h030, 32'd0, value);
      if (value != 32'd0)
        fail($sformatf("FRAMES after a core reset reads %0d", value));
    end

    if (received != expected_seed.size())
      fail($sformatf("%0d records, expected %0d", received, expected_seed.size()));
    if (latency_checked != phase_one_records)
      fail("latency was not checked on every phase-one record");
    if (stage_checked != received)
      fail($sformatf("link stage latency checked on %0d of %0d records", stage_checked, received));
    if (linked_total == 0)
      fail("no record was linked");

    $display("records %0d, linked %0d, replaced %0d, dropped %0d, latency checked %0d, at the link stage %0d",
             received, linked_total, replaced_total, dropped_total, latency_checked, stage_checked);
    if (errors != 0)
      $fatal(1, "SMOKE FAIL (%0d errors)", errors);
    $display("SMOKE PASS");
    $finish;
  end

endmodule
