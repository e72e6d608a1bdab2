// ============================================================================
// latency_check.sv    Latency to the link stage and output register
// ============================================================================

`timescale 1ns/1ps

module latency_check;
  import check_frames::*;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        cfg_clk    = 1'b0;
  logic        rst_n      = 1'b0;
  logic        cfg_rst_n  = 1'b0;
  logic        seg_valid  = 1'b0;
  logic        seg_ready;
  logic [63:0] seg_data   = 64'd0;
  logic        seg_eof    = 1'b0;
  logic        link_valid;
  logic        link_ready = 1'b0;
  logic [47:0] link_data;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  // 943 ps unless +period_ns gives another, with the odd picosecond low at
  // the 1 ps precision (472 ps low and 471 ps high at 943 ps)
  real period_ns = 0.943;
  int  period_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  always #5.0 cfg_clk = !cfg_clk;

  chirchiq_ltl dut (
    .seg_valid  (seg_valid),
    .seg_ready  (seg_ready),
    .seg_data   (seg_data),
    .seg_eof    (seg_eof),
    .link_valid (link_valid),
    .link_ready (link_ready),
    .link_data  (link_data),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (12'd0),
    .cfg_wdata  (32'd0),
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

  int    expect_latency = 18;
  int    expect_stage   = 17;
  bit    stalls         = 1'b0;
  int    errors = 0;
  seed_t seeds [$];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("LATENCY ERROR at %0t: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Segment driver
  // ==========================================================================

  // The ready seen between edges is the one that the next edge acts on
  task automatic send_frame(input frame_t frame);
    int index;
    bit accepted;
    index = 0;
    @(negedge clk);
    while (index <= frame.size()) begin
      seg_valid = 1'b1;
      seg_eof   = (index == frame.size());
      seg_data  = seg_eof ? 64'd0 : frame[index];
      accepted  = (seg_ready === 1'b1);
      @(negedge clk);
      if (accepted)
        index++;
    end
    seg_valid = 1'b0;
    seg_eof   = 1'b0;
  endtask

  // ==========================================================================
  // Link stream
  // ==========================================================================

  // With stalls, link_ready alternates between runs held at 0, long enough
  // to fill the queue and stop issue, random runs and runs held at 1
  int ready_run  = 0;
  int ready_mode = 2;

  function automatic bit next_ready();
    if (!stalls)
      return 1'b1;
    if (ready_run == 0) begin
      ready_mode = (ready_mode + 1 + $urandom_range(0, 1)) % 3;
      ready_run  = (ready_mode == 0) ? $urandom_range(20, 150) : $urandom_range(5, 80);
    end
    ready_run--;
    case (ready_mode)
      0:       return 1'b0;
      1:       return $urandom_range(0, 1) == 1;
      default: return 1'b1;
    endcase
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // Everything is sampled between edges. A read seen after edge n is
  // captured by the SRAM at edge n+1, a record seen after edge n entered the
  // link stage or the output register at edge n, and a transfer offered
  // after edge n takes place at edge n+1.
  int          cycle = 0;
  bit          reading         [3];
  logic        reading_half    [3];
  logic [7:0]  reading_address [3];
  int          row_reads = 0;
  int          matched = 0;
  int          staged = 0;
  int          received = 0;
  int          taken = 0;
  int          capture_edge [$];
  int          stage_edge [$];
  int          take_edge = 0;
  int          latency_min = 1 << 30;
  int          latency_max = -1;
  int          stage_min = 1 << 30;
  int          stage_max = -1;
  int          waited = 0;
  int          queue_max = 0;
  int          queue_full = 0;
  int          stopped = 0;
  bit          full_before = 1'b0;
  bit          valid_before = 1'b0;
  bit          ready_before = 1'b0;
  logic [47:0] data_before = '0;

  // Link stage valid, found by name in the RTL or the netlist
  stage_tap u_stage_tap ();

  always @(posedge clk)
    cycle++;

  // A row read of the linked half enables all four SRAMs of that half at one
  // address. The binner touches one SRAM at a time.
  function automatic bit row_read(output logic half, output logic [7:0] address);
    for (int h = 0; h < 2; h++) begin
      bit all = 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (sram_pins::enable[h][s] !== 1'b1 || sram_pins::write[h][s] !== 1'b0
            || sram_pins::address[h][s] !== sram_pins::address[h][0])
          all = 1'b0;
      end
      if (all) begin
        half    = 1'(h);
        address = sram_pins::address[h][0];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      logic       half;
      logic [7:0] address;

      // Row reads of the last three cycles
      reading[2]         = reading[1];
      reading_half[2]    = reading_half[1];
      reading_address[2] = reading_address[1];
      reading[1]         = reading[0];
      reading_half[1]    = reading_half[0];
      reading_address[1] = reading_address[0];
      reading[0]         = row_read(half, address);
      reading_half[0]    = half;
      reading_address[0] = address;
      row_reads += int'(reading[0]);

      // The partner row is followed two cycles later by the neighbor row
      // of the same half, with no read between
      if (matched < seeds.size() && reading[2] && !reading[1] && reading[0]
          && reading_half[2] == reading_half[0]) begin
        seed_t seed;
        seed = seeds[matched];
        if (reading_address[2] == partner_of(seed.id[10:3])
            && reading_address[0] == neighbor_of(seed.id[10:3], seed.side)) begin
          capture_edge.push_back(cycle - 1);
          matched++;
        end
      end

      // Transfer at the edge just passed
      if (valid_before && ready_before) begin
        taken++;
        take_edge = cycle;
      end else if (valid_before && link_data !== data_before) begin
        fail($sformatf("record %0d changed from %012x to %012x while link_ready was 0", received - 1, data_before,
                       link_data));
      end

      // Records entering the link stage, a fixed time after their partner-row read
      if (u_stage_tap.valid === 1'b1) begin
        int latency;
        if (staged >= matched) begin
          fail($sformatf("link stage record %0d before its partner-row read", staged));
        end else begin
          latency = cycle - capture_edge[staged];
          stage_min = (latency < stage_min) ? latency : stage_min;
          stage_max = (latency > stage_max) ? latency : stage_max;
          if (latency != expect_stage)
            fail($sformatf("seed %0d reached the link stage %0d cycles after its partner-row read", staged, latency));
        end
        stage_edge.push_back(cycle);
        staged++;
      end else if (u_stage_tap.valid !== 1'b0) begin
        fail("link stage valid is unknown");
      end

      // Records entering the output register. A record moves there one edge
      // after the link stage, or at the edge where the one ahead of it leaves.
      if (link_valid === 1'b1 && (!valid_before || ready_before)) begin
        int latency;
        int due;
        if ($isunknown(link_data))
          fail($sformatf("record %0d has unknown bits: %012x", received, link_data));
        if (received >= seeds.size()) begin
          fail($sformatf("record %0d beyond the %0d seeds", received, seeds.size()));
        end else if (received >= matched || received >= staged) begin
          fail($sformatf("record %0d (seed %03x) before its partner-row read or link stage", received,
                         link_data[47:37]));
        end else begin
          if (link_data[47:37] !== seeds[received].id || link_data[15:0] !== seeds[received].frame)
            fail($sformatf("record %0d: seed %03x frame %0d, expected seed %03x frame %0d", received,
                           link_data[47:37], link_data[15:0], seeds[received].id, seeds[received].frame));
          due = stage_edge[received] + 1;
          if (received > 0 && take_edge > due) begin
            due = take_edge;
            waited++;
          end else begin
            latency = cycle - capture_edge[received];
            latency_min = (latency < latency_min) ? latency : latency_min;
            latency_max = (latency > latency_max) ? latency : latency_max;
            if (latency != expect_latency)
              fail($sformatf("record %0d (seed %03x): latency %0d cycles with the queue empty", received,
                             link_data[47:37], latency));
          end
          if (cycle != due)
            fail($sformatf("record %0d (seed %03x) entered the output register at cycle %0d, expected %0d", received,
                           link_data[47:37], cycle, due));
        end
        received++;
      end else if ($isunknown(link_valid)) begin
        fail("link_valid is unknown");
      end

      // Queue and issue credits. Seeds from partner-row read to transfer
      // never exceed the queue, and a full queue stops issue.
      if (matched - taken > 16)
        fail($sformatf("%0d seeds between partner-row read and transfer, more than the queue holds", matched - taken));
      if (staged - taken > queue_max)
        queue_max = staged - taken;
      if (staged - taken == 16) begin
        queue_full++;
        stopped += int'(!full_before);
      end
      full_before = (staged - taken == 16);

      link_ready   = next_ready();
      valid_before = (link_valid === 1'b1);
      ready_before = (link_ready === 1'b1);
      data_before  = link_data;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    frame_t frames [$];
    int     frame_count;
    int     occupied;

    frame_count = 4;
    void'($value$plusargs("expect=%d", expect_latency));
    void'($value$plusargs("stage=%d", expect_stage));
    void'($value$plusargs("frames=%d", frame_count));
    stalls = $test$plusargs("stalls");

    // The design's own assertions hold once the reset has acted
    $assertoff(0, dut);

    occupied = 0;
    for (int number = 0; number < frame_count; number++) begin
      frames.push_back(build_frame(45 - 5 * (number % 4), 30, (number == 1) ? 11 : 0));
      occupied += add_seeds(number, frames[number], seeds);
    end

    #60;
    if (sram_pins::probes != 8)
      $fatal(1, "LATENCY FAIL: %0d bin-store SRAMs found, expected 8", sram_pins::probes);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    $asserton(0, dut);
    repeat (20) @(posedge clk);

    foreach (frames[index])
      send_frame(frames[index]);

    fork
      wait (received >= seeds.size());
      repeat (40 * seeds.size() + 2000) @(posedge clk);
    join_any
    disable fork;
    repeat (40) @(posedge clk);

    if (matched != seeds.size())
      fail($sformatf("%0d partner-row reads identified, expected %0d", matched, seeds.size()));
    if (staged != seeds.size())
      fail($sformatf("%0d records through the link stage, expected %0d", staged, seeds.size()));
    if (received != seeds.size())
      fail($sformatf("%0d records, expected %0d", received, seeds.size()));

    // Each occupied bin is read once as a seed bin, and each seed reads two rows
    if (row_reads != occupied + 2 * seeds.size())
      fail($sformatf("%0d row reads, expected %0d seed bins and %0d seeds", row_reads, occupied, seeds.size()));
    $display("row reads %0d: %0d seed bins, %0d partner and %0d neighbor rows", row_reads, occupied, matched, matched);

    if (stage_max < 0)
      $display("stage latency not measured, %0d seeds, no records", seeds.size());
    else
      $display("stage latency %0d to %0d cycles, %0d seeds", stage_min, stage_max, staged);
    if (latency_max < 0)
      $display("latency not measured, %0d seeds, no records", seeds.size());
    else if (latency_min == latency_max)
      $display("latency %0d cycles, %0d seeds, min %0d max %0d", latency_min, received - waited, latency_min,
               latency_max);
    else
      $display("latency from %0d to %0d cycles, %0d seeds, min %0d max %0d", latency_min, latency_max,
               received - waited, latency_min, latency_max);
    $display("queue: %0d records waited, at most %0d held, full in %0d cycles, issue stopped %0d times", waited,
             queue_max, queue_full, stopped);
    if (stalls && (queue_max != 16 || stopped == 0))
      fail("the stalls never filled the queue and stopped issue");
    if (!stalls && waited != 0)
      fail($sformatf("%0d records waited with link_ready at 1", waited));
    if (errors != 0 || latency_min != expect_latency || latency_max != expect_latency
        || stage_min != expect_stage || stage_max != expect_stage)
      $fatal(1, "LATENCY FAIL: expected %0d cycles to the link stage, %0d to the output register (%0d errors)",
             expect_stage, expect_latency, errors);
    $display("LATENCY PASS");
    $finish;
  end

endmodule
