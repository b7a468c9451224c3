// Draft-head engine

module dhe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         noc_clk,
  input  logic         noc_rst_n,

  // NoC weight and KV-fill stream
  input  logic         noc_tvalid,
  output logic         noc_tready,
  input  logic [511:0] noc_tdata,
  input  logic         noc_tlast,

  // ingress
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic         ing_first,
  input  logic         ing_last,

  // egress
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [255:0] egr_data,
  output logic         egr_first,
  output logic         egr_last,

  // array state
  output logic         stat_issue,
  output logic [2:0]   stat_pass,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out
);

  logic          reset_n;
  logic          ingress_reset_n;
  logic          broadcast_reset_n;
  logic          mask_reset_n;
  logic          control_reset_n;
  logic          bus_reset_n;
  logic          noc_port_reset_n;
  logic          split_reset_n;
  logic          stat_reset_n;

  // configuration
  logic [11:0]   hidden;
  logic [13:0]   mlp;
  logic [14:0]   step_groups;
  logic [12:0]   last_group_o;
  logic [12:0]   last_group_gu;
  logic [8:0]    last_owner_o;
  logic [8:0]    last_owner_gu;
  logic [6:0]    ctx_head;
  logic [6:0]    ctx_count;
  logic [6:0]    window;
  logic [7:0]    shift_qkv;
  logic [7:0]    shift_o;
  logic [7:0]    shift_gu;
  logic [7:0]    shift_down;
  logic [15:0]   c_q;
  logic [15:0]   c_k;
  logic [15:0]   c_v;
  logic [15:0]   c_att;
  logic [15:0]   k_a;
  logic [15:0]   c_o;
  logic [15:0]   r_a;
  logic [15:0]   c_gu;
  logic [15:0]   r_m;
  logic [15:0]   c_d;
  logic [15:0]   k_y;
  logic [15:0]   r_y;

  // step
  logic          step_start;
  logic          step_busy;
  logic          config_accept;
  logic          config_reject;
  logic          status_room;
  logic [2:0]    node_count;
  logic [7:0]    step_number;
  logic [2:0]    depth;
  logic [31:0]   node_info;
  logic [31:0]   parent_info;
  logic [63:0]   scale_h;
  logic [63:0]   scale_e;
  logic          hdr_valid;
  logic          weights_valid;
  logic [63:0]   weight_h;
  logic [63:0]   weight_e;
  logic          ssx_valid;
  logic [127:0]  ssx;
  logic          stream_open;
  logic          qkv_done;
  logic          o_done;
  logic          gu_done;
  logic          step_done;
  logic          abort_status;
  logic          noc_abort;

  // feature stream and commands
  logic          beat_valid;
  logic [255:0]  beat_data;
  logic          beat_open;
  logic          x0_valid;
  logic          x0_ready;
  logic [127:0]  x0_data;
  logic          cmd_valid;
  logic          cmd_ready;
  logic [2:0]    cmd_kind;
  logic [127:0]  cmd_data;
  logic          uni_valid;
  logic          uni_ready;
  logic [2:0]    uni_dest;
  logic [7:0]    uni_data;
  logic          mask_clear;
  logic          mask_update;
  logic [4:0]    mask_index;
  logic          mask_has_parent;
  logic [4:0]    mask_parent;
  logic [31:0]   mask_row;

  // NoC read side
  logic          head_odd;
  logic          even_valid;
  logic [511:0]  even_data;
  logic          even_first;
  logic          even_last;
  logic          odd_valid;
  logic [62:0]   odd_header;
  logic [511:0]  odd_data;
  logic          odd_first;
  logic          odd_last;
  logic          even_pop;
  logic          odd_pop;

  // lanes at the top's logic
  logic [7:0]    fill_valid;
  logic [1:0]    fill_kind;
  logic          fill_last;
  logic [8:0]    fill_addr;
  logic [1023:0] fill_data;
  logic          bus_valid;
  logic [2:0]    bus_kind;
  logic [3:0]    bus_dest;
  logic [127:0]  bus_data;
  logic          stall;
  logic [7:0]    lane_valid;
  logic [383:0]  lane_sum;
  logic [63:0]   lane_residual;
  logic [7:0]    tile_free;
  logic [7:0]    kv_open;

  // Synchronize the core reset
  synchronizer #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_n)
  );

  // Copy the reset for each unit
  // Each copy is an instance of its own, so that synthesis keeps the copies apart and each sits
  // beside the unit that it resets. The back end makes its own copies at the same depth.
  reset_register u_ingress_reset (
    .clk (clk),
    .d   (reset_n),
    .q   (ingress_reset_n)
  );

  reset_register u_broadcast_reset (
    .clk (clk),
    .d   (reset_n),
    .q   (broadcast_reset_n)
  );

  reset_register u_mask_reset (
    .clk (clk),
    .d   (reset_n),
    .q   (mask_reset_n)
  );

  reset_register u_control_reset (
    .clk (clk),
    .d   (reset_n),
    .q   (control_reset_n)
  );

  reset_register u_bus_reset (
    .clk (clk),
    .d   (reset_n),
    .q   (bus_reset_n)
  );

  reset_register u_noc_port_reset (
    .clk (clk),
    .d   (reset_n),
    .q   (noc_port_reset_n)
  );

  reset_register u_split_reset (
    .clk (clk),
    .d   (reset_n),
    .q   (split_reset_n)
  );

  reset_register u_stat_reset (
    .clk (clk),
    .d   (reset_n),
    .q   (stat_reset_n)
  );

  // Front end
  ingress u_ingress (
    .clk           (clk),
    .rst_n         (ingress_reset_n),
    .scan_en       (scan_en),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .ing_first     (ing_first),
    .ing_last      (ing_last),
    .step_busy     (step_busy),
    .step_abort    (abort_status),
    .step_start    (step_start),
    .config_accept (config_accept),
    .config_reject (config_reject),
    .status_room   (status_room),
    .node_count    (node_count),
    .step_number   (step_number),
    .depth         (depth),
    .node_info     (node_info),
    .parent_info   (parent_info),
    .scale_h       (scale_h),
    .scale_e       (scale_e),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_open     (beat_open),
    .hidden        (hidden),
    .mlp           (mlp),
    .step_groups   (step_groups),
    .last_group_o  (last_group_o),
    .last_group_gu (last_group_gu),
    .last_owner_o  (last_owner_o),
    .last_owner_gu (last_owner_gu),
    .ctx_head      (ctx_head),
    .ctx_count     (ctx_count),
    .window        (window),
    .shift_qkv     (shift_qkv),
    .shift_o       (shift_o),
    .shift_gu      (shift_gu),
    .shift_down    (shift_down),
    .c_q           (c_q),
    .c_k           (c_k),
    .c_v           (c_v),
    .c_att         (c_att),
    .k_a           (k_a),
    .c_o           (c_o),
    .r_a           (r_a),
    .c_gu          (c_gu),
    .r_m           (r_m),
    .c_d           (c_d),
    .k_y           (k_y),
    .r_y           (r_y)
  );

  feature_broadcast u_feature_broadcast (
    .clk           (clk),
    .rst_n         (broadcast_reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_open     (beat_open),
    .step_start    (step_start),
    .step_abort    (abort_status),
    .stream_open   (stream_open),
    .rows          (hidden[11:3]),
    .node_count    (node_count),
    .weights_valid (weights_valid),
    .weight_h      (weight_h),
    .weight_e      (weight_e),
    .x0_valid      (x0_valid),
    .x0_ready      (x0_ready),
    .x0_data       (x0_data),
    .ssx_valid     (ssx_valid),
    .ssx           (ssx)
  );

  tree_mask u_tree_mask (
    .clk        (clk),
    .rst_n      (mask_reset_n),
    .scan_en    (scan_en),
    .clear      (mask_clear),
    .update     (mask_update),
    .index      (mask_index),
    .has_parent (mask_has_parent),
    .parent     (mask_parent),
    .row        (mask_row)
  );

  step_control u_step_control (
    .clk             (clk),
    .rst_n           (control_reset_n),
    .step_start      (step_start),
    .config_accept   (config_accept),
    .node_count      (node_count),
    .step_number     (step_number),
    .depth           (depth),
    .node_info       (node_info),
    .parent_info     (parent_info),
    .step_busy       (step_busy),
    .hidden          (hidden),
    .mlp             (mlp),
    .ctx_head        (ctx_head),
    .ctx_count       (ctx_count),
    .window          (window),
    .shift_qkv       (shift_qkv),
    .shift_o         (shift_o),
    .shift_gu        (shift_gu),
    .shift_down      (shift_down),
    .c_att           (c_att),
    .mask_clear      (mask_clear),
    .mask_update     (mask_update),
    .mask_index      (mask_index),
    .mask_has_parent (mask_has_parent),
    .mask_parent     (mask_parent),
    .mask_row        (mask_row),
    .stream_open     (stream_open),
    .ssx_valid       (ssx_valid),
    .hdr_valid       (hdr_valid),
    .qkv_done        (qkv_done),
    .o_done          (o_done),
    .gu_done         (gu_done),
    .step_done       (step_done),
    .noc_abort       (noc_abort),
    .abort_status    (abort_status),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_kind        (cmd_kind),
    .cmd_data        (cmd_data)
  );

  bus_mux u_bus_mux (
    .clk       (clk),
    .rst_n     (bus_reset_n),
    .scan_en   (scan_en),
    .uni_valid (uni_valid),
    .uni_ready (uni_ready),
    .uni_dest  (uni_dest),
    .uni_data  (uni_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_kind  (cmd_kind),
    .cmd_data  (cmd_data),
    .x0_valid  (x0_valid),
    .x0_ready  (x0_ready),
    .x0_data   (x0_data),
    .bus_valid (bus_valid),
    .bus_kind  (bus_kind),
    .bus_dest  (bus_dest),
    .bus_data  (bus_data)
  );

  // NoC port
  noc_port u_noc_port (
    .clk         (clk),
    .rst_n       (noc_port_reset_n),
    .noc_clk     (noc_clk),
    .noc_rst_n   (noc_rst_n),
    .scan_en     (scan_en),
    .noc_tvalid  (noc_tvalid),
    .noc_tready  (noc_tready),
    .noc_tdata   (noc_tdata),
    .noc_tlast   (noc_tlast),
    .head_odd    (head_odd),
    .even_valid  (even_valid),
    .even_data   (even_data),
    .even_first  (even_first),
    .even_last   (even_last),
    .odd_valid   (odd_valid),
    .odd_header  (odd_header),
    .odd_data    (odd_data),
    .odd_first   (odd_first),
    .odd_last    (odd_last),
    .even_pop    (even_pop),
    .odd_pop     (odd_pop),
    .noc_abort   (noc_abort)
  );

  // A flush comes only from a NoC reset, which lane_split sees on noc_abort.
  lane_split u_lane_split (
    .clk           (clk),
    .rst_n         (split_reset_n),
    .head_odd      (head_odd),
    .even_valid    (even_valid),
    .even_data     (even_data),
    .even_first    (even_first),
    .even_last     (even_last),
    .odd_valid     (odd_valid),
    .odd_header    (odd_header),
    .odd_data      (odd_data),
    .odd_first     (odd_first),
    .odd_last      (odd_last),
    .even_pop      (even_pop),
    .odd_pop       (odd_pop),
    .noc_abort     (noc_abort),
    .flush_request (1'b0),
    .tile_free     (tile_free),
    .kv_open       (kv_open),
    .step_groups   (step_groups),
    .fill_valid    (fill_valid),
    .fill_kind     (fill_kind),
    .fill_last     (fill_last),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data)
  );

  // Back end
  back_end u_back_end (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .hidden        (hidden),
    .mlp           (mlp),
    .last_group_o  (last_group_o),
    .last_group_gu (last_group_gu),
    .last_owner_o  (last_owner_o),
    .last_owner_gu (last_owner_gu),
    .c_q           (c_q),
    .c_k           (c_k),
    .c_v           (c_v),
    .k_a           (k_a),
    .c_o           (c_o),
    .r_a           (r_a),
    .c_gu          (c_gu),
    .r_m           (r_m),
    .c_d           (c_d),
    .k_y           (k_y),
    .r_y           (r_y),
    .hdr_valid     (hdr_valid),
    .node_count    (node_count),
    .step_number   (step_number),
    .scale_h       (scale_h),
    .scale_e       (scale_e),
    .weights_valid (weights_valid),
    .weight_h      (weight_h),
    .weight_e      (weight_e),
    .ssx_valid     (ssx_valid),
    .ssx           (ssx),
    .abort_status  (abort_status),
    .config_reject (config_reject),
    .status_room   (status_room),
    .qkv_done      (qkv_done),
    .o_done        (o_done),
    .gu_done       (gu_done),
    .step_done     (step_done),
    .stall         (stall),
    .lane_valid    (lane_valid),
    .lane_sum      (lane_sum),
    .lane_residual (lane_residual),
    .uni_valid     (uni_valid),
    .uni_ready     (uni_ready),
    .uni_dest      (uni_dest),
    .uni_data      (uni_data),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .egr_first     (egr_first),
    .egr_last      (egr_last)
  );

  // Lanes to and from the slices
  // Every lane kind has three registers between the top's logic and each slice: one near the
  // top's logic, one halfway, and one at the edge within 20 um of the slice. A lane with one
  // content for all slices shares its first two registers within a column, the two slices that
  // face each other across the spine. Each register is an instance of its own, so that synthesis
  // keeps the copies apart.
  localparam int FILL_WIDTH = 140;
  localparam int BUS_WIDTH = 135;
  localparam int RESULT_WIDTH = 56;

  logic [BUS_WIDTH-1:0] bus_beat;
  logic                 near_reset_n [4];
  logic                 middle_reset_n [4];
  logic                 edge_reset_n [8];
  logic                 near_bus_valid [4];
  logic [BUS_WIDTH-1:0] near_bus_beat [4];
  logic                 middle_bus_valid [4];
  logic [BUS_WIDTH-1:0] middle_bus_beat [4];
  logic                 near_stall [4];
  logic                 middle_stall [4];

  logic                 port_fill_valid [8];
  logic [1:0]           port_fill_kind [8];
  logic                 port_fill_last [8];
  logic [8:0]           port_fill_addr [8];
  logic [127:0]         port_fill_data [8];
  logic                 port_bus_valid [8];
  logic [2:0]           port_bus_kind [8];
  logic [3:0]           port_bus_dest [8];
  logic [127:0]         port_bus_data [8];
  logic                 port_stall [8];

  logic                 slice_tile_free [8];
  logic                 slice_kv_open [8];
  logic                 slice_res_valid [8];
  logic [47:0]          slice_res_sum [8];
  logic [7:0]           slice_res_residual [8];
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 slice_stat_issue [8];
  logic [2:0]           slice_stat_pass [8];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]           slice_scan_in [8];
  logic [3:0]           slice_scan_out [8];

  assign bus_beat = {bus_kind, bus_dest, bus_data};

  // Column stages of the shared lanes
  for (genvar c = 0; c < 4; c++) begin : g_column
    reset_register u_near_reset (
      .clk (clk),
      .d   (reset_n),
      .q   (near_reset_n[c])
    );

    reset_register u_middle_reset (
      .clk (clk),
      .d   (near_reset_n[c]),
      .q   (middle_reset_n[c])
    );

    lane_register #(
      .WIDTH (BUS_WIDTH),
      .GATED (1'b1)
    ) u_near_bus (
      .clk       (clk),
      .rst_n     (near_reset_n[c]),
      .scan_en   (scan_en),
      .in_valid  (bus_valid),
      .in_data   (bus_beat),
      .out_valid (near_bus_valid[c]),
      .out_data  (near_bus_beat[c])
    );

    lane_register #(
      .WIDTH (BUS_WIDTH),
      .GATED (1'b1)
    ) u_middle_bus (
      .clk       (clk),
      .rst_n     (middle_reset_n[c]),
      .scan_en   (scan_en),
      .in_valid  (near_bus_valid[c]),
      .in_data   (near_bus_beat[c]),
      .out_valid (middle_bus_valid[c]),
      .out_data  (middle_bus_beat[c])
    );

    flag_register #(
      .WIDTH (1)
    ) u_near_stall (
      .clk   (clk),
      .rst_n (near_reset_n[c]),
      .d     (stall),
      .q     (near_stall[c])
    );

    flag_register #(
      .WIDTH (1)
    ) u_middle_stall (
      .clk   (clk),
      .rst_n (middle_reset_n[c]),
      .d     (near_stall[c]),
      .q     (middle_stall[c])
    );
  end

  // Stages of each slice
  for (genvar s = 0; s < 8; s++) begin : g_lane
    localparam int C = s % 4;

    logic [FILL_WIDTH-1:0]   fill_row;
    logic                    near_fill_valid;
    logic [FILL_WIDTH-1:0]   near_fill_row;
    logic                    middle_fill_valid;
    logic [FILL_WIDTH-1:0]   middle_fill_row;
    logic [FILL_WIDTH-1:0]   edge_fill_row;
    logic [BUS_WIDTH-1:0]    edge_bus_beat;
    logic                    edge_res_valid;
    logic [RESULT_WIDTH-1:0] edge_result;
    logic                    middle_res_valid;
    logic [RESULT_WIDTH-1:0] middle_result;
    logic [RESULT_WIDTH-1:0] near_result;
    logic [1:0]              edge_credit;
    logic [1:0]              middle_credit;
    logic [1:0]              near_credit;

    // Reset
    reset_register u_edge_reset (
      .clk (clk),
      .d   (middle_reset_n[C]),
      .q   (edge_reset_n[s])
    );

    // Fill lane
    assign fill_row = {fill_kind, fill_last, fill_addr, fill_data[128 * s +: 128]};

    lane_register #(
      .WIDTH (FILL_WIDTH),
      .GATED (1'b1)
    ) u_near_fill (
      .clk       (clk),
      .rst_n     (near_reset_n[C]),
      .scan_en   (scan_en),
      .in_valid  (fill_valid[s]),
      .in_data   (fill_row),
      .out_valid (near_fill_valid),
      .out_data  (near_fill_row)
    );

    lane_register #(
      .WIDTH (FILL_WIDTH),
      .GATED (1'b1)
    ) u_middle_fill (
      .clk       (clk),
      .rst_n     (middle_reset_n[C]),
      .scan_en   (scan_en),
      .in_valid  (near_fill_valid),
      .in_data   (near_fill_row),
      .out_valid (middle_fill_valid),
      .out_data  (middle_fill_row)
    );

    lane_register #(
      .WIDTH (FILL_WIDTH),
      .GATED (1'b1)
    ) u_edge_fill (
      .clk       (clk),
      .rst_n     (edge_reset_n[s]),
      .scan_en   (scan_en),
      .in_valid  (middle_fill_valid),
      .in_data   (middle_fill_row),
      .out_valid (port_fill_valid[s]),
      .out_data  (edge_fill_row)
    );

    assign {port_fill_kind[s], port_fill_last[s], port_fill_addr[s], port_fill_data[s]} = edge_fill_row;

    // Broadcast bus and stall
    lane_register #(
      .WIDTH (BUS_WIDTH),
      .GATED (1'b1)
    ) u_edge_bus (
      .clk       (clk),
      .rst_n     (edge_reset_n[s]),
      .scan_en   (scan_en),
      .in_valid  (middle_bus_valid[C]),
      .in_data   (middle_bus_beat[C]),
      .out_valid (port_bus_valid[s]),
      .out_data  (edge_bus_beat)
    );

    assign {port_bus_kind[s], port_bus_dest[s], port_bus_data[s]} = edge_bus_beat;

    flag_register #(
      .WIDTH (1)
    ) u_edge_stall (
      .clk   (clk),
      .rst_n (edge_reset_n[s]),
      .d     (middle_stall[C]),
      .q     (port_stall[s])
    );

    // Result lane
    lane_register #(
      .WIDTH (RESULT_WIDTH)
    ) u_edge_result (
      .clk       (clk),
      .rst_n     (edge_reset_n[s]),
      .scan_en   (scan_en),
      .in_valid  (slice_res_valid[s]),
      .in_data   ({slice_res_residual[s], slice_res_sum[s]}),
      .out_valid (edge_res_valid),
      .out_data  (edge_result)
    );

    lane_register #(
      .WIDTH (RESULT_WIDTH)
    ) u_middle_result (
      .clk       (clk),
      .rst_n     (middle_reset_n[C]),
      .scan_en   (scan_en),
      .in_valid  (edge_res_valid),
      .in_data   (edge_result),
      .out_valid (middle_res_valid),
      .out_data  (middle_result)
    );

    lane_register #(
      .WIDTH (RESULT_WIDTH)
    ) u_near_result (
      .clk       (clk),
      .rst_n     (near_reset_n[C]),
      .scan_en   (scan_en),
      .in_valid  (middle_res_valid),
      .in_data   (middle_result),
      .out_valid (lane_valid[s]),
      .out_data  (near_result)
    );

    assign lane_sum[48 * s +: 48] = near_result[47:0];
    assign lane_residual[8 * s +: 8] = near_result[55:48];

    // Tile frees and the KV gate
    flag_register #(
      .WIDTH (2)
    ) u_edge_credit (
      .clk   (clk),
      .rst_n (edge_reset_n[s]),
      .d     ({slice_tile_free[s], slice_kv_open[s]}),
      .q     (edge_credit)
    );

    flag_register #(
      .WIDTH (2)
    ) u_middle_credit (
      .clk   (clk),
      .rst_n (middle_reset_n[C]),
      .d     (edge_credit),
      .q     (middle_credit)
    );

    flag_register #(
      .WIDTH (2)
    ) u_near_credit (
      .clk   (clk),
      .rst_n (near_reset_n[C]),
      .d     (middle_credit),
      .q     (near_credit)
    );

    assign {tile_free[s], kv_open[s]} = near_credit;
  end

  // Report slice 0's array state
  // The stat lane has the three stages of a result lane and then a port register of its own,
  // with its own reset copy, so that it can sit by the east edge beside the ports.
  logic [3:0] edge_stat;
  logic [3:0] middle_stat;
  logic [3:0] near_stat;

  flag_register #(
    .WIDTH (4)
  ) u_edge_stat (
    .clk   (clk),
    .rst_n (edge_reset_n[0]),
    .d     ({slice_stat_issue[0], slice_stat_pass[0]}),
    .q     (edge_stat)
  );

  flag_register #(
    .WIDTH (4)
  ) u_middle_stat (
    .clk   (clk),
    .rst_n (middle_reset_n[0]),
    .d     (edge_stat),
    .q     (middle_stat)
  );

  flag_register #(
    .WIDTH (4)
  ) u_near_stat (
    .clk   (clk),
    .rst_n (near_reset_n[0]),
    .d     (middle_stat),
    .q     (near_stat)
  );

  flag_register #(
    .WIDTH (4)
  ) u_port_stat (
    .clk   (clk),
    .rst_n (stat_reset_n),
    .d     (near_stat),
    .q     ({stat_issue, stat_pass})
  );

  // Chain scan through the slices
  // Chains 0 to 3 pass through slices 0 to 7 in turn. Chain 4 holds the NoC port's registers,
  // which the flow stitches, so its output is tied low here.
  assign slice_scan_in[0] = scan_in[3:0];

  for (genvar s = 1; s < 8; s++) begin : g_scan
    assign slice_scan_in[s] = slice_scan_out[s - 1];
  end

  assign scan_out = {1'b0, slice_scan_out[7]};

  // Slices
  dhe_slice u_slice0 (
    .clk          (clk),
    .rst_n        (edge_reset_n[0]),
    .slice_id     (3'd0),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[0]),
    .scan_out     (slice_scan_out[0]),
    .fill_valid   (port_fill_valid[0]),
    .fill_kind    (port_fill_kind[0]),
    .fill_last    (port_fill_last[0]),
    .fill_addr    (port_fill_addr[0]),
    .fill_data    (port_fill_data[0]),
    .tile_free    (slice_tile_free[0]),
    .kv_open      (slice_kv_open[0]),
    .bus_valid    (port_bus_valid[0]),
    .bus_kind     (port_bus_kind[0]),
    .bus_dest     (port_bus_dest[0]),
    .bus_data     (port_bus_data[0]),
    .stall        (port_stall[0]),
    .res_valid    (slice_res_valid[0]),
    .res_sum      (slice_res_sum[0]),
    .res_residual (slice_res_residual[0]),
    .stat_issue   (slice_stat_issue[0]),
    .stat_pass    (slice_stat_pass[0])
  );

  dhe_slice u_slice1 (
    .clk          (clk),
    .rst_n        (edge_reset_n[1]),
    .slice_id     (3'd1),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[1]),
    .scan_out     (slice_scan_out[1]),
    .fill_valid   (port_fill_valid[1]),
    .fill_kind    (port_fill_kind[1]),
    .fill_last    (port_fill_last[1]),
    .fill_addr    (port_fill_addr[1]),
    .fill_data    (port_fill_data[1]),
    .tile_free    (slice_tile_free[1]),
    .kv_open      (slice_kv_open[1]),
    .bus_valid    (port_bus_valid[1]),
    .bus_kind     (port_bus_kind[1]),
    .bus_dest     (port_bus_dest[1]),
    .bus_data     (port_bus_data[1]),
    .stall        (port_stall[1]),
    .res_valid    (slice_res_valid[1]),
    .res_sum      (slice_res_sum[1]),
    .res_residual (slice_res_residual[1]),
    .stat_issue   (slice_stat_issue[1]),
    .stat_pass    (slice_stat_pass[1])
  );

  dhe_slice u_slice2 (
    .clk          (clk),
    .rst_n        (edge_reset_n[2]),
    .slice_id     (3'd2),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[2]),
    .scan_out     (slice_scan_out[2]),
    .fill_valid   (port_fill_valid[2]),
    .fill_kind    (port_fill_kind[2]),
    .fill_last    (port_fill_last[2]),
    .fill_addr    (port_fill_addr[2]),
    .fill_data    (port_fill_data[2]),
    .tile_free    (slice_tile_free[2]),
    .kv_open      (slice_kv_open[2]),
    .bus_valid    (port_bus_valid[2]),
    .bus_kind     (port_bus_kind[2]),
    .bus_dest     (port_bus_dest[2]),
    .bus_data     (port_bus_data[2]),
    .stall        (port_stall[2]),
    .res_valid    (slice_res_valid[2]),
    .res_sum      (slice_res_sum[2]),
    .res_residual (slice_res_residual[2]),
    .stat_issue   (slice_stat_issue[2]),
    .stat_pass    (slice_stat_pass[2])
  );

  dhe_slice u_slice3 (
    .clk          (clk),
    .rst_n        (edge_reset_n[3]),
    .slice_id     (3'd3),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[3]),
    .scan_out     (slice_scan_out[3]),
    .fill_valid   (port_fill_valid[3]),
    .fill_kind    (port_fill_kind[3]),
    .fill_last    (port_fill_last[3]),
    .fill_addr    (port_fill_addr[3]),
    .fill_data    (port_fill_data[3]),
    .tile_free    (slice_tile_free[3]),
    .kv_open      (slice_kv_open[3]),
    .bus_valid    (port_bus_valid[3]),
    .bus_kind     (port_bus_kind[3]),
    .bus_dest     (port_bus_dest[3]),
    .bus_data     (port_bus_data[3]),
    .stall        (port_stall[3]),
    .res_valid    (slice_res_valid[3]),
    .res_sum      (slice_res_sum[3]),
    .res_residual (slice_res_residual[3]),
    .stat_issue   (slice_stat_issue[3]),
    .stat_pass    (slice_stat_pass[3])
  );

  dhe_slice u_slice4 (
    .clk          (clk),
    .rst_n        (edge_reset_n[4]),
    .slice_id     (3'd4),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[4]),
    .scan_out     (slice_scan_out[4]),
    .fill_valid   (port_fill_valid[4]),
    .fill_kind    (port_fill_kind[4]),
    .fill_last    (port_fill_last[4]),
    .fill_addr    (port_fill_addr[4]),
    .fill_data    (port_fill_data[4]),
    .tile_free    (slice_tile_free[4]),
    .kv_open      (slice_kv_open[4]),
    .bus_valid    (port_bus_valid[4]),
    .bus_kind     (port_bus_kind[4]),
    .bus_dest     (port_bus_dest[4]),
    .bus_data     (port_bus_data[4]),
    .stall        (port_stall[4]),
    .res_valid    (slice_res_valid[4]),
    .res_sum      (slice_res_sum[4]),
    .res_residual (slice_res_residual[4]),
    .stat_issue   (slice_stat_issue[4]),
    .stat_pass    (slice_stat_pass[4])
  );

  dhe_slice u_slice5 (
    .clk          (clk),
    .rst_n        (edge_reset_n[5]),
    .slice_id     (3'd5),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[5]),
    .scan_out     (slice_scan_out[5]),
    .fill_valid   (port_fill_valid[5]),
    .fill_kind    (port_fill_kind[5]),
    .fill_last    (port_fill_last[5]),
    .fill_addr    (port_fill_addr[5]),
    .fill_data    (port_fill_data[5]),
    .tile_free    (slice_tile_free[5]),
    .kv_open      (slice_kv_open[5]),
    .bus_valid    (port_bus_valid[5]),
    .bus_kind     (port_bus_kind[5]),
    .bus_dest     (port_bus_dest[5]),
    .bus_data     (port_bus_data[5]),
    .stall        (port_stall[5]),
    .res_valid    (slice_res_valid[5]),
    .res_sum      (slice_res_sum[5]),
    .res_residual (slice_res_residual[5]),
    .stat_issue   (slice_stat_issue[5]),
    .stat_pass    (slice_stat_pass[5])
  );

  dhe_slice u_slice6 (
    .clk          (clk),
    .rst_n        (edge_reset_n[6]),
    .slice_id     (3'd6),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[6]),
    .scan_out     (slice_scan_out[6]),
    .fill_valid   (port_fill_valid[6]),
    .fill_kind    (port_fill_kind[6]),
    .fill_last    (port_fill_last[6]),
    .fill_addr    (port_fill_addr[6]),
    .fill_data    (port_fill_data[6]),
    .tile_free    (slice_tile_free[6]),
    .kv_open      (slice_kv_open[6]),
    .bus_valid    (port_bus_valid[6]),
    .bus_kind     (port_bus_kind[6]),
    .bus_dest     (port_bus_dest[6]),
    .bus_data     (port_bus_data[6]),
    .stall        (port_stall[6]),
    .res_valid    (slice_res_valid[6]),
    .res_sum      (slice_res_sum[6]),
    .res_residual (slice_res_residual[6]),
    .stat_issue   (slice_stat_issue[6]),
    .stat_pass    (slice_stat_pass[6])
  );

  dhe_slice u_slice7 (
    .clk          (clk),
    .rst_n        (edge_reset_n[7]),
    .slice_id     (3'd7),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[7]),
    .scan_out     (slice_scan_out[7]),
    .fill_valid   (port_fill_valid[7]),
    .fill_kind    (port_fill_kind[7]),
    .fill_last    (port_fill_last[7]),
    .fill_addr    (port_fill_addr[7]),
    .fill_data    (port_fill_data[7]),
    .tile_free    (slice_tile_free[7]),
    .kv_open      (slice_kv_open[7]),
    .bus_valid    (port_bus_valid[7]),
    .bus_kind     (port_bus_kind[7]),
    .bus_dest     (port_bus_dest[7]),
    .bus_data     (port_bus_data[7]),
    .stall        (port_stall[7]),
    .res_valid    (slice_res_valid[7]),
    .res_sum      (slice_res_sum[7]),
    .res_residual (slice_res_residual[7]),
    .stat_issue   (slice_stat_issue[7]),
    .stat_pass    (slice_stat_pass[7])
  );

endmodule
