diff --git a/tb/mdet_tile_tb.sv b/tb/mdet_tile_tb.sv
index 0a7dc90..02c70b5 100644
--- a/tb/mdet_tile_tb.sv
+++ b/tb/mdet_tile_tb.sv
@@ -40,6 +40,7 @@ module mdet_tile_tb;
 
   string test = "";
   int errors = 0;
+  int errors_shown = 0;
 
   // clocks
   real clk_period = 1.25;
@@ -152,7 +153,8 @@ module mdet_tile_tb;
 
   task automatic error(string what);
     errors++;
-    if (errors <= 40)
+    errors_shown++;
+    if (errors_shown <= 40)
       $display("ERROR %s, cycle %0d (%0t): %s", test, cycle, $realtime, what);
   endtask
 
@@ -192,6 +194,7 @@ module mdet_tile_tb;
   // llr stream
   int out_packet = 0;
   int out_beat = 0;
+  int beats_wrong = 0;
   int packets_done = 0;
   int packets_since_reset = 0;
   longint out_beats = 0;
@@ -201,7 +204,6 @@ module mdet_tile_tb;
   logic checking = 1'b0;
   logic in_core_reset = 1'b0;
   logic core_reset_acting = 1'b0;
-  logic apb_reset_acting = 1'b0;
 
   // dut outputs are judged at the falling edge, where they hold the values that the next rising edge sees
   always @(negedge clk) begin
@@ -221,10 +223,18 @@ module mdet_tile_tb;
             if (llr_axis_tdata[8 * n +: 8] !== expected[8 * n +: 8])
               detail = {detail, $sformatf(" llr %0d: %0d not %0d;", 8 * out_beat + n,
                         $signed(llr_axis_tdata[8 * n +: 8]), $signed(expected[8 * n +: 8]))};
-          error($sformatf("packet %0d beat %0d: data %h tlast %0b, expected %h tlast %0b;%s", out_packet, out_beat,
-                llr_axis_tdata, llr_axis_tlast, expected[63:0], expected[64], detail));
+          // the first beats of a packet are shown, and a count of all at its end
+          if (beats_wrong < 3)
+            error($sformatf("packet %0d beat %0d: data %h tlast %0b, expected %h tlast %0b;%s", out_packet, out_beat,
+                  llr_axis_tdata, llr_axis_tlast, expected[63:0], expected[64], detail));
+          else
+            errors++;
+          beats_wrong++;
         end
         if (expected[64]) begin
+          if (beats_wrong != 0)
+            $display("packet %0d: %0d of %0d beats differ", out_packet, beats_wrong, out_beat + 1);
+          beats_wrong = 0;
           packet_done_cycle[out_packet] = cycle;
           out_packet++;
           out_beat = 0;
@@ -275,24 +285,64 @@ module mdet_tile_tb;
     endcase
   end
 
-  // the ports of a domain in reset accept nothing
+  // The ports of a domain in reset accept nothing. Each reset pin passes a model of its two-flop synchroniser,
+  // so the checks start in the cycle after the second edge that sees the pin low. The core reset is held for
+  // at least 48 cycles after its synchroniser lets go, of which the check covers 46.
+  localparam int CORE_RESET_HOLD = 46;
+  logic [1:0] core_sync = 2'b11;
+  logic [1:0] apb_sync = 2'b11;
+  int core_reset_hold = 0;
+  int core_reset_age = 0;
+  int apb_reset_age = 0;
+  logic core_reset_on = 1'b0;
+  logic apb_reset_on = 1'b0;
+
+  always @(posedge clk) begin
+    core_sync = {core_sync[0], rst_n};
+    if (!core_sync[1])
+      core_reset_hold = CORE_RESET_HOLD;
+    else if (core_reset_hold > 0)
+      core_reset_hold--;
+    core_reset_age = core_reset_on ? core_reset_age + 1 : 0;
+    core_reset_on = !core_sync[1] || core_reset_hold > 0;
+  end
+
+  always @(posedge pclk) begin
+    apb_sync = {apb_sync[0], presetn};
+    apb_reset_age = apb_reset_on ? apb_reset_age + 1 : 0;
+    apb_reset_on = !apb_sync[1];
+  end
+
+  int port_errors = 0;
+
+  task automatic port_error(string what);
+    if (port_errors < 6)
+      error(what);
+    else
+      errors++;
+    port_errors++;
+  endtask
+
   always @(negedge clk) begin
-    if (core_reset_acting) begin
+    if (core_reset_on) begin
       if (h_axis_tready)
-        error("h_axis_tready high during core reset");
+        port_error($sformatf("h_axis_tready high in cycle %0d of the core reset%s", core_reset_age,
+              h_axis_tvalid ? ", so a matrix beat was taken" : ""));
       if (y_axis_tready)
-        error("y_axis_tready high during core reset");
+        port_error($sformatf("y_axis_tready high in cycle %0d of the core reset%s", core_reset_age,
+              y_axis_tvalid ? ", so a vector beat was taken" : ""));
       if (llr_axis_tvalid)
-        error("llr_axis_tvalid high during core reset");
+        port_error($sformatf("llr_axis_tvalid high in cycle %0d of the core reset%s", core_reset_age,
+              llr_axis_tready ? ", so an LLR beat was taken" : ""));
     end
   end
 
   always @(negedge pclk) begin
-    if (apb_reset_acting) begin
+    if (apb_reset_on) begin
       if (apb_pready)
-        error("apb_pready high during APB reset");
+        port_error($sformatf("apb_pready high in cycle %0d of the APB reset", apb_reset_age));
       if (apb_pslverr)
-        error("apb_pslverr high during APB reset");
+        port_error($sformatf("apb_pslverr high in cycle %0d of the APB reset", apb_reset_age));
     end
   end
 
@@ -581,10 +631,7 @@ module mdet_tile_tb;
     @(posedge pclk);
     #1;
     presetn = 1'b0;
-    repeat (4) @(posedge pclk);
-    apb_reset_acting = 1'b1;
-    repeat (hold_cycles - 4) @(posedge pclk);
-    apb_reset_acting = 1'b0;
+    repeat (hold_cycles) @(posedge pclk);
     #1;
     presetn = 1'b1;
   endtask
@@ -1296,6 +1343,9 @@ module mdet_tile_tb;
   // state that a test leaves behind, cleared before the next test of a group
   task automatic reset_bench();
     checking = 1'b0;
+    errors_shown = 0;
+    port_errors = 0;
+    beats_wrong = 0;
     backpressure = 0;
     stall_percent = 50;
     stall_left = 0;
