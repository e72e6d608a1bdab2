// ============================================================================
// link_output.sv    Link stage, output queue and issue credits
// ============================================================================

module link_output (
  input  logic        clk,
  input  logic        queue_clk,
  input  logic        rst,
  input  logic        scan_en,

  // Queue activity at the next edge
  output logic        busy,

  // Records from the claim table
  input  logic        record_valid,
  input  logic [47:0] record_data,

  // Link port
  output logic        link_valid,
  input  logic        link_ready,
  output logic [47:0] link_data,

  // Issue credits
  input  logic        issue,
  output logic        issue_credit,

  // Counter events
  output logic        count_link,
  output logic        count_replace
);

  localparam int DEPTH      = 16;
  localparam int WAIT_DEPTH = DEPTH - 2;

  logic        stage_valid;
  logic [47:0] stage_data;
  logic        spare_valid;
  logic [3:0]  wait_write;

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  // The queue clock runs in a cycle only after one in which busy was 1 or a
  // record was on its way from the claim table. Each FIFO entry has a gate
  // of its own, further down. Reset opens every gate so that the synchronous
  // reset reaches gated registers.
  logic clock_stage;

  assign busy = stage_valid || spare_valid || link_valid;

  clock_gate u_gate_stage (.clk(queue_clk), .enable(record_valid | rst), .test_enable(scan_en), .gated_clk(clock_stage));

  // ==========================================================================
  // Link stage
  // ==========================================================================

  always_ff @(posedge queue_clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else
      stage_valid <= record_valid;
  end

  always_ff @(posedge clock_stage) begin
    if (record_valid)
      stage_data <= record_data;
  end

  assign count_link    = stage_valid && stage_data[17];
  assign count_replace = stage_valid && stage_data[16];

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // The queue is the output register, a spare register behind it and a
  // FIFO. A record goes straight into the output register when nothing waits
  // ahead of it. link_ready arrives late in the cycle, so both registers
  // choose between values prepared from registers alone.
  logic [47:0] spare_data;
  logic [47:0] wait_data [WAIT_DEPTH];
  logic [3:0]  wait_read;
  logic [3:0]  wait_count;
  logic [47:0] wait_head;
  logic        wait_any;
  logic        pop;
  logic        head_hold;

  always_comb begin
    wait_head = 48'd0;
    for (int entry = 0; entry < WAIT_DEPTH; entry++) begin
      if (wait_read == 4'(entry))
        wait_head = wait_data[entry];
    end
  end

  assign wait_any  = (wait_count != 4'd0);
  assign pop       = link_valid && link_ready;
  assign head_hold = link_valid && !link_ready;

  // Next contents when the output register moves on
  logic        move_head_valid;
  logic [47:0] move_head_data;
  logic        move_spare_valid;
  logic        move_wait_take;
  logic        move_wait_push;

  always_comb begin
    move_head_valid  = spare_valid || stage_valid;
    move_head_data   = spare_valid ? spare_data : stage_data;
    move_spare_valid = spare_valid && (wait_any || stage_valid);
    move_wait_take   = spare_valid && wait_any;
    move_wait_push   = stage_valid && spare_valid && wait_any;
  end

  // Next contents when it holds
  logic        hold_spare_valid;
  logic        hold_wait_push;

  always_comb begin
    hold_spare_valid = spare_valid || stage_valid;
    hold_wait_push   = stage_valid && spare_valid;
  end

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      link_valid  <= 1'b0;
      link_data   <= 48'd0;
      spare_valid <= 1'b0;
    end else if (head_hold) begin
      spare_valid <= hold_spare_valid;
    end else begin
      link_valid  <= move_head_valid;
      link_data   <= move_head_valid ? move_head_data : 48'd0;
      spare_valid <= move_spare_valid;
    end
  end

  // A full spare register keeps its record while the output register holds.
  // Otherwise it loads the FIFO head or the link stage, which depend on
  // registers alone, so link_ready reaches its data only as a load enable.
  logic        spare_load;
  logic [47:0] spare_next;

  assign spare_load = !(spare_valid && head_hold);
  assign spare_next = (spare_valid && wait_any) ? wait_head : stage_data;

  always_ff @(posedge queue_clk) begin
    if (spare_load)
      spare_data <= spare_next;
  end

  // Pointers for both outcomes
  logic [3:0] read_step;
  logic [3:0] write_step;
  logic [3:0] move_read;
  logic [3:0] move_write;
  logic [3:0] move_count;
  logic [3:0] hold_write;
  logic [3:0] hold_count;

  assign read_step  = (wait_read == 4'(WAIT_DEPTH - 1)) ? 4'd0 : wait_read + 4'd1;
  assign write_step = (wait_write == 4'(WAIT_DEPTH - 1)) ? 4'd0 : wait_write + 4'd1;
  assign move_read  = move_wait_take ? read_step : wait_read;
  assign move_write = move_wait_push ? write_step : wait_write;
  assign move_count = wait_count + {3'd0, move_wait_push} - {3'd0, move_wait_take};
  assign hold_write = hold_wait_push ? write_step : wait_write;
  assign hold_count = wait_count + {3'd0, hold_wait_push};

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      wait_read  <= 4'd0;
      wait_write <= 4'd0;
      wait_count <= 4'd0;
    end else if (head_hold) begin
      wait_write <= hold_write;
      wait_count <= hold_count;
    end else begin
      wait_read  <= move_read;
      wait_write <= move_write;
      wait_count <= move_count;
    end
  end

  // The credits keep the entry at the write pointer free whenever a record
  // is in the link stage, so it is written whether or not it is kept.
  for (genvar entry = 0; entry < WAIT_DEPTH; entry++) begin : g_entry
    logic        clock;
    logic        write;
    logic [47:0] word;

    assign write = stage_valid && (wait_write == 4'(entry));

    clock_gate u_gate (
      .clk         (queue_clk),
      .enable      (write | rst),
      .test_enable (scan_en),
      .gated_clk   (clock)
    );

    always_ff @(posedge clock) begin
      if (write)
        word <= stage_data;
    end

    assign wait_data[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (wait_count <= 4'(WAIT_DEPTH));
  end

  // ==========================================================================
  // Issue credits
  // ==========================================================================

  // Every issued seed holds a place from its partner read until its record
  // leaves the port, so the queue can never overflow.
  logic [4:0] occupancy;
  logic [4:0] occupancy_kept;
  logic [4:0] occupancy_popped;

  assign occupancy_kept   = occupancy + {4'd0, issue};
  assign occupancy_popped = occupancy_kept - 5'd1;

  always_ff @(posedge clk) begin
    if (rst)
      occupancy <= 5'd0;
    else if (pop)
      occupancy <= occupancy_popped;
    else
      occupancy <= occupancy_kept;
  end

  assign issue_credit = (occupancy < 5'(DEPTH));

endmodule
