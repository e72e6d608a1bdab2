// ============================================================================
// cfg_regs.sv    Register bank, parameter tables and counters
// ============================================================================

module cfg_regs (
  input  logic         clk,
  input  logic         bank_clk,
  input  logic         rst,
  input  logic         scan_en,

  // Bank activity at the next edge
  output logic         busy,

  // Handshake from the control clock
  input  logic         request,
  output logic         acknowledge,
  input  logic         capture_write,
  input  logic [11:0]  capture_address,
  input  logic [31:0]  capture_data,
  output logic [31:0]  core_rdata,

  // Status
  input  logic         loading_half,
  input  logic         linked_active,

  // Commit
  output logic         commit_pending,
  input  logic         parameter_copy,

  // Counter events
  input  logic         frame_closed,
  input  logic         segment_stored,
  input  logic         segment_dropped,
  input  logic         count_link,
  input  logic         count_replace,

  // Active table
  output logic [7:0]   active_cut,
  output logic [9:0]   active_cz,
  output logic [9:0]   active_cphi,
  output logic [511:0] active_weight,
  output logic [383:0] active_coef
);

  localparam logic [31:0] IDENTIFIER     = 32'h4C544C04;
  localparam logic [7:0]  RESET_CUT      = 8'hFF;
  localparam logic [9:0]  RESET_CZ       = 10'h100;
  localparam logic [9:0]  RESET_CPHI     = 10'h040;
  localparam logic [31:0] RESET_WEIGHT   = 32'h40404040;
  localparam logic [23:0] RESET_COEF     = 24'h000000;

  localparam logic [11:0] ADDRESS_ID        = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS    = 12'h001;
  localparam logic [11:0] ADDRESS_COMMIT    = 12'h002;
  localparam logic [11:0] ADDRESS_CUT       = 12'h004;
  localparam logic [11:0] ADDRESS_PREDICT   = 12'h005;
  localparam logic [11:0] ADDRESS_FRAMES    = 12'h030;
  localparam logic [11:0] ADDRESS_SEGMENTS  = 12'h031;
  localparam logic [11:0] ADDRESS_OVERFLOWS = 12'h032;
  localparam logic [11:0] ADDRESS_LINKS     = 12'h033;
  localparam logic [11:0] ADDRESS_REPLACED  = 12'h034;

  // ==========================================================================
  // Request synchronizer and acknowledge
  // ==========================================================================

  // The captured address and data are held by the control side until this
  // acknowledge has been seen there, so they are read here directly.
  logic request_sync;
  logic access;
  logic write_access;
  logic read_access;

  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign access       = request_sync && !acknowledge && !rst;
  assign write_access = access && capture_write;
  assign read_access  = access && !capture_write;

  always_ff @(posedge clk) begin
    if (rst)
      acknowledge <= 1'b0;
    else if (access)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       select_weight;
  logic       select_coef;
  logic [3:0] table_index;

  assign select_weight = (capture_address[11:4] == 8'h01);
  assign select_coef   = (capture_address[11:4] == 8'h02);
  assign table_index   = capture_address[3:0];

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  // The bank clock runs only in a cycle that busy announced one edge before.
  // The counters have a gate each, further down. Reset opens every gate so
  // that the synchronous reset reaches gated registers.
  logic shadow_write;
  logic clock_shadow;
  logic clock_active;

  clock_gate u_gate_shadow (.clk(bank_clk), .enable(shadow_write | rst),   .test_enable(scan_en), .gated_clk(clock_shadow));
  clock_gate u_gate_active (.clk(bank_clk), .enable(parameter_copy | rst), .test_enable(scan_en), .gated_clk(clock_active));

  assign busy = write_access || commit_pending
             || frame_closed || segment_stored || segment_dropped || count_link || count_replace;

  // ==========================================================================
  // Shadow and active tables
  // ==========================================================================

  // A shadow write lands one edge after its access, so that the bank's root
  // gate can be enabled from a register. The captured address and data stay
  // held until the control side has seen the acknowledge, long after that.
  logic [7:0]  shadow_cut;
  logic [9:0]  shadow_cz;
  logic [9:0]  shadow_cphi;
  logic [31:0] shadow_weight [16];
  logic [23:0] shadow_coef   [16];
  logic        commit_write;

  assign commit_write = write_access && (capture_address == ADDRESS_COMMIT) && capture_data[0];

  always_ff @(posedge clk) begin
    if (rst)
      shadow_write <= 1'b0;
    else
      shadow_write <= write_access;
  end

  always_ff @(posedge clock_shadow) begin
    if (rst) begin
      shadow_cut  <= RESET_CUT;
      shadow_cz   <= RESET_CZ;
      shadow_cphi <= RESET_CPHI;
      for (int bin = 0; bin < 16; bin++) begin
        shadow_weight[bin] <= RESET_WEIGHT;
        shadow_coef[bin]   <= RESET_COEF;
      end
    end else if (shadow_write) begin
      if (capture_address == ADDRESS_CUT)
        shadow_cut <= capture_data[7:0];
      if (capture_address == ADDRESS_PREDICT) begin
        shadow_cz   <= capture_data[9:0];
        shadow_cphi <= capture_data[25:16];
      end
      if (select_weight)
        shadow_weight[table_index] <= capture_data;
      if (select_coef)
        shadow_coef[table_index] <= capture_data[23:0];
    end
  end

  // A commit written at the edge of a copy stays pending for the next one
  always_ff @(posedge clk) begin
    if (rst)
      commit_pending <= 1'b0;
    else if (commit_write)
      commit_pending <= 1'b1;
    else if (parameter_copy)
      commit_pending <= 1'b0;
  end

  always_ff @(posedge clock_active) begin
    if (rst) begin
      active_cut  <= RESET_CUT;
      active_cz   <= RESET_CZ;
      active_cphi <= RESET_CPHI;
      for (int bin = 0; bin < 16; bin++) begin
        active_weight[32*bin +: 32] <= RESET_WEIGHT;
        active_coef[24*bin +: 24]   <= RESET_COEF;
      end
    end else if (parameter_copy) begin
      active_cut  <= shadow_cut;
      active_cz   <= shadow_cz;
      active_cphi <= shadow_cphi;
      for (int bin = 0; bin < 16; bin++) begin
        active_weight[32*bin +: 32] <= shadow_weight[bin];
        active_coef[24*bin +: 24]   <= shadow_coef[bin];
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Each counter is two halves. The upper half steps when the lower one
  // wraps, which is known a cycle ahead, so no 32-bit carry is needed.
  localparam int FRAMES    = 0;
  localparam int SEGMENTS  = 1;
  localparam int OVERFLOWS = 2;
  localparam int LINKS     = 3;
  localparam int REPLACED  = 4;

  logic [4:0]  counter_event;
  logic [31:0] counter [5];

  always_ff @(posedge clk) begin
    if (rst)
      counter_event <= 5'd0;
    else
      counter_event <= {count_replace, count_link, segment_dropped, segment_stored, frame_closed};
  end

  for (genvar index = 0; index < 5; index++) begin : g_counter
    logic        clock;
    logic [15:0] low;
    logic [15:0] high;
    logic        wrap;

    clock_gate u_gate (
      .clk         (bank_clk),
      .enable      (counter_event[index] | rst),
      .test_enable (scan_en),
      .gated_clk   (clock)
    );

    always_ff @(posedge clock) begin
      if (rst) begin
        low  <= 16'd0;
        high <= 16'd0;
        wrap <= 1'b0;
      end else if (counter_event[index]) begin
        low  <= low + 16'd1;
        wrap <= (low == 16'hFFFE);
        if (wrap)
          high <= high + 16'd1;
      end
    end

    assign counter[index] = {high, low};
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (select_weight)
      read_value = shadow_weight[table_index];
    if (select_coef)
      read_value = {8'd0, shadow_coef[table_index]};
    case (capture_address)
      ADDRESS_ID:        read_value = IDENTIFIER;
      ADDRESS_STATUS:    read_value = {29'd0, loading_half, linked_active, commit_pending};
      ADDRESS_COMMIT:    read_value = {31'd0, commit_pending};
      ADDRESS_CUT:       read_value = {24'd0, shadow_cut};
      ADDRESS_PREDICT:   read_value = {6'd0, shadow_cphi, 6'd0, shadow_cz};
      ADDRESS_FRAMES:    read_value = counter[FRAMES];
      ADDRESS_SEGMENTS:  read_value = counter[SEGMENTS];
      ADDRESS_OVERFLOWS: read_value = counter[OVERFLOWS];
      ADDRESS_LINKS:     read_value = counter[LINKS];
      ADDRESS_REPLACED:  read_value = counter[REPLACED];
      default:           read_value = read_value;
    endcase
  end

  // Read data has no reset, so an acknowledge already on its way to the
  // control side still carries the value that was read. It loads in the
  // access cycle itself, which no registered enable can foresee, so it stays
  // on the free clock.
  always_ff @(posedge clk) begin
    if (read_access)
      core_rdata <= read_value;
  end

endmodule
