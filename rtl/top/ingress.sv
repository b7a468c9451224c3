// Ingress port

module ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // tensor-cluster port
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic         ing_first,
  input  logic         ing_last,

  // step controller
  input  logic         step_busy,
  input  logic         step_abort,
  output logic         step_start,
  output logic         config_accept,
  output logic         config_reject,
  input  logic         status_room,

  // step header
  output logic [2:0]   node_count,
  output logic [7:0]   step_number,
  output logic [2:0]   depth,
  output logic [31:0]  node_info,
  output logic [31:0]  parent_info,
  output logic [63:0]  scale_h,
  output logic [63:0]  scale_e,

  // data beats to the feature broadcast, open meaning an e beat is taken in the next cycle
  output logic         beat_valid,
  output logic [255:0] beat_data,
  input  logic         beat_open,

  // configuration registers
  output logic [11:0]  hidden,
  output logic [13:0]  mlp,
  output logic [14:0]  step_groups,
  output logic [12:0]  last_group_o,
  output logic [12:0]  last_group_gu,
  output logic [8:0]   last_owner_o,
  output logic [8:0]   last_owner_gu,
  output logic [6:0]   ctx_head,
  output logic [6:0]   ctx_count,
  output logic [6:0]   window,
  output logic [7:0]   shift_qkv,
  output logic [7:0]   shift_o,
  output logic [7:0]   shift_gu,
  output logic [7:0]   shift_down,
  output logic [15:0]  c_q,
  output logic [15:0]  c_k,
  output logic [15:0]  c_v,
  output logic [15:0]  c_att,
  output logic [15:0]  k_a,
  output logic [15:0]  c_o,
  output logic [15:0]  r_a,
  output logic [15:0]  c_gu,
  output logic [15:0]  r_m,
  output logic [15:0]  c_d,
  output logic [15:0]  k_y,
  output logic [15:0]  r_y
);

  typedef enum logic [1:0] {
    HEAD,
    CONFIG,
    DATA,
    DROP
  } state_t;

  localparam logic [3:0] KIND_CONFIG = 4'd1;
  localparam logic [3:0] KIND_STEP = 4'd2;

  state_t       state;
  state_t       state_next;
  logic [3:0]   open_count;
  logic         port_open_next;
  logic         port_ready;
  logic         push;
  logic         held_clk;
  logic         held_valid;
  logic         held_valid_next;
  logic         held_last_next;
  logic [255:0] held_data;
  logic         held_first;
  logic         held_last;
  logic         ready_next;
  logic         ready;
  logic         take;
  logic [3:0]   kind;
  logic         header_take;
  logic         step_take;
  logic         config_take;
  logic         config_end;
  logic [9:0]   data_count;
  logic         count_at_end;
  logic         parity_next;
  logic         data_full;
  logic         data_full_next;
  logic         header_clk;
  logic         stage_clk;
  logic         config_clk;
  logic         config_load;

  logic [11:0]  stage_hidden;
  logic [13:0]  stage_mlp;
  logic [6:0]   stage_ctx_head;
  logic [6:0]   stage_ctx_count;
  logic [6:0]   stage_window;
  logic [7:0]   stage_shift_qkv;
  logic [7:0]   stage_shift_o;
  logic [7:0]   stage_shift_gu;
  logic [7:0]   stage_shift_down;
  logic         hidden_ok;
  logic         mlp_ok;
  logic         context_ok;
  logic         config_ok;

  // Hold the port closed in reset and for 8 cycles after
  always_ff @(posedge clk) begin
    if (!rst_n)
      open_count <= '0;
    else if (!open_count[3])
      open_count <= open_count + 4'd1;
  end

  // Hold the beat from the port
  // Every beat is registered before it is decoded, because the port's inputs arrive late in the
  // cycle. The register is loaded whenever the port is open, and its beat is valid if taken.
  assign push = ing_valid && ing_ready;
  assign held_valid_next = push || (held_valid && !take);
  assign held_last_next = push ? ing_last : held_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= held_valid_next;
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (port_ready),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= ing_data;
    held_first <= ing_first;
    held_last <= ing_last;
  end

  assign beat_data = held_data;

  // Decode the beat
  assign take = held_valid && ready;
  assign kind = held_data[3:0];
  assign header_take = take && state == HEAD && held_first;
  assign step_take = header_take && kind == KIND_STEP && !held_last;
  assign config_take = header_take && kind == KIND_CONFIG;
  assign config_end = take && state == CONFIG;
  assign step_start = step_take;

  // Track the packet
  // Beats without ing_first are dropped while a header is expected, which also finds the next
  // packet after a reset.
  always_comb begin
    state_next = state;
    case (state)
      HEAD:
        if (header_take && !held_last) begin
          if (kind == KIND_STEP)
            state_next = DATA;
          else if (kind == KIND_CONFIG)
            state_next = CONFIG;
          else
            state_next = DROP;
        end
      CONFIG:
        if (take)
          state_next = held_last ? HEAD : DROP;
      DATA:
        if (take && held_last)
          state_next = HEAD;
        else if (step_abort)
          state_next = DROP;
      default:
        if (take && held_last)
          state_next = HEAD;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= HEAD;
    else
      state <= state_next;
  end

  // Count data beats
  // Beats past H/4 are dropped up to the last beat. The compare is made on the count before
  // the beat, to keep the incrementer off the path from the port.
  assign beat_valid = take && state == DATA && !data_full;
  assign count_at_end = data_count + 10'd1 == hidden[11:2];

  always_comb begin
    if (step_take)
      data_full_next = 1'b0;
    else if (beat_valid)
      data_full_next = count_at_end;
    else
      data_full_next = data_full;
  end

  always_ff @(posedge clk) begin
    if (step_take)
      data_count <= '0;
    else if (beat_valid)
      data_count <= data_count + 10'd1;
  end

  always_ff @(posedge clk) begin
    data_full <= data_full_next;
  end

  // Find whether the next data beat is an e beat
  // Even data beats carry h and odd ones e.
  assign parity_next = !step_take && (data_count[0] ^ beat_valid);

  // Take the held beat in the next cycle
  // The decision is registered, so that the step start and its clear leave flops. A header
  // waits while a step runs, so configuration never changes mid-step. The held beat waits for a
  // cycle after each beat taken in front of a header and after a step ends, because the step
  // controller's next state is not known a cycle ahead. A header also waits for room in
  // egress's status queue, so that no status packet is lost.
  assign port_open_next = open_count[3] || open_count == 4'd7;

  always_comb begin
    case (state_next)
      HEAD:
        ready_next = !step_busy && !take && status_room;
      DATA:
        ready_next = data_full_next || !parity_next || beat_open;
      default:
        ready_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= port_open_next && ready_next;
  end

  // Open the port for the next cycle
  // ing_ready leaves a flop and one gate, because the cluster samples it late in the cycle. The
  // port opens only when a held beat will be taken, so one register is deep enough. It stays
  // closed while the held beat ends a packet, so that the next header waits at the port until
  // the engine can start it, as without the register.
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_ready <= 1'b0;
    else
      port_ready <= port_open_next && ready_next && !(held_valid_next && held_last_next);
  end

  assign ing_ready = rst_n && port_ready;

  // Latch the step header
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (step_take),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    node_count <= held_data[6:4];
    step_number <= held_data[15:8];
    depth <= held_data[18:16];
    node_info <= held_data[63:32];
    parent_info <= held_data[95:64];
    scale_h <= held_data[191:128];
    scale_e <= held_data[255:192];
  end

  // Stage configuration beat 0
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (config_take),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_hidden <= held_data[27:16];
    stage_mlp <= held_data[45:32];
    stage_ctx_head <= held_data[54:48];
    stage_ctx_count <= held_data[62:56];
    stage_window <= held_data[70:64];
    stage_shift_qkv <= held_data[79:72];
    stage_shift_o <= held_data[87:80];
    stage_shift_gu <= held_data[95:88];
    stage_shift_down <= held_data[103:96];
  end

  // Check the ranges
  assign hidden_ok = stage_hidden[7:0] == 8'd0 && stage_hidden[11:8] != 4'd0 && stage_hidden <= 12'd2048;
  assign mlp_ok = stage_mlp[7:0] == 8'd0 && stage_mlp[13:8] != 6'd0 && stage_mlp <= {stage_hidden, 2'b00};
  assign context_ok = stage_ctx_head <= 7'd95 && stage_ctx_count <= 7'd96;
  assign config_ok = hidden_ok && mlp_ok && context_ok;
  assign config_accept = config_end && config_ok;

  // Report a rejected configuration
  // A configuration packet that ends after its header is short and is rejected too.
  always_ff @(posedge clk) begin
    if (!rst_n)
      config_reject <= 1'b0;
    else
      config_reject <= (config_take && held_last) || (config_end && !config_ok);
  end

  // Load the configuration registers
  // The reset values are the smallest valid configuration, so a step before any configuration
  // still runs with a defined length.
  assign config_load = config_accept || !rst_n;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      hidden <= 12'd256;
      mlp <= 14'd256;
      step_groups <= 15'd352;
      last_group_o <= 13'd63;
      last_group_gu <= 13'd127;
      last_owner_o <= 9'd7;
      last_owner_gu <= 9'd7;
      ctx_head <= '0;
      ctx_count <= '0;
      window <= '0;
      shift_qkv <= '0;
      shift_o <= '0;
      shift_gu <= '0;
      shift_down <= '0;
      c_q <= '0;
      c_k <= '0;
      c_v <= '0;
      c_att <= '0;
      k_a <= '0;
      c_o <= '0;
      r_a <= '0;
      c_gu <= '0;
      r_m <= '0;
      c_d <= '0;
      k_y <= '0;
      r_y <= '0;
    end
    else begin
      hidden <= stage_hidden;
      mlp <= stage_mlp;
      // Count the column groups of a step, H + 3 I H / 2048, as 32 h (8 + 3 i) with H = 256 h and
      // I = 256 i. Count them here from the staged fields, because the spine wire to the lane split
      // leaves no time for the product in the same cycle.
      step_groups <= {10'(stage_hidden[11:8] * (10'd8 + 10'd3 * 10'(stage_mlp[13:8]))), 5'd0};
      // Give the reduction its last group and owner counts, H/4 - 1 and I/2 - 1 groups and
      // H/32 - 1 and I/32 - 1 owner groups. Derived from hidden and mlp in the reduction, they
      // came across the spine into its pass end in the same cycle, 112 ps late after routing.
      last_group_o <= 13'(stage_hidden >> 2) - 13'd1;
      last_group_gu <= 13'(stage_mlp >> 1) - 13'd1;
      last_owner_o <= {2'd0, stage_hidden[11:5]} - 9'd1;
      last_owner_gu <= stage_mlp[13:5] - 9'd1;
      ctx_head <= stage_ctx_head;
      ctx_count <= stage_ctx_count;
      window <= stage_window;
      shift_qkv <= stage_shift_qkv;
      shift_o <= stage_shift_o;
      shift_gu <= stage_shift_gu;
      shift_down <= stage_shift_down;
      c_q <= held_data[15:0];
      c_k <= held_data[31:16];
      c_v <= held_data[47:32];
      c_att <= held_data[63:48];
      k_a <= held_data[79:64];
      c_o <= held_data[95:80];
      r_a <= held_data[111:96];
      c_gu <= held_data[127:112];
      r_m <= held_data[143:128];
      c_d <= held_data[159:144];
      k_y <= held_data[175:160];
      r_y <= held_data[191:176];
    end
  end

endmodule
