diff --git a/rtl/mdet_array.sv b/rtl/mdet_array.sv
index 9c2b64b..b162972 100644
--- a/rtl/mdet_array.sv
+++ b/rtl/mdet_array.sv
@@ -431,7 +431,8 @@ module mdet_array #(
     wide = $signed({value, 17'd0}) >>> 6'(shift + 7'sd16);
     window = wide[17:0];
     rounded = 17'((window + 18'sd1) >>> 1);
-    if (9'($signed({3'b000, lead})) - 9'(shift) > 9'sd15 || rounded > 17'sd32767) begin
+    // a zero value has no magnitude bits and must not saturate at the left shift limit of 16
+    if (((lead != 6'd0 || value[35]) && 9'($signed({3'b000, lead})) - 9'(shift) > 9'sd15) || rounded > 17'sd32767) begin
       return value[35] ? -16'sd32768 : 16'sd32767;
     end
     if (rounded < -17'sd32768) begin
diff --git a/rtl/mdet_csr.sv b/rtl/mdet_csr.sv
index 02ccc12..98fea73 100644
--- a/rtl/mdet_csr.sv
+++ b/rtl/mdet_csr.sv
@@ -87,7 +87,7 @@ module mdet_csr
   assign register_access = state == IDLE && request && !memory_access && !rst;
   assign register_write = register_access && cr_write;
   assign register_read = register_access && !cr_write;
-  assign memory_now = state == HOLD && request && seq_idle;
+  assign memory_now = state == HOLD && request && seq_idle && !rst;
   assign memory_write = memory_now && cr_write;
 
   // during a core reset every request is refused with an error, so the APB side never waits on a
diff --git a/rtl/mdet_hin.sv b/rtl/mdet_hin.sv
index 9f85292..e8255a6 100644
--- a/rtl/mdet_hin.sv
+++ b/rtl/mdet_hin.sv
@@ -2,6 +2,7 @@ module mdet_hin (
   input  logic         clk,
   input  logic         rst,
   input  logic         test_en,
+  input  logic         port_enable,
 
   input  logic [95:0]  h_axis_tdata,
   input  logic [15:0]  h_axis_tuser,
@@ -55,8 +56,8 @@ module mdet_hin (
   logic [15:0] spare_user;
   logic        spare_last;
 
-  assign accept = h_axis_tvalid && ready_q;
-  assign h_axis_tready = ready_q;
+  assign h_axis_tready = ready_q && port_enable;
+  assign accept = h_axis_tvalid && h_axis_tready;
   assign head_load = !head_valid || pop;
   assign head_valid_next = head_load ? (spare_valid || accept) : head_valid;
   assign spare_valid_next = head_load ? 1'b0 : (spare_valid || accept);
@@ -149,8 +150,8 @@ module mdet_hin (
     end
   end
 
-  // a complete matrix waits until every block that was complete before it on its index has read that
-  // index, so a block is never detected with a matrix that arrived after it
+  // a complete matrix waits until every block on its index that was complete in the same cycle or
+  // before it has read that index, so a block is never detected with a matrix that arrived after it
   logic       matrix_waiting;
   logic [7:0] blocks_ahead;
   logic [7:0] blocks_ahead_q;
diff --git a/rtl/mdet_lout.sv b/rtl/mdet_lout.sv
index 8eea7a6..8548d00 100644
--- a/rtl/mdet_lout.sv
+++ b/rtl/mdet_lout.sv
@@ -1,6 +1,7 @@
 module mdet_lout (
   input  logic             clk,
   input  logic             rst,
+  input  logic             port_enable,
 
   output logic             lb_ready,
   input  logic             lb_we,
@@ -131,7 +132,7 @@ module mdet_lout (
   logic        spare_put;
   logic [2:0]  occupied;
 
-  assign out_pop = out_valid && llr_axis_tready;
+  assign out_pop = llr_axis_tvalid && llr_axis_tready;
   assign out_load = !out_valid || out_pop;
   assign spare_take = out_load && spare_count != 2'd0;
   assign spare_put = arrive && !(out_load && spare_count == 2'd0);
@@ -177,7 +178,7 @@ module mdet_lout (
   end
 
   assign llr_axis_tdata = out_data;
-  assign llr_axis_tvalid = out_valid;
+  assign llr_axis_tvalid = out_valid && port_enable;
   assign llr_axis_tlast = out_valid && out_last;
 
 endmodule
diff --git a/rtl/mdet_recip.sv b/rtl/mdet_recip.sv
index 52edbb4..7a54f3b 100644
--- a/rtl/mdet_recip.sv
+++ b/rtl/mdet_recip.sv
@@ -299,8 +299,11 @@ module mdet_recip (
   end
 
   // stage 9: M * 2^(2 delta + 16) minus or plus one, in units of 2^-31
+  // a delta of -9 or less gives a negative count, which must shift right because a shift operator
+  // reads its count as unsigned
   wire signed [5:0] out_shift = 6'($signed({out_delta, 1'b0})) + 6'sd16;
-  wire [63:0] out_scaled = 64'(out_mant) << out_shift;
+  wire [4:0]        out_shift_right = 5'(-out_shift);
+  wire [63:0] out_scaled = out_shift[5] ? 64'(out_mant) >> out_shift_right : 64'(out_mant) << out_shift[4:0];
 
   logic        r9_valid;
   logic        r9_sat;
diff --git a/rtl/mdet_seq.sv b/rtl/mdet_seq.sv
index 87537c0..88e597c 100644
--- a/rtl/mdet_seq.sv
+++ b/rtl/mdet_seq.sv
@@ -215,6 +215,10 @@ module mdet_seq (
   logic [13:0]       gain_q [4];
   logic [3:0]        scale_have;
   logic [3:0]        gain_have;
+  logic [3:0]        scale_want;
+  logic [3:0]        gain_want;
+  logic [3:0]        unit_want;
+  logic              scales_stored;
   logic signed [7:0] filter_exp [4];
   logic [31:0]       bcoef_q [6];
 
@@ -266,7 +270,10 @@ module mdet_seq (
       noise_rounded = noise_rounded >> 1;
       noise_j_raw = noise_j_raw + 10'sd1;
     end
-    if (noise_j_raw > 10'sd16 || noise_rounded > 64'd131071) begin
+    if (n0_sample == 32'd0) begin
+      noise_v_next = 17'd0;
+      noise_j_next = 5'd0;
+    end else if (noise_j_raw > 10'sd16 || noise_rounded > 64'd131071) begin
       noise_v_next = 17'd131071;
       noise_j_next = 5'd16;
     end else begin
@@ -503,7 +510,14 @@ module mdet_seq (
   // vector stream: one read every four cycles, products two cycles later
   wire stream_issue = read_delay[1] || read_delay[2] || read_delay[3] || read_delay[4];
 
-  wire scales_ready = (op == OP_BCOEF || stored) ? (&scale_have) : (&gain_have);
+  // gains and row scales that this block's FILTER and STORED words requested
+  logic      gains_from_q;
+  wire       q_start = (state == S_EXEC) && (op == OP_FILTER) && (tick == 8'd6);
+  wire       stored_start = (state == S_EXEC) && (op == OP_STORED) && stored;
+  wire [3:0] filter_rows = flag_a ? 4'(1 << stage) : 4'hf;
+  wire       gains_ready = (gain_want & ~gain_have) == 4'd0;
+  wire       scales_arrived = (scale_want & ~scale_have) == 4'd0;
+  wire       scales_ready = gains_ready && (scales_arrived || (op == OP_EQUALIZE && !scales_stored));
 
   // block state machine
   logic [3:0] drain;
@@ -551,6 +565,24 @@ module mdet_seq (
         gain_have[gain_tag] <= 1'b1;
         gain_q[gain_tag] <= gain_in;
       end
+      if (gain_valid && gains_from_q) begin
+        scale_have[gain_tag] <= 1'b0;
+      end
+
+      // a new request clears what arrived before it and is waited for again
+      if (q_start) begin
+        gain_want <= gain_want | filter_rows;
+        gain_have <= gain_have & ~filter_rows;
+        scale_want <= flag_c ? scale_want : (scale_want | filter_rows);
+        unit_want <= flag_c ? (unit_want | filter_rows) : (unit_want & ~filter_rows);
+        scales_loaded <= 1'b0;
+      end
+      if (stored_start) begin
+        scale_want <= 4'hf;
+        scale_have <= 4'h0;
+        scales_stored <= 1'b1;
+        scales_loaded <= 1'b0;
+      end
 
       fetch_issue <= 1'b0;
       fetch_pending <= fetch_issue;
@@ -579,6 +611,10 @@ module mdet_seq (
             stored <= 1'b0;
             scale_have <= '0;
             gain_have <= '0;
+            scale_want <= '0;
+            gain_want <= '0;
+            unit_want <= '0;
+            scales_stored <= 1'b0;
             scales_loaded <= 1'b0;
             cm_rd <= 1'b1;
             unique case (blk_mode_in)
@@ -724,17 +760,19 @@ module mdet_seq (
           end
         end
         S_SCALES: begin
-          if (mode == MODE_MRC) begin
-            scale_load <= 1'b1;
+          if (scales_ready && unit_want == 4'd0) begin
+            scales_loaded <= 1'b1;
+            state <= S_EXEC;
+          end else if (scales_ready && !scale_valid) begin
+            // the unit scale goes to the rows of a FILTER with bit 10, one row a cycle, in cycles
+            // that no scale leaves the reciprocal unit
+            scale_load <= unit_want[scale_step[1:0]];
             scale_row <= scale_step[1:0];
             scale_step <= scale_step + 3'd1;
             if (scale_step == 3'd3) begin
               scales_loaded <= 1'b1;
               state <= S_EXEC;
             end
-          end else if (scales_ready) begin
-            scales_loaded <= 1'b1;
-            state <= S_EXEC;
           end
         end
         S_START: begin
@@ -856,12 +894,9 @@ module mdet_seq (
   logic       scale_feed;
   logic [1:0] scale_feed_tag;
   logic [13:0] scale_feed_gain;
-  logic       gains_from_q;
 
   wire [1:0] q_row = (op == OP_FILTER && flag_a) ? order_q[stage] : q_feed[1:0];
   wire [1:0] q_tag = (op == OP_FILTER && flag_a) ? stage : q_feed[1:0];
-  wire       q_start = (state == S_EXEC) && (op == OP_FILTER) && (tick == 8'd6);
-  wire       stored_start = (state == S_EXEC) && (op == OP_STORED) && stored;
 
   logic       other_valid;
   logic [17:0] other_mant;
@@ -946,9 +981,9 @@ module mdet_seq (
   assign recip_tag = pivot_send ? 2'd0 : other_tag;
 
   // row adder scales: loaded as they leave the reciprocal unit, or the unit
-  // scale of MRC; a stored filter or a SIC build waits for all four, a fresh
-  // linear build only for its gains because the scales then arrive before
-  // the first row adder product
+  // scale of a FILTER with bit 10; BCOEF and an EQUALIZE after STORED wait for
+  // the requested scales, an EQUALIZE after a FILTER only for its gains because
+  // the scales then arrive before the first row adder product
   wire [1:0] scale_index = scale_valid ? scale_tag : scale_step[1:0];
   wire signed [4:0] scale_index_delta = scale_valid ? $signed(scale_delta_in) : 5'sd0;
   // verilator lint_off UNUSEDSIGNAL
diff --git a/rtl/mdet_tile.sv b/rtl/mdet_tile.sv
index b90b9e3..e512e6f 100644
--- a/rtl/mdet_tile.sv
+++ b/rtl/mdet_tile.sv
@@ -86,6 +86,15 @@ module mdet_tile #(
 
   assign prst = !apb_release || (apb_reset_last && !apb_reset_before);
 
+  // apb answer
+  // each synchroniser output gates the handshake outputs of its domain, here and in the stream units,
+  // so that they fall in the first cycle of the internal reset and not an edge later with their registers
+  logic apb_pready_q;
+  logic apb_pslverr_q;
+
+  assign apb_pready = apb_pready_q && apb_release;
+  assign apb_pslverr = apb_pslverr_q && apb_release;
+
   // core reset status in the apb domain, taken from a register of the core domain
   logic core_in_reset;
 
@@ -113,8 +122,8 @@ module mdet_tile #(
     .apb_pwrite(apb_pwrite),
     .apb_pwdata(apb_pwdata),
     .apb_prdata(apb_prdata),
-    .apb_pready(apb_pready),
-    .apb_pslverr(apb_pslverr),
+    .apb_pready(apb_pready_q),
+    .apb_pslverr(apb_pslverr_q),
     .core_in_reset(core_in_reset),
     .cr_req(cr_req),
     .cr_addr(cr_addr),
@@ -226,6 +235,7 @@ module mdet_tile #(
     .clk(clk),
     .rst(rst),
     .test_en(scan_en),
+    .port_enable(core_release),
     .h_axis_tdata(h_axis_tdata),
     .h_axis_tuser(h_axis_tuser),
     .h_axis_tvalid(h_axis_tvalid),
@@ -340,6 +350,7 @@ module mdet_tile #(
     .clk(clk),
     .rst(rst),
     .test_en(scan_en),
+    .port_enable(core_release),
     .y_axis_tdata(y_axis_tdata),
     .y_axis_tuser(y_axis_tuser),
     .y_axis_tvalid(y_axis_tvalid),
@@ -711,6 +722,7 @@ module mdet_tile #(
   mdet_lout u_lout (
     .clk(clk),
     .rst(rst),
+    .port_enable(core_release),
     .lb_ready(lb_ready),
     .lb_we(lb_we),
     .lb_addr(lb_addr),
diff --git a/rtl/mdet_yin.sv b/rtl/mdet_yin.sv
index 36e2479..eb92d73 100644
--- a/rtl/mdet_yin.sv
+++ b/rtl/mdet_yin.sv
@@ -2,6 +2,7 @@ module mdet_yin (
   input  logic        clk,
   input  logic        rst,
   input  logic        test_en,
+  input  logic        port_enable,
 
   input  logic [95:0] y_axis_tdata,
   input  logic [15:0] y_axis_tuser,
@@ -48,8 +49,8 @@ module mdet_yin (
   logic [15:0] spare_user;
   logic        spare_last;
 
-  assign accept = y_axis_tvalid && ready_q;
-  assign y_axis_tready = ready_q;
+  assign y_axis_tready = ready_q && port_enable;
+  assign accept = y_axis_tvalid && y_axis_tready;
   assign head_load = !head_valid || pop;
   assign head_valid_next = head_load ? (spare_valid || accept) : head_valid;
   assign spare_valid_next = head_load ? 1'b0 : (spare_valid || accept);
@@ -177,11 +178,17 @@ module mdet_yin (
   assign blocks_stored = write_slot - head_slot;
 
   // complete blocks that have not yet read their index and carry the index of the matrix input
+  // a block whose last beat was accepted but still waits in the input buffer behind a store read is
+  // complete too, so that the order with a matrix is that of the cycles in which the ports took them
   logic [2:0] slot_offset [8];
+  logic       tail_waiting;
+
+  assign tail_waiting = in_block && !discard && head_valid && (head_last || (spare_valid && spare_last));
 
   for (genvar s = 0; s < 8; s++) begin : g_match
     assign slot_offset[s] = 3'(s) - head_slot[2:0];
-    assign match_waiting[s] = {1'b0, slot_offset[s]} < blocks_stored && header_index[s] == match_index;
+    assign match_waiting[s] = ({1'b0, slot_offset[s]} < blocks_stored || (tail_waiting && write_slot[2:0] == 3'(s)))
+                              && header_index[s] == match_index;
   end
 
   // vector store, reads first
