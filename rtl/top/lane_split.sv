// NoC lane split

module lane_split (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          head_odd,
  input  logic          even_valid,
  input  logic [511:0]  even_data,
  input  logic          even_first,
  input  logic          even_last,
  input  logic          odd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [62:0]   odd_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0]  odd_data,
  input  logic          odd_first,
  input  logic          odd_last,
  output logic          even_pop,
  output logic          odd_pop,
  input  logic          noc_abort,
  input  logic          flush_request,
  input  logic [7:0]    tile_free,
  input  logic [7:0]    kv_open,
  input  logic [14:0]   step_groups,
  output logic [7:0]    fill_valid,
  output logic [1:0]    fill_kind,
  output logic          fill_last,
  output logic [8:0]    fill_addr,
  output logic [1023:0] fill_data
);

  typedef enum logic [2:0] {
    HEADER,
    TILE,
    FILL,
    SKIP,
    PAD
  } parse_state_t;

  parse_state_t state;
  parse_state_t state_next;

  // Header fields, always in the odd entry
  logic [3:0]  header_kind;
  logic [7:0]  header_step;
  logic [15:0] header_index;
  logic [7:0]  header_rows;
  logic [6:0]  header_slot;
  logic [6:0]  header_positions;

  assign header_kind = odd_header[3:0];
  assign header_step = odd_header[15:8];
  assign header_index = odd_header[31:16];
  assign header_rows = odd_header[47:40];
  assign header_slot = odd_header[54:48];
  assign header_positions = odd_header[62:56];

  // Cut each pair of beats into one row per slice
  // The beats come from the NoC port's beat registers, which hold the entries that the slots held
  // a cycle before, so the rows line up with the fill registers below.
  for (genvar s = 0; s < 8; s++) begin : g_row
    assign fill_data[128 * s +: 64] = even_data[64 * s +: 64];
    assign fill_data[128 * s + 64 +: 64] = odd_data[64 * s +: 64];
  end

  // Carry the step's column group count across the spine
  logic [14:0] set_groups;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_groups <= '0;
    end else begin
      set_groups <= step_groups;
    end
  end

  // Port state
  logic       awake;
  logic [3:0] settle;
  logic       flush_pending;
  logic       open;
  logic       kv_ready;
  logic       credit_ok;
  logic       pad_next;
  logic       even_break;
  logic       pair_valid;

  assign open = rst_n && awake && !flush_pending && !flush_request && !noc_abort;
  assign kv_ready = &kv_open;
  assign pad_next = even_valid && even_first;
  assign even_break = even_valid && (even_first || even_last);
  assign pair_valid = even_valid && odd_valid && !odd_first;

  // Tile and fill counters
  logic [15:0] expected_index;
  logic [7:0]  tile0_step;
  logic [14:0] groups_through;
  logic        tile_final;
  logic        tile_accept;
  logic        tile_start;
  logic [7:0]  rows_left;
  logic        tile_new;
  logic [2:0]  kv_row;
  logic [6:0]  kv_slot;
  logic [6:0]  kv_positions;
  logic        kv_done;

  // Read the set's group count at every tile start, not only at tile 0. Tiles 0 and 1 can be
  // taken before their step's configuration (after rst_n, or while the step before runs), but
  // every step has at least 24 tiles, and tile 2 needs a buffer that only its own step frees.
  assign tile_final = set_groups <= groups_through;
  assign tile_accept = header_index == expected_index && (header_index == 16'd0 || header_step == tile0_step);
  assign kv_done = kv_row == 3'd7 && kv_positions == 7'd1;

  // Decide the pops and the row of this cycle. A row is an even and an odd entry with the odd
  // entry not a header. An even entry with the first mark is the pad before a header.
  logic header_take;
  logic header_alone;
  logic row_send;
  logic row_allowed;
  logic tile_rows;

  assign tile_rows = state == TILE || state == PAD;
  assign tile_start = (header_take || header_alone) && header_kind == 4'd1 && tile_accept;
  assign row_allowed = tile_rows ? credit_ok || !tile_new : kv_ready;

  always_comb begin
    even_pop = 1'b0;
    odd_pop = 1'b0;
    header_take = 1'b0;
    header_alone = 1'b0;
    row_send = 1'b0;
    state_next = state;

    // Fill a tile that ended early up to its header's row count, so that every slice closes it
    // where the header says and the free counts stay true
    if (open && state == PAD) begin
      if (row_allowed) begin
        row_send = 1'b1;
        if (rows_left == 8'd1) begin
          state_next = HEADER;
        end
      end
    end else if (open && head_odd) begin
      if (odd_valid && odd_first && state != HEADER) begin
        state_next = HEADER;
      end else if (odd_valid) begin
        odd_pop = 1'b1;
        header_take = state == HEADER && odd_first && !odd_last;
        header_alone = state == HEADER && odd_first && odd_last;
        if (odd_last) begin
          state_next = HEADER;
        end
      end
    end else if (open) begin
      case (state)
        HEADER: begin
          even_pop = even_valid;
        end

        TILE, FILL: begin
          if (pad_next) begin
            state_next = HEADER;
          end else if (even_break || (even_valid && odd_valid && odd_first)) begin
            even_pop = 1'b1;
            state_next = HEADER;
          end else if (pair_valid && row_allowed) begin
            row_send = 1'b1;
            even_pop = 1'b1;
            odd_pop = 1'b1;
            if (odd_last) begin
              state_next = HEADER;
            end else if (state == TILE && rows_left == 8'd1) begin
              state_next = SKIP;
            end else if (state == FILL && kv_done) begin
              state_next = SKIP;
            end
          end
        end

        // Skip the rest of the packet
        default: begin
          if (pad_next) begin
            state_next = HEADER;
          end else if (even_break) begin
            even_pop = 1'b1;
            state_next = HEADER;
          end else if (pair_valid) begin
            even_pop = 1'b1;
            odd_pop = 1'b1;
            if (odd_last) begin
              state_next = HEADER;
            end
          end else begin
            even_pop = even_valid;
          end
        end
      endcase
    end

    // Route the header by kind
    if (header_take) begin
      if (tile_start) begin
        state_next = TILE;
      end else if (header_kind == 4'd2) begin
        state_next = FILL;
      end else begin
        state_next = SKIP;
      end
    end else if (tile_start) begin
      state_next = PAD;
    end

    // Pad a tile that ends before its last row
    if (state == TILE && state_next == HEADER && !(row_send && rows_left == 8'd1)) begin
      state_next = PAD;
    end
  end

  // Drive the fill lanes from registers, the flush first
  // Each slice's lane takes its own copy of the valid, so that the lane's first clock gate has its
  // enable from a flop beside it and not from the pop decision across the spine.
  logic       fill_send;
  logic [1:0] fill_kind_next;

  assign fill_send = flush_pending || row_send;

  always_comb begin
    if (flush_pending) begin
      fill_kind_next = 2'd3;
    end else if (state == FILL) begin
      fill_kind_next = kv_row[2] ? 2'd2 : 2'd1;
    end else begin
      fill_kind_next = 2'd0;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slice
    flag_register #(
      .WIDTH (1)
    ) u_fill_valid (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (fill_send),
      .q     (fill_valid[s])
    );
  end

  // Register the row's kind, last mark and address
  always_ff @(posedge clk) begin
    fill_kind <= fill_kind_next;
    fill_last <= row_send && tile_rows && rows_left == 8'd1;
    fill_addr <= {kv_slot, kv_row[1:0]};
  end

  // Parse state and packet counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      rows_left <= '0;
      tile_new <= 1'b0;
      kv_row <= '0;
      kv_slot <= '0;
      kv_positions <= '0;
    end else if (noc_abort) begin
      state <= HEADER;
    end else if (flush_request && state == TILE) begin
      state <= SKIP;
    end else if (flush_request && state == PAD) begin
      state <= HEADER;
    end else begin
      state <= state_next;
      if (header_take || header_alone) begin
        rows_left <= header_rows;
        tile_new <= 1'b1;
      end
      if (header_take) begin
        kv_row <= '0;
        kv_slot <= header_slot;
        kv_positions <= header_positions;
      end
      if (row_send) begin
        rows_left <= rows_left - 8'd1;
        tile_new <= 1'b0;
        kv_row <= kv_row + 3'd1;
      end
      if (row_send && kv_row == 3'd7) begin
        kv_slot <= kv_slot == 7'd95 ? 7'd0 : kv_slot + 7'd1;
        kv_positions <= kv_positions - 7'd1;
      end
    end
  end

  // Expected tile index, back to 0 after the last tile of a step and after every flush. The
  // index after it is kept in a register, so that no carry chain follows the header compare.
  logic [15:0] expected_following;

  always_ff @(posedge clk) begin
    if (!rst_n || noc_abort || flush_request) begin
      expected_index <= '0;
      expected_following <= 16'd1;
    end else if (tile_start) begin
      if (tile_final) begin
        expected_index <= '0;
        expected_following <= 16'd1;
      end else begin
        expected_index <= expected_following;
        expected_following <= expected_following + 16'd1;
      end
    end
  end

  // Column groups up to the end of the expected tile, and the step number of tile 0
  always_ff @(posedge clk) begin
    if (!rst_n || noc_abort || flush_request) begin
      groups_through <= 15'd15;
    end else if (tile_start) begin
      groups_through <= tile_final ? 15'd15 : groups_through + 15'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile0_step <= '0;
    end else if (tile_start && expected_index == 16'd0) begin
      tile0_step <= header_step;
    end
  end

  // Keep the ports closed for 8 cycles after reset, and ignore tile_free for 15 cycles after a
  // reset or flush, because frees of emptied buffers can still be in the return stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake <= 1'b0;
      settle <= 4'd15;
      flush_pending <= 1'b0;
    end else begin
      if (settle == 4'd8) begin
        awake <= 1'b1;
      end
      if (flush_pending) begin
        settle <= 4'd15;
      end else if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end
      if (noc_abort || flush_request) begin
        flush_pending <= 1'b1;
      end else if (flush_pending) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // Free tile counts per slice. Both outcomes of a tile start are formed ahead, because the start
  // is decided late in the cycle.
  logic [7:0][1:0] free_count;
  logic [7:0][1:0] free_count_kept;
  logic [7:0]      count_nonzero;
  logic [7:0]      count_plural;
  logic            tile_take;

  assign tile_take = row_send && tile_rows && tile_new;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      free_count_kept[s] = free_count[s];
      if (tile_free[s] && settle == 4'd0 && free_count[s] != 2'd2) begin
        free_count_kept[s] = free_count[s] + 2'd1;
      end
      count_nonzero[s] = free_count_kept[s] != 2'd0;
      count_plural[s] = free_count_kept[s] == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_pending) begin
      for (int s = 0; s < 8; s++) begin
        free_count[s] <= 2'd2;
      end
      credit_ok <= 1'b1;
    end else if (tile_take) begin
      for (int s = 0; s < 8; s++) begin
        free_count[s] <= free_count_kept[s] - 2'd1;
      end
      credit_ok <= &count_plural;
    end else begin
      free_count <= free_count_kept;
      credit_ok <= &count_nonzero;
    end
  end

endmodule
