// ============================================================================
// bin_store.sv    Bin-store SRAMs, half steering and read mux
// ============================================================================

module bin_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Binner, loading half
  input  logic         bank_valid,
  input  logic         bank_write,
  input  logic         bank_merge,
  input  logic         bank_half,
  input  logic [1:0]   bank_sram,
  input  logic [7:0]   bank_address,
  input  logic [63:0]  bank_data,

  // Seed reader, linked half
  input  logic         read_valid,
  input  logic         read_half,
  input  logic [7:0]   read_address,
  output logic [511:0] read_data
);

  logic [127:0] sram_read_data [2][4];

  // ==========================================================================
  // Half steering
  // ==========================================================================

  // Each access carries its own half. The binner and the reader never
  // meet on one half, because the swap hands a half over only between frames.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic       binner_here;
    logic       reader_here;
    logic [7:0] address;

    assign binner_here = bank_valid && (bank_half == 1'(half));
    assign reader_here = read_valid && (read_half == 1'(half));
    assign address     = binner_here ? bank_address : read_address;

    always_ff @(posedge clk) begin
      if (!rst)
        assert (!(binner_here && reader_here));
    end

    for (genvar sram = 0; sram < 4; sram++) begin : g_sram
      logic         enable;
      logic         write;
      logic [127:0] write_data;

      assign enable     = !scan_en && ((binner_here && (bank_sram == 2'(sram))) || reader_here);
      assign write      = binner_here && bank_write;
      assign write_data = bank_merge ? {bank_data, sram_read_data[half][sram][63:0]}
                                     : {64'd0, bank_data};

      bank_ram u_bank (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (sram_read_data[half][sram])
      );
    end
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================

  // SRAM k holds slot k in its low word and slot k+4 in its high word
  logic read_half_q;

  always_ff @(posedge clk) begin
    if (rst)
      read_half_q <= 1'b0;
    else if (read_valid)
      read_half_q <= read_half;
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++)
      read_data[64*slot +: 64] = sram_read_data[read_half_q][slot % 4][64*(slot / 4) +: 64];
  end

endmodule
