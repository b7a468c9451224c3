// Dot-product array

module dot_array (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [2:0]          slice_id,
  input  logic                qkv_mode,
  input  logic signed [7:0]   pass_shift,

  // word issue
  input  logic                word_valid,
  output logic                word_ready,
  input  logic [255:0]        word_weights,
  input  logic [255:0]        word_acts,
  input  logic [63:0]         word_scales,
  input  logic                word_block_last,
  input  logic                word_group_last,
  input  logic                stall,
  output logic                issue,

  // result lane
  output logic                res_valid,
  output logic [47:0]         res_sum,
  output logic [3:0]          res_index,
  output logic                res_group_last
);

  // Size the block accumulators to 21 bits. A block of 32 INT8 products lies within 2^19 in
  // magnitude, so 21 bits hold every INT32 block partial exactly.
  localparam int PARTIAL_WIDTH = 21;

  logic                             word_take;
  logic                             word_busy;
  logic [1:0]                       slot;
  logic                             next_block_first;
  logic                             weight_clk;
  logic                             activation_clk;
  logic                             slot_clk;
  logic                             scale_clk;
  logic [255:0]                     weights;
  logic [63:0]                      first_activations;
  logic [191:0]                     later_activations;
  logic [191:0]                     held_activations;
  logic [63:0]                      next_activations;
  logic [63:0]                      slot_activations;
  logic [95:0]                      slot_digits;
  logic [63:0]                      block_scales;
  logic                             operand_first;
  logic                             operand_block_last;
  logic                             operand_group_last;
  logic                             product_valid;
  logic                             product_first;
  logic                             product_close;
  logic                             product_group_close;
  logic                             pair_valid;
  logic                             pair_first;
  logic                             pair_close;
  logic                             pair_group_close;
  logic                             tree_valid;
  logic                             tree_first;
  logic                             tree_close;
  logic                             tree_group_close;
  logic                             block_closed;
  logic                             group_closed;
  logic [16*PARTIAL_WIDTH-1:0]      partials;
  logic                             release_valid;
  logic [3:0]                       release_index;
  logic [47:0]                      release_sum;

  // Take a word and apply it to node slots 0 to 3
  // No word issues while the array is held in reset: the sequencer reads idle from the cycle after
  // an abort, and the array's reset follows it by a cycle.
  assign word_ready = rst_n && !stall && (!word_busy || slot == 2'd3);
  assign word_take = word_valid && word_ready;
  assign issue = rst_n && word_busy && !stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_busy <= 1'b0;
      slot <= 2'd0;
    end
    else if (!stall) begin
      word_busy <= word_take || (word_busy && slot != 2'd3);
      if (word_take)
        slot <= 2'd0;
      else if (word_busy)
        slot <= slot + 2'd1;
    end
  end

  // Mark the first word of each block
  always_ff @(posedge clk) begin
    if (!rst_n)
      next_block_first <= 1'b1;
    else if (word_take)
      next_block_first <= word_block_last;
  end

  // Register the operands
  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (word_take),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weights <= word_weights;
    operand_first <= next_block_first;
    operand_block_last <= word_block_last;
    operand_group_last <= word_group_last;
  end

  // Split the activations into node slot 0 and the three slots that wait
  for (genvar i = 0; i < 8; i++) begin : g_split
    assign first_activations[8*i +: 8] = word_acts[32*i +: 8];
    assign later_activations[24*i +: 24] = word_acts[32*i + 8 +: 24];
  end

  clock_gate u_activation_gate (
    .clk         (clk),
    .enable      (word_take),
    .test_enable (scan_en),
    .gated_clk   (activation_clk)
  );

  always_ff @(posedge activation_clk) begin
    held_activations <= later_activations;
  end

  // Register the activations of the next node slot
  // Select the slot one cycle ahead, so that the slot multiplexer stays out of the product stage.
  for (genvar i = 0; i < 8; i++) begin : g_select
    assign next_activations[8*i +: 8] = word_take ? first_activations[8*i +: 8]
                                                  : held_activations[8*(3*i + int'(slot)) +: 8];
  end

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (word_take || (issue && slot != 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_activations <= next_activations;
  end

  // Recode each activation into four radix-4 digits from -2 to 2, each a single, a double and
  // a sign, once for all four columns
  for (genvar i = 0; i < 8; i++) begin : g_recode
    logic [8:0] window;

    assign window = {slot_activations[8*i +: 8], 1'b0};

    for (genvar j = 0; j < 4; j++) begin : g_digit
      assign slot_digits[12*i + 3*j] = window[2*j+1] ^ window[2*j];
      assign slot_digits[12*i + 3*j + 1] = (window[2*j+2] != window[2*j+1])
                                           && (window[2*j+1] == window[2*j]);
      assign slot_digits[12*i + 3*j + 2] = window[2*j+2] && !(window[2*j+1] && window[2*j]);
    end
  end

  // Keep the scales of the block's last word until the scale stage decodes them, because the
  // operand registers already hold the next word by then.
  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (word_take && word_block_last),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    block_scales <= word_scales;
  end

  // Track each slot through the product, pair and tree stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      tree_valid <= 1'b0;
      block_closed <= 1'b0;
    end
    else if (!stall) begin
      product_valid <= word_busy;
      pair_valid <= product_valid;
      tree_valid <= pair_valid;
      block_closed <= tree_valid && tree_close;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      product_first <= operand_first;
      product_close <= operand_block_last && slot == 2'd3;
      product_group_close <= operand_group_last;
      pair_first <= product_first;
      pair_close <= product_close;
      pair_group_close <= product_group_close;
      tree_first <= pair_first;
      tree_close <= pair_close;
      tree_group_close <= pair_group_close;
      group_closed <= tree_group_close;
    end
  end

  // Multiply, add and accumulate each column
  for (genvar c = 0; c < 4; c++) begin : g_column
    dot_column #(
      .PARTIAL_WIDTH (PARTIAL_WIDTH)
    ) u_column (
      .clk          (clk),
      .scan_en      (scan_en),
      .product_load (issue),
      .pair_load    (product_valid && !stall),
      .tree_load    (pair_valid && !stall),
      .accumulate   (tree_valid && !stall),
      .block_first  (tree_first),
      .hold_load    (block_closed && !stall),
      .weights      (weights[64*c +: 64]),
      .digits       (slot_digits),
      .partials     (partials[4*PARTIAL_WIDTH*c +: 4*PARTIAL_WIDTH])
    );
  end

  // Scale the closed blocks into the wide accumulators
  block_scale #(
    .PARTIAL_WIDTH (PARTIAL_WIDTH)
  ) u_block_scale (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stall         (stall),
    .block_close   (block_closed),
    .group_close   (group_closed),
    .scales        (block_scales),
    .pass_shift    (pass_shift),
    .partials      (partials),
    .release_valid (release_valid),
    .release_index (release_index),
    .release_sum   (release_sum)
  );

  // Send the released group
  result_lane u_result_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stall          (stall),
    .slice_id       (slice_id),
    .qkv_mode       (qkv_mode),
    .release_valid  (release_valid),
    .release_index  (release_index),
    .release_sum    (release_sum),
    .res_valid      (res_valid),
    .res_sum        (res_sum),
    .res_index      (res_index),
    .res_group_last (res_group_last)
  );

endmodule
