// ============================================================================
// claim_table.sv    Claim words, frame-parity flags and link decision
// ============================================================================

module claim_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Seed tags, one cycle after the partner row reaches the lanes
  input  logic        tag_push,
  input  logic [7:0]  tag_seed_bin,
  input  logic [2:0]  tag_seed_slot,
  input  logic        tag_side,
  input  logic [15:0] tag_frame,
  input  logic [7:0]  tag_cut,

  // Compare tree
  output logic        tree_first,
  output logic        tree_last,
  output logic [1:0]  tree_group,
  input  logic        tree_strobe,
  input  logic        tree_found,
  input  logic [7:0]  tree_chi2,
  input  logic [2:0]  tree_slot,
  input  logic        tree_row,

  // Frame control
  input  logic        clear_strobe,
  input  logic        clear_parity,
  output logic        retire,
  output logic        retire_parity,
  output logic        busy,

  // Record
  output logic        record_valid,
  output logic [47:0] record_data
);

  // ==========================================================================
  // Seed timing
  // ==========================================================================

  // Bit k is set k+2 cycles after the partner row was read. Bits 8 to 11
  // mark the four candidate groups at the compare tree (partner row lower
  // and upper half, then the neighbor row's), bit 9 also the tag read, bit
  // 11 the claim read, bit 12 the tree result, bit 13 the claim write and
  // the record. Seeds are issued at least four cycles apart, so one group is
  // at the tree at a time.
  logic [13:0] marker;

  always_ff @(posedge clk) begin
    if (rst)
      marker <= 14'd0;
    else
      marker <= {marker[12:0], tag_push};
  end

  assign tree_first = marker[8];
  assign tree_last  = marker[11];
  assign tree_group = {marker[10] | marker[11], marker[9] | marker[11]};

  always_ff @(posedge clk) begin
    if (!rst)
      assert (tree_strobe == marker[12]);
  end

  // ==========================================================================
  // Tag queue
  // ==========================================================================

  // A tag waits until the read registers take it, so three are held at most
  logic [35:0] tag_entry [4];
  logic [1:0]  tag_write_pointer;
  logic [1:0]  tag_read_pointer;
  logic [35:0] tag_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write_pointer <= 2'd0;
      tag_read_pointer  <= 2'd0;
    end else begin
      if (tag_push)
        tag_write_pointer <= tag_write_pointer + 2'd1;
      if (marker[9])
        tag_read_pointer <= tag_read_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_push)
      tag_entry[tag_write_pointer] <= {tag_seed_bin, tag_seed_slot, tag_side, tag_frame, tag_cut};
  end

  assign tag_head = tag_entry[tag_read_pointer];

  // ==========================================================================
  // Claim read
  // ==========================================================================

  // The partner and neighbor bins differ in the phase-bin LSB, so they sit
  // in different claim SRAMs and are read together. They share the curvature
  // bin, which is held once, in read_partner_bin[7:4], for the flag lookup
  // and both SRAM addresses.
  logic [7:0]  read_seed_bin;
  logic [2:0]  read_seed_slot;
  logic [15:0] read_frame;
  logic [7:0]  read_cut;
  logic [7:0]  read_partner_bin;
  logic [3:0]  read_neighbor_phase;
  logic [7:0]  read_neighbor_bin;
  logic [2:0]  read_address_phase [2];
  logic [6:0]  read_address [2];

  logic [7:0]  head_bin;
  logic        head_side;
  logic [7:0]  head_partner;
  logic [7:0]  head_neighbor;

  assign head_bin      = tag_head[35:28];
  assign head_side     = tag_head[24];
  assign head_partner  = {~head_bin[7:4], head_bin[3:0] + 4'd8};
  assign head_neighbor = {~head_bin[7:4], head_bin[3:0] + (head_side ? 4'd9 : 4'd7)};

  always_ff @(posedge clk) begin
    if (marker[9]) begin
      read_seed_bin     <= head_bin;
      read_seed_slot    <= tag_head[27:25];
      read_frame        <= tag_head[23:8];
      read_cut          <= tag_head[7:0];
      read_partner_bin    <= head_partner;
      read_neighbor_phase <= head_neighbor[3:0];
      if (head_partner[0]) begin
        read_address_phase[1] <= head_partner[3:1];
        read_address_phase[0] <= head_neighbor[3:1];
      end else begin
        read_address_phase[0] <= head_partner[3:1];
        read_address_phase[1] <= head_neighbor[3:1];
      end
    end
  end

  assign read_neighbor_bin = {read_partner_bin[7:4], read_neighbor_phase};
  assign read_address[0]   = {read_partner_bin[7:4], read_address_phase[0]};
  assign read_address[1]   = {read_partner_bin[7:4], read_address_phase[1]};

  // ==========================================================================
  // Frame-parity flags
  // ==========================================================================

  // The lookup takes two edges, first the row of the partner's curvature
  // bin, which the neighbor shares, then the two phase bins. The previous
  // seed sets its flag no later than the edge that loads the read
  // registers, and no flag of the seed's parity is cleared while the seed is
  // in flight, so the row cannot change between the two edges.
  logic [255:0] flag_even;
  logic [255:0] flag_odd;
  logic [15:0]  flag_row;
  logic         flag_partner;
  logic         flag_neighbor;
  logic         read_parity;

  assign read_parity = read_frame[0];

  always_ff @(posedge clk) begin
    flag_row      <= read_parity ? flag_odd[16*read_partner_bin[7:4] +: 16] : flag_even[16*read_partner_bin[7:4] +: 16];
    flag_partner  <= flag_row[read_partner_bin[3:0]];
    flag_neighbor <= flag_row[read_neighbor_bin[3:0]];
  end

  // ==========================================================================
  // Claim SRAMs
  // ==========================================================================

  logic [63:0] claim_read_data [2];
  logic        write_valid;
  logic [7:0]  write_bin;
  logic [63:0] write_word;
  logic        write_parity;

  for (genvar sram = 0; sram < 2; sram++) begin : g_claim
    logic read_enable;
    logic write_enable;

    assign read_enable  = marker[11] && !scan_en;
    assign write_enable = write_valid && (write_bin[0] == 1'(sram)) && !scan_en;

    claim_ram u_claim (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address[sram]),
      .read_data     (claim_read_data[sram]),
      .write_enable  (write_enable),
      .write_address ({write_bin[7:4], write_bin[3:1]}),
      .write_data    (write_word)
    );
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [7:0]  compare_seed_bin;
  logic [2:0]  compare_seed_slot;
  logic [15:0] compare_frame;
  logic [7:0]  compare_cut;
  logic [7:0]  compare_partner_bin;
  logic [3:0]  compare_neighbor_phase;
  logic [7:0]  compare_neighbor_bin;
  logic        compare_parity;

  always_ff @(posedge clk) begin
    if (marker[11]) begin
      compare_seed_bin     <= read_seed_bin;
      compare_seed_slot    <= read_seed_slot;
      compare_frame        <= read_frame;
      compare_cut          <= read_cut;
      compare_partner_bin    <= read_partner_bin;
      compare_neighbor_phase <= read_neighbor_phase;
    end
  end

  // The neighbor shares the partner's curvature bin
  assign compare_neighbor_bin = {compare_partner_bin[7:4], compare_neighbor_phase};

  assign compare_parity = compare_frame[0];

  // The previous seed's claim write lands at least two edges ahead of this
  // read, so the words come from the SRAMs without forwarding.
  logic [63:0] partner_word;
  logic [63:0] neighbor_word;

  always_comb begin
    if (flag_partner)
      partner_word = compare_partner_bin[0] ? claim_read_data[1] : claim_read_data[0];
    else
      partner_word = {64{1'b1}};

    if (flag_neighbor)
      neighbor_word = compare_neighbor_bin[0] ? claim_read_data[1] : claim_read_data[0];
    else
      neighbor_word = {64{1'b1}};
  end

  logic [63:0] winner_word;
  logic [7:0]  winner_bin;
  logic [7:0]  old_claim;
  logic        accept;
  logic [63:0] updated_word;

  assign winner_word = tree_row ? neighbor_word : partner_word;
  assign winner_bin  = tree_row ? compare_neighbor_bin : compare_partner_bin;
  assign old_claim   = winner_word[8*tree_slot +: 8];
  assign accept      = tree_found && (tree_chi2 < compare_cut) && (tree_chi2 < old_claim);

  // Slot by slot with constant part-selects, because a variable part-select
  // on the left is read differently by some tools.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (tree_slot == 3'(slot))
        updated_word[8*slot +: 8] = tree_chi2;
      else
        updated_word[8*slot +: 8] = winner_word[8*slot +: 8];
    end
  end

  // ==========================================================================
  // Claim write
  // ==========================================================================

  logic        claim_found;
  logic        claim_replaces;
  logic [7:0]  claim_chi2;
  logic [2:0]  claim_slot;
  logic [7:0]  claim_seed_bin;
  logic [2:0]  claim_seed_slot;
  logic [15:1] claim_frame_upper;
  logic [15:0] claim_frame;

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= marker[12] && accept;
  end

  always_ff @(posedge clk) begin
    if (marker[12]) begin
      write_bin       <= winner_bin;
      write_word      <= updated_word;
      write_parity    <= compare_parity;
      claim_found     <= tree_found;
      claim_replaces  <= accept && (old_claim != 8'hFF);
      claim_chi2      <= tree_found ? tree_chi2 : 8'd255;
      claim_slot      <= tree_slot;
      claim_seed_bin  <= compare_seed_bin;
      claim_seed_slot <= compare_seed_slot;
      claim_frame_upper <= compare_frame[15:1];
    end
  end

  // The frame's parity is write_parity
  assign claim_frame = {claim_frame_upper, write_parity};

  assign retire        = marker[13];
  assign retire_parity = claim_frame[0];

  // Flags
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_even <= '0;
      flag_odd  <= '0;
    end else begin
      if (clear_strobe && !clear_parity)
        flag_even <= '0;
      if (clear_strobe && clear_parity)
        flag_odd <= '0;
      if (write_valid && !write_parity)
        flag_even[write_bin] <= 1'b1;
      if (write_valid && write_parity)
        flag_odd[write_bin] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(clear_strobe && write_valid && (clear_parity == write_parity)));
  end

  // ==========================================================================
  // Record
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      record_data  <= 48'd0;
    end else begin
      record_valid <= marker[13];
      if (marker[13]) begin
        record_data[47:37] <= {claim_seed_bin, claim_seed_slot};
        record_data[36:26] <= claim_found ? {write_bin, claim_slot} : 11'd0;
        record_data[25:18] <= claim_chi2;
        record_data[17]    <= write_valid;
        record_data[16]    <= claim_replaces;
        record_data[15:0]  <= claim_frame;
      end
    end
  end

  assign busy = (marker != 14'd0);

endmodule
