diff -ruN a/rtl/top/requantize.sv b/rtl/top/requantize.sv
--- a/rtl/top/requantize.sv
+++ b/rtl/top/requantize.sv
@@ -200,26 +200,34 @@
   end
 
   // Stage 4: add, round and saturate
-  // The floor drops the fraction bits of the sum. Revision ECO 2 reads them to round half to even.
-  /* verilator lint_off UNUSEDSIGNAL */
   logic signed [TERM:0]    total;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic signed [TERM-16:0] rounded;
+  logic                    above;
+  logic                    below;
+  logic                    sticky;
   logic [7:0]              value;
 
   assign total = (TERM + 1)'(s3_term_a) + (TERM + 1)'(s3_term_b);
-
-  // Round by dropping the 16 fraction bits
   assign rounded = total[TERM:16];
 
-  always_comb begin
-    if (rounded > (TERM - 15)'(127))
-      value = 8'h7f;
-    else if (rounded < -(TERM - 15)'(128))
-      value = 8'h80;
-    else
-      value = rounded[7:0];
-  end
+  // Find the whole parts that saturate
+  assign above = rounded > (TERM - 15)'(127);
+  assign below = rounded < -(TERM - 15)'(128);
+
+  // Find the fraction bits below the half
+  // The fraction below bit 15 is nonzero exactly when the terms' low bits do not cancel, which needs
+  // no carry chain.
+  assign sticky = ((s3_term_a[14:0] ^ s3_term_b[14:0]) ^ {s3_term_a[13:0] | s3_term_b[13:0], 1'b0}) != 15'd0;
+
+  // Round half to even, then saturate
+  round_step u_round_step (
+    .whole   (rounded[7:0]),
+    .half    (total[15]),
+    .sticky  (sticky),
+    .above   (above),
+    .below   (below),
+    .rounded (value)
+  );
 
   always_ff @(posedge clk) begin
     if (!rst_n || flush)
diff -ruN a/rtl/top/round_step.sv b/rtl/top/round_step.sv
--- a/rtl/top/round_step.sv
+++ b/rtl/top/round_step.sv
@@ -0,0 +1,25 @@
+// Requantizer rounding step
+
+module round_step (
+  input  logic [7:0] whole,
+  input  logic       half,
+  input  logic       sticky,
+  input  logic       above,
+  input  logic       below,
+  output logic [7:0] rounded
+);
+
+  logic       step;
+  logic [7:0] stepped;
+
+  // Step up on more than half, and on exactly half from an odd whole part
+  // 127 is held, since 128 saturates back to it.
+  assign step = half && (sticky || whole[0]) && whole != 8'h7f;
+  assign stepped = whole + 8'(step);
+
+  // Saturate as the floor did
+  // The step is taken from the whole part ahead of the range tests, which arrive last from the
+  // sum's carry chain, so that they only select the stepped value.
+  assign rounded = above ? 8'h7f : below ? 8'h80 : stepped;
+
+endmodule
