// Step controller

module step_control (
  input  logic         clk,
  input  logic         rst_n,

  // ingress events and the step header
  input  logic         step_start,
  input  logic         config_accept,
  input  logic [2:0]   node_count,
  input  logic [7:0]   step_number,
  input  logic [2:0]   depth,
  input  logic [31:0]  node_info,
  input  logic [31:0]  parent_info,
  output logic         step_busy,

  // configuration registers
  input  logic [11:0]  hidden,
  input  logic [13:0]  mlp,
  input  logic [6:0]   ctx_head,
  input  logic [6:0]   ctx_count,
  input  logic [6:0]   window,
  input  logic [7:0]   shift_qkv,
  input  logic [7:0]   shift_o,
  input  logic [7:0]   shift_gu,
  input  logic [7:0]   shift_down,
  input  logic [15:0]  c_att,

  // tree mask
  output logic         mask_clear,
  output logic         mask_update,
  output logic [4:0]   mask_index,
  output logic         mask_has_parent,
  output logic [4:0]   mask_parent,
  input  logic [31:0]  mask_row,

  // feature broadcast
  output logic         stream_open,
  input  logic         ssx_valid,

  // back end
  output logic         hdr_valid,
  input  logic         qkv_done,
  input  logic         o_done,
  input  logic         gu_done,
  input  logic         step_done,
  input  logic         noc_abort,
  output logic         abort_status,

  // bus commands
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [2:0]   cmd_kind,
  output logic [127:0] cmd_data
);

  typedef enum logic [3:0] {
    IDLE,
    CONFIG_WORD0,
    CONFIG_WORD1,
    SEND_STEP,
    SEND_MASK,
    STREAM,
    WAIT_QKV,
    GO_ATTENTION,
    WAIT_O,
    GO_GATE_UP,
    WAIT_GATE_UP,
    GO_DOWN,
    WAIT_END,
    SEND_ABORT
  } state_t;

  localparam logic [2:0] KIND_CONFIG = 3'd0;
  localparam logic [2:0] KIND_STEP = 3'd1;
  localparam logic [2:0] KIND_MASK = 3'd3;
  localparam logic [2:0] KIND_GO = 3'd5;
  localparam logic [2:0] KIND_ABORT = 3'd6;

  state_t       state;
  logic [1:0]   node;
  logic         last_node;
  logic         sending;
  logic         load;
  logic         start_pending;
  logic         config_pending;
  logic         row_fresh;
  logic         in_step;
  logic         abort;
  logic         abort_waiting;
  logic         abort_done;

  // Offer a command in each sending state
  // Unicasts outrank commands at the bus, so a command can wait for several cycles.
  assign sending = state == CONFIG_WORD0 || state == CONFIG_WORD1 || state == SEND_STEP ||
                   state == SEND_MASK || state == GO_ATTENTION || state == GO_GATE_UP ||
                   state == GO_DOWN || state == SEND_ABORT;
  assign load = cmd_valid && cmd_ready;

  // Register the ingress events
  // Both come from the port within the cycle, so they act a cycle later. They count as busy
  // at once, which keeps ingress from taking another header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      config_pending <= 1'b0;
    end
    else begin
      start_pending <= step_start;
      config_pending <= config_accept;
    end
  end

  // Abandon a running step on a NoC reset
  // A step that ends in the same cycle is complete and is not aborted.
  assign in_step = state != IDLE && state != CONFIG_WORD0 && state != CONFIG_WORD1 &&
                   state != SEND_ABORT;
  assign abort = step_done ? abort_done : abort_waiting;
  assign abort_waiting = noc_abort && in_step;
  assign abort_done = noc_abort && in_step && state != WAIT_END;

  // Step the sequence
  assign last_node = node == 2'd3 || {1'b0, node} + 3'd1 >= node_count;

  function automatic state_t advance(input logic aborted, input logic done);
    if (aborted)
      return SEND_ABORT;
    case (state)
      IDLE:
        if (start_pending)
          return SEND_STEP;
        else if (config_pending)
          return CONFIG_WORD0;
      CONFIG_WORD0:
        if (load)
          return CONFIG_WORD1;
      CONFIG_WORD1:
        if (load)
          return IDLE;
      SEND_STEP:
        if (load)
          return node_count == 3'd0 ? STREAM : SEND_MASK;
      SEND_MASK:
        if (load && last_node)
          return STREAM;
      STREAM:
        if (ssx_valid)
          return WAIT_QKV;
      WAIT_QKV:
        if (qkv_done)
          return GO_ATTENTION;
      GO_ATTENTION:
        if (load)
          return WAIT_O;
      WAIT_O:
        if (o_done)
          return GO_GATE_UP;
      GO_GATE_UP:
        if (load)
          return WAIT_GATE_UP;
      WAIT_GATE_UP:
        if (gu_done)
          return GO_DOWN;
      GO_DOWN:
        if (load)
          return WAIT_END;
      WAIT_END:
        if (done)
          return IDLE;
      default:
        if (load)
          return IDLE;
    endcase
    return state;
  endfunction

  // Form the next state for both values of step_done and select by it last
  // step_done comes from egr_ready at the east edge late in the cycle. The kept wires stop
  // synthesis from folding it back into the first levels of the next-state logic.
  (* keep *) state_t state_done;
  (* keep *) state_t state_waiting;

  assign state_done = advance(abort_done, 1'b1);
  assign state_waiting = advance(abort_waiting, 1'b0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= IDLE;
    else
      state <= step_done ? state_done : state_waiting;
  end

  assign step_busy = state != IDLE || start_pending || config_pending;
  assign stream_open = state == STREAM;

  // Count the nodes of the MASK commands
  always_ff @(posedge clk) begin
    if (!rst_n || state == SEND_STEP)
      node <= '0;
    else if (state == SEND_MASK && load)
      node <= node + 2'd1;
  end

  // Clear the mask for a new tree
  // The clear repeats while the STEP command waits, which keeps the bus handshake off the
  // mask's 1024 reset inputs.
  assign mask_clear = state == SEND_STEP && depth == 3'd0;

  // Update the tree mask with each MASK command
  assign mask_update = state == SEND_MASK && load;
  assign mask_index = node_info[8*node +: 5];
  assign mask_has_parent = node_info[8*node + 5];
  assign mask_parent = parent_info[8*node +: 5];

  // Pulse the header to the scale unit and the abort to egress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      abort_status <= 1'b0;
    end
    else begin
      hdr_valid <= state == IDLE && start_pending;
      abort_status <= abort;
    end
  end

  // Form the command
  // Every field comes from a register that holds while the command waits. A MASK command
  // waits for the tree mask's registered row of its node.
  assign cmd_valid = sending && (state != SEND_MASK || row_fresh);

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_fresh <= 1'b0;
    else
      row_fresh <= state == SEND_MASK && !load;
  end

  always_comb begin
    cmd_kind = KIND_ABORT;
    cmd_data = '0;
    case (state)
      CONFIG_WORD0: begin
        cmd_kind = KIND_CONFIG;
        cmd_data[1:0] = 2'd0;
        cmd_data[27:16] = hidden;
        cmd_data[45:32] = mlp;
        cmd_data[54:48] = ctx_head;
        cmd_data[62:56] = ctx_count;
        cmd_data[79:72] = shift_qkv;
        cmd_data[87:80] = shift_o;
        cmd_data[95:88] = shift_gu;
        cmd_data[103:96] = shift_down;
      end
      CONFIG_WORD1: begin
        cmd_kind = KIND_CONFIG;
        cmd_data[1:0] = 2'd1;
        cmd_data[31:16] = c_att;
      end
      SEND_STEP: begin
        cmd_kind = KIND_STEP;
        cmd_data[6:4] = node_count;
        cmd_data[15:8] = step_number;
        cmd_data[36:32] = node_info[4:0];
        cmd_data[44:40] = node_info[12:8];
        cmd_data[52:48] = node_info[20:16];
        cmd_data[60:56] = node_info[28:24];
      end
      SEND_MASK: begin
        cmd_kind = KIND_MASK;
        cmd_data[31:0] = mask_row;
        cmd_data[33:32] = node;
        cmd_data[46:40] = window;
      end
      GO_ATTENTION: begin
        cmd_kind = KIND_GO;
        cmd_data[2:0] = 3'd2;
      end
      GO_GATE_UP: begin
        cmd_kind = KIND_GO;
        cmd_data[2:0] = 3'd4;
      end
      GO_DOWN: begin
        cmd_kind = KIND_GO;
        cmd_data[2:0] = 3'd5;
      end
      default: begin
        cmd_kind = KIND_ABORT;
      end
    endcase
  end

endmodule
