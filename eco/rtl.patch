diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -39,7 +39,8 @@
   output logic [9:0]   active_cz,
   output logic [9:0]   active_cphi,
   output logic [511:0] active_weight,
-  output logic [383:0] active_coef
+  output logic [383:0] active_coef,
+  output logic         format_shadow_next
 );
 
   localparam logic [31:0] IDENTIFIER     = 32'h4C544C04;
@@ -54,6 +55,7 @@
   localparam logic [11:0] ADDRESS_COMMIT    = 12'h002;
   localparam logic [11:0] ADDRESS_CUT       = 12'h004;
   localparam logic [11:0] ADDRESS_PREDICT   = 12'h005;
+  localparam logic [11:0] ADDRESS_FORMAT    = 12'h006;
   localparam logic [11:0] ADDRESS_FRAMES    = 12'h030;
   localparam logic [11:0] ADDRESS_SEGMENTS  = 12'h031;
   localparam logic [11:0] ADDRESS_OVERFLOWS = 12'h032;
@@ -131,6 +133,7 @@
   logic [9:0]  shadow_cphi;
   logic [31:0] shadow_weight [16];
   logic [23:0] shadow_coef   [16];
+  logic        shadow_format;
   logic        commit_write;
 
   assign commit_write = write_access && (capture_address == ADDRESS_COMMIT) && capture_data[0];
@@ -147,6 +150,7 @@
       shadow_cut  <= RESET_CUT;
       shadow_cz   <= RESET_CZ;
       shadow_cphi <= RESET_CPHI;
+      shadow_format <= 1'b0;
       for (int bin = 0; bin < 16; bin++) begin
         shadow_weight[bin] <= RESET_WEIGHT;
         shadow_coef[bin]   <= RESET_COEF;
@@ -158,6 +162,8 @@
         shadow_cz   <= capture_data[9:0];
         shadow_cphi <= capture_data[25:16];
       end
+      if (capture_address == ADDRESS_FORMAT)
+        shadow_format <= capture_data[0];
       if (select_weight)
         shadow_weight[table_index] <= capture_data;
       if (select_coef)
@@ -195,6 +201,17 @@
     end
   end
 
+  // The FORMAT shadow after this edge. Frame control keeps a copy of it and
+  // the active enable itself, beside the swap that reads them.
+  always_comb begin
+    if (rst)
+      format_shadow_next = 1'b0;
+    else if (shadow_write && (capture_address == ADDRESS_FORMAT))
+      format_shadow_next = capture_data[0];
+    else
+      format_shadow_next = shadow_format;
+  end
+
   // ==========================================================================
   // Counters
   // ==========================================================================
@@ -264,6 +281,7 @@
       ADDRESS_COMMIT:    read_value = {31'd0, commit_pending};
       ADDRESS_CUT:       read_value = {24'd0, shadow_cut};
       ADDRESS_PREDICT:   read_value = {6'd0, shadow_cphi, 6'd0, shadow_cz};
+      ADDRESS_FORMAT:    read_value = {31'd0, shadow_format};
       ADDRESS_FRAMES:    read_value = counter[FRAMES];
       ADDRESS_SEGMENTS:  read_value = counter[SEGMENTS];
       ADDRESS_OVERFLOWS: read_value = counter[OVERFLOWS];
diff -ruN a/rtl/chirchiq_ltl.sv b/rtl/chirchiq_ltl.sv
--- a/rtl/chirchiq_ltl.sv
+++ b/rtl/chirchiq_ltl.sv
@@ -89,6 +89,12 @@
   logic         clear_parity;
   logic         issue_enable;
   logic         parameter_copy;
+  logic         token_issue;
+  logic         token_credit_next;
+  logic         token_taken;
+  logic         trailer_decide;
+  logic         queue_issue;
+  logic         trailer_owed_next;
 
   // Binner
   logic         frame_close;
@@ -122,6 +128,7 @@
   logic         issue_parity;
   logic         issue_credit;
   logic         reader_busy;
+  logic [11:0]  frame_seeds;
   logic         read_valid;
   logic         read_half;
   logic [7:0]   read_address;
@@ -175,6 +182,7 @@
   logic [31:0]  capture_data;
   logic [31:0]  core_rdata;
   logic         commit_pending;
+  logic         format_shadow_next;
   logic [7:0]   active_cut;
   logic [9:0]   active_cz;
   logic [9:0]   active_cphi;
@@ -210,7 +218,7 @@
     counts_enable <= rst || binner_busy || loading_closed || frame_close;
     claim_enable  <= rst || tag_push_next || tag_push || claim_busy || clear_next || clear_strobe;
     binner_enable <= rst || binner_pipeline_busy;
-    queue_enable  <= rst || claim_busy || record_valid || queue_busy;
+    queue_enable  <= rst || claim_busy || record_valid || queue_busy || trailer_owed_next;
     bank_enable   <= rst || bank_busy;
   end
 
@@ -357,6 +365,11 @@
     .retire_parity  (retire_parity),
     .commit_pending (commit_pending),
     .parameter_copy (parameter_copy),
+    .format_shadow_next (format_shadow_next),
+    .token_credit_next (token_credit_next),
+    .token_issue    (token_issue),
+    .trailer_owed_next (trailer_owed_next),
+    .trailer_decide (trailer_decide),
     .loading_parity (loading_parity),
     .loading_closed (loading_closed),
     .linked_frame   (linked_frame),
@@ -380,12 +393,14 @@
     .linked_active  (linked_active),
     .linked_frame   (linked_frame),
     .swap           (swap),
+    .trailer_decide (trailer_decide),
     .issue_enable   (issue_enable),
     .issue_credit   (issue_credit),
     .frame_done     (reader_done),
     .issue          (issue),
     .issue_parity   (issue_parity),
     .busy           (reader_busy),
+    .frame_seeds    (frame_seeds),
     .occupied_a     (occupied_a),
     .occupied_b     (occupied_b),
     .count_half     (row_count_half),
@@ -493,6 +508,9 @@
     .record_data   (record_data)
   );
 
+  // A token takes its place in the queue's count one edge after its issue
+  assign queue_issue = issue || token_taken;
+
   link_output u_link_output (
     .clk           (clk),
     .queue_clk     (queue_clk),
@@ -504,8 +522,13 @@
     .link_valid    (link_valid),
     .link_ready    (link_ready),
     .link_data     (link_data),
-    .issue         (issue),
+    .issue         (queue_issue),
     .issue_credit  (issue_credit),
+    .token_issue   (token_issue),
+    .token_frame   (linked_frame),
+    .token_count   (frame_seeds),
+    .token_credit_next (token_credit_next),
+    .token_taken   (token_taken),
     .count_link    (count_link),
     .count_replace (count_replace)
   );
@@ -557,7 +580,8 @@
     .active_cz       (active_cz),
     .active_cphi     (active_cphi),
     .active_weight   (active_weight),
-    .active_coef     (active_coef)
+    .active_coef     (active_coef),
+    .format_shadow_next (format_shadow_next)
   );
 
 endmodule
diff -ruN a/rtl/frame_ctrl.sv b/rtl/frame_ctrl.sv
--- a/rtl/frame_ctrl.sv
+++ b/rtl/frame_ctrl.sv
@@ -21,6 +21,13 @@
   // Configuration
   input  logic        commit_pending,
   output logic        parameter_copy,
+  input  logic        format_shadow_next,
+
+  // Trailer token
+  input  logic        token_credit_next,
+  output logic        token_issue,
+  output logic        trailer_owed_next,
+  output logic        trailer_decide,
 
   // Frame state
   output logic        loading_parity,
@@ -42,8 +49,9 @@
 
   // Frame k always loads into half k[0], so the frame parity is the half
   logic [15:0] loading_frame;
+  logic        frame_finished;
 
-  assign swap           = loading_closed && (!linked_active || reader_done);
+  assign swap           = loading_closed && (!linked_active || frame_finished);
   assign loading_parity = loading_frame[0];
 
   always_ff @(posedge clk) begin
@@ -60,12 +68,74 @@
     end else begin
       if (frame_close)
         loading_closed <= 1'b1;
-      if (reader_done)
+      if (frame_finished)
         linked_active <= 1'b0;
     end
   end
 
   // ==========================================================================
+  // Trailer token
+  // ==========================================================================
+
+  // The trailer is owed by the set that the frame swapped in with. The swap's
+  // parameter copy lands one edge after the swap, so the decision is taken
+  // at that edge from the value that the active enable takes there. Until
+  // then a frame that may owe a trailer cannot finish.
+  logic trailer_owed;
+  logic trailer_block;
+  logic trailer_block_next;
+  logic trailer_wait;
+  logic token_credit;
+  logic format_shadow;
+  logic format_active;
+  logic format_next;
+
+  // The active FORMAT enable, copied with the other active registers, and
+  // the value that it takes at this edge
+  assign format_next = parameter_copy ? format_shadow : format_active;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      format_shadow <= 1'b0;
+      format_active <= 1'b0;
+    end else begin
+      format_shadow <= format_shadow_next;
+      format_active <= format_next;
+    end
+  end
+
+  // The frame that swaps in may owe a trailer in the cycle after the swap,
+  // which is known a cycle ahead from the copy that the swap starts. The
+  // swap thus reads registers of its own unit alone.
+  assign trailer_block_next = swap && ((commit_pending && !parameter_copy) ? format_shadow_next : format_next);
+
+  assign token_issue       = trailer_owed && reader_done && token_credit;
+  assign trailer_wait      = trailer_block || (trailer_owed && !token_issue);
+  assign frame_finished    = reader_done && !trailer_wait;
+  assign trailer_owed_next = trailer_decide ? format_next : (trailer_owed && !token_issue);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      trailer_decide <= 1'b0;
+      trailer_block  <= 1'b0;
+      trailer_owed   <= 1'b0;
+    end else begin
+      trailer_decide <= swap;
+      trailer_block  <= trailer_block_next;
+      trailer_owed   <= trailer_owed_next;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    token_credit <= token_credit_next && !token_issue;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst)
+      assert (trailer_block == (trailer_decide && format_next));
+  end
+
+  // ==========================================================================
   // Seeds in flight per parity
   // ==========================================================================
 
diff -ruN a/rtl/link_output.sv b/rtl/link_output.sv
--- a/rtl/link_output.sv
+++ b/rtl/link_output.sv
@@ -20,10 +20,17 @@
   input  logic        link_ready,
   output logic [47:0] link_data,
 
-  // Issue credits
+  // Issue credits, for a seed or for a token one edge after its issue
   input  logic        issue,
   output logic        issue_credit,
 
+  // Trailer token
+  input  logic        token_issue,
+  input  logic [15:0] token_frame,
+  input  logic [11:0] token_count,
+  output logic        token_credit_next,
+  output logic        token_taken,
+
   // Counter events
   output logic        count_link,
   output logic        count_replace
@@ -47,9 +54,54 @@
   // reset reaches gated registers.
   logic clock_stage;
 
-  assign busy = stage_valid || spare_valid || link_valid;
+  logic       token_arrive;
+  logic       token_busy;
+  logic [4:0] token_countdown;
 
-  clock_gate u_gate_stage (.clk(queue_clk), .enable(record_valid | rst), .test_enable(scan_en), .gated_clk(clock_stage));
+  assign busy = stage_valid || spare_valid || link_valid || token_busy;
+
+  clock_gate u_gate_stage (.clk(queue_clk), .enable(record_valid | token_arrive | rst), .test_enable(scan_en), .gated_clk(clock_stage));
+
+  // ==========================================================================
+  // Trailer token
+  // ==========================================================================
+
+  // The token reaches the link stage at the edge at which a seed issued in
+  // the same cycle would, 17 edges after its issue. Tokens issue only in
+  // cycles without a seed issue, so the two never meet there. One token is
+  // in flight at a time, and the next may issue at the edge at which it
+  // arrives, so one register set holds the trailer's fields.
+  localparam logic [4:0] TOKEN_EDGES = 5'd17;
+
+  logic [15:0] trailer_frame;
+  logic [11:0] trailer_count;
+  logic [47:0] trailer_data;
+
+  assign token_arrive = (token_countdown == 5'd1);
+  assign token_busy   = token_issue || (token_countdown != 5'd0);
+
+  always_ff @(posedge queue_clk) begin
+    if (rst)
+      token_countdown <= 5'd0;
+    else if (token_issue)
+      token_countdown <= TOKEN_EDGES;
+    else if (token_countdown != 5'd0)
+      token_countdown <= token_countdown - 5'd1;
+  end
+
+  always_ff @(posedge queue_clk) begin
+    if (token_issue) begin
+      trailer_frame <= token_frame;
+      trailer_count <= token_count;
+    end
+  end
+
+  assign trailer_data = {trailer_count, 10'd0, 8'd255, 1'b0, 1'b1, trailer_frame};
+
+  always_ff @(posedge clk) begin
+    if (!rst)
+      assert (!(token_arrive && record_valid));
+  end
 
   // ==========================================================================
   // Link stage
@@ -59,16 +111,19 @@
     if (rst)
       stage_valid <= 1'b0;
     else
-      stage_valid <= record_valid;
+      stage_valid <= record_valid || token_arrive;
   end
 
   always_ff @(posedge clock_stage) begin
     if (record_valid)
       stage_data <= record_data;
+    else if (token_arrive)
+      stage_data <= trailer_data;
   end
 
+  // A seed record that replaces is always linked, and a trailer never is
   assign count_link    = stage_valid && stage_data[17];
-  assign count_replace = stage_valid && stage_data[16];
+  assign count_replace = stage_valid && stage_data[17] && stage_data[16];
 
   // ==========================================================================
   // Output queue
@@ -216,12 +271,23 @@
   // Issue credits
   // ==========================================================================
 
-  // Every issued seed holds a place from its partner read until its record
-  // leaves the port, so the queue can never overflow.
+  // Every issued seed and token holds a place from its issue until its
+  // record leaves the port, so the queue can never overflow. A token's place
+  // is counted one edge after its issue, on the issue input, which keeps the
+  // long path from frame control out of the count. No seed can issue in
+  // that cycle, since the next frame's first seed issues three cycles after
+  // the swap at the earliest.
   logic [4:0] occupancy;
   logic [4:0] occupancy_kept;
   logic [4:0] occupancy_popped;
 
+  always_ff @(posedge clk) begin
+    if (rst)
+      token_taken <= 1'b0;
+    else
+      token_taken <= token_issue;
+  end
+
   assign occupancy_kept   = occupancy + {4'd0, issue};
   assign occupancy_popped = occupancy_kept - 5'd1;
 
@@ -236,4 +302,17 @@
 
   assign issue_credit = (occupancy < 5'(DEPTH));
 
+  // The token's credit after this edge, taken without this cycle's pop and
+  // from registers alone. Frame control holds it in a register of its own
+  // and clears it at an issue, so that no path from the queue reaches the
+  // swap. The countdown is at 1 or 0 after the edge when it is at 2 or less
+  // now.
+  assign token_credit_next = (occupancy_kept < 5'(DEPTH)) && (token_countdown[4:2] == 3'd0)
+                          && (token_countdown[1:0] != 2'd3);
+
+  always_ff @(posedge clk) begin
+    if (!rst)
+      assert (!(issue && token_issue));
+  end
+
 endmodule
diff -ruN a/rtl/seed_reader.sv b/rtl/seed_reader.sv
--- a/rtl/seed_reader.sv
+++ b/rtl/seed_reader.sv
@@ -12,12 +12,14 @@
   input  logic         linked_active,
   input  logic [15:0]  linked_frame,
   input  logic         swap,
+  input  logic         trailer_decide,
   input  logic         issue_enable,
   input  logic         issue_credit,
   output logic         frame_done,
   output logic         issue,
   output logic         issue_parity,
   output logic         busy,
+  output logic [11:0]  frame_seeds,
 
   // Bin counts
   input  logic [255:0] occupied_a,
@@ -350,6 +352,17 @@
   assign issue        = (op_kind == OP_PARTNER);
   assign issue_parity = op_half;
 
+  // Seeds issued for the linked frame, for its trailer. A frame holds at
+  // most 2048 segments. The count clears one edge after the swap, which
+  // keeps the swap off its path. No seed issues before that edge, and a
+  // token issued at the swap takes the old count.
+  always_ff @(posedge clk) begin
+    if (rst || trailer_decide)
+      frame_seeds <= 12'd0;
+    else if (issue)
+      frame_seeds <= frame_seeds + 12'd1;
+  end
+
   // ==========================================================================
   // Read return
   // ==========================================================================
