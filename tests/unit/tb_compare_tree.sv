// ============================================================================
// tb_compare_tree.sv    Compare tree order, ties and strobe timing
// ============================================================================

module tb_compare_tree;

  localparam int LANES   = 8;
  localparam int LATENCY = 3;
  localparam int CYCLES  = 40000;

  logic                 clk = 1'b0;
  logic                 rst;
  logic                 scan_en;
  logic                 in_first;
  logic                 in_second;
  logic [LANES-1:0]     in_valid;
  logic [8*LANES-1:0]   in_chi2;
  logic                 out_strobe;
  logic                 out_found;
  logic [7:0]           out_chi2;
  logic [2:0]           out_slot;
  logic                 out_row;

  always #5 clk = !clk;

  compare_tree #(.LANES(LANES)) dut (.*);

  // ==========================================================================
  // Reference
  // ==========================================================================

  typedef struct {
    bit       found;
    bit [7:0] chi2;
    bit [2:0] slot;
    bit       row;
  } result_t;

  bit [LANES-1:0] valid_history[CYCLES];
  bit [7:0]       chi2_history [CYCLES][LANES];
  bit             first_history[CYCLES];
  bit             second_history[CYCLES];
  bit             reset_history[CYCLES];

  // Sixteen candidates ranked by chi2, then slot, then row
  function automatic result_t winner(int partner_cycle);
    result_t best;
    int      best_rank;
    best      = '{found: 1'b0, chi2: 8'd255, slot: 3'd0, row: 1'b0};
    best_rank = 1 << 30;
    for (int row = 0; row < 2; row++) begin
      for (int slot = 0; slot < LANES; slot++) begin
        int rank;
        if (!valid_history[partner_cycle + row][slot])
          continue;
        rank = chi2_history[partner_cycle + row][slot] * 64 + slot * 2 + row;
        if (rank < best_rank) begin
          best_rank = rank;
          best      = '{found: 1'b1, chi2: chi2_history[partner_cycle + row][slot], slot: 3'(slot), row: 1'(row)};
        end
      end
    end
    return best;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [7:0] pick_chi2();
    case ($urandom_range(5))
      0:       return 8'd255;
      1:       return 8'd0;
      2:       return 8'($urandom());
      default: return 8'(250 + $urandom_range(5));
    endcase
  endfunction

  function automatic logic [LANES-1:0] pick_valid();
    case ($urandom_range(5))
      0:       return '0;
      1:       return '1;
      default: return LANES'($urandom());
    endcase
  endfunction

  // Invalid slots carry unknown chi2, as unwritten lanes would
  task automatic drive_row(bit first, bit second);
    in_first  = first;
    in_second = second;
    in_valid  = pick_valid();
    for (int slot = 0; slot < LANES; slot++)
      in_chi2[8*slot +: 8] = in_valid[slot] ? pick_chi2() : 8'bx;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors   = 0;
  int strobes  = 0;
  int found    = 0;
  int by_row   = 0;
  int by_slot  = 0;

  task automatic check(int cycle);
    bit      want;
    result_t expected;
    if (cycle < LATENCY)
      return;

    // The strobe follows the neighbor row unless a reset cut it off
    want = second_history[cycle - 2] && !reset_history[cycle - 2] && !reset_history[cycle - 1];
    if (out_strobe !== want) begin
      errors++;
      if (errors < 10)
        $display("cycle %0d: out_strobe %b, expected %b", cycle, out_strobe, want);
    end else if (want && !reset_history[cycle - LATENCY]) begin
      if (!first_history[cycle - LATENCY]) begin
        errors++;
        $display("cycle %0d: stimulus without a partner row", cycle);
      end
      expected = winner(cycle - LATENCY);
      strobes++;
      found   += expected.found;
      by_row  += expected.row;
      by_slot += (expected.slot != 0);
      if ({out_found, out_chi2, out_slot, out_row} !== {expected.found, expected.chi2, expected.slot, expected.row}) begin
        errors++;
        if (errors < 10)
          $display("cycle %0d: got found %b chi2 %0d slot %0d row %b, expected %b %0d %0d %b", cycle,
                   out_found, out_chi2, out_slot, out_row,
                   expected.found, expected.chi2, expected.slot, expected.row);
      end
    end
    if ($isunknown({out_strobe, out_found, out_chi2, out_slot, out_row})) begin
      errors++;
      if (errors < 10)
        $display("cycle %0d: unknown output", cycle);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed_value;
    int gap;
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    void'($urandom(seed_value));

    scan_en = 1'b0;
    gap     = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      check(cycle);

      rst = (cycle < 4) || (cycle >= 20000 && cycle < 20002) || (cycle == 30001);

      // Seeds back to back or after a gap, partner row then neighbor row
      if (cycle > 0 && first_history[cycle - 1])
        drive_row(1'b0, 1'b1);
      else if (gap > 0) begin
        gap--;
        drive_row(1'b0, 1'b0);
      end else begin
        drive_row(1'b1, 1'b0);
        gap = ($urandom_range(2) == 0) ? 0 : $urandom_range(3);
      end

      reset_history[cycle]  = rst;
      first_history[cycle]  = in_first;
      second_history[cycle] = in_second;
      valid_history[cycle]  = in_valid;
      for (int slot = 0; slot < LANES; slot++)
        chi2_history[cycle][slot] = in_chi2[8*slot +: 8];
    end

    $display("seeds %0d, found %0d, neighbor wins %0d, slot above 0 %0d", strobes, found, by_row, by_slot);
    if (strobes < 8000 || found == strobes || found == 0 || by_row == 0 || by_slot == 0) begin
      errors++;
      $display("stimulus too narrow");
    end

    if (errors != 0)
      $fatal(1, "FAIL compare_tree: %0d errors, %0d seeds compared", errors, strobes);
    $display("PASS compare_tree: %0d seeds compared", strobes);
    $finish;
  end

endmodule
