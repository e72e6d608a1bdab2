// ============================================================================
// bin_counts.sv    Slot counts and occupancy of both halves
// ============================================================================

module bin_counts (
  input  logic         clk,
  input  logic         rst,

  // Loading half, from the binner
  input  logic         load_half,
  input  logic [7:0]   lookup_bin,
  output logic [3:0]   lookup_count,
  input  logic         store,
  input  logic [7:0]   store_bin,
  input  logic [3:0]   store_count,

  // Clear of the half that starts loading
  input  logic         clear,
  input  logic         clear_half,

  // Linked half, from the seed reader
  input  logic         read_half,
  input  logic [7:0]   read_bin,
  output logic [3:0]   read_count,

  // Occupancy
  output logic [255:0] occupied_a,
  output logic [255:0] occupied_b
);

  logic [3:0] count_a [256];
  logic [3:0] count_b [256];

  // ==========================================================================
  // Count registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int bin = 0; bin < 256; bin++) begin
      if (rst || (clear && !clear_half))
        count_a[bin] <= 4'd0;
      else if (store && !load_half && (store_bin == 8'(bin)))
        count_a[bin] <= store_count;

      if (rst || (clear && clear_half))
        count_b[bin] <= 4'd0;
      else if (store && load_half && (store_bin == 8'(bin)))
        count_b[bin] <= store_count;
    end
  end

  // ==========================================================================
  // Lookups
  // ==========================================================================

  assign lookup_count = load_half ? count_b[lookup_bin] : count_a[lookup_bin];
  assign read_count = read_half ? count_b[read_bin] : count_a[read_bin];

  always_comb begin
    for (int bin = 0; bin < 256; bin++) begin
      occupied_a[bin] = (count_a[bin] != 4'd0);
      occupied_b[bin] = (count_b[bin] != 4'd0);
    end
  end

endmodule
