// ============================================================================
// tb_compare_tree.sv    Compare tree order, ties and strobe timing
// ============================================================================

module tb_compare_tree;

  localparam int LANES  = 4;
  localparam int GROUPS = 4;
  localparam int CYCLES = 80000;

  logic               clk = 1'b0;
  logic               rst;
  logic               scan_en;
  logic               in_first;
  logic               in_last;
  logic [1:0]         in_group;
  logic [LANES-1:0]   in_valid;
  logic [8*LANES-1:0] in_chi2;
  logic               out_strobe;
  logic               out_found;
  logic [7:0]         out_chi2;
  logic [2:0]         out_slot;
  logic               out_row;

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

  bit [LANES-1:0] valid_history [CYCLES];
  bit [7:0]       chi2_history  [CYCLES][LANES];
  bit [1:0]       group_history [CYCLES];
  bit             first_history [CYCLES];
  bit             last_history  [CYCLES];
  bit             reset_history [CYCLES];

  // Sixteen candidates ranked by chi2, then slot, then row. Group g holds
  // slots 4*g[0] to 4*g[0]+3 of row g[1].
  function automatic result_t winner(int first_cycle);
    result_t best;
    int      best_rank;
    best      = '{found: 1'b0, chi2: 8'd255, slot: 3'd0, row: 1'b0};
    best_rank = 1 << 30;
    for (int group = 0; group < GROUPS; group++) begin
      int cycle = first_cycle + group;
      for (int lane = 0; lane < LANES; lane++) begin
        int slot = lane + 4 * group_history[cycle][0];
        int row  = group_history[cycle][1];
        int rank;
        if (!valid_history[cycle][lane])
          continue;
        rank = chi2_history[cycle][lane] * 64 + slot * 2 + row;
        if (rank < best_rank) begin
          best_rank = rank;
          best      = '{found: 1'b1, chi2: chi2_history[cycle][lane], slot: 3'(slot), row: 1'(row)};
        end
      end
    end
    return best;
  endfunction

  // Valid candidates of group g with the winner's chi2, in lane order
  function automatic bit [LANES-1:0] equal_in(int first_cycle, int group, result_t best);
    bit [LANES-1:0] bits;
    for (int lane = 0; lane < LANES; lane++)
      bits[lane] = valid_history[first_cycle + group][lane] && (chi2_history[first_cycle + group][lane] == best.chi2);
    return bits;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Most seeds draw from two or three values, so ties are common within a
  // group, across halves and across rows.
  int chi2_base;
  int chi2_span;

  function automatic logic [7:0] pick_chi2();
    return 8'(chi2_base + $urandom_range(chi2_span));
  endfunction

  task automatic pick_values();
    case ($urandom_range(5))
      0:       begin chi2_base = 0;                     chi2_span = 1;   end
      1:       begin chi2_base = 254;                   chi2_span = 1;   end
      2:       begin chi2_base = 0;                     chi2_span = 255; end
      default: begin chi2_base = $urandom_range(0, 253); chi2_span = 2;  end
    endcase
  endtask

  int valid_odds;

  function automatic logic [LANES-1:0] pick_valid();
    logic [LANES-1:0] bits;
    for (int lane = 0; lane < LANES; lane++)
      bits[lane] = ($urandom_range(99) < valid_odds);
    return bits;
  endfunction

  // Invalid slots carry unknown chi2, as a lane without a candidate would.
  // Idle cycles carry arbitrary groups and values, which must be ignored.
  task automatic drive(bit first, bit last, logic [1:0] group, bit idle);
    in_first = first;
    in_last  = last;
    in_group = idle ? 2'($urandom()) : group;
    in_valid = idle ? LANES'($urandom()) : pick_valid();
    for (int lane = 0; lane < LANES; lane++)
      in_chi2[8*lane +: 8] = (in_valid[lane] || idle) ? 8'($urandom()) : 8'bx;
    if (!idle)
      for (int lane = 0; lane < LANES; lane++)
        if (in_valid[lane])
          in_chi2[8*lane +: 8] = pick_chi2();
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors      = 0;
  int strobes     = 0;
  int found       = 0;
  int ties        = 0;
  int slot_ties   = 0;
  int row_ties    = 0;
  int group_wins [GROUPS];
  int lane_wins  [LANES];

  task automatic report(string message);
    errors++;
    if (errors <= 10)
      $display("%s", message);
  endtask

  // Outputs seen in cycle c were written at the edge that closed cycle c-1
  task automatic check(int cycle);
    bit             want;
    result_t        expected;
    int             equal;
    bit [LANES-1:0] same_slot;
    if (cycle < 1)
      return;

    if ($isunknown({out_strobe, out_found, out_chi2, out_slot, out_row}))
      report($sformatf("cycle %0d: unknown output", cycle));

    want = last_history[cycle - 1] && !reset_history[cycle - 1];
    if (out_strobe !== want) begin
      report($sformatf("cycle %0d: out_strobe %b, expected %b", cycle, out_strobe, want));
      return;
    end

    if (reset_history[cycle - 1]) begin
      if ({out_found, out_chi2, out_slot, out_row} !== {1'b0, 8'd255, 3'd0, 1'b0})
        report($sformatf("cycle %0d: outputs after reset %b %0d %0d %b", cycle,
                         out_found, out_chi2, out_slot, out_row));
      return;
    end

    if (!want)
      return;

    expected = winner(cycle - GROUPS);
    strobes++;
    found += expected.found;
    if (expected.found) begin
      group_wins[{expected.row, expected.slot[2]}]++;
      lane_wins[expected.slot[1:0]]++;

      equal = 0;
      for (int group = 0; group < GROUPS; group++)
        equal += $countones(equal_in(cycle - GROUPS, group, expected));
      ties += int'(equal > 1);

      // The neighbor row's lower half beats the partner row's upper half
      if (expected.row && !expected.slot[2] && (equal_in(cycle - GROUPS, 1, expected) != '0))
        slot_ties++;

      // The partner row beats the neighbor row at the same slot
      same_slot = equal_in(cycle - GROUPS, 2 + int'(expected.slot[2]), expected);
      if (!expected.row && same_slot[expected.slot[1:0]])
        row_ties++;
    end
    if ({out_found, out_chi2, out_slot, out_row} !== {expected.found, expected.chi2, expected.slot, expected.row})
      report($sformatf("cycle %0d: found %b chi2 %0d slot %0d row %b, expected %b %0d %0d %b", cycle,
                       out_found, out_chi2, out_slot, out_row,
                       expected.found, expected.chi2, expected.slot, expected.row));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed_value;
    int gap;
    int group;

    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    void'($urandom(seed_value));

    scan_en = 1'b0;
    gap     = 0;
    group   = -1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      check(cycle);

      // Short resets now and then, some of them in the middle of a seed
      rst = (cycle < 4) || ((cycle % 9973) < 2) || ((cycle % 15013) == 7);

      // A reset abandons the seed in progress. Seeds follow each other
      // directly or after a gap of up to three cycles.
      if (rst) begin
        group = -1;
        drive(1'b0, 1'b0, 2'd0, 1'b1);
      end else if (group >= 0) begin
        group++;
        drive(1'b0, group == GROUPS - 1, 2'(group), 1'b0);
        if (group == GROUPS - 1)
          group = -1;
      end else if (gap > 0) begin
        gap--;
        drive(1'b0, 1'b0, 2'd0, 1'b1);
      end else begin
        group = 0;
        pick_values();
        case ($urandom_range(3))
          0:       valid_odds = 100;
          1:       valid_odds = 0;
          default: valid_odds = $urandom_range(10, 90);
        endcase
        drive(1'b1, 1'b0, 2'd0, 1'b0);
        gap = ($urandom_range(2) == 0) ? 0 : $urandom_range(3);
      end

      reset_history[cycle] = rst;
      first_history[cycle] = in_first;
      last_history[cycle]  = in_last;
      group_history[cycle] = in_group;
      valid_history[cycle] = in_valid;
      for (int lane = 0; lane < LANES; lane++)
        chi2_history[cycle][lane] = in_chi2[8*lane +: 8];
    end

    $display("seeds %0d, found %0d, tied %0d, by slot %0d, by row %0d, by group %0d %0d %0d %0d, by lane %0d %0d %0d %0d",
             strobes, found, ties, slot_ties, row_ties, group_wins[0], group_wins[1], group_wins[2], group_wins[3],
             lane_wins[0], lane_wins[1], lane_wins[2], lane_wins[3]);
    if (strobes < 10000 || found == strobes || found == 0 || ties < 1000 || slot_ties < 100 || row_ties < 100
        || group_wins[1] == 0 || group_wins[2] == 0 || group_wins[3] == 0
        || lane_wins[1] == 0 || lane_wins[2] == 0 || lane_wins[3] == 0) begin
      errors++;
      $display("stimulus too narrow");
    end

    if (errors != 0)
      $fatal(1, "FAIL compare_tree: %0d errors, %0d seeds compared", errors, strobes);
    $display("PASS compare_tree: %0d seeds compared", strobes);
    $finish;
  end

endmodule
