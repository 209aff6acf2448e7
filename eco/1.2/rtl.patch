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
index 87537c0..aae6c77 100644
--- a/rtl/mdet_seq.sv
+++ b/rtl/mdet_seq.sv
@@ -266,7 +266,10 @@ module mdet_seq (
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
