diff -ruN a/rtl/top/requantize.sv b/rtl/top/requantize.sv
--- a/rtl/top/requantize.sv
+++ b/rtl/top/requantize.sv
@@ -200,27 +200,47 @@
   end
 
   // Stage 4: add, round and saturate
-  // The floor drops the fraction bits of the sum. Revision ECO 2 reads them to round half to even.
-  /* verilator lint_off UNUSEDSIGNAL */
   logic signed [TERM:0]    total;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic signed [TERM-16:0] rounded;
+  logic                    below;
   logic [7:0]              value;
+  logic [7:0]              held;
+  logic                    sticky;
+  logic                    increment;
+  logic                    step;
+  logic [7:0]              next_value;
 
   assign total = (TERM + 1)'(s3_term_a) + (TERM + 1)'(s3_term_b);
 
-  // Round by dropping the 16 fraction bits
+  // Saturate the whole part
   assign rounded = total[TERM:16];
+  assign below = rounded < -(TERM - 15)'(128);
 
   always_comb begin
     if (rounded > (TERM - 15)'(127))
       value = 8'h7f;
-    else if (rounded < -(TERM - 15)'(128))
+    else if (below)
       value = 8'h80;
     else
       value = rounded[7:0];
   end
 
+  // Round half to even on the 16 fraction bits
+  // The increment is added to the saturated whole part, except at 127 and below -128, where the
+  // rounded value saturates to the same code. The whole part's lowest bit is that of the held
+  // value wherever the increment counts. The fraction below bit 15 is nonzero exactly when the
+  // terms' low bits do not cancel, which needs no carry chain.
+  assign held = s3_valid ? value : out_value;
+  assign sticky = ((s3_term_a[14:0] ^ s3_term_b[14:0]) ^ {s3_term_a[13:0] | s3_term_b[13:0], 1'b0}) != 15'd0;
+  assign increment = total[15] && (sticky || held[0]);
+  assign step = s3_valid && increment && held != 8'h7f && !below;
+
+  round_step u_round_step (
+    .held  (held),
+    .step  (step),
+    .value (next_value)
+  );
+
   always_ff @(posedge clk) begin
     if (!rst_n || flush)
       out_valid <= 1'b0;
@@ -229,10 +249,9 @@
   end
 
   always_ff @(posedge clk) begin
-    if (s3_valid) begin
-      out_value <= value;
+    out_value <= next_value;
+    if (s3_valid)
       out_tag <= s3_tag;
-    end
   end
 
 endmodule
diff -ruN a/rtl/top/round_step.sv b/rtl/top/round_step.sv
--- a/rtl/top/round_step.sv
+++ b/rtl/top/round_step.sv
@@ -0,0 +1,11 @@
+// Requantizer rounding step
+
+module round_step (
+  input  logic [7:0] held,
+  input  logic       step,
+  output logic [7:0] value
+);
+
+  assign value = held + 8'(step);
+
+endmodule
