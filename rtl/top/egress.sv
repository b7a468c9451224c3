// Egress port

module egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // step
  input  logic [11:0]  hidden,
  input  logic [2:0]   node_count,
  input  logic [7:0]   step_number,
  input  logic         header_valid,
  input  logic [63:0]  scale_y,
  input  logic         y_valid,
  input  logic [7:0]   y_value,
  input  logic         step_abort,
  input  logic         reject,
  input  logic         hold_request,
  output logic         stall,
  output logic         step_done,
  output logic         status_room,

  // tensor-cluster port
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [255:0] egr_data,
  output logic         egr_first,
  output logic         egr_last
);

  localparam logic [3:0] KIND_DRAFT = 4'd8;
  localparam logic [3:0] KIND_STATUS = 4'd9;
  localparam logic [3:0] CODE_ABORT = 4'd1;
  localparam logic [3:0] CODE_REJECT = 4'd2;

  // Results that can still reach the buffer, one a cycle, after the count that raises stall:
  // the count's own cycle (1), the stall register and the stall lane (4), the slice's stall and
  // result registers (2), the return lane (3), a full lane FIFO (4), the reduction (2) and the
  // requantizer (4).
  localparam logic [6:0] IN_FLIGHT = 7'd20;

  // The buffer holds the beat being assembled and the port register, 64 results.
  localparam logic [6:0] CAPACITY = 7'd64;

  // Status packets wait in a queue of four in the order of their events.
  localparam int STATUS_DEPTH = 4;

  logic [5:0]   fill;
  logic         assembly_clk;
  logic         y_present;
  logic [7:0]   beat_count;
  logic         header_pending;
  logic         draft_open;
  logic         truncate_pending;
  logic         status_event;
  logic         status_pending;
  logic [2:0]   status_count;
  logic [1:0]   status_write;
  logic [1:0]   status_read;
  logic         status_abort [STATUS_DEPTH];
  logic [7:0]   status_step [STATUS_DEPTH];

  logic         head_valid;
  logic         head_done;

  logic         pop;
  logic         room;
  logic         push_truncate;
  logic         push_status;
  logic         push_header;
  logic         push_data;
  logic         push;
  logic         data_last;
  logic         draft_open_next;
  logic [255:0] push_beat;
  logic         push_first;
  logic         push_last;
  logic         push_done;
  logic [255:0] header_beat;
  logic [255:0] status_beat;
  logic [255:0] data_beat;
  logic         head_clk;
  logic [6:0]   used;

  // Assemble y beats
  // Byte 4i + n of beat k is element 8k + i of node n, which is the arrival order of the down
  // pass. Each result enters at byte 31 and the beat shifts down, so the first lands in byte 0.
  clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (y_valid),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    data_beat <= {y_present ? y_value : 8'd0, data_beat[255:8]};
  end

  assign y_present = {1'b0, fill[1:0]} < node_count;

  always_ff @(posedge clk) begin
    if (!rst_n || step_abort)
      fill <= '0;
    else if (push_data)
      fill <= {5'd0, y_valid};
    else if (y_valid)
      fill <= fill + 6'd1;
  end

  // Form the header and status beats
  always_comb begin
    header_beat = '0;
    header_beat[3:0] = KIND_DRAFT;
    header_beat[6:4] = node_count;
    header_beat[15:8] = step_number;
    for (int n = 0; n < 4; n++) begin
      if (n < node_count)
        header_beat[128 + 16 * n +: 16] = scale_y[16 * n +: 16];
    end
  end

  always_comb begin
    status_beat = '0;
    status_beat[3:0] = KIND_STATUS;
    if (status_abort[status_read]) begin
      status_beat[11:8] = CODE_ABORT;
      status_beat[23:16] = status_step[status_read];
    end
    else
      status_beat[11:8] = CODE_REJECT;
  end

  // Choose one beat to push
  // The header waits for the first y, so a draft packet is open only during the down pass. An
  // abort closes an open draft packet with one zero beat marked last, then reports.
  assign room = !head_valid;
  assign data_last = {1'b0, beat_count} == 9'(hidden >> 3) - 9'd1;
  assign push_truncate = room && truncate_pending;
  assign status_pending = status_count != 3'd0;
  assign push_status = room && !truncate_pending && !draft_open && status_pending;
  assign push_header = room && !truncate_pending && !draft_open && !status_pending &&
                       header_pending && fill != 6'd0;
  assign push_data = room && !truncate_pending && draft_open && fill == 6'd32;
  assign push = push_truncate || push_status || push_header || push_data;

  always_comb begin
    push_beat = data_beat;
    push_first = 1'b0;
    push_last = data_last;
    push_done = data_last;
    if (push_truncate) begin
      push_beat = '0;
      push_last = 1'b1;
      push_done = 1'b0;
    end
    else if (push_status) begin
      push_beat = status_beat;
      push_first = 1'b1;
      push_last = 1'b1;
      push_done = 1'b0;
    end
    else if (push_header) begin
      push_beat = header_beat;
      push_first = 1'b1;
      push_last = 1'b0;
      push_done = 1'b0;
    end
  end

  // Track the packets
  assign draft_open_next = push_header || (draft_open && !push_truncate && !(push_data && data_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      draft_open <= 1'b0;
      truncate_pending <= 1'b0;
      beat_count <= '0;
    end
    else begin
      draft_open <= draft_open_next;
      if (step_abort) begin
        header_pending <= 1'b0;
        truncate_pending <= draft_open_next;
      end
      else begin
        if (header_valid)
          header_pending <= 1'b1;
        else if (push_header)
          header_pending <= 1'b0;
        if (push_truncate)
          truncate_pending <= 1'b0;
      end
      if (push_header)
        beat_count <= '0;
      else if (push_data)
        beat_count <= beat_count + 8'd1;
    end
  end

  // Queue the status packets
  // An abort comes only from a running step and a rejection only while no step runs, so the two
  // never arrive in one cycle. Ingress takes no packet header while fewer than two places are
  // free, because a rejection still on its way from ingress does not show in the count yet.
  assign status_event = step_abort || reject;
  assign status_room = status_count <= 3'(STATUS_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_count <= '0;
      status_write <= '0;
      status_read <= '0;
    end
    else begin
      status_count <= status_count + 3'(status_event) - 3'(push_status);
      if (status_event)
        status_write <= status_write + 2'd1;
      if (push_status)
        status_read <= status_read + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (status_event) begin
      status_abort[status_write] <= step_abort;
      status_step[status_write] <= step_number;
    end
  end

  // Load the port register
  // Valid never waits for ready, and it falls in the first cycle of a reset, before the
  // register clears. A beat is pushed only into an empty port register.
  assign egr_valid = head_valid && rst_n;
  assign pop = egr_valid && egr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= push || (head_valid && !pop);
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      egr_data <= '0;
      egr_first <= 1'b0;
      egr_last <= 1'b0;
      head_done <= 1'b0;
    end
    else begin
      egr_data <= push_beat;
      egr_first <= push_first;
      egr_last <= push_last;
      head_done <= push_done;
    end
  end

  // End the step with the last draft beat
  assign step_done = pop && head_done;

  // Stall the engine before the buffer can overflow
  assign used = {head_valid, 5'd0} + {1'b0, fill};

  always_ff @(posedge clk) begin
    if (!rst_n)
      stall <= 1'b0;
    else
      stall <= CAPACITY - used < IN_FLIGHT || hold_request;
  end

endmodule
