// ============================================================================
// seed_reader.sv    Bin walk, row reads and seed register
// ============================================================================

module seed_reader (
  input  logic         clk,
  input  logic         rst,

  // Frame control
  input  logic         loading_parity,
  input  logic         loading_closed,
  input  logic         linked_active,
  input  logic [15:0]  linked_frame,
  input  logic         swap,
  input  logic         issue_enable,
  input  logic         issue_credit,
  output logic         frame_done,
  output logic         issue,
  output logic         issue_parity,
  output logic         busy,

  // Bin counts
  input  logic [255:0] occupied_a,
  input  logic [255:0] occupied_b,
  output logic         count_half,
  output logic [7:0]   count_bin,
  input  logic [3:0]   count_value,

  // Bin store
  output logic         read_valid,
  output logic         read_half,
  output logic [7:0]   read_address,
  input  logic [511:0] read_data,

  // Active parameters
  input  logic [7:0]   active_cut,
  input  logic [9:0]   active_cz,
  input  logic [9:0]   active_cphi,
  input  logic [511:0] active_weight,
  input  logic [383:0] active_coef,

  // Lanes
  output logic         row_next,
  output logic         row_valid,
  output logic [3:0]   cand_valid,
  output logic [255:0] cand_data,
  output logic [255:0] seed_word,
  output logic [9:0]   seed_cz,
  output logic [9:0]   seed_cphi,
  output logic [31:0]  seed_weight,
  output logic [23:0]  seed_coef,

  // Claim tag
  output logic         tag_push_next,
  output logic         tag_push,
  output logic [7:0]   tag_seed_bin,
  output logic [2:0]   tag_seed_slot,
  output logic         tag_side,
  output logic [15:0]  tag_frame,
  output logic [7:0]   tag_cut
);

  // Each row read is followed by a hold cycle without a read, because the
  // lanes take a row over two cycles
  localparam logic [2:0] OP_IDLE          = 3'd0;
  localparam logic [2:0] OP_SEED          = 3'd1;
  localparam logic [2:0] OP_PARTNER       = 3'd2;
  localparam logic [2:0] OP_NEIGHBOR      = 3'd3;
  localparam logic [2:0] OP_PARTNER_HOLD  = 3'd6;
  localparam logic [2:0] OP_NEIGHBOR_HOLD = 3'd7;

  function automatic logic [3:0] first_set(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int position = 15; position >= 0; position--) begin
      if (bits[position])
        index = 4'(position);
    end
    return index;
  endfunction

  function automatic logic [15:0] group_summary(input logic [255:0] bits);
    logic [15:0] summary;
    for (int group = 0; group < 16; group++)
      summary[group] = |bits[16*group +: 16];
    return summary;
  endfunction

  // ==========================================================================
  // Occupied-bin scanner
  // ==========================================================================

  // Each frame is scanned once, in ascending bin order, into a two-entry
  // queue. The scanner may run one frame ahead of the linked one, once that
  // frame is closed. A found bin is cleared in the cycle after it is found,
  // so the group summary stays registered and the search stays short.
  logic         scanning;
  logic         scan_parity;
  logic         scan_lead;
  logic [255:0] remaining;
  logic [15:0]  group_any;
  logic         found_pending;
  logic [7:0]   found_bin;

  logic [1:0]   item_count;
  logic [7:0]   item_bin    [2];
  logic         item_parity [2];

  logic         scan_start;
  logic         scan_find;
  logic         scan_finish;
  logic [255:0] scan_source;
  logic [255:0] remaining_cleared;
  logic [3:0]   find_group;
  logic [15:0]  find_bits;
  logic [3:0]   find_index;
  logic         item_pop;

  assign scan_start  = !scanning && !scan_lead && ((scan_parity != loading_parity) || loading_closed);
  assign scan_source = scan_parity ? occupied_b : occupied_a;
  assign scan_find   = scanning && !found_pending && (group_any != 16'd0) && (item_count != 2'd2);
  assign scan_finish = scanning && !found_pending && (group_any == 16'd0);

  assign find_group = first_set(group_any);
  assign find_bits  = remaining[16*find_group +: 16];
  assign find_index = first_set(find_bits);

  always_comb begin
    remaining_cleared = remaining;
    remaining_cleared[found_bin] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning      <= 1'b0;
      scan_parity   <= 1'b0;
      scan_lead     <= 1'b0;
      found_pending <= 1'b0;
      found_bin     <= 8'd0;
      remaining     <= '0;
      group_any     <= 16'd0;
    end else begin
      if (scan_start) begin
        scanning  <= 1'b1;
        remaining <= scan_source;
        group_any <= group_summary(scan_source);
      end else if (found_pending) begin
        found_pending <= 1'b0;
        remaining     <= remaining_cleared;
        group_any     <= group_summary(remaining_cleared);
      end else if (scan_find) begin
        found_pending <= 1'b1;
        found_bin     <= {find_group, find_index};
      end else if (scan_finish) begin
        scanning    <= 1'b0;
        scan_parity <= !scan_parity;
      end

      // A frame scanned before its swap holds the scanner until the swap
      if (scan_finish)
        scan_lead <= (scan_parity == loading_parity) && !swap;
      else if (swap)
        scan_lead <= 1'b0;
    end
  end

  // Bin queue
  always_ff @(posedge clk) begin
    if (rst) begin
      item_count <= 2'd0;
    end else begin
      case ({scan_find, item_pop})
        2'b10:   item_count <= item_count + 2'd1;
        2'b01:   item_count <= item_count - 2'd1;
        default: item_count <= item_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (item_pop) begin
      item_bin[0]    <= item_bin[1];
      item_parity[0] <= item_parity[1];
    end

    if (scan_find) begin
      if ((item_count == 2'd0) || ((item_count == 2'd1) && item_pop)) begin
        item_bin[0]    <= {find_group, find_index};
        item_parity[0] <= scan_parity;
      end else begin
        item_bin[1]    <= {find_group, find_index};
        item_parity[1] <= scan_parity;
      end
    end
  end

  // ==========================================================================
  // Seed buffer
  // ==========================================================================

  logic        entry_valid   [2];
  logic        entry_counted [2];
  logic [3:0]  entry_count   [2];
  logic [3:0]  entry_next    [2];
  logic [7:0]  entry_bin     [2];
  logic        entry_parity  [2];
  logic [63:0] entry_seed    [2][8];
  logic        head;
  logic        tail;

  // ==========================================================================
  // Read scheduling
  // ==========================================================================

  // A seed takes four cycles: partner row, hold, neighbor row, hold. Any
  // other cycle reads a seed bin into a free buffer entry, else the next
  // seed's partner row.
  logic [2:0]  op_kind;
  logic [7:0]  op_address;
  logic        op_half;
  logic        op_entry;
  logic [2:0]  op_slot;
  logic [7:0]  op_seed_bin;

  logic        partner_hold_due;
  logic        neighbor_due;
  logic        neighbor_hold_due;
  logic        row_busy;
  logic        item_allowed;
  logic        pull;
  logic        issue_ready;
  logic        take_seed;
  logic        last_seed;
  logic        neighbor_side;
  logic [7:0]  neighbor_bin;
  logic [7:0]  partner_bin;
  logic [7:0]  head_bin;
  logic [7:0]  op_entry_bin;
  logic        linked_parity;

  assign linked_parity = linked_frame[0];
  assign partner_hold_due  = (op_kind == OP_PARTNER);
  assign neighbor_due      = (op_kind == OP_PARTNER_HOLD);
  assign neighbor_hold_due = (op_kind == OP_NEIGHBOR);
  assign row_busy          = partner_hold_due || neighbor_due || neighbor_hold_due;

  // Bins of the next frame may be read from the swap edge on
  assign item_allowed = (item_count != 2'd0)
                     && ((linked_active && (item_parity[0] == linked_parity))
                      || (swap && (item_parity[0] == loading_parity)));

  assign pull        = !row_busy && item_allowed && !entry_valid[tail];
  assign issue_ready = entry_valid[head] && entry_counted[head]
                    && (entry_next[head] < entry_count[head])
                    && issue_enable && issue_credit;
  assign take_seed   = !row_busy && !pull && issue_ready;
  assign item_pop    = pull;

  // Partner and neighbor rows
  assign head_bin      = entry_bin[head];
  assign partner_bin   = {~head_bin[7:4], head_bin[3:0] + 4'd8};
  assign op_entry_bin  = entry_bin[op_entry];
  assign neighbor_side = entry_seed[op_entry][op_slot][35];
  assign neighbor_bin  = {~op_entry_bin[7:4], op_entry_bin[3:0] + (neighbor_side ? 4'd9 : 4'd7)};
  assign last_seed     = (entry_next[op_entry] == entry_count[op_entry]);

  always_ff @(posedge clk) begin
    if (rst) begin
      op_kind <= OP_IDLE;
    end else if (partner_hold_due) begin
      op_kind <= OP_PARTNER_HOLD;
    end else if (neighbor_due) begin
      op_kind <= OP_NEIGHBOR;
    end else if (neighbor_hold_due) begin
      op_kind <= OP_NEIGHBOR_HOLD;
    end else if (pull) begin
      op_kind <= OP_SEED;
    end else if (take_seed) begin
      op_kind <= OP_PARTNER;
    end else begin
      op_kind <= OP_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (neighbor_due) begin
      op_address <= neighbor_bin;
    end else if (pull) begin
      op_address <= item_bin[0];
      op_half    <= item_parity[0];
      op_entry   <= tail;
    end else if (take_seed) begin
      op_address  <= partner_bin;
      op_half     <= entry_parity[head];
      op_entry    <= head;
      op_slot     <= entry_next[head][2:0];
      op_seed_bin <= head_bin;
    end
  end

  // Buffer entries
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 1'b0;
      tail <= 1'b0;
      for (int entry = 0; entry < 2; entry++) begin
        entry_valid[entry]   <= 1'b0;
        entry_counted[entry] <= 1'b0;
        entry_count[entry]   <= 4'd0;
        entry_next[entry]    <= 4'd0;
      end
    end else begin
      if (pull) begin
        tail                <= !tail;
        entry_valid[tail]   <= 1'b1;
        entry_counted[tail] <= 1'b0;
        entry_next[tail]    <= 4'd0;
      end

      if (op_kind == OP_SEED) begin
        entry_counted[op_entry] <= 1'b1;
        entry_count[op_entry]   <= count_value;
      end

      if (take_seed)
        entry_next[head] <= entry_next[head] + 4'd1;

      // The entry is free once its last neighbor row is scheduled. Its words
      // stay intact until the seed register has taken the last seed.
      if (neighbor_due && last_seed) begin
        head                  <= !head;
        entry_valid[op_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pull) begin
      entry_bin[tail]    <= item_bin[0];
      entry_parity[tail] <= item_parity[0];
    end
  end

  // Outputs to the bin store and counts
  assign read_valid   = (op_kind == OP_SEED) || (op_kind == OP_PARTNER) || (op_kind == OP_NEIGHBOR);
  assign read_half    = op_half;
  assign read_address = op_address;
  assign count_half   = op_half;
  assign count_bin    = op_address;
  assign issue        = (op_kind == OP_PARTNER);
  assign issue_parity = op_half;

  // ==========================================================================
  // Read return
  // ==========================================================================

  logic       load_valid;
  logic       load_entry;
  logic       row_pending;
  logic       row_shift;
  logic       row_first;
  logic [3:0] row_count;
  logic [2:0] row_slot;
  logic [7:0] row_seed_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid  <= 1'b0;
      row_pending <= 1'b0;
      row_shift   <= 1'b0;
      row_first   <= 1'b0;
    end else begin
      load_valid  <= (op_kind == OP_SEED);
      row_pending <= (op_kind == OP_PARTNER) || (op_kind == OP_NEIGHBOR);
      row_shift   <= row_pending;
      row_first   <= (op_kind == OP_PARTNER);
    end
  end

  // Row counts are captured at the same edge as the row address. The entry
  // serves both the capture of a seed bin's row and the seed select of a
  // partner or neighbour row.
  always_ff @(posedge clk) begin
    load_entry   <= op_entry;
    row_count    <= count_value;
    row_slot     <= op_slot;
    row_seed_bin <= op_seed_bin;
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      for (int slot = 0; slot < 8; slot++)
        entry_seed[load_entry][slot] <= read_data[64*slot +: 64];
    end
  end

  // ==========================================================================
  // Candidate register
  // ==========================================================================

  // The lanes take the lower half of a row in its first cycle and the upper
  // half in the second, when the upper register moves down. Every lane input
  // thus comes straight from a register. Slots at or above the row count are
  // zeroed, so unwritten words never reach the lanes.
  logic [3:0]   upper_valid;
  logic [255:0] upper_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid  <= 1'b0;
      cand_valid <= 4'd0;
      cand_data  <= '0;
    end else if (row_pending) begin
      row_valid <= 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (4'(lane) < row_count) begin
          cand_valid[lane]         <= 1'b1;
          cand_data[64*lane +: 64] <= read_data[64*lane +: 64];
        end else begin
          cand_valid[lane]         <= 1'b0;
          cand_data[64*lane +: 64] <= 64'd0;
        end
      end
    end else if (row_shift) begin
      row_valid  <= 1'b1;
      cand_valid <= upper_valid;
      cand_data  <= upper_data;
    end else begin
      row_valid  <= 1'b0;
      cand_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_pending) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (4'(lane + 4) < row_count) begin
          upper_valid[lane]         <= 1'b1;
          upper_data[64*lane +: 64] <= read_data[64*(lane + 4) +: 64];
        end else begin
          upper_valid[lane]         <= 1'b0;
          upper_data[64*lane +: 64] <= 64'd0;
        end
      end
    end
  end

  assign row_next = row_pending;

  // ==========================================================================
  // Seed register and lane clones
  // ==========================================================================

  // The seed word has one copy per lane, since the lanes' residual paths
  // need each lane's copy near it. The active values of the seed's curvature
  // bin are held once, for every lane, so a commit or a swap never reaches a
  // seed in flight. The registers hold for the four cycles in which the lanes
  // take the seed's rows.
  logic [63:0] selected_seed;
  logic [3:0]  seed_curvature;

  assign selected_seed  = entry_seed[load_entry][row_slot];
  assign seed_curvature = row_seed_bin[7:4];
  assign tag_push_next  = row_pending && row_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_push <= 1'b0;
    end else begin
      tag_push <= row_pending && row_first;
    end
  end

  always_ff @(posedge clk) begin
    if (row_pending && row_first) begin
      for (int clone = 0; clone < 4; clone++)
        seed_word[64*clone +: 64] <= selected_seed;
      seed_cz       <= active_cz;
      seed_cphi     <= active_cphi;
      seed_weight   <= active_weight[32*seed_curvature +: 32];
      seed_coef     <= active_coef[24*seed_curvature +: 24];
      tag_seed_bin  <= row_seed_bin;
      tag_seed_slot <= row_slot;
      tag_frame     <= linked_frame;
      tag_cut       <= active_cut;
    end
  end

  // The claim tag's side is the seed word's bit 35, read from lane 0's copy
  assign tag_side = seed_word[35];

  // ==========================================================================
  // Frame end and activity
  // ==========================================================================

  // The linked frame is done when its scan is complete and no bin of it is
  // queued or buffered. The last entry is freed as its last neighbor row is
  // read, so the swap edge captures that row and its count.
  logic linked_scanned;
  logic linked_queued;

  assign linked_scanned = (scan_parity != linked_parity) || scan_lead;
  assign linked_queued  = (item_count != 2'd0) && (item_parity[0] == linked_parity);

  assign frame_done = linked_active && linked_scanned && !linked_queued
                   && !entry_valid[0] && !entry_valid[1];

  assign busy = scanning || scan_start || (item_count != 2'd0)
             || entry_valid[0] || entry_valid[1] || (op_kind != OP_IDLE)
             || load_valid || row_pending || row_valid || tag_push;

endmodule
