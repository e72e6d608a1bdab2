// ============================================================================
// binner.sv    Segment binning and bank writes
// ============================================================================

module binner (
  input  logic        clk,
  input  logic        pipeline_clk,
  input  logic        rst,

  // Segment port
  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [63:0] seg_data,
  input  logic        seg_eof,

  // Frame control
  input  logic        loading_half,
  input  logic        swap,
  output logic        frame_close,
  output logic        busy,
  output logic        pipeline_busy,

  // Bin counts of the loading half
  output logic [7:0]  lookup_bin,
  input  logic [3:0]  lookup_count,
  output logic        store,
  output logic [7:0]  store_bin,
  output logic [3:0]  store_count,

  // Bank operation
  output logic        bank_valid,
  output logic        bank_write,
  output logic        bank_merge,
  output logic        bank_half,
  output logic [1:0]  bank_sram,
  output logic [7:0]  bank_address,
  output logic [63:0] bank_data,

  // Counter events
  output logic        segment_stored,
  output logic        segment_dropped
);

  // ==========================================================================
  // Input and skid registers
  // ==========================================================================

  logic        main_valid;
  logic        main_eof;
  logic [63:0] main_data;
  logic        skid_valid;
  logic        skid_eof;
  logic [63:0] skid_data;
  logic        hold;

  logic        accept;
  logic        main_free;
  logic        skid_valid_next;
  logic        hold_next;
  logic        alloc_free;

  assign accept    = seg_valid && seg_ready;
  assign main_free = !main_valid || alloc_free;

  // The port closes after a frame marker until the halves swap
  always_comb begin
    hold_next = hold;
    if (accept && seg_eof)
      hold_next = 1'b1;
    if (swap)
      hold_next = 1'b0;
  end

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free)
      skid_valid_next = 1'b0;
    else if (accept)
      skid_valid_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_ready  <= 1'b0;
      hold       <= 1'b0;
      main_valid <= 1'b0;
      main_eof   <= 1'b0;
      skid_valid <= 1'b0;
      skid_eof   <= 1'b0;
    end else begin
      seg_ready  <= !skid_valid_next && !hold_next;
      hold       <= hold_next;
      skid_valid <= skid_valid_next;

      if (main_free) begin
        if (skid_valid) begin
          main_valid <= 1'b1;
          main_eof   <= skid_eof;
        end else begin
          main_valid <= accept;
          main_eof   <= seg_eof;
        end
      end

      if (!main_free && accept)
        skid_eof <= seg_eof;
    end
  end

  // The data registers load only with a beat, so that idle words on the
  // port do not toggle them or the bin-count lookup behind them.
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid)
        main_data <= skid_data;
      else if (accept)
        main_data <= seg_data;
    end

    if (!main_free && accept)
      skid_data <= seg_data;
  end

  // ==========================================================================
  // Slot allocation
  // ==========================================================================

  // The count is looked up as the beat enters allocation. A store to the
  // same bin in that cycle is added afterwards, so the slot decision starts
  // from registers.
  logic         alloc_valid;
  logic         alloc_eof;
  logic         alloc_sign;
  logic [59:40] alloc_middle;
  logic [35:0]  alloc_low;
  logic [7:0]   alloc_bin;
  logic [3:0]   alloc_lookup;
  logic         alloc_bump;
  logic [3:0]   alloc_count;
  logic         alloc_full;
  logic         alloc_drop;
  logic         alloc_store;
  logic         bank_free;

  assign lookup_bin  = {!main_data[63], main_data[62:60], main_data[39:36]};
  assign alloc_count = alloc_lookup + {3'd0, alloc_bump};

  assign alloc_full      = alloc_count[3];
  assign alloc_drop      = alloc_valid && !alloc_eof && alloc_full && bank_free;
  assign alloc_store     = alloc_valid && !alloc_eof && !alloc_full && bank_free;
  assign alloc_free      = !alloc_valid || bank_free;
  assign store           = alloc_store;
  assign store_bin       = alloc_bin;
  assign store_count     = alloc_count + 4'd1;
  assign segment_stored  = alloc_store;
  assign segment_dropped = alloc_drop;

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
      alloc_eof   <= 1'b0;
    end else if (alloc_free) begin
      alloc_valid <= main_valid;
      alloc_eof   <= main_eof;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (alloc_free) begin
      alloc_sign   <= main_data[63];
      alloc_middle <= main_data[59:40];
      alloc_low    <= main_data[35:0];
      alloc_bin    <= lookup_bin;
      alloc_lookup <= lookup_count;
      alloc_bump   <= alloc_store && (alloc_bin == lookup_bin);
    end
  end

  // ==========================================================================
  // Bank operation
  // ==========================================================================

  // Slots 0 to 3 are single writes. Slots 4 to 7 read the word in the first
  // cycle and write it back merged in the second.
  logic       op_valid;
  logic       op_eof;
  logic       op_second;
  logic [2:0] op_slot;
  logic       op_done;
  logic       op_load;

  assign op_done   = op_valid && (op_eof || !op_slot[2] || op_second);
  assign bank_free = !op_valid || op_done;
  assign op_load   = alloc_valid && (alloc_eof || !alloc_full) && bank_free;

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      op_valid  <= 1'b0;
      op_eof    <= 1'b0;
      op_second <= 1'b0;
      op_slot   <= 3'd0;
    end else if (op_load) begin
      op_valid  <= 1'b1;
      op_eof    <= alloc_eof;
      op_second <= 1'b0;
      op_slot   <= alloc_count[2:0];
    end else if (op_done) begin
      op_valid  <= 1'b0;
      op_second <= 1'b0;
    end else if (op_valid) begin
      op_second <= 1'b1;
    end
  end

  // The word's curvature and phase fields (bits 62:60 and 39:36) are bits
  // 6:4 and 3:0 of the bin, which each stage holds once, so the word keeps
  // only its other bits
  logic         bank_sign;
  logic [59:40] bank_middle;
  logic [35:0]  bank_low;

  always_ff @(posedge pipeline_clk) begin
    if (op_load) begin
      bank_half    <= loading_half;
      bank_address <= alloc_bin;
      bank_sign    <= alloc_sign;
      bank_middle  <= alloc_middle;
      bank_low     <= alloc_low;
    end
  end

  assign bank_data = {bank_sign, bank_address[6:4], bank_middle, bank_address[3:0], bank_low};

  assign bank_valid = op_valid && !op_eof;
  assign bank_write = !op_slot[2] || op_second;
  assign bank_merge = op_slot[2];
  assign bank_sram  = op_slot[1:0];

  // The marker closes the frame only once every earlier bank write is done
  assign frame_close = op_valid && op_eof;

  // Counts change only while a beat is in allocation
  assign busy = main_valid || alloc_valid;

  // The allocation and bank stages change only in a cycle after one with a
  // beat accepted or in the pipeline
  assign pipeline_busy = accept || main_valid || alloc_valid || op_valid;

endmodule
