// ============================================================================
// trailer_check.sv    Seed and trailer latency with FORMAT on and off
// ============================================================================

`timescale 1ns/1ps

module trailer_check;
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
  logic        cfg_req    = 1'b0;
  logic        cfg_we     = 1'b0;
  logic [11:0] cfg_addr   = 12'd0;
  logic [31:0] cfg_wdata  = 32'd0;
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

  localparam logic [11:0] ADDRESS_COMMIT = 12'h002;
  localparam logic [11:0] ADDRESS_FORMAT = 12'h006;
  localparam int          QUEUE_DEPTH    = 16;

  // Figures of the specification, edges after the partner-row capture of a
  // seed, the last one of a frame, or an empty frame's swap
  localparam int SEED_STAGE     = 17;
  localparam int SEED_OUTPUT    = 18;
  localparam int TRAILER_STAGE  = 19;
  localparam int TRAILER_OUTPUT = 20;
  localparam int TOKEN_EDGES    = 17;

  bit stalls = 1'b0;
  bit links  = 1'b0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("TRAILER ERROR at %0t: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Plan
  // ==========================================================================

  typedef struct {
    int  number;
    int  first;
    int  seeds;
    bit  trailer;
    bit  after_idle;
    bit  links_only;
  } plan_t;

  typedef struct {
    bit          trailer;
    int          seed;
    int          frame;
    logic [47:0] data;
  } record_t;

  seed_t   seeds   [$];
  plan_t   plans   [$];
  record_t records [$];
  frame_t  words   [$];
  int      occupied = 0;

  // Links only: each seed's record as first seen at the port, the seeds
  // whose records are dropped, and those seeds by frame and seed number
  logic [47:0] seed_data    [int];
  bit          dropped      [$];
  int          dropped_seed [int];

  function automatic logic [47:0] trailer_word(input int count, input int number, input bit marked = 1'b0);
    return {12'(count), 9'd0, marked, 8'd255, 1'b0, 1'b1, 16'(number)};
  endfunction

  // Seeds leave in bin order after the frame's swap, the trailer after them
  function automatic void plan_frame(input frame_t frame, input bit trailer);
    plan_t   plan;
    record_t entry;
    plan.number     = plans.size();
    plan.first      = seeds.size();
    occupied       += add_seeds(plan.number, frame, seeds);
    plan.seeds      = seeds.size() - plan.first;
    plan.trailer    = trailer;
    plan.after_idle = 1'b0;
    plan.links_only = 1'b0;
    for (int index = plan.first; index < seeds.size(); index++) begin
      entry.trailer = 1'b0;
      entry.seed    = index;
      entry.frame   = plan.number;
      entry.data    = 'x;
      records.push_back(entry);
      dropped.push_back(1'b0);
    end
    if (trailer) begin
      entry.trailer = 1'b1;
      entry.seed    = -1;
      entry.frame   = plan.number;
      entry.data    = trailer_word(plan.seeds, plan.number);
      records.push_back(entry);
    end
    plans.push_back(plan);
    words.push_back(frame);
  endfunction

  // The words of an earlier frame sent again. Every record must equal the
  // one first seen but for the frame number. In a links-only frame the
  // records that were first seen with linked at 0 are dropped.
  function automatic void plan_again(input int reference, input bit trailer, input bit links_only);
    plan_t   plan;
    record_t entry;
    plan.number     = plans.size();
    plan.first      = seeds.size();
    occupied       += add_seeds(plan.number, words[reference], seeds);
    plan.seeds      = seeds.size() - plan.first;
    plan.trailer    = trailer;
    plan.after_idle = 1'b0;
    plan.links_only = links_only;
    if (plan.seeds != plans[reference].seeds)
      $fatal(1, "TRAILER FAIL: frame %0d gives %0d seeds, frame %0d gave %0d", plan.number, plan.seeds, reference,
             plans[reference].seeds);
    for (int index = plan.first; index < seeds.size(); index++) begin
      int first_seen;
      first_seen = plans[reference].first + index - plan.first;
      if (!seed_data.exists(first_seen))
        $fatal(1, "TRAILER FAIL: no record of seed %0d of frame %0d seen before frame %0d", first_seen - plans[reference].first,
               reference, plan.number);
      if (links_only && seed_data[first_seen][17] == 1'b0) begin
        dropped.push_back(1'b1);
        dropped_seed[plan.number * 2048 + int'(seeds[index].id)] = index;
      end else begin
        entry.trailer = 1'b0;
        entry.seed    = index;
        entry.frame   = plan.number;
        entry.data    = {seed_data[first_seen][47:16], 16'(plan.number)};
        records.push_back(entry);
        dropped.push_back(1'b0);
      end
    end
    if (trailer) begin
      entry.trailer = 1'b1;
      entry.seed    = -1;
      entry.frame   = plan.number;
      entry.data    = trailer_word(plan.seeds, plan.number, links_only);
      records.push_back(entry);
    end
    plans.push_back(plan);
    words.push_back(words[reference]);
  endfunction

  // ==========================================================================
  // Segment driver
  // ==========================================================================

  // The ready seen between edges is the one that the next edge acts on
  // A block that stops taking beats fails the run rather than hanging it
  task automatic send_frame(input frame_t frame);
    int index;
    int refused;
    bit accepted;
    index   = 0;
    refused = 0;
    @(negedge clk);
    while (index <= frame.size()) begin
      seg_valid = 1'b1;
      seg_eof   = (index == frame.size());
      seg_data  = seg_eof ? 64'd0 : frame[index];
      accepted  = (seg_ready === 1'b1);
      @(negedge clk);
      if (accepted) begin
        index++;
        refused = 0;
      end else if (++refused > 20000) begin
        $fatal(1, "TRAILER FAIL: seg_ready stayed 0 for 20000 cycles in frame %0d", plans.size() > sent ? sent : -1);
      end
    end
    seg_valid = 1'b0;
    seg_eof   = 1'b0;
  endtask

  // ==========================================================================
  // Control port
  // ==========================================================================

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 50) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1)
      $fatal(1, "TRAILER FAIL: no cfg_ack for address %03h", address);
    read_data = cfg_rdata;
    cfg_req   = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 50) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b0)
      $fatal(1, "TRAILER FAIL: cfg_ack stays 1 after address %03h", address);
  endtask

  // With no frame linked and no seed in flight the copy is made at once
  task automatic set_format(input logic [1:0] enable);
    logic [31:0] value;
    int          polls;
    cfg_access(1'b1, ADDRESS_FORMAT, {30'd0, enable}, value);
    cfg_access(1'b1, ADDRESS_COMMIT, 32'd1, value);
    polls = 0;
    do begin
      cfg_access(1'b0, ADDRESS_COMMIT, 32'd0, value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 20);
    if (value[0] !== 1'b0)
      fail($sformatf("the commit of FORMAT %0d stays pending on an idle block", enable));
    cfg_access(1'b0, ADDRESS_FORMAT, 32'd0, value);
    if (value !== {30'd0, enable})
      fail($sformatf("FORMAT reads %08h after writing %0d", value, enable));
    $display("trailer: FORMAT %0d committed", enable);
  endtask

  // A commit made while a frame is linked counts for the next frame to
  // swap in, so the caller sends that frame only after this returns
  task automatic commit_format(input logic [1:0] enable);
    logic [31:0] value;
    cfg_access(1'b1, ADDRESS_FORMAT, {30'd0, enable}, value);
    cfg_access(1'b1, ADDRESS_COMMIT, 32'd1, value);
    repeat (20) @(posedge clk);
    $display("trailer: FORMAT %0d committed for frame %0d", enable, sent);
  endtask

  // ==========================================================================
  // Link stream
  // ==========================================================================

  // With stalls, link_ready alternates between runs held at 0, long enough
  // to fill the queue and stop issue, random runs and runs held at 1
  int ready_run  = 0;
  int ready_mode = 2;
  bit ready_hold = 1'b0;

  function automatic bit next_ready();
    if (ready_hold)
      return 1'b0;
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
  // captured by the SRAM at edge n+1, a record or a new loading parity seen
  // after edge n came at edge n, and a swap, a token issue or a transfer
  // offered after edge n takes place at edge n+1.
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
  int          swap_edge [$];
  int          swap_probe_edge [$];
  int          token_probe_edge [$];
  int          issue_edge [$];
  int          stage_edge [$];
  int          transfer_edge [$];
  bit          held [$];
  int          take_edge = 0;
  int          previous_trailer_stage = -1000;
  int          waited = 0;
  int          queue_max = 0;
  int          queue_full = 0;
  int          stopped = 0;
  int          held_by_credit = 0;
  int          held_by_token = 0;
  int          freed_late = 0;
  bit          full_before = 1'b0;
  bit          valid_before = 1'b0;
  bit          ready_before = 1'b0;
  logic [47:0] data_before = '0;
  logic        parity_before = 1'b0;
  bit          gates_closed = 1'b0;
  int          closed_run = 0;
  int          release_edge [$];
  int          read_at_transfer = 0;
  int          reads_max = 0;
  int          kept = 0;
  int          marked = 0;
  int          after_drop = 0;

  // Latency ranges by kind: seeds with the trailer off and on, trailers of
  // frames with seeds and of empty frames, each after an idle gap too, and
  // the kept seeds and trailers of links-only frames
  typedef enum int {
    SEEDS_OFF, SEEDS_ON, FULL_FRAMES, EMPTY_FRAMES, FULL_AFTER_IDLE, EMPTY_AFTER_IDLE,
    SEEDS_KEPT, LINKS_FULL, LINKS_EMPTY
  } kind_t;

  localparam int KINDS = 9;

  int stage_min  [KINDS] = '{default: 1 << 30};
  int stage_max  [KINDS] = '{default: -1};
  int output_min [KINDS] = '{default: 1 << 30};
  int output_max [KINDS] = '{default: -1};
  int measured   [KINDS] = '{default: 0};

  trailer_tap u_tap ();

  always @(posedge clk)
    cycle++;

  function automatic void note(ref int low [KINDS], ref int high [KINDS], input kind_t kind, input int value);
    low[kind]  = (value < low[kind]) ? value : low[kind];
    high[kind] = (value > high[kind]) ? value : high[kind];
  endfunction

  function automatic int count_up_to(ref int edges [$], input int edge_number);
    int count = 0;
    foreach (edges[index])
      count += int'(edges[index] <= edge_number);
    return count;
  endfunction

  // Places held after an edge. Every seed and token holds a place from its
  // issue edge until its transfer, which frees it at that edge or, with
  // late set, one edge later. A dropped seed's credit returns like a
  // transfer, at the edge after its record would have entered the link
  // stage.
  function automatic int occupancy_after(input int edge_number, input bit late);
    return count_up_to(capture_edge, edge_number) + count_up_to(issue_edge, edge_number)
         - count_up_to(transfer_edge, edge_number - int'(late)) - count_up_to(release_edge, edge_number - int'(late));
  endfunction

  // Reference edge of a trailer, or -1 while it is not yet seen
  function automatic int reference_edge(input plan_t plan);
    if (plan.seeds > 0)
      return (matched >= plan.first + plan.seeds) ? capture_edge[plan.first + plan.seeds - 1] : -1;
    return (swap_edge.size() > plan.number) ? swap_edge[plan.number] : -1;
  endfunction

  function automatic kind_t seed_kind(input record_t entry);
    if (plans[entry.frame].links_only)
      return SEEDS_KEPT;
    return plans[entry.frame].trailer ? SEEDS_ON : SEEDS_OFF;
  endfunction

  function automatic kind_t kind_of(input plan_t plan);
    if (plan.links_only)
      return (plan.seeds > 0) ? LINKS_FULL : LINKS_EMPTY;
    if (plan.seeds > 0)
      return plan.after_idle ? FULL_AFTER_IDLE : FULL_FRAMES;
    return plan.after_idle ? EMPTY_AFTER_IDLE : EMPTY_FRAMES;
  endfunction

  function automatic string name_of(input record_t entry);
    if (entry.trailer)
      return $sformatf("trailer of frame %0d", entry.frame);
    return $sformatf("seed %03x of frame %0d", seeds[entry.seed].id, entry.frame);
  endfunction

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

  // The token issues two edges after its reference, and not before the
  // token ahead has reached the link stage, 17 edges after its issue. With
  // the queue full it issues once a place is free, at the edge after the
  // transfer that frees it or one edge later.
  task automatic stage_trailer(input record_t entry);
    plan_t plan;
    int    reference;
    int    start;
    int    early;
    int    late;
    int    issue;
    kind_t kind;
    plan      = plans[entry.frame];
    kind      = kind_of(plan);
    reference = reference_edge(plan);
    if (reference < 0) begin
      held.push_back(1'b0);
      fail($sformatf("%s reached the link stage before its %s", name_of(entry),
                     plan.seeds > 0 ? "last partner-row read" : "swap"));
      return;
    end
    start = (reference + 2 > previous_trailer_stage) ? reference + 2 : previous_trailer_stage;
    early = start;
    while (early < cycle && occupancy_after(early - 1, 1'b0) >= QUEUE_DEPTH)
      early++;
    late = start;
    while (late < cycle && occupancy_after(late - 1, 1'b1) >= QUEUE_DEPTH)
      late++;
    issue = cycle - TOKEN_EDGES;
    if (issue < early || issue > late)
      fail($sformatf("%s reached the link stage %0d edges after its %s, expected %0d%s", name_of(entry),
                     cycle - reference, plan.seeds > 0 ? "last partner-row read" : "swap",
                     early + TOKEN_EDGES - reference, (late > early) ? $sformatf(" or %0d", late + TOKEN_EDGES - reference) : ""));
    held.push_back(late != reference + 2);
    if (start > reference + 2)
      held_by_token++;
    if (late > start)
      held_by_credit++;
    if (issue == late && late > early)
      freed_late++;
    if (late == reference + 2) begin
      note(stage_min, stage_max, kind, cycle - reference);
      if (cycle - reference != TRAILER_STAGE)
        fail($sformatf("%s reached the link stage %0d edges after its reference, expected %0d", name_of(entry),
                       cycle - reference, TRAILER_STAGE));
    end
    if (u_tap.token_issue !== 1'bz) begin
      if (token_probe_edge.size() <= issue_edge.size())
        fail($sformatf("%s reached the link stage without a token_issue", name_of(entry)));
      else if (token_probe_edge[issue_edge.size()] != issue)
        fail($sformatf("%s: token_issue at edge %0d, link stage at edge %0d", name_of(entry),
                       token_probe_edge[issue_edge.size()], cycle));
    end
    issue_edge.push_back(issue);
    previous_trailer_stage = cycle;
  endtask

  // A seed record where another was expected: a dropped record that
  // reached the port, or a kept one that never did
  function automatic void links_mismatch(input record_t entry);
    int key;
    key = int'(link_data[15:0]) * 2048 + int'(link_data[47:37]);
    if (link_data[17:16] !== 2'b01 && dropped_seed.exists(key))
      fail($sformatf("dropped seed %03x of frame %0d reached the port", link_data[47:37], link_data[15:0]));
    else
      fail($sformatf("%s, a kept record, never reached the port", name_of(entry)));
  endfunction

  // Marked trailers, and those timed after a dropped last seed
  function automatic void links_trailer(input record_t entry);
    plan_t plan;
    plan = plans[entry.frame];
    if (!plan.links_only)
      return;
    marked++;
    after_drop += int'(plan.seeds > 0 && dropped[plan.first + plan.seeds - 1] && !held[received]);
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
          if (dropped[matched])
            release_edge.push_back(cycle - 1 + SEED_STAGE + 1);
          matched++;
        end
      end

      // Swaps, from the loading parity, and from the swap probe where the
      // design has one
      if (u_tap.loading_parity === !parity_before)
        swap_edge.push_back(cycle);
      else if (u_tap.loading_parity !== parity_before)
        fail("loading parity is unknown");
      parity_before = u_tap.loading_parity;
      if (u_tap.swap === 1'b1)
        swap_probe_edge.push_back(cycle + 1);
      if (u_tap.token_issue === 1'b1)
        token_probe_edge.push_back(cycle + 1);

      // Root clock gates
      if (u_tap.gates === 7'd0) begin
        closed_run++;
      end else begin
        closed_run = 0;
        if ($isunknown(u_tap.gates))
          fail("a root gate enable is unknown");
      end

      // Transfer at the edge just passed
      if (valid_before && ready_before) begin
        taken++;
        take_edge = cycle;
        transfer_edge.push_back(cycle);
        read_at_transfer = matched;
      end else if (valid_before && link_data !== data_before) begin
        fail($sformatf("record %0d changed from %012x to %012x while link_ready was 0", received - 1, data_before,
                       link_data));
      end

      // Records entering the link stage
      if (u_tap.stage_valid === 1'b1) begin
        if (staged >= records.size()) begin
          fail($sformatf("link stage record %0d beyond the %0d records", staged, records.size()));
        end else begin
          record_t entry;
          entry = records[staged];
          if (entry.trailer) begin
            stage_trailer(entry);
            if (u_tap.stage_data !== {48{1'bz}} && u_tap.stage_data !== entry.data)
              fail($sformatf("%s: link stage holds %012x, expected %012x", name_of(entry), u_tap.stage_data,
                             entry.data));
          end else if (entry.seed >= matched) begin
            fail($sformatf("link stage record %0d (%s) before its partner-row read", staged, name_of(entry)));
            held.push_back(1'b0);
          end else begin
            int latency;
            latency = cycle - capture_edge[entry.seed];
            note(stage_min, stage_max, seed_kind(entry), latency);
            if (latency != SEED_STAGE)
              fail($sformatf("%s reached the link stage %0d cycles after its partner-row read", name_of(entry),
                             latency));
            held.push_back(1'b0);
          end
        end
        stage_edge.push_back(cycle);
        staged++;
      end else if (u_tap.stage_valid !== 1'b0) begin
        fail("link stage valid is unknown");
      end

      // Records entering the output register. A record moves there one edge
      // after the link stage, or at the edge where the one ahead of it leaves.
      if (link_valid === 1'b1 && (!valid_before || ready_before)) begin
        if ($isunknown(link_data))
          fail($sformatf("record %0d has unknown bits: %012x", received, link_data));
        if (received >= records.size()) begin
          fail($sformatf("record %0d beyond the %0d records: %012x", received, records.size(), link_data));
        end else if (received >= staged) begin
          fail($sformatf("record %0d (%012x) before its link stage", received, link_data));
        end else begin
          record_t entry;
          int      due;
          int      latency;
          entry = records[received];
          if (entry.trailer) begin
            if (link_data !== entry.data)
              fail($sformatf("record %0d: %012x, expected the %s, %012x", received, link_data, name_of(entry),
                             entry.data));
            if (links)
              links_trailer(entry);
          end else if (link_data[47:37] !== seeds[entry.seed].id || link_data[15:0] !== seeds[entry.seed].frame
                       || link_data[17:16] === 2'b01) begin
            fail($sformatf("record %0d: %012x, expected %s", received, link_data, name_of(entry)));
            if (links)
              links_mismatch(entry);
          end else if (!$isunknown(entry.data) && link_data !== entry.data) begin
            fail($sformatf("record %0d: %012x, expected %012x for %s, as first seen", received, link_data,
                           entry.data, name_of(entry)));
          end else begin
            seed_data[entry.seed] = link_data;
            kept += int'(plans[entry.frame].links_only);
          end
          due = stage_edge[received] + 1;
          if (received > 0 && take_edge > due) begin
            due = take_edge;
            waited++;
          end else if (entry.trailer && !held[received]) begin
            latency = cycle - reference_edge(plans[entry.frame]);
            note(output_min, output_max, kind_of(plans[entry.frame]), latency);
            measured[kind_of(plans[entry.frame])]++;
            if (latency != TRAILER_OUTPUT)
              fail($sformatf("%s entered the output register %0d cycles after its reference, expected %0d",
                             name_of(entry), latency, TRAILER_OUTPUT));
          end else if (!entry.trailer) begin
            latency = cycle - capture_edge[entry.seed];
            note(output_min, output_max, seed_kind(entry), latency);
            measured[seed_kind(entry)]++;
            if (latency != SEED_OUTPUT)
              fail($sformatf("%s: latency %0d cycles with the queue empty", name_of(entry), latency));
          end
          if (cycle != due)
            fail($sformatf("record %0d (%s) entered the output register at cycle %0d, expected %0d", received,
                           name_of(entry), cycle, due));
        end
        received++;
      end else if ($isunknown(link_valid)) begin
        fail("link_valid is unknown");
      end

      // Queue and issue credits. Seeds and tokens from issue to transfer
      // never exceed the queue, and a full queue stops issue.
      if (matched + issue_edge.size() - taken - count_up_to(release_edge, cycle) > QUEUE_DEPTH)
        fail($sformatf("%0d records between issue and transfer, more than the queue holds",
                       matched + issue_edge.size() - taken - count_up_to(release_edge, cycle)));
      if (matched - read_at_transfer > reads_max)
        reads_max = matched - read_at_transfer;
      if (staged - taken > queue_max)
        queue_max = staged - taken;
      if (staged - taken == QUEUE_DEPTH) begin
        queue_full++;
        stopped += int'(!full_before);
      end
      full_before = (staged - taken == QUEUE_DEPTH);

      link_ready   = next_ready();
      valid_before = (link_valid === 1'b1);
      ready_before = (link_ready === 1'b1);
      data_before  = link_data;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int sent = 0;

  // A frame follows an idle gap when every root gate has been closed for a
  // while as its first beat is offered
  task automatic send_planned(input int count);
    repeat (count) begin
      plans[sent].after_idle = (closed_run >= 40);
      send_frame(words[sent]);
      sent++;
    end
  endtask

  // Every record of the frames sent so far leaves the port
  task automatic drain(input string phase, input int pause = 30);
    int expected;
    expected = 0;
    foreach (records[index])
      expected += int'(records[index].frame < sent);
    fork
      wait (received >= expected);
      repeat (60 * expected + 3000) @(posedge clk);
    join_any
    disable fork;
    if (received < expected)
      $fatal(1, "TRAILER FAIL: %s: %0d records of %0d after the time limit", phase, received, expected);
    repeat (pause) @(posedge clk);
  endtask

  // An idle gap lasts until every root gate has been closed for a while
  task automatic idle_gap();
    fork
      wait (closed_run >= 40);
      repeat (5000) @(posedge clk);
    join_any
    disable fork;
    if (closed_run < 40)
      $fatal(1, "TRAILER FAIL: the root gates did not all close in 5000 cycles (%07b)", u_tap.gates);
    @(negedge clk);
  endtask

  // The design's own assertions hold once the reset has acted
  task automatic start();
    $assertoff(0, dut);

    #60;
    if (sram_pins::probes != 8)
      $fatal(1, "TRAILER FAIL: %0d bin-store SRAMs found, expected 8", sram_pins::probes);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    $asserton(0, dut);
    repeat (20) @(posedge clk);
  endtask

  // ==========================================================================
  // Trailer enable alone
  // ==========================================================================

  task automatic trailer_sequence();
    frame_t empty;
    int     first_pause;
    int     first_idle;
    int     first_full;

    // Trailer off, with short and empty frames among long ones
    plan_frame(build_frame(30, 20, 0), 1'b0);
    plan_frame(empty, 1'b0);
    plan_frame(build_frame(0, 1, 0), 1'b0);
    plan_frame(empty, 1'b0);
    plan_frame(empty, 1'b0);
    plan_frame(build_frame(10, 5, 11), 1'b0);

    // Trailer on, frames back to back
    plan_frame(build_frame(30, 20, 0), 1'b1);
    plan_frame(empty, 1'b1);
    plan_frame(build_frame(0, 1, 0), 1'b1);
    plan_frame(build_frame(0, 2, 0), 1'b1);
    plan_frame(empty, 1'b1);
    plan_frame(empty, 1'b1);
    plan_frame(empty, 1'b1);
    plan_frame(build_frame(20, 10, 0), 1'b1);
    plan_frame(build_frame(0, 1, 0), 1'b1);
    plan_frame(build_frame(40, 30, 11), 1'b1);

    // Trailer on, each frame once the one before has left the port
    first_pause = plans.size();
    plan_frame(build_frame(0, 1, 0), 1'b1);
    plan_frame(empty, 1'b1);
    plan_frame(build_frame(10, 5, 0), 1'b1);
    plan_frame(empty, 1'b1);

    // Trailer on, each frame after an idle gap
    first_idle = plans.size();
    plan_frame(empty, 1'b1);
    plan_frame(build_frame(0, 1, 0), 1'b1);
    plan_frame(build_frame(15, 5, 0), 1'b1);
    plan_frame(empty, 1'b1);

    // With stalls, a frame that fills the queue and two empty frames behind
    // it, with link_ready held at 0, so that the trailers wait for credits
    first_full = plans.size();
    if (stalls) begin
      plan_frame(build_frame(0, 16, 0), 1'b1);
      plan_frame(empty, 1'b1);
      plan_frame(empty, 1'b1);
    end

    // Trailer off again
    plan_frame(build_frame(10, 5, 0), 1'b0);
    plan_frame(empty, 1'b0);
    plan_frame(build_frame(0, 1, 0), 1'b0);

    start();

    send_planned(6);
    drain("trailer off");
    set_format(1'b1);
    send_planned(first_pause - 6);
    drain("trailer on", 0);
    for (int index = first_pause; index < first_idle; index++) begin
      send_planned(1);
      drain("one frame at a time", 0);
    end
    for (int index = first_idle; index < first_idle + 4; index++) begin
      idle_gap();
      send_planned(1);
      drain("after an idle gap");
    end
    if (stalls) begin
      ready_hold = 1'b1;
      fork
        send_planned(3);
        begin
          repeat (400) @(posedge clk);
          ready_hold = 1'b0;
        end
      join
      drain("full queue");
    end
    set_format(1'b0);
    send_planned(plans.size() - sent);
    drain("trailer off again");
  endtask

  // ==========================================================================
  // Links only
  // ==========================================================================

  frame_t blank;
  int     blank_frame;
  int     mixed;
  int     single;
  int     crowded;
  int     moderate;
  int     unlinked;
  int     paired;
  int     few;
  int     long_frame;

  function automatic int first_sight(input frame_t frame);
    plan_frame(frame, 1'b0);
    return plans.size() - 1;
  endfunction

  function automatic void plan_format(input int reference, input logic [1:0] format);
    plan_again(reference, format[0], format == 2'b11);
  endfunction

  // The setting changes while the last records of a long frame are in
  // flight. The empty frame between gives the short frame after it the long
  // frame's parity, whose entry is then written close behind the long
  // frame's last record.
  task automatic change_behind(input logic [1:0] old_format, input logic [1:0] new_format);
    set_format(old_format);
    plan_format(long_frame, old_format);
    plan_format(blank_frame, new_format);
    plan_format(few, new_format);
    send_planned(1);
    wait (swap_edge.size() >= sent);
    commit_format(new_format);
    send_planned(2);
    drain("setting changed behind a long frame", 0);
  endtask

  function automatic int linked_in(input int reference);
    int count = 0;
    for (int index = 0; index < plans[reference].seeds; index++)
      count += int'(seed_data[plans[reference].first + index][17]);
    return count;
  endfunction

  task automatic links_sequence();
    int linked;
    int full;
    int most;
    int candidates [$];

    // Every frame seen first with both enables off
    mixed       = first_sight(build_frame(30, 20, 0));
    blank_frame = first_sight(blank);
    single      = first_sight(build_frame(0, 1, 0));
    crowded     = first_sight(build_frame(10, 5, 11));
    moderate      = first_sight(build_frame(20, 10, 0));
    unlinked    = first_sight(build_frame(0, 12, 0));
    paired      = first_sight(build_frame(8, 0, 0));
    few         = first_sight(build_frame(1, 1, 0));
    long_frame  = first_sight(build_frame(40, 30, 0));

    candidates = '{paired, few, single, crowded, moderate, mixed};

    start();

    send_planned(plans.size());
    drain("first sight");

    // Links only without the trailer has no effect
    set_format(2'b10);
    plan_format(mixed, 2'b10);
    plan_format(blank_frame, 2'b10);
    plan_format(crowded, 2'b10);
    send_planned(3);
    drain("links only alone");

    // Trailer alone, and an empty frame once the port is idle
    set_format(2'b01);
    plan_format(moderate, 2'b01);
    plan_format(single, 2'b01);
    plan_format(blank_frame, 2'b01);
    send_planned(2);
    drain("trailer alone", 0);
    send_planned(1);
    drain("trailer alone", 0);

    // Both, frames back to back
    set_format(2'b11);
    plan_format(mixed, 2'b11);
    plan_format(blank_frame, 2'b11);
    plan_format(single, 2'b11);
    plan_format(unlinked, 2'b11);
    plan_format(blank_frame, 2'b11);
    plan_format(moderate, 2'b11);
    plan_format(crowded, 2'b11);
    plan_format(paired, 2'b11);
    plan_format(long_frame, 2'b11);
    send_planned(9);
    drain("links only", 0);

    // Both, each frame once the one before has left the port, and after an
    // idle gap
    plan_format(single, 2'b11);
    plan_format(blank_frame, 2'b11);
    plan_format(unlinked, 2'b11);
    repeat (3) begin
      send_planned(1);
      drain("links only, one frame at a time", 0);
    end
    plan_format(unlinked, 2'b11);
    plan_format(blank_frame, 2'b11);
    repeat (2) begin
      idle_gap();
      send_planned(1);
      drain("links only after an idle gap");
    end

    // With stalls and link_ready held at 0, a links-only frame of fewer
    // than 16 kept records and enough empty frames behind it that the last
    // two trailers wait for credits
    if (stalls) begin
      full = -1;
      most = 0;
      foreach (candidates[index]) begin
        linked = linked_in(candidates[index]);
        if (linked < QUEUE_DEPTH && linked > most && linked < plans[candidates[index]].seeds) begin
          full = candidates[index];
          most = linked;
        end
      end
      if (full < 0)
        $fatal(1, "TRAILER FAIL: no frame has from 1 to 15 linked seeds and a dropped one");
      plan_format(full, 2'b11);
      repeat (QUEUE_DEPTH - most + 1)
        plan_format(blank_frame, 2'b11);
      ready_hold = 1'b1;
      fork
        send_planned(QUEUE_DEPTH - most + 2);
        begin
          repeat (800) @(posedge clk);
          ready_hold = 1'b0;
        end
      join
      drain("links only, full queue");
    end

    change_behind(2'b11, 2'b10);
    change_behind(2'b11, 2'b01);
    change_behind(2'b01, 2'b11);

    set_format(2'b00);
    plan_format(mixed, 2'b00);
    send_planned(1);
    drain("both off again");
  endtask

  initial begin
    stalls = $test$plusargs("stalls");
    links  = $test$plusargs("links");

    if (links)
      links_sequence();
    else
      trailer_sequence();

    if (matched != seeds.size())
      fail($sformatf("%0d partner-row reads identified, expected %0d", matched, seeds.size()));
    if (staged != records.size())
      fail($sformatf("%0d records through the link stage, expected %0d", staged, records.size()));
    if (received != records.size())
      fail($sformatf("%0d records, expected %0d", received, records.size()));
    if (swap_edge.size() != plans.size())
      fail($sformatf("%0d swaps, expected one for each of the %0d frames", swap_edge.size(), plans.size()));
    if (u_tap.swap !== 1'bz && swap_probe_edge != swap_edge)
      fail("the swap probe and the loading parity disagree on the swap edges");
    if (u_tap.token_issue !== 1'bz && token_probe_edge.size() != issue_edge.size())
      fail($sformatf("%0d token issues, %0d trailers", token_probe_edge.size(), issue_edge.size()));
    if (row_reads != occupied + 2 * seeds.size())
      fail($sformatf("%0d row reads, expected %0d seed bins and %0d seeds", row_reads, occupied, seeds.size()));

    $display("trailer: %0d frames, %0d seeds, %0d trailers, %0d row reads", plans.size(), seeds.size(),
             issue_edge.size(), row_reads);
    foreach (measured[kind]) begin
      kind_t which;
      which = kind_t'(kind);
      if (!links && kind >= SEEDS_KEPT)
        break;
      if (stage_max[kind] < 0)
        $display("latency %-16s not measured", which.name());
      else
        $display("latency %-16s stage %0d to %0d, output %0d to %0d cycles, %0d measured", which.name(),
                 stage_min[kind], stage_max[kind], output_min[kind], output_max[kind], measured[kind]);
    end
    $display("queue: %0d records waited, at most %0d held, full in %0d cycles, issue stopped %0d times", waited,
             queue_max, queue_full, stopped);
    $display("queue: %0d trailers held by a full queue, %0d of them a cycle after the freeing transfer, %0d by the trailer ahead",
             held_by_credit, freed_late, held_by_token);

    if (links) begin
      $display("links: %0d records kept and %0d dropped in links-only frames, %0d marked trailers, %0d after a dropped last seed",
               kept, dropped.sum() with (int'(item)), marked, after_drop);
      $display("links: at most %0d partner-row reads between two transfers", reads_max);
    end

    // Every figure must have been measured, or the run proves nothing
    if (measured[SEEDS_OFF] == 0 || measured[SEEDS_ON] == 0)
      fail("no seed latency measured with the trailer off or with it on");
    if (links) begin
      if (measured[SEEDS_KEPT] == 0 || kept == 0 || dropped.sum() with (int'(item)) == 0)
        fail("no kept record measured or none dropped in links-only frames");
      // Without returned credits at most 16 seeds, and two more whose reads
      // trail their issue, can be read between two transfers
      if (stalls && reads_max <= QUEUE_DEPTH + 2)
        fail($sformatf("no seed issued on a returned credit, at most %0d reads between two transfers", reads_max));
      if (!stalls && after_drop == 0)
        fail("no trailer measured after a dropped last seed");
    end
    if (!stalls) begin
      for (int kind = FULL_FRAMES; kind <= (links ? LINKS_EMPTY : EMPTY_AFTER_IDLE); kind++) begin
        kind_t which;
        which = kind_t'(kind);
        if (links && (kind == FULL_AFTER_IDLE || kind == EMPTY_AFTER_IDLE || kind == SEEDS_KEPT))
          continue;
        if (measured[kind] == 0)
          fail($sformatf("no trailer latency measured for %s", which.name()));
      end
      if (waited != 0)
        fail($sformatf("%0d records waited with link_ready at 1", waited));
      if (held_by_token == 0)
        fail("no trailer was held by the trailer ahead");
    end else begin
      if (queue_max != QUEUE_DEPTH || stopped == 0)
        fail("the stalls never filled the queue and stopped issue");
      if (held_by_credit == 0)
        fail("no trailer waited for a credit");
    end
    if (errors != 0)
      $fatal(1, "TRAILER FAIL: %0d errors", errors);
    $display("TRAILER PASS");
    $finish;
  end

endmodule
