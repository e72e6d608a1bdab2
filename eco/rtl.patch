diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -39,7 +39,8 @@
   output logic [9:0]   active_cz,
   output logic [9:0]   active_cphi,
   output logic [511:0] active_weight,
-  output logic [383:0] active_coef
+  output logic [383:0] active_coef,
+  output logic         format_next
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
@@ -175,11 +181,14 @@
       commit_pending <= 1'b0;
   end
 
+  logic active_format;
+
   always_ff @(posedge clock_active) begin
     if (rst) begin
       active_cut  <= RESET_CUT;
       active_cz   <= RESET_CZ;
       active_cphi <= RESET_CPHI;
+      active_format <= 1'b0;
       for (int bin = 0; bin < 16; bin++) begin
         active_weight[32*bin +: 32] <= RESET_WEIGHT;
         active_coef[24*bin +: 24]   <= RESET_COEF;
@@ -188,6 +197,7 @@
       active_cut  <= shadow_cut;
       active_cz   <= shadow_cz;
       active_cphi <= shadow_cphi;
+      active_format <= shadow_format;
       for (int bin = 0; bin < 16; bin++) begin
         active_weight[32*bin +: 32] <= shadow_weight[bin];
         active_coef[24*bin +: 24]   <= shadow_coef[bin];
@@ -195,6 +205,10 @@
     end
   end
 
+  // The trailer enable as it stands after this cycle's edge, which frame
+  // control reads one edge after a swap, once the swap's copy is made
+  assign format_next = parameter_copy ? shadow_format : active_format;
+
   // ==========================================================================
   // Counters
   // ==========================================================================
@@ -264,6 +278,7 @@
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
@@ -89,6 +89,9 @@
   logic         clear_parity;
   logic         issue_enable;
   logic         parameter_copy;
+  logic         token_issue;
+  logic         token_credit;
+  logic         trailer_owed_next;
 
   // Binner
   logic         frame_close;
@@ -122,6 +125,7 @@
   logic         issue_parity;
   logic         issue_credit;
   logic         reader_busy;
+  logic [11:0]  frame_seeds;
   logic         read_valid;
   logic         read_half;
   logic [7:0]   read_address;
@@ -175,6 +179,7 @@
   logic [31:0]  capture_data;
   logic [31:0]  core_rdata;
   logic         commit_pending;
+  logic         format_next;
   logic [7:0]   active_cut;
   logic [9:0]   active_cz;
   logic [9:0]   active_cphi;
@@ -210,7 +215,7 @@
     counts_enable <= rst || binner_busy || loading_closed || frame_close;
     claim_enable  <= rst || tag_push_next || tag_push || claim_busy || clear_next || clear_strobe;
     binner_enable <= rst || binner_pipeline_busy;
-    queue_enable  <= rst || claim_busy || record_valid || queue_busy;
+    queue_enable  <= rst || claim_busy || record_valid || queue_busy || trailer_owed_next;
     bank_enable   <= rst || bank_busy;
   end
 
@@ -357,6 +362,10 @@
     .retire_parity  (retire_parity),
     .commit_pending (commit_pending),
     .parameter_copy (parameter_copy),
+    .format_next    (format_next),
+    .token_credit   (token_credit),
+    .token_issue    (token_issue),
+    .trailer_owed_next (trailer_owed_next),
     .loading_parity (loading_parity),
     .loading_closed (loading_closed),
     .linked_frame   (linked_frame),
@@ -386,6 +395,7 @@
     .issue          (issue),
     .issue_parity   (issue_parity),
     .busy           (reader_busy),
+    .frame_seeds    (frame_seeds),
     .occupied_a     (occupied_a),
     .occupied_b     (occupied_b),
     .count_half     (row_count_half),
@@ -506,6 +516,10 @@
     .link_data     (link_data),
     .issue         (issue),
     .issue_credit  (issue_credit),
+    .token_issue   (token_issue),
+    .token_frame   (linked_frame),
+    .token_count   (frame_seeds),
+    .token_credit  (token_credit),
     .count_link    (count_link),
     .count_replace (count_replace)
   );
@@ -557,7 +571,8 @@
     .active_cz       (active_cz),
     .active_cphi     (active_cphi),
     .active_weight   (active_weight),
-    .active_coef     (active_coef)
+    .active_coef     (active_coef),
+    .format_next     (format_next)
   );
 
 endmodule
diff -ruN a/rtl/frame_ctrl.sv b/rtl/frame_ctrl.sv
--- a/rtl/frame_ctrl.sv
+++ b/rtl/frame_ctrl.sv
@@ -21,6 +21,12 @@
   // Configuration
   input  logic        commit_pending,
   output logic        parameter_copy,
+  input  logic        format_next,
+
+  // Trailer token
+  input  logic        token_credit,
+  output logic        token_issue,
+  output logic        trailer_owed_next,
 
   // Frame state
   output logic        loading_parity,
@@ -42,8 +48,9 @@
 
   // Frame k always loads into half k[0], so the frame parity is the half
   logic [15:0] loading_frame;
+  logic        frame_finished;
 
-  assign swap           = loading_closed && (!linked_active || reader_done);
+  assign swap           = loading_closed && (!linked_active || frame_finished);
   assign loading_parity = loading_frame[0];
 
   always_ff @(posedge clk) begin
@@ -60,11 +67,38 @@
     end else begin
       if (frame_close)
         loading_closed <= 1'b1;
-      if (reader_done)
+      if (frame_finished)
         linked_active <= 1'b0;
     end
   end
 
+  // ==========================================================================
+  // Trailer token
+  // ==========================================================================
+
+  // The trailer is owed by the set that the frame swapped in with. The swap's
+  // parameter copy lands one edge after the swap, so the decision is taken
+  // at that edge from the value that the active enable takes there. Until
+  // then a frame that may owe a trailer cannot finish.
+  logic trailer_decide;
+  logic trailer_owed;
+  logic trailer_wait;
+
+  assign token_issue       = trailer_owed && reader_done && token_credit;
+  assign trailer_wait      = (trailer_decide && format_next) || (trailer_owed && !token_issue);
+  assign frame_finished    = reader_done && !trailer_wait;
+  assign trailer_owed_next = trailer_decide ? format_next : (trailer_owed && !token_issue);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      trailer_decide <= 1'b0;
+      trailer_owed   <= 1'b0;
+    end else begin
+      trailer_decide <= swap;
+      trailer_owed   <= trailer_owed_next;
+    end
+  end
+
   // ==========================================================================
   // Seeds in flight per parity
   // ==========================================================================
diff -ruN a/rtl/link_output.sv b/rtl/link_output.sv
--- a/rtl/link_output.sv
+++ b/rtl/link_output.sv
@@ -24,6 +24,12 @@
   input  logic        issue,
   output logic        issue_credit,
 
+  // Trailer token
+  input  logic        token_issue,
+  input  logic [15:0] token_frame,
+  input  logic [11:0] token_count,
+  output logic        token_credit,
+
   // Counter events
   output logic        count_link,
   output logic        count_replace
@@ -47,9 +53,55 @@
   // reset reaches gated registers.
   logic clock_stage;
 
-  assign busy = stage_valid || spare_valid || link_valid;
+  logic       token_arrive;
+  logic       token_busy;
+  logic [4:0] token_countdown;
+
+  assign busy = stage_valid || spare_valid || link_valid || token_busy;
 
-  clock_gate u_gate_stage (.clk(queue_clk), .enable(record_valid | rst), .test_enable(scan_en), .gated_clk(clock_stage));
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
+  assign token_credit = issue_credit && (token_countdown[4:1] == 4'd0);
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
@@ -216,13 +271,14 @@
   // Issue credits
   // ==========================================================================
 
-  // Every issued seed holds a place from its partner read until its record
-  // leaves the port, so the queue can never overflow.
+  // Every issued seed and token holds a place from its issue until its
+  // record leaves the port, so the queue can never overflow. Seeds and
+  // tokens never issue in the same cycle.
   logic [4:0] occupancy;
   logic [4:0] occupancy_kept;
   logic [4:0] occupancy_popped;
 
-  assign occupancy_kept   = occupancy + {4'd0, issue};
+  assign occupancy_kept   = occupancy + {4'd0, issue} + {4'd0, token_issue};
   assign occupancy_popped = occupancy_kept - 5'd1;
 
   always_ff @(posedge clk) begin
@@ -236,4 +292,9 @@
 
   assign issue_credit = (occupancy < 5'(DEPTH));
 
+  always_ff @(posedge clk) begin
+    if (!rst)
+      assert (!(issue && token_issue));
+  end
+
 endmodule
diff -ruN a/rtl/seed_reader.sv b/rtl/seed_reader.sv
--- a/rtl/seed_reader.sv
+++ b/rtl/seed_reader.sv
@@ -18,6 +18,7 @@
   output logic         issue,
   output logic         issue_parity,
   output logic         busy,
+  output logic [11:0]  frame_seeds,
 
   // Bin counts
   input  logic [255:0] occupied_a,
@@ -350,6 +351,15 @@
   assign issue        = (op_kind == OP_PARTNER);
   assign issue_parity = op_half;
 
+  // Seeds issued for the linked frame, for its trailer. A frame holds at
+  // most 2048 segments. No seed issues in a swap cycle.
+  always_ff @(posedge clk) begin
+    if (rst || swap)
+      frame_seeds <= 12'd0;
+    else if (issue)
+      frame_seeds <= frame_seeds + 12'd1;
+  end
+
   // ==========================================================================
   // Read return
   // ==========================================================================
