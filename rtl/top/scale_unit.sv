// Per-node scale unit

module scale_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  // configuration
  input  logic [11:0]  hidden,
  input  logic [15:0]  c_q,
  input  logic [15:0]  c_k,
  input  logic [15:0]  c_v,
  input  logic [15:0]  k_a,
  input  logic [15:0]  c_o,
  input  logic [15:0]  r_a,
  input  logic [15:0]  c_gu,
  input  logic [15:0]  c_d,
  input  logic [15:0]  k_y,
  input  logic [15:0]  r_y,

  // step header and x0 weights
  input  logic         hdr_valid,
  input  logic [63:0]  scale_h,
  input  logic [63:0]  scale_e,
  output logic         weights_valid,
  output logic [63:0]  weight_h,
  output logic [63:0]  weight_e,

  // sums of squares
  input  logic         ssx_valid,
  input  logic [127:0] ssx,
  input  logic         a_valid,
  input  logic [1:0]   a_node,
  input  logic [7:0]   a_value,
  input  logic         a_last,

  // scales, node n in bits 16n+15:16n
  output logic [63:0]  f_q,
  output logic [63:0]  f_k,
  output logic [63:0]  f_v,
  output logic [63:0]  f_o,
  output logic [63:0]  g_o,
  output logic [63:0]  f_gu,
  output logic [63:0]  s_y,
  output logic [63:0]  f_d,
  output logic [63:0]  g_d,
  output logic         ready_k,
  output logic         ready_v,
  output logic         ready_q,
  output logic         ready_o,
  output logic         ready_gu,
  output logic         ready_down,
  output logic         ready_y
);

  // Operations
  localparam logic [2:0] OP_ADD = 3'd0;
  localparam logic [2:0] OP_MUL = 3'd1;
  localparam logic [2:0] OP_RECIP = 3'd2;
  localparam logic [2:0] OP_RSQRT = 3'd3;
  localparam logic [2:0] OP_TOBF = 3'd4;
  localparam logic [2:0] OP_FIX15 = 3'd5;

  // Registers of each node
  // The scale registers are reused once the pass that reads them has ended: register 6 holds
  // w_h, then f_q, then f_gu; register 7 w_e, f_k, then s_y; register 9 f_o, then f_d; and
  // register 10 g_o, then g_d. Register 4 holds rx, then ra.
  localparam logic [4:0] R_T0 = 5'd0;
  localparam logic [4:0] R_T1 = 5'd1;
  localparam logic [4:0] R_SX0 = 5'd2;
  localparam logic [4:0] R_RX0 = 5'd3;
  localparam logic [4:0] R_RX = 5'd4;
  localparam logic [4:0] R_SA = 5'd5;
  localparam logic [4:0] R_Q = 5'd6;
  localparam logic [4:0] R_K = 5'd7;
  localparam logic [4:0] R_V = 5'd8;
  localparam logic [4:0] R_O = 5'd9;
  localparam logic [4:0] R_G = 5'd10;
  localparam int NODE_REGISTERS = 11;

  // Shared register, constants and integer sources
  localparam logic [4:0] R_INVH = 5'd16;
  localparam logic [4:0] R_CQ = 5'd17;
  localparam logic [4:0] R_CK = 5'd18;
  localparam logic [4:0] R_CV = 5'd19;
  localparam logic [4:0] R_KA = 5'd20;
  localparam logic [4:0] R_CO = 5'd21;
  localparam logic [4:0] R_RAC = 5'd22;
  localparam logic [4:0] R_CGU = 5'd23;
  localparam logic [4:0] R_CD = 5'd24;
  localparam logic [4:0] R_KY = 5'd25;
  localparam logic [4:0] R_RY = 5'd26;
  localparam logic [4:0] R_SSX = 5'd27;
  localparam logic [4:0] R_SSA = 5'd28;
  localparam logic [4:0] R_HIDDEN = 5'd29;

  // Events, raised when node 3 of the instruction is written
  localparam logic [3:0] EV_NONE = 4'd0;
  localparam logic [3:0] EV_WEIGHTS = 4'd1;
  localparam logic [3:0] EV_K = 4'd2;
  localparam logic [3:0] EV_V = 4'd3;
  localparam logic [3:0] EV_Q = 4'd4;
  localparam logic [3:0] EV_O = 4'd5;
  localparam logic [3:0] EV_GU = 4'd6;
  localparam logic [3:0] EV_Y = 4'd7;
  localparam logic [3:0] EV_DOWN = 4'd8;

  // Program entry points
  localparam logic [4:0] PC_HEADER = 5'd0;
  localparam logic [4:0] PC_SSX = 5'd8;
  localparam logic [4:0] PC_SSA = 5'd20;

  logic        running;
  logic [4:0]  pc;
  logic [1:0]  node;
  logic        pending_ssx;
  logic        pending_ssa;
  logic        start_ssx;
  logic        start_ssa;
  logic        issue;
  logic [22:0] instruction;
  logic        last;
  logic [3:0]  event_code;
  logic [2:0]  op;
  logic [4:0]  dst;
  logic [4:0]  src_b;
  logic [4:0]  src_a;
  logic [31:0] operand_a;
  logic [15:0] operand_b;

  logic [15:0] file [4][NODE_REGISTERS];
  logic [15:0] inv_h;
  logic [25:0] ssa [4];

  // Fetch the instruction: last, event, operation, destination, source b, source a
  always_comb begin
    case (pc)
      // s_x0, r_x0, the x0 weights and 1/H
      5'd0: instruction = {1'b0, EV_NONE, OP_ADD, R_SX0, R_T1, R_T0};
      5'd1: instruction = {1'b0, EV_NONE, OP_RECIP, R_RX0, R_T1, R_SX0};
      5'd2: instruction = {1'b0, EV_NONE, OP_MUL, R_T0, R_RX0, R_T0};
      5'd3: instruction = {1'b0, EV_NONE, OP_MUL, R_T1, R_RX0, R_T1};
      5'd4: instruction = {1'b0, EV_NONE, OP_FIX15, R_Q, R_T1, R_T0};
      5'd5: instruction = {1'b0, EV_WEIGHTS, OP_FIX15, R_K, R_T1, R_T1};
      5'd6: instruction = {1'b0, EV_NONE, OP_TOBF, R_T0, R_T1, R_HIDDEN};
      5'd7: instruction = {1'b1, EV_NONE, OP_RECIP, R_INVH, R_T1, R_T0};
      // rx and the scales that follow from it
      // f_k comes right after rx, because the first results of the Q, K, V pass are k. The
      // hold never engages, because f_k is ready before any k result can reach the reduction.
      5'd8: instruction = {1'b0, EV_NONE, OP_TOBF, R_T0, R_T1, R_SSX};
      5'd9: instruction = {1'b0, EV_NONE, OP_MUL, R_T0, R_INVH, R_T0};
      5'd10: instruction = {1'b0, EV_NONE, OP_RSQRT, R_RX, R_T1, R_T0};
      5'd11: instruction = {1'b0, EV_K, OP_MUL, R_K, R_CK, R_RX};
      5'd12: instruction = {1'b0, EV_V, OP_MUL, R_V, R_CV, R_RX};
      5'd13: instruction = {1'b0, EV_Q, OP_MUL, R_Q, R_CQ, R_RX};
      5'd14: instruction = {1'b0, EV_NONE, OP_MUL, R_T0, R_SX0, R_KA};
      5'd15: instruction = {1'b0, EV_NONE, OP_RECIP, R_T1, R_T1, R_RX};
      5'd16: instruction = {1'b0, EV_NONE, OP_MUL, R_SA, R_T1, R_T0};
      5'd17: instruction = {1'b0, EV_NONE, OP_MUL, R_T0, R_CO, R_RX};
      5'd18: instruction = {1'b0, EV_NONE, OP_MUL, R_O, R_RX0, R_T0};
      5'd19: instruction = {1'b1, EV_O, OP_MUL, R_G, R_RAC, R_RX};
      // ra and the scales that follow from it
      // f_gu comes right after ra, for the same reason as f_k.
      5'd20: instruction = {1'b0, EV_NONE, OP_TOBF, R_T0, R_T1, R_SSA};
      5'd21: instruction = {1'b0, EV_NONE, OP_MUL, R_T0, R_INVH, R_T0};
      5'd22: instruction = {1'b0, EV_NONE, OP_RSQRT, R_RX, R_T1, R_T0};
      5'd23: instruction = {1'b0, EV_GU, OP_MUL, R_Q, R_CGU, R_RX};
      5'd24: instruction = {1'b0, EV_NONE, OP_MUL, R_T0, R_SA, R_KY};
      5'd25: instruction = {1'b0, EV_NONE, OP_RECIP, R_T1, R_T1, R_RX};
      5'd26: instruction = {1'b0, EV_Y, OP_MUL, R_K, R_T1, R_T0};
      5'd27: instruction = {1'b0, EV_NONE, OP_MUL, R_T0, R_CD, R_RX};
      5'd28: instruction = {1'b0, EV_NONE, OP_RECIP, R_T1, R_T1, R_SA};
      5'd29: instruction = {1'b0, EV_NONE, OP_MUL, R_O, R_T1, R_T0};
      5'd30: instruction = {1'b1, EV_DOWN, OP_MUL, R_G, R_RY, R_RX};
      default: instruction = {1'b1, EV_NONE, OP_MUL, R_T0, R_T1, R_T0};
    endcase
  end

  assign {last, event_code, op, dst, src_b, src_a} = instruction;

  // Run the programs
  // Each instruction issues for nodes 0 to 3 in turn, and the pipeline writes back within four
  // cycles, so the next instruction of a node always reads the value before it. A program starts
  // in the cycle after its trigger when the unit is idle, which puts f_k 20 cycles after
  // ssx_valid and f_gu 20 cycles after the last a.
  assign issue = running;
  assign start_ssx = ssx_valid || pending_ssx;
  assign start_ssa = (a_valid && a_last) || pending_ssa;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      running <= 1'b0;
      pc <= PC_HEADER;
      node <= '0;
      pending_ssx <= 1'b0;
      pending_ssa <= 1'b0;
    end
    else if (hdr_valid) begin
      running <= 1'b1;
      pc <= PC_HEADER;
      node <= '0;
      pending_ssx <= 1'b0;
      pending_ssa <= 1'b0;
    end
    else if (running) begin
      if (ssx_valid)
        pending_ssx <= 1'b1;
      if (a_valid && a_last)
        pending_ssa <= 1'b1;
      node <= node + 2'd1;
      if (node == 2'd3) begin
        if (last)
          running <= 1'b0;
        else
          pc <= pc + 5'd1;
      end
    end
    else if (start_ssx) begin
      running <= 1'b1;
      pc <= PC_SSX;
      pending_ssx <= 1'b0;
      if (a_valid && a_last)
        pending_ssa <= 1'b1;
    end
    else if (start_ssa) begin
      running <= 1'b1;
      pc <= PC_SSA;
      pending_ssa <= 1'b0;
    end
  end

  // Read the operands
  always_comb begin
    case (src_a)
      R_T1: operand_a = {16'd0, file[node][R_T1[3:0]]};
      R_SX0: operand_a = {16'd0, file[node][R_SX0[3:0]]};
      R_RX: operand_a = {16'd0, file[node][R_RX[3:0]]};
      R_SA: operand_a = {16'd0, file[node][R_SA[3:0]]};
      R_KA: operand_a = {16'd0, k_a};
      R_KY: operand_a = {16'd0, k_y};
      R_SSX: operand_a = ssx[32 * node +: 32];
      R_SSA: operand_a = {6'd0, ssa[node]};
      R_HIDDEN: operand_a = {20'd0, hidden};
      default: operand_a = {16'd0, file[node][R_T0[3:0]]};
    endcase
  end

  always_comb begin
    case (src_b)
      R_SX0: operand_b = file[node][R_SX0[3:0]];
      R_RX0: operand_b = file[node][R_RX0[3:0]];
      R_SA: operand_b = file[node][R_SA[3:0]];
      R_INVH: operand_b = inv_h;
      R_CQ: operand_b = c_q;
      R_CK: operand_b = c_k;
      R_CV: operand_b = c_v;
      R_CO: operand_b = c_o;
      R_RAC: operand_b = r_a;
      R_CGU: operand_b = c_gu;
      R_CD: operand_b = c_d;
      R_RY: operand_b = r_y;
      default: operand_b = file[node][R_T1[3:0]];
    endcase
  end

  // Order the addends by magnitude
  // An add takes the larger magnitude as operand a, with the exponent distance found here
  // because the alignment stage has no time left for it.
  logic       swap;
  logic [7:0] distance_ab;
  logic [7:0] distance_ba;
  logic [4:0] align_ab;
  logic [4:0] align_ba;

  assign swap = op == OP_ADD && operand_b[14:0] > operand_a[14:0];
  assign distance_ab = operand_a[14:7] - operand_b[14:7];
  assign distance_ba = operand_b[14:7] - operand_a[14:7];

  // Clamp both distances before the swap selects one
  // The clamp after the select was the last step of a path 69 ps over the clock.
  assign align_ab = distance_ab > 8'd26 ? 5'd26 : distance_ab[4:0];
  assign align_ba = distance_ba > 8'd26 ? 5'd26 : distance_ba[4:0];

  // Stage 0: issue register
  logic        s0_valid;
  logic [2:0]  s0_op;
  logic [31:0] s0_a;
  logic [15:0] s0_b;
  logic [4:0]  s0_align;
  logic [4:0]  s0_dst;
  logic [1:0]  s0_node;
  logic [3:0]  s0_event;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      s0_valid <= 1'b0;
    else
      s0_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s0_op <= op;
      s0_a <= swap ? {16'd0, operand_b} : operand_a;
      s0_b <= swap ? operand_a[15:0] : operand_b;
      s0_align <= swap ? align_ba : align_ab;
      s0_dst <= dst;
      s0_node <= node;
      s0_event <= node == 2'd3 ? event_code : EV_NONE;
    end
  end

  // Stage 1: operation
  // The result is either final (direct) or a 32-bit window with value
  // window * 2^(window_exponent - 158), normalized in stage 2 and rounded in stage 3.
  logic               a_sign;
  logic [7:0]         a_exponent;
  logic [7:0]         a_significand;
  logic               b_sign;
  logic [7:0]         b_exponent;
  logic [7:0]         b_significand;
  logic [15:0]        recip_value;
  logic [15:0]        rsqrt_value;
  logic [8:0]         rsqrt_difference;
  logic signed [10:0] recip_exponent;
  logic [7:0]         rsqrt_exponent;
  logic [35:0]        aligned;
  logic               align_sticky;
  logic [18:0]        sum;
  logic               subtract;

  logic               direct;
  logic [15:0]        direct_value;
  logic               window_zero;
  logic               window_sign;
  logic signed [10:0] window_exponent;
  logic [31:0]        window;
  logic               window_sticky;

  assign a_sign = s0_a[15];
  assign a_exponent = s0_a[14:7];
  assign a_significand = a_exponent == 8'd0 ? 8'd0 : {1'b1, s0_a[6:0]};
  assign b_sign = s0_b[15];
  assign b_exponent = s0_b[14:7];
  assign b_significand = b_exponent == 8'd0 ? 8'd0 : {1'b1, s0_b[6:0]};

  recip_table u_recip_table (
    .fraction (s0_a[6:0]),
    .value    (recip_value)
  );

  // Look up 1/sqrt, with odd = (e - 127) mod 2 and the power floor((e - 127) / 2)
  assign rsqrt_difference = {1'b0, a_exponent} - 9'd127;

  rsqrt_table u_rsqrt_table (
    .odd      (rsqrt_difference[0]),
    .fraction (s0_a[6:0]),
    .value    (rsqrt_value)
  );

  assign recip_exponent = $signed({3'b000, recip_value[14:7]}) + 11'sd127 - $signed({3'b000, a_exponent});
  assign rsqrt_exponent = rsqrt_value[14:7] - rsqrt_difference[8:1];

  // Align the smaller addend
  // Bits shifted out leave a sticky bit, and a subtraction borrows one unit for it.
  assign aligned = {b_significand, 28'd0} >> s0_align;
  assign align_sticky = |aligned[17:0];
  assign subtract = a_sign != b_sign;

  always_comb begin
    if (subtract)
      sum = {1'b0, a_significand, 10'd0} - {1'b0, aligned[35:18]} - {18'd0, align_sticky};
    else
      sum = {1'b0, a_significand, 10'd0} + {1'b0, aligned[35:18]};
  end

  always_comb begin
    direct = 1'b0;
    direct_value = 16'h0000;
    window_zero = 1'b0;
    window_sign = 1'b0;
    window_exponent = 11'sd0;
    window = 32'd0;
    window_sticky = 1'b0;
    case (s0_op)
      OP_ADD: begin
        window_zero = sum == 19'd0 && !align_sticky;
        window_sign = a_sign;
        window_exponent = $signed({3'b000, a_exponent}) + 11'sd1;
        window = {sum, 13'd0};
        window_sticky = align_sticky;
      end
      OP_MUL: begin
        window_zero = a_exponent == 8'd0 || b_exponent == 8'd0;
        window_sign = a_sign ^ b_sign;
        window_exponent = $signed({3'b000, a_exponent}) + $signed({3'b000, b_exponent}) - 11'sd126;
        window = {16'(a_significand) * 16'(b_significand), 16'd0};
      end
      OP_TOBF: begin
        window_zero = s0_a == 32'd0;
        window_exponent = 11'sd158;
        window = s0_a;
      end
      OP_RECIP: begin
        direct = 1'b1;
        if (a_exponent == 8'd0)
          direct_value = 16'h7f7f;
        else if (recip_exponent < 11'sd1)
          direct_value = 16'h0000;
        else
          direct_value = {a_sign ^ recip_value[15], recip_exponent[7:0], recip_value[6:0]};
      end
      OP_RSQRT: begin
        direct = 1'b1;
        if (a_exponent == 8'd0 || a_sign)
          direct_value = 16'h7f7f;
        else
          direct_value = {rsqrt_value[15], rsqrt_exponent, rsqrt_value[6:0]};
      end
      default: begin
        // fix15, which clamps a negative value to zero
        direct = 1'b1;
        if (a_exponent == 8'd0 || a_sign)
          direct_value = 16'd0;
        else if (a_exponent >= 8'd127)
          direct_value = 16'h8000;
        else if (a_exponent >= 8'd119)
          direct_value = {8'd0, a_significand} << (a_exponent - 8'd119);
        else
          direct_value = {8'd0, a_significand >> (8'd119 - a_exponent)};
      end
    endcase
  end

  logic               s1_valid;
  logic               s1_direct;
  logic [15:0]        s1_direct_value;
  logic               s1_zero;
  logic               s1_sign;
  logic signed [10:0] s1_exponent;
  logic [31:0]        s1_window;
  logic               s1_sticky;
  logic [4:0]         s1_dst;
  logic [1:0]         s1_node;
  logic [3:0]         s1_event;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
  end

  // Load every cycle, because stage 0 holds between instructions
  always_ff @(posedge clk) begin
    s1_direct <= direct;
    s1_direct_value <= direct_value;
    s1_zero <= window_zero;
    s1_sign <= window_sign;
    s1_exponent <= window_exponent;
    s1_window <= window;
    s1_sticky <= window_sticky;
    s1_dst <= s0_dst;
    s1_node <= s0_node;
    s1_event <= s0_event;
  end

  // Stage 2: normalize the window
  logic [4:0]  leading;
  logic [31:0] normal;

  always_comb begin
    leading = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (s1_window[i])
        leading = 5'(31 - i);
    end
  end

  assign normal = s1_window << leading;

  logic               s2_valid;
  logic               s2_direct;
  logic [15:0]        s2_direct_value;
  logic               s2_zero;
  logic               s2_sign;
  logic signed [10:0] s2_exponent;
  logic [15:0]        s2_significand;
  logic               s2_sticky;
  logic [4:0]         s2_dst;
  logic [1:0]         s2_node;
  logic [3:0]         s2_event;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_direct <= s1_direct;
    s2_direct_value <= s1_direct_value;
    s2_zero <= s1_zero;
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent - 11'(leading);
    s2_significand <= normal[31:16];
    s2_sticky <= s1_sticky || |normal[15:0];
    s2_dst <= s1_dst;
    s2_node <= s1_node;
    s2_event <= s1_event;
  end

  // Stage 3: round and write back
  logic [15:0] packed_value;
  logic [15:0] result;

  bf16_pack u_pack (
    .zero        (s2_zero),
    .sign        (s2_sign),
    .exponent    (s2_exponent),
    .significand (s2_significand),
    .sticky      (s2_sticky),
    .value       (packed_value)
  );

  assign result = s2_direct ? s2_direct_value : packed_value;

  // Write back, with the header scales loaded into T0 and T1
  for (genvar n = 0; n < 4; n++) begin : g_node
    for (genvar r = 0; r < NODE_REGISTERS; r++) begin : g_register
      logic        write;
      logic [15:0] value;

      assign write = s2_valid && s2_node == n && s2_dst == r;
      assign file[n][r] = value;

      if (r < 2) begin : g_header
        always_ff @(posedge clk) begin
          if (hdr_valid)
            value <= r == 0 ? scale_h[16 * n +: 16] : scale_e[16 * n +: 16];
          else if (write)
            value <= result;
        end
      end
      else begin : g_computed
        always_ff @(posedge clk) begin
          if (write)
            value <= result;
        end
      end
    end

    assign weight_h[16 * n +: 16] = file[n][R_Q[3:0]];
    assign weight_e[16 * n +: 16] = file[n][R_K[3:0]];
    assign f_q[16 * n +: 16] = file[n][R_Q[3:0]];
    assign f_k[16 * n +: 16] = file[n][R_K[3:0]];
    assign f_v[16 * n +: 16] = file[n][R_V[3:0]];
    assign f_o[16 * n +: 16] = file[n][R_O[3:0]];
    assign g_o[16 * n +: 16] = file[n][R_G[3:0]];
    assign f_gu[16 * n +: 16] = file[n][R_Q[3:0]];
    assign s_y[16 * n +: 16] = file[n][R_K[3:0]];
    assign f_d[16 * n +: 16] = file[n][R_O[3:0]];
    assign g_d[16 * n +: 16] = file[n][R_G[3:0]];
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_dst == R_INVH)
      inv_h <= result;
  end

  // Raise the events
  always_ff @(posedge clk) begin
    if (!rst_n || flush || hdr_valid) begin
      weights_valid <= 1'b0;
      ready_k <= 1'b0;
      ready_v <= 1'b0;
      ready_q <= 1'b0;
      ready_o <= 1'b0;
      ready_gu <= 1'b0;
      ready_y <= 1'b0;
      ready_down <= 1'b0;
    end
    else begin
      weights_valid <= s2_valid && s2_event == EV_WEIGHTS;
      if (s2_valid && s2_event == EV_K)
        ready_k <= 1'b1;
      if (s2_valid && s2_event == EV_V)
        ready_v <= 1'b1;
      if (s2_valid && s2_event == EV_Q)
        ready_q <= 1'b1;
      if (s2_valid && s2_event == EV_O)
        ready_o <= 1'b1;
      if (s2_valid && s2_event == EV_GU)
        ready_gu <= 1'b1;
      if (s2_valid && s2_event == EV_Y)
        ready_y <= 1'b1;
      if (s2_valid && s2_event == EV_DOWN)
        ready_down <= 1'b1;
    end
  end

  // Sum the squares of a
  logic [15:0] square;

  assign square = 16'($signed(a_value)) * 16'($signed(a_value));

  for (genvar n = 0; n < 4; n++) begin : g_ssa
    always_ff @(posedge clk) begin
      if (!rst_n || hdr_valid)
        ssa[n] <= '0;
      else if (a_valid && a_node == n)
        ssa[n] <= ssa[n] + 26'(square);
    end
  end

endmodule
