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
