// NoC crossing FIFO

module noc_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         noc_clk,
  input  logic         noc_rst_n,
  input  logic         scan_en,
  input  logic         noc_tvalid,
  output logic         noc_tready,
  input  logic [511:0] noc_tdata,
  input  logic         noc_tlast,
  output logic         head_odd,
  output logic         even_valid,
  output logic [511:0] even_data,
  output logic         even_first,
  output logic         even_last,
  output logic         odd_valid,
  output logic [62:0]  odd_header,
  output logic [511:0] odd_data,
  output logic         odd_first,
  output logic         odd_last,
  input  logic         even_pop,
  input  logic         odd_pop,
  output logic         noc_abort
);

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] code);
    return {code[2], code[2] ^ code[1], code[2] ^ code[1] ^ code[0]};
  endfunction

  // Entries alternate between an even and an odd bank of four, each with its own Gray pointers,
  // so that a double pop moves each pointer by one. Every header goes to the odd bank, after a
  // pad entry in the even bank where needed, so that each tile row is an even and an odd entry.
  logic [513:0] even_entry [4];
  logic [513:0] odd_entry [4];

  logic       noc_reset_n_local;
  logic       core_reset_n_seen;
  logic       drain;
  logic       drain_seen;
  logic [2:0] even_read_gray;
  logic [2:0] odd_read_gray;
  logic [2:0] even_read_gray_seen;
  logic [2:0] odd_read_gray_seen;
  logic [2:0] even_written;
  logic [2:0] odd_written;
  logic [2:0] even_write_gray;
  logic [2:0] odd_write_gray;
  logic [2:0] even_write_gray_seen;
  logic [2:0] odd_write_gray_seen;

  // Synchronize resets and pointers into noc_clk
  synchronizer #(.WIDTH(1)) u_noc_reset_sync (
    .clk (noc_clk),
    .d   (noc_rst_n),
    .q   (noc_reset_n_local)
  );

  synchronizer #(.WIDTH(1)) u_core_reset_sync (
    .clk (noc_clk),
    .d   (rst_n),
    .q   (core_reset_n_seen)
  );

  synchronizer #(.WIDTH(1)) u_drain_sync (
    .clk (noc_clk),
    .d   (drain),
    .q   (drain_seen)
  );

  synchronizer #(.WIDTH(6)) u_read_pointer_sync (
    .clk (noc_clk),
    .d   ({odd_read_gray, even_read_gray}),
    .q   ({odd_read_gray_seen, even_read_gray_seen})
  );

  // Write side
  logic         packet_start;
  logic         push;
  logic         push_odd;
  logic         push_even;
  logic         even_full;
  logic         odd_full;
  logic         write_full;
  logic [7:0]   entry_write;
  logic [7:0]   entry_load;
  logic [513:0] write_word;
  logic [7:0]   entry_clock;

  assign even_full = 3'(even_written - from_gray(even_read_gray_seen)) >= 3'd4;
  assign odd_full = 3'(odd_written - from_gray(odd_read_gray_seen)) >= 3'd4;

  // Check the banks that take the next beat, both for a header that needs a pad
  always_comb begin
    if (even_written != odd_written) begin
      write_full = odd_full;
    end else if (packet_start) begin
      write_full = even_full || odd_full;
    end else begin
      write_full = even_full;
    end
  end

  // Register the NoC pins in a two-entry slice
  // Reset the slice one cycle behind the FIFO's write side. Its ready register then falls at the
  // edge on which the slice enters reset, so no beat is taken while the slice is in reset.
  logic         slice_reset_n;
  logic         slice_open;
  logic         slice_valid;
  logic [512:0] slice_data;
  logic         slice_last;
  logic [511:0] slice_beat;
  logic         take;

  reset_register u_slice_reset (
    .clk (noc_clk),
    .d   (noc_reset_n_local),
    .q   (slice_reset_n)
  );

  assign slice_open = noc_reset_n_local && !drain_seen;

  noc_register_slice #(.WIDTH(513)) u_pin_slice (
    .clk       (noc_clk),
    .reset_n   (slice_reset_n),
    .open      (slice_open),
    .scan_en   (scan_en),
    .in_valid  (noc_tvalid),
    .in_ready  (noc_tready),
    .in_data   ({noc_tlast, noc_tdata}),
    .out_valid (slice_valid),
    .out_data  (slice_data),
    .out_take  (take)
  );

  assign {slice_last, slice_beat} = slice_data;

  // Take beats from the slice only out of reset, after the clk side has finished draining, and
  // with room. The take comes straight from the synchronized pointers, because a registered take
  // would add a cycle to the pointer loop and the eight entries would then limit the rate.
  assign take = noc_reset_n_local && !drain_seen && !write_full;
  assign push = slice_valid && take;
  assign push_even = push && even_written == odd_written;
  assign push_odd = push && (even_written != odd_written || packet_start);

  // Hold the write pointers through a NoC reset alone, and clear them only while the core reset
  // is seen as well. A pointer that stepped back would read as new entries on the clk side. The
  // clear and the hold are decoded apart, since the merged form mapped to a clear that reads its
  // own flop twice and stays unknown in a four-state netlist simulation.
  always_ff @(posedge noc_clk) begin
    if (!noc_reset_n_local && !core_reset_n_seen) begin
      even_written <= '0;
      odd_written <= '0;
    end else if (noc_reset_n_local) begin
      if (push_even) begin
        even_written <= even_written + 3'd1;
      end
      if (push_odd) begin
        odd_written <= odd_written + 3'd1;
      end
    end
  end

  // Step the Gray pointers for the clk side a cycle after the push, at the edge that writes the
  // entry, so that the clk side never sees an entry before its data. They copy the counts above,
  // which hold through a NoC reset alone, so they clear only with them as well.
  always_ff @(posedge noc_clk) begin
    if (!noc_reset_n_local && !core_reset_n_seen) begin
      even_write_gray <= '0;
      odd_write_gray <= '0;
    end else begin
      even_write_gray <= to_gray(even_written);
      odd_write_gray <= to_gray(odd_written);
    end
  end

  // Start each packet on its first beat
  always_ff @(posedge noc_clk) begin
    if (!noc_reset_n_local) begin
      packet_start <= 1'b1;
    end else if (push) begin
      packet_start <= slice_last;
    end
  end

  // Decode each entry's write at the push
  for (genvar e = 0; e < 4; e++) begin : g_write
    assign entry_write[2 * e] = push_even && even_written[1:0] == 2'(e);
    assign entry_write[2 * e + 1] = push_odd && odd_written[1:0] == 2'(e);
  end

  // Register the writes and the word in the write stage
  // The word register loads in every cycle and has no clock gate, because its gate's enable would
  // be the push itself, the path that this stage takes off the entry gates.
  always_ff @(posedge noc_clk) begin
    entry_load <= entry_write;
    write_word <= {packet_start, slice_last, slice_beat};
  end

  // Store the beat with its last and first marks a cycle after the push. A pad is an even entry
  // with the first mark. Each entry's clock gate takes its enable straight from the write stage.
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic [513:0] even_word;
    logic [513:0] odd_word;

    clock_gate u_even_gate (
      .clk         (noc_clk),
      .enable      (entry_load[2 * e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[2 * e])
    );

    clock_gate u_odd_gate (
      .clk         (noc_clk),
      .enable      (entry_load[2 * e + 1]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[2 * e + 1])
    );

    always_ff @(posedge entry_clock[2 * e]) begin
      even_word <= write_word;
    end

    always_ff @(posedge entry_clock[2 * e + 1]) begin
      odd_word <= write_word;
    end

    assign even_entry[e] = even_word;
    assign odd_entry[e] = odd_word;
  end

  // Synchronize the write side state into clk
  logic noc_reset_n_seen;

  synchronizer #(.WIDTH(6)) u_write_pointer_sync (
    .clk (clk),
    .d   ({odd_write_gray, even_write_gray}),
    .q   ({odd_write_gray_seen, even_write_gray_seen})
  );

  synchronizer #(.WIDTH(1)) u_noc_reset_seen_sync (
    .clk (clk),
    .d   (noc_reset_n_local),
    .q   (noc_reset_n_seen)
  );

  // Drain while the NoC reset is seen and for four cycles after it. These flops have no reset,
  // because the drain must go on through a core reset, and they fill within four cycles.
  logic [3:0] drain_hold;
  logic [2:0] even_written_seen;
  logic [2:0] odd_written_seen;

  assign even_written_seen = from_gray(even_write_gray_seen);
  assign odd_written_seen = from_gray(odd_write_gray_seen);

  always_ff @(posedge clk) begin
    drain_hold <= {drain_hold[2:0], !noc_reset_n_seen};
    drain <= !noc_reset_n_seen || drain_hold != 4'd0;
  end

  // Raise the abort once per NoC reset that the clk side sees out of its own reset
  logic abort_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_abort <= 1'b0;
      abort_sent <= !noc_reset_n_seen;
    end else begin
      noc_abort <= !noc_reset_n_seen && !abort_sent;
      abort_sent <= !noc_reset_n_seen;
    end
  end

  // Read side window, one slot per bank
  // A slot holds its entry's marks, and in the odd bank the header fields, for the parser. The
  // entry's data follows into a beat register one cycle later, under a registered load, so that
  // the clock gates of the beat registers along the spine take their enables from flops.
  logic [2:0]   even_consumed;
  logic [2:0]   odd_consumed;
  logic [2:0]   even_loaded;
  logic [2:0]   odd_loaded;
  logic [2:0]   even_loaded_next;
  logic [2:0]   odd_loaded_next;
  logic         even_held;
  logic         odd_held;
  logic         even_load;
  logic         odd_load;
  logic [3:0]   even_select;
  logic [3:0]   odd_select;
  logic [1:0]   even_slot_next;
  logic [64:0]  odd_slot_next;
  logic [1:0]   even_slot;
  logic [64:0]  odd_slot;
  logic         even_beat_load;
  logic         odd_beat_load;
  logic [3:0]   even_beat_select;
  logic [3:0]   odd_beat_select;
  logic [511:0] even_beat_next;
  logic [511:0] odd_beat_next;
  logic         even_beat_clock;
  logic         odd_beat_clock;
  logic [511:0] even_beat;
  logic [511:0] odd_beat;

  assign even_held = even_loaded != even_consumed;
  assign odd_held = odd_loaded != odd_consumed;
  assign head_odd = even_consumed != odd_consumed;
  assign even_valid = even_held && !drain;
  assign odd_valid = odd_held && !drain;

  // Load a slot once its bank's synchronized write pointer shows the entry
  assign even_load = rst_n && !drain && (!even_held || even_pop) && even_written_seen != even_loaded;
  assign odd_load = rst_n && !drain && (!odd_held || odd_pop) && odd_written_seen != odd_loaded;
  assign even_loaded_next = even_loaded + 3'(even_load);
  assign odd_loaded_next = odd_loaded + 3'(odd_load);

  // Free an entry as its slot loads. Its beat register reads it one cycle later, while the write
  // side writes it again no sooner than three noc_clk cycles after the synchronizer's first stage
  // takes the freed pointer (the second stage, the push and the write stage). Skip to the write
  // pointer while draining. A core reset alone holds the pointers and the slots.
  always_ff @(posedge clk) begin
    if (drain) begin
      even_consumed <= even_written_seen;
      odd_consumed <= odd_written_seen;
      even_loaded <= even_written_seen;
      odd_loaded <= odd_written_seen;
      even_read_gray <= to_gray(even_written_seen);
      odd_read_gray <= to_gray(odd_written_seen);
      even_select <= 4'b0001 << even_written_seen[1:0];
      odd_select <= 4'b0001 << odd_written_seen[1:0];
    end else if (rst_n) begin
      even_consumed <= even_consumed + 3'(even_pop);
      odd_consumed <= odd_consumed + 3'(odd_pop);
      even_loaded <= even_loaded_next;
      odd_loaded <= odd_loaded_next;
      even_read_gray <= to_gray(even_loaded_next);
      odd_read_gray <= to_gray(odd_loaded_next);
      even_select <= 4'b0001 << even_loaded_next[1:0];
      odd_select <= 4'b0001 << odd_loaded_next[1:0];
    end
  end

  // Select the entry of each bank for its slot and its beat register, with one-hot selects for a
  // flat AND-OR mux
  always_comb begin
    even_slot_next = '0;
    odd_slot_next = '0;
    even_beat_next = '0;
    odd_beat_next = '0;
    for (int e = 0; e < 4; e++) begin
      even_slot_next = even_slot_next | (even_entry[e][513:512] & {2{even_select[e]}});
      odd_slot_next = odd_slot_next | ({odd_entry[e][513:512], odd_entry[e][62:0]} & {65{odd_select[e]}});
      even_beat_next = even_beat_next | (even_entry[e][511:0] & {512{even_beat_select[e]}});
      odd_beat_next = odd_beat_next | (odd_entry[e][511:0] & {512{odd_beat_select[e]}});
    end
  end

  // Load the slots beside the parser
  always_ff @(posedge clk) begin
    if (even_load) begin
      even_slot <= even_slot_next;
    end
    if (odd_load) begin
      odd_slot <= odd_slot_next;
    end
  end

  // Register each load and its select for the beat registers
  always_ff @(posedge clk) begin
    even_beat_load <= even_load;
    odd_beat_load <= odd_load;
    even_beat_select <= even_select;
    odd_beat_select <= odd_select;
  end

  // Load the beat registers a cycle behind the slots
  clock_gate u_even_beat_gate (
    .clk         (clk),
    .enable      (even_beat_load),
    .test_enable (scan_en),
    .gated_clk   (even_beat_clock)
  );

  clock_gate u_odd_beat_gate (
    .clk         (clk),
    .enable      (odd_beat_load),
    .test_enable (scan_en),
    .gated_clk   (odd_beat_clock)
  );

  always_ff @(posedge even_beat_clock) begin
    even_beat <= even_beat_next;
  end

  always_ff @(posedge odd_beat_clock) begin
    odd_beat <= odd_beat_next;
  end

  assign {even_first, even_last} = even_slot;
  assign {odd_first, odd_last, odd_header} = odd_slot;
  assign even_data = even_beat;
  assign odd_data = odd_beat;

endmodule
