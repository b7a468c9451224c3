// Result reduction

module reduction (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,

  // result lanes after the return stages, lane s in bits 48s+47:48s and 8s+7:8s
  input  logic [7:0]         lane_valid,
  input  logic [383:0]       lane_sum,
  input  logic [63:0]        lane_residual,

  // step
  input  logic               step_start,
  input  logic [12:0]        last_group_o,
  input  logic [12:0]        last_group_gu,
  input  logic [8:0]         last_owner_o,
  input  logic [8:0]         last_owner_gu,
  input  logic               ready_k,
  input  logic               ready_v,
  input  logic               ready_q,
  input  logic               ready_o,
  input  logic               ready_gu,
  input  logic               ready_down,
  output logic               hold,

  // reduced results
  output logic               out_valid,
  output logic signed [50:0] out_sum,
  output logic signed [10:0] out_residual,
  output logic [2:0]         out_pass,
  output logic               out_up,
  output logic [3:0]         out_index,
  output logic [2:0]         out_dest,
  output logic               out_last,

  // tag of the sum in the final add
  output logic [2:0]         next_pass,
  output logic [1:0]         next_kind,
  output logic [1:0]         next_node
);

  // Pass codes, as on stat_pass
  localparam logic [2:0] PASS_IDLE = 3'd0;
  localparam logic [2:0] PASS_QKV = 3'd1;
  localparam logic [2:0] PASS_O = 3'd3;
  localparam logic [2:0] PASS_GU = 3'd4;
  localparam logic [2:0] PASS_DOWN = 3'd5;

  // Cycles for which results are dropped after an abort
  // The slices see ABORT within about twelve cycles, and their last results return by then.
  localparam logic [4:0] DRAIN_CYCLES = 5'd31;

  logic [2:0]  pass;
  logic [3:0]  index;
  logic [2:0]  lane;
  logic [12:0] group;
  logic [2:0]  owner;
  logic [8:0]  owner_group;
  logic [4:0]  drain;
  logic        accept;
  logic [7:0]  nonempty;
  logic [7:0]  pop_lane;
  logic        scales_ready;
  logic        pop;
  logic [12:0] last_group;
  logic [8:0]  last_owner;
  logic        group_end;
  logic        pass_end;
  logic        owner_step;

  // Lane FIFOs
  logic [1:0]  write_pointer [8];
  logic [1:0]  read_pointer [8];
  logic [2:0]  fill [8];
  logic [55:0] head [8];
  logic [55:0] stored [8][4];

  assign accept = drain == 5'd0 && pass != PASS_IDLE;

  for (genvar s = 0; s < 8; s++) begin : g_lane
    logic        write;
    logic        read;

    assign write = accept && lane_valid[s];
    assign read = pop && pop_lane[s];

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        write_pointer[s] <= '0;
        read_pointer[s] <= '0;
        fill[s] <= '0;
      end
      else begin
        if (write)
          write_pointer[s] <= write_pointer[s] + 2'd1;
        if (read)
          read_pointer[s] <= read_pointer[s] + 2'd1;
        fill[s] <= fill[s] + {2'd0, write} - {2'd0, read};
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic        entry_write;
      logic [55:0] value;

      assign entry_write = write && write_pointer[s] == i;

      always_ff @(posedge clk) begin
        if (entry_write)
          value <= {lane_residual[8 * s +: 8], lane_sum[48 * s +: 48]};
      end

      assign stored[s][i] = value;
    end

    assign nonempty[s] = fill[s] != 3'd0;
    assign head[s] = stored[s][read_pointer[s]];
  end

  // Drop results for a while after an abort
  always_ff @(posedge clk) begin
    if (!rst_n)
      drain <= '0;
    else if (flush)
      drain <= DRAIN_CYCLES;
    else if (drain != 5'd0)
      drain <= drain - 5'd1;
  end

  // Pop all lanes together, or in the Q, K, V pass one lane in turn
  // The Q, K, V pass needs only the scales of the tensor of its current group.
  always_comb begin
    case (pass)
      PASS_QKV: begin
        case (group[5:4])
          2'd0: scales_ready = ready_k;
          2'd1: scales_ready = ready_v;
          default: scales_ready = ready_q;
        endcase
      end
      PASS_O: scales_ready = ready_o;
      PASS_GU: scales_ready = ready_gu;
      PASS_DOWN: scales_ready = ready_down;
      default: scales_ready = 1'b0;
    endcase
  end

  // Keep the lane selection in its own register
  // Decoded from pass and lane, it reached the 448 lane gates through 450 ps of buffers. The
  // register selects every lane outside the Q, K, V pass and the counted lane within it.
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      pop_lane <= 8'hff;
    else if (step_start)
      pop_lane <= 8'h01;
    else if (pop && pass_end)
      pop_lane <= 8'hff;
    else if (pop && pass == PASS_QKV && index == 4'd15)
      pop_lane <= {pop_lane[6:0], pop_lane[7]};
  end

  assign pop = scales_ready && (pass == PASS_QKV ? nonempty[lane] : &nonempty);

  // Hold the engine while results wait for their scales
  // The scale programs make each pass's scales ready before its first result can arrive, so
  // the hold never engages in normal operation and stays only as a guard.
  assign hold = pass != PASS_IDLE && !scales_ready && |nonempty;

  // Count results in the order of the weight stream
  // Q, K, V has 48 groups of 16 results from each lane in turn. O and down have H/4 groups and
  // gate and up I/2, all lanes at once. An owner slice takes H/32 groups of a, or I/32 pairs of
  // gate and up groups. The ingress's configuration registers hold the last group and owner
  // group of each pass, loaded with H and I.
  always_comb begin
    case (pass)
      PASS_QKV: last_group = 13'd47;
      PASS_GU: last_group = last_group_gu;
      default: last_group = last_group_o;
    endcase
  end

  assign last_owner = pass == PASS_GU ? last_owner_gu : last_owner_o;
  assign group_end = index == 4'd15 && (pass != PASS_QKV || lane == 3'd7);
  assign pass_end = group_end && group == last_group;
  assign owner_step = group_end && (pass != PASS_GU || group[0]);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pass <= PASS_IDLE;
      index <= '0;
      lane <= '0;
      group <= '0;
      owner <= '0;
      owner_group <= '0;
    end
    else if (step_start) begin
      pass <= PASS_QKV;
      index <= '0;
      lane <= '0;
      group <= '0;
      owner <= '0;
      owner_group <= '0;
    end
    else if (pop) begin
      index <= index + 4'd1;
      if (pass == PASS_QKV && index == 4'd15)
        lane <= lane + 3'd1;
      if (owner_step) begin
        if (owner_group == last_owner) begin
          owner_group <= '0;
          owner <= owner + 3'd1;
        end
        else
          owner_group <= owner_group + 9'd1;
      end
      if (pass_end) begin
        group <= '0;
        owner <= '0;
        owner_group <= '0;
        case (pass)
          PASS_QKV: pass <= PASS_O;
          PASS_O: pass <= PASS_GU;
          PASS_GU: pass <= PASS_DOWN;
          default: pass <= PASS_IDLE;
        endcase
      end
      else if (group_end)
        group <= group + 13'd1;
    end
  end

  // Stage 1: pick the lanes and compress them to two vectors
  // In the Q, K, V pass the lanes not popped enter the tree as zero, so S is the lane's own sum.
  logic [55:0]        picked [8];
  logic [50:0]        sum_in [8];
  logic [50:0]        sum_level1 [6];
  logic [50:0]        sum_level2 [4];
  logic [50:0]        sum_level3 [3];
  logic [50:0]        sum_level4 [2];
  logic [10:0]        residual_in [8];
  logic [10:0]        residual_level1 [6];
  logic [10:0]        residual_level2 [4];
  logic [10:0]        residual_level3 [3];
  logic [10:0]        residual_level4 [2];

  function automatic logic [101:0] compress_sum(input logic [50:0] x, input logic [50:0] y,
                                                input logic [50:0] z);
    logic [50:0] total;
    logic [50:0] carry;
    total = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, total};
  endfunction

  function automatic logic [21:0] compress_residual(input logic [10:0] x, input logic [10:0] y,
                                                    input logic [10:0] z);
    logic [10:0] total;
    logic [10:0] carry;
    total = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, total};
  endfunction

  for (genvar s = 0; s < 8; s++) begin : g_pick
    assign picked[s] = pop_lane[s] ? head[s] : 56'd0;
    assign sum_in[s] = 51'($signed(picked[s][47:0]));
    assign residual_in[s] = 11'($signed(picked[s][55:48]));
  end

  assign {sum_level1[1], sum_level1[0]} = compress_sum(sum_in[0], sum_in[1], sum_in[2]);
  assign {sum_level1[3], sum_level1[2]} = compress_sum(sum_in[3], sum_in[4], sum_in[5]);
  assign sum_level1[4] = sum_in[6];
  assign sum_level1[5] = sum_in[7];
  assign {sum_level2[1], sum_level2[0]} = compress_sum(sum_level1[0], sum_level1[1], sum_level1[2]);
  assign {sum_level2[3], sum_level2[2]} = compress_sum(sum_level1[3], sum_level1[4], sum_level1[5]);
  assign {sum_level3[1], sum_level3[0]} = compress_sum(sum_level2[0], sum_level2[1], sum_level2[2]);
  assign sum_level3[2] = sum_level2[3];
  assign {sum_level4[1], sum_level4[0]} = compress_sum(sum_level3[0], sum_level3[1], sum_level3[2]);

  assign {residual_level1[1], residual_level1[0]} = compress_residual(residual_in[0], residual_in[1], residual_in[2]);
  assign {residual_level1[3], residual_level1[2]} = compress_residual(residual_in[3], residual_in[4], residual_in[5]);
  assign residual_level1[4] = residual_in[6];
  assign residual_level1[5] = residual_in[7];
  assign {residual_level2[1], residual_level2[0]} = compress_residual(residual_level1[0], residual_level1[1], residual_level1[2]);
  assign {residual_level2[3], residual_level2[2]} = compress_residual(residual_level1[3], residual_level1[4], residual_level1[5]);
  assign {residual_level3[1], residual_level3[0]} = compress_residual(residual_level2[0], residual_level2[1], residual_level2[2]);
  assign residual_level3[2] = residual_level2[3];
  assign {residual_level4[1], residual_level4[0]} = compress_residual(residual_level3[0], residual_level3[1], residual_level3[2]);

  logic        tree_valid;
  logic [50:0] tree_sum;
  logic [50:0] tree_carry;
  logic [10:0] tree_residual_sum;
  logic [10:0] tree_residual_carry;
  logic [2:0]  tree_pass;
  logic [1:0]  tree_kind;
  logic [3:0]  tree_index;
  logic [2:0]  tree_dest;
  logic        tree_last;
  logic        tree_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      tree_valid <= 1'b0;
    else
      tree_valid <= pop;
  end

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_sum <= sum_level4[0];
    tree_carry <= sum_level4[1];
    tree_residual_sum <= residual_level4[0];
    tree_residual_carry <= residual_level4[1];
    tree_pass <= pass;
    tree_kind <= pass == PASS_QKV ? group[5:4] : {1'b0, group[0]};
    tree_index <= index;
    tree_dest <= pass == PASS_QKV ? lane : owner;
    tree_last <= pass_end;
  end

  // Stage 2: final add
  // The tag of the final add goes out a cycle ahead, so that the scales are picked in this stage.
  assign next_pass = tree_pass;
  assign next_kind = tree_kind;
  assign next_node = tree_index[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      out_valid <= 1'b0;
    else
      out_valid <= tree_valid;
  end

  // Load every cycle, because the tree stage changes only on a pop
  always_ff @(posedge clk) begin
    out_sum <= $signed(tree_sum + tree_carry);
    out_residual <= $signed(tree_residual_sum + tree_residual_carry);
    out_pass <= tree_pass;
    out_up <= tree_kind[0];
    out_index <= tree_index;
    out_dest <= tree_dest;
    out_last <= tree_last;
  end

endmodule
