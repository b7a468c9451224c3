// Result back end

module back_end (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // configuration
  input  logic [11:0]  hidden,
  input  logic [13:0]  mlp,
  input  logic [12:0]  last_group_o,
  input  logic [12:0]  last_group_gu,
  input  logic [8:0]   last_owner_o,
  input  logic [8:0]   last_owner_gu,
  input  logic [15:0]  c_q,
  input  logic [15:0]  c_k,
  input  logic [15:0]  c_v,
  input  logic [15:0]  k_a,
  input  logic [15:0]  c_o,
  input  logic [15:0]  r_a,
  input  logic [15:0]  c_gu,
  input  logic [15:0]  r_m,
  input  logic [15:0]  c_d,
  input  logic [15:0]  k_y,
  input  logic [15:0]  r_y,

  // step
  input  logic         hdr_valid,
  input  logic [2:0]   node_count,
  input  logic [7:0]   step_number,
  input  logic [63:0]  scale_h,
  input  logic [63:0]  scale_e,
  output logic         weights_valid,
  output logic [63:0]  weight_h,
  output logic [63:0]  weight_e,
  input  logic         ssx_valid,
  input  logic [127:0] ssx,
  input  logic         abort_status,
  input  logic         config_reject,
  output logic         status_room,
  output logic         qkv_done,
  output logic         o_done,
  output logic         gu_done,
  output logic         step_done,
  output logic         stall,

  // result lanes after the return stages
  input  logic [7:0]   lane_valid,
  input  logic [383:0] lane_sum,
  input  logic [63:0]  lane_residual,

  // RESULT unicasts
  output logic         uni_valid,
  input  logic         uni_ready,
  output logic [2:0]   uni_dest,
  output logic [7:0]   uni_data,

  // egress port
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [255:0] egr_data,
  output logic         egr_first,
  output logic         egr_last
);

  localparam logic [2:0] PASS_QKV = 3'd1;
  localparam logic [2:0] PASS_O = 3'd3;
  localparam logic [2:0] PASS_GU = 3'd4;

  // Result tags: pass (0 Q, K, V; 1 O; 2 gate and up; 3 down), destination slice, node, last
  localparam logic [1:0] TAG_QKV = 2'd0;
  localparam logic [1:0] TAG_O = 2'd1;
  localparam logic [1:0] TAG_GU = 2'd2;
  localparam logic [1:0] TAG_DOWN = 2'd3;

  localparam logic [1:0] OP_RQ = 2'd0;
  localparam logic [1:0] OP_RQ2 = 2'd1;
  localparam logic [1:0] OP_FQ = 2'd2;

  logic [63:0]        f_q;
  logic [63:0]        f_k;
  logic [63:0]        f_v;
  logic [63:0]        f_o;
  logic [63:0]        g_o;
  logic [63:0]        f_gu;
  logic [63:0]        s_y;
  logic [63:0]        f_d;
  logic [63:0]        g_d;
  logic               ready_k;
  logic               ready_v;
  logic               ready_q;
  logic               ready_o;
  logic               ready_gu;
  logic               ready_down;
  logic               ready_y;
  logic               ready_y_q;
  logic               hold;

  logic               sum_valid;
  logic signed [50:0] sum;
  logic signed [10:0] residual;
  logic [2:0]         sum_pass;
  logic               sum_up;
  logic [3:0]         sum_index;
  logic [2:0]         sum_dest;
  logic               sum_last;
  logic [1:0]         node;
  logic [1:0]         tag_pass;
  logic [7:0]         sum_tag;

  logic               gate_valid;
  logic [15:0]        gate_product;
  logic [7:0]         gate_tag;

  logic [2:0]         next_pass;
  logic [1:0]         next_kind;
  logic [1:0]         next_node;
  logic [1:0]         next_op;
  logic [15:0]        next_f;
  logic [15:0]        next_g;

  logic               quantize_valid;
  logic [1:0]         quantize_op;
  logic [15:0]        quantize_f;
  logic [15:0]        quantize_g;
  logic [7:0]         quantize_tag;
  logic               result_valid;
  logic [7:0]         result;
  logic [7:0]         result_tag;
  logic [1:0]         result_pass;
  logic               a_valid;
  logic               y_valid;

  logic               reduction_reset_n;
  logic               scale_reset_n;
  logic               gate_reset_n;
  logic               quantize_reset_n;
  logic               egress_reset_n;

  // Copy the reset for each unit
  reset_register u_reduction_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (reduction_reset_n)
  );

  reset_register u_scale_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (scale_reset_n)
  );

  reset_register u_gate_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (gate_reset_n)
  );

  reset_register u_quantize_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (quantize_reset_n)
  );

  reset_register u_egress_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (egress_reset_n)
  );

  // Reduce the lanes
  reduction u_reduction (
    .clk           (clk),
    .rst_n         (reduction_reset_n),
    .scan_en       (scan_en),
    .flush         (abort_status),
    .lane_valid    (lane_valid),
    .lane_sum      (lane_sum),
    .lane_residual (lane_residual),
    .step_start    (hdr_valid),
    .last_group_o  (last_group_o),
    .last_group_gu (last_group_gu),
    .last_owner_o  (last_owner_o),
    .last_owner_gu (last_owner_gu),
    .ready_k       (ready_k),
    .ready_v       (ready_v),
    .ready_q       (ready_q),
    .ready_o       (ready_o),
    .ready_gu      (ready_gu),
    .ready_down    (ready_down),
    .hold          (hold),
    .out_valid     (sum_valid),
    .out_sum       (sum),
    .out_residual  (residual),
    .out_pass      (sum_pass),
    .out_up        (sum_up),
    .out_index     (sum_index),
    .out_dest      (sum_dest),
    .out_last      (sum_last),
    .next_pass     (next_pass),
    .next_kind     (next_kind),
    .next_node     (next_node)
  );

  // Tag each sum
  assign node = sum_index[1:0];

  always_comb begin
    case (sum_pass)
      PASS_QKV: tag_pass = TAG_QKV;
      PASS_O: tag_pass = TAG_O;
      PASS_GU: tag_pass = TAG_GU;
      default: tag_pass = TAG_DOWN;
    endcase
  end

  assign sum_tag = {tag_pass, sum_dest, node, sum_last};

  // Compute the node scales
  scale_unit u_scale_unit (
    .clk           (clk),
    .rst_n         (scale_reset_n),
    .flush         (abort_status),
    .hidden        (hidden),
    .c_q           (c_q),
    .c_k           (c_k),
    .c_v           (c_v),
    .k_a           (k_a),
    .c_o           (c_o),
    .r_a           (r_a),
    .c_gu          (c_gu),
    .c_d           (c_d),
    .k_y           (k_y),
    .r_y           (r_y),
    .hdr_valid     (hdr_valid),
    .scale_h       (scale_h),
    .scale_e       (scale_e),
    .weights_valid (weights_valid),
    .weight_h      (weight_h),
    .weight_e      (weight_e),
    .ssx_valid     (ssx_valid),
    .ssx           (ssx),
    .a_valid       (a_valid),
    .a_node        (result_tag[2:1]),
    .a_value       (result),
    .a_last        (result_tag[0]),
    .f_q           (f_q),
    .f_k           (f_k),
    .f_v           (f_v),
    .f_o           (f_o),
    .g_o           (g_o),
    .f_gu          (f_gu),
    .s_y           (s_y),
    .f_d           (f_d),
    .g_d           (g_d),
    .ready_k       (ready_k),
    .ready_v       (ready_v),
    .ready_q       (ready_q),
    .ready_o       (ready_o),
    .ready_gu      (ready_gu),
    .ready_down    (ready_down),
    .ready_y       (ready_y)
  );

  // Gate the gate and up sums
  silu_gate u_silu_gate (
    .clk         (clk),
    .rst_n       (gate_reset_n),
    .flush       (abort_status),
    .in_valid    (sum_valid && sum_pass == PASS_GU),
    .in_up       (sum_up),
    .in_index    (sum_index),
    .in_sum      (sum),
    .in_scale    (f_gu[16 * node +: 16]),
    .in_tag      (sum_tag),
    .out_valid   (gate_valid),
    .out_product (gate_product),
    .out_tag     (gate_tag)
  );

  // Pick the requantize operation and its scales a cycle ahead, from the tag of the final add
  // The gate and up sums reach the requantizer only as SiLU products, and the last of them leaves
  // before the next pass's first sum, so the gate and up pass stands for fq. A pass's scales are
  // ready before its first pop and hold until its last result, so picking them early reads the
  // same values.
  always_comb begin
    next_op = OP_RQ2;
    next_f = f_d[16 * next_node +: 16];
    next_g = g_d[16 * next_node +: 16];
    case (next_pass)
      PASS_QKV: begin
        next_op = OP_RQ;
        case (next_kind)
          2'd0: next_f = f_k[16 * next_node +: 16];
          2'd1: next_f = f_v[16 * next_node +: 16];
          default: next_f = f_q[16 * next_node +: 16];
        endcase
      end
      PASS_O: begin
        next_f = f_o[16 * next_node +: 16];
        next_g = g_o[16 * next_node +: 16];
      end
      PASS_GU: begin
        next_op = OP_FQ;
        next_f = r_m;
      end
      default: begin
        next_op = OP_RQ2;
      end
    endcase
  end

  // Load every cycle, because the tag changes only on a pop
  always_ff @(posedge clk) begin
    quantize_op <= next_op;
    quantize_f <= next_f;
    quantize_g <= next_g;
  end

  assign quantize_valid = gate_valid || (sum_valid && sum_pass != PASS_GU);
  assign quantize_tag = gate_valid ? gate_tag : sum_tag;

  requantize u_requantize (
    .clk       (clk),
    .rst_n     (quantize_reset_n),
    .scan_en   (scan_en),
    .flush     (abort_status),
    .in_valid  (quantize_valid),
    .in_op     (quantize_op),
    .in_a      (sum),
    .in_f      (quantize_f),
    .in_b      (residual),
    .in_g      (quantize_g),
    .in_m      (gate_product),
    .in_tag    (quantize_tag),
    .out_valid (result_valid),
    .out_value (result),
    .out_tag   (result_tag)
  );

  // Send q, k, v, a and m back to their slices, y to egress
  // The bus multiplexer ranks unicasts first and takes one every cycle.
  assign result_pass = result_tag[7:6];
  assign uni_valid = result_valid && result_pass != TAG_DOWN;
  assign uni_dest = result_tag[5:3];
  assign uni_data = result;
  assign a_valid = result_valid && result_pass == TAG_O;
  assign y_valid = result_valid && result_pass == TAG_DOWN;

  // Report the end of each pass
  assign qkv_done = uni_valid && uni_ready && result_pass == TAG_QKV && result_tag[0];
  assign o_done = uni_valid && uni_ready && result_pass == TAG_O && result_tag[0];
  assign gu_done = uni_valid && uni_ready && result_pass == TAG_GU && result_tag[0];

  // Start the draft packet once s_y is known
  always_ff @(posedge clk) begin
    if (!egress_reset_n)
      ready_y_q <= 1'b0;
    else
      ready_y_q <= ready_y;
  end

  egress u_egress (
    .clk          (clk),
    .rst_n        (egress_reset_n),
    .scan_en      (scan_en),
    .hidden       (hidden),
    .node_count   (node_count),
    .step_number  (step_number),
    .header_valid (ready_y && !ready_y_q),
    .scale_y      (s_y),
    .y_valid      (y_valid),
    .y_value      (result),
    .step_abort   (abort_status),
    .reject       (config_reject),
    .hold_request (hold),
    .stall        (stall),
    .step_done    (step_done),
    .status_room  (status_room),
    .egr_valid    (egr_valid),
    .egr_ready    (egr_ready),
    .egr_data     (egr_data),
    .egr_first    (egr_first),
    .egr_last     (egr_last)
  );

endmodule
