// ============================================================================
// reset_sync.sv    Reset synchronizer with two retiming stages
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // Synchronizer
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Two plain stages make the release and the assertion synchronous,
  // so the reset tree is timed like any other path.
  logic retime_first;
  logic retime_second;

  always_ff @(posedge clk) begin
    retime_first  <= !second_stage;
    retime_second <= retime_first;
  end

  assign rst = retime_second;

endmodule
