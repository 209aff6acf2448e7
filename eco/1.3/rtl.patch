diff --git a/rtl/mdet_seq.sv b/rtl/mdet_seq.sv
index 88e597c..ad19d83 100644
--- a/rtl/mdet_seq.sv
+++ b/rtl/mdet_seq.sv
@@ -889,7 +889,12 @@ module mdet_seq (
     ra_extra <= read_delay[7] ? 8'd0 : c_extra;
   end
 
-  // reciprocal requests: pivots, then gains, then row scales
+  // reciprocal requests: pivots, then gains, then row scales. The pivot of a PIVOT enters the reciprocal
+  // unit at tick 1 of the word, and the array takes its result from the scalar bus, where each result
+  // stays until the next, at ticks 10 to 12. A gain or row scale that entered at tick 1 would be lost, and
+  // one that entered at tick 2 or 3 would replace the pivot's result on the bus, so the feeds hold at
+  // ticks 0 to 2, which decide the requests of ticks 1 to 3, and go on after them.
+  wire        pivot_hold = (state == S_EXEC) && (op == OP_PIVOT) && !skip_pivot && (tick < 8'd3);
   logic [2:0] q_feed;
   logic       scale_feed;
   logic [1:0] scale_feed_tag;
@@ -920,6 +925,8 @@ module mdet_seq (
       end else if (stored_start) begin
         q_active <= 1'b1;
         q_feed <= 3'd4;
+      end else if (pivot_hold) begin
+        // the requests wait for the pivot
       end else if (q_active) begin
         other_valid <= 1'b1;
         q_feed <= q_feed + 3'd1;
