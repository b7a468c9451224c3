--- a/rtl/top/requantize.sv
+++ b/rtl/top/requantize.sv
@@ -200,25 +200,27 @@
   end
 
   // Stage 4: add, round and saturate
-  // The floor drops the fraction bits of the sum. Revision ECO 2 reads them to round half to even.
-  /* verilator lint_off UNUSEDSIGNAL */
   logic signed [TERM:0]    total;
-  /* verilator lint_on UNUSEDSIGNAL */
-  logic signed [TERM-16:0] rounded;
+  logic signed [TERM-16:0] whole;
+  logic                    increment;
   logic [7:0]              value;
 
   assign total = (TERM + 1)'(s3_term_a) + (TERM + 1)'(s3_term_b);
 
-  // Round by dropping the 16 fraction bits
-  assign rounded = total[TERM:16];
+  // Round half to even on the 16 fraction bits
+  assign whole = total[TERM:16];
+  assign increment = total[15] && (total[14:0] != 15'd0 || total[16]);
 
+  // Saturate, then add the increment in 8 bits
+  // The upper bound is 126, since 127 rounded up saturates to 127 anyway. A whole part below -128
+  // rounded up is still at most -128, so within the bounds the add never overflows.
   always_comb begin
-    if (rounded > (TERM - 15)'(127))
+    if (whole > (TERM - 15)'(126))
       value = 8'h7f;
-    else if (rounded < -(TERM - 15)'(128))
+    else if (whole < -(TERM - 15)'(128))
       value = 8'h80;
     else
-      value = rounded[7:0];
+      value = whole[7:0] + 8'(increment);
   end
 
   always_ff @(posedge clk) begin
