--- a/rtl/slice/attention_unit.sv
+++ b/rtl/slice/attention_unit.sv
@@ -9,6 +9,7 @@
   input  logic [6:0]   ctx_head,
   input  logic [6:0]   ctx_count,
   input  logic [127:0] mask_rows,
+  input  logic [6:0]   window_limit,
   input  logic [15:0]  c_att,
   output logic         busy,
   output logic         read_busy,
@@ -128,6 +129,7 @@
     .q_data      (q_data),
     .c_att       (c_att),
     .ctx_count   (ctx_count),
+    .window_limit (window_limit),
     .key_context (score_context),
     .key_age     (score_age),
     .score       (score),
--- a/rtl/slice/dhe_slice.sv
+++ b/rtl/slice/dhe_slice.sv
@@ -88,6 +88,7 @@
   logic [2:0]   node_count;
   logic [19:0]  tree_indices;
   logic [127:0] mask_rows;
+  logic [6:0]   window_limit;
   logic         step_clear;
   logic         x0_accept;
   logic         result_to_q_store;
@@ -312,6 +313,7 @@
     .node_count         (node_count),
     .tree_indices       (tree_indices),
     .mask_rows          (mask_rows),
+    .window_limit       (window_limit),
     .step_clear         (step_clear),
     .x0_accept          (x0_accept),
     .result_to_q_store  (result_to_q_store),
@@ -459,6 +461,7 @@
     .ctx_head   (ctx_head),
     .ctx_count  (ctx_count),
     .mask_rows  (mask_rows),
+    .window_limit (window_limit),
     .c_att      (c_att),
     .busy       (attention_busy),
     .read_busy  (attention_read_busy),
--- a/rtl/slice/score_pipeline.sv
+++ b/rtl/slice/score_pipeline.sv
@@ -10,6 +10,7 @@
   input  logic [127:0]       q_data,
   input  logic [15:0]        c_att,
   input  logic [6:0]         ctx_count,
+  input  logic [6:0]         window_limit,
   input  logic               key_context,
   input  logic [6:0]         key_age,
   output logic signed [23:0] score,
@@ -278,7 +279,7 @@
     end
     if (phase_hot[2]) begin
       score <= score_next;
-      masked <= key_context && (key_age >= ctx_count);
+      masked <= key_context && (key_age >= ctx_count || (window_limit != 7'd0 && key_age >= window_limit));
     end
   end
 
--- a/rtl/slice/slice_sequencer.sv
+++ b/rtl/slice/slice_sequencer.sv
@@ -28,6 +28,7 @@
   output logic [2:0]         node_count,
   output logic [19:0]        tree_indices,
   output logic [127:0]       mask_rows,
+  output logic [6:0]         window_limit,
   output logic               step_clear,
 
   // routing of bus data
@@ -231,6 +232,14 @@
     assign mask_rows[32*n +: 32] = row;
   end
 
+  // Hold the window limit of the latest MASK command
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      window_limit <= 7'd0;
+    else if (command_mask)
+      window_limit <= command_data[46:40];
+  end
+
   // Step through the passes
   always_comb begin
     next_state = state;
