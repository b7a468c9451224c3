// Engine top testbench

module dhe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WEIGHT_DEPTH = 32768;
  localparam int FILL_DEPTH = 16384;
  localparam int INGRESS_DEPTH = 8192;
  localparam int EGRESS_DEPTH = 4096;
  localparam int SCRIPT_DEPTH = 1024;
  localparam int MAX_TILES = 64;
  localparam int MAX_PACKETS = 256;
  localparam int QUEUE = 256;

  localparam logic [7:0] OP_INGRESS = 8'h01;
  localparam logic [7:0] OP_TILES = 8'h02;
  localparam logic [7:0] OP_FILL = 8'h04;
  localparam logic [7:0] OP_HOLD = 8'h05;
  localparam logic [7:0] OP_EXPECT = 8'h06;
  localparam logic [7:0] OP_WAIT_EGRESS = 8'h07;
  localparam logic [7:0] OP_WAIT_INGRESS = 8'h08;
  localparam logic [7:0] OP_WAIT_NOC = 8'h09;
  localparam logic [7:0] OP_WAIT_PASS = 8'h0A;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h0B;
  localparam logic [7:0] OP_WAIT_RANDOM = 8'h0C;
  localparam logic [7:0] OP_RESET = 8'h0D;
  localparam logic [7:0] OP_RESET_AT_NOC = 8'h0E;
  localparam logic [7:0] OP_RESET_AT_INGRESS = 8'h0F;
  localparam logic [7:0] OP_RESET_AT_EGRESS = 8'h10;
  localparam logic [7:0] OP_EGRESS_STALL = 8'h11;
  localparam logic [7:0] OP_NOC_PAUSE = 8'h12;
  localparam logic [7:0] OP_INGRESS_PAUSE = 8'h13;
  localparam logic [7:0] OP_MEASURE = 8'h14;
  localparam logic [7:0] OP_EXPECT_CUT = 8'h15;
  localparam logic [7:0] OP_NOC_KEEP = 8'h16;
  localparam logic [7:0] OP_STEP_LIMIT = 8'h17;
  localparam logic [7:0] OP_WAIT_STALL = 8'h18;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam int RESET_CORE = 1;
  localparam int RESET_NOC = 2;
  localparam int RESET_BOTH = 3;
  localparam int MIN_RESET = 16;
  localparam longint IDLE_LIMIT = 30000;
  localparam realtime SKEW = 0.1;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         noc_clk;
  logic         noc_rst_n;
  logic         noc_tvalid;
  logic         noc_tready;
  logic [511:0] noc_tdata;
  logic         noc_tlast;
  logic         ing_valid;
  logic         ing_ready;
  logic [255:0] ing_data;
  logic         ing_first;
  logic         ing_last;
  logic         egr_valid;
  logic         egr_ready;
  logic [255:0] egr_data;
  logic         egr_first;
  logic         egr_last;
  logic         stat_issue;
  logic [2:0]   stat_pass;
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  dhe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .noc_clk    (noc_clk),
    .noc_rst_n  (noc_rst_n),
    .noc_tvalid (noc_tvalid),
    .noc_tready (noc_tready),
    .noc_tdata  (noc_tdata),
    .noc_tlast  (noc_tlast),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_data   (ing_data),
    .ing_first  (ing_first),
    .ing_last   (ing_last),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .egr_data   (egr_data),
    .egr_first  (egr_first),
    .egr_last   (egr_last),
    .stat_issue (stat_issue),
    .stat_pass  (stat_pass),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Vectors
  logic [512:0] weights0 [WEIGHT_DEPTH];
  logic [512:0] weights1 [WEIGHT_DEPTH];
  logic [512:0] fills [FILL_DEPTH];
  logic [257:0] ingress [INGRESS_DEPTH];
  logic [257:0] egress [EGRESS_DEPTH];
  logic [255:0] egress_mask [EGRESS_DEPTH];
  logic [31:0]  script [SCRIPT_DEPTH];
  logic [31:0]  sizes [8];

  int tile_start [2][MAX_TILES + 1];
  int tile_count [2];
  int fill_start [MAX_PACKETS];
  int ingress_start [MAX_PACKETS];

  string test_name;
  string folder;
  real   period_ns = 0.889;
  int    seed = 0;
  int unsigned random_state = 0;
  longint cycle = 0;
  bit    started = 0;
  bit    judged = 0;
  bit    finished = 0;

  // Queues between the script and the drivers
  logic [7:0] noc_kind [QUEUE];
  int noc_layer [QUEUE];
  int noc_step [QUEUE];
  int noc_first [QUEUE];
  int noc_last [QUEUE];
  int noc_head = 0;
  int noc_tail = 0;
  int noc_item = 0;
  int noc_item_beats = 0;
  bit noc_busy = 0;
  bit noc_skip = 0;
  bit noc_keep = 0;
  event noc_beat_done;

  int ingress_queue [QUEUE];
  int ingress_head = 0;
  int ingress_tail = 0;
  int ingress_item = 0;
  int ingress_item_beats = 0;
  bit ingress_busy = 0;
  event ingress_beat_done;

  int allowed_packets = 0;
  int received_packets = 0;
  int egress_pointer = 0;
  int egress_beat = 0;
  int cut_packet = -1;
  int step_limit [int];
  longint step_header = 0;
  event egress_beat_done;

  int egress_stall_percent = 0;
  int egress_stall_burst = 0;
  int egress_stall_left = 0;
  int noc_pause_percent = 0;
  int noc_pause_gap = 0;
  int ingress_pause_percent = 0;
  int ingress_pause_gap = 0;

  int core_guard = 0;
  int core_low = 0;
  int noc_guard = 0;
  int noc_low = 0;
  longint idle = 0;

  // Figures
  bit     measure = 0;
  longint issue_total = 0;
  longint window_total = 0;
  longint issue_count = 0;
  longint issue_first = 0;
  longint issue_last = 0;
  int     window_pass = 0;
  longint step_start [$];
  longint step_cycles_max = 0;
  longint hidden = 0;
  longint mlp = 0;

  // Fail and pass
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 0)
      return 0;
    return int'(random_next() % limit);
  endfunction

  // Generate clocks
  initial begin
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high = period_ns / 2.0;
    low = period_ns - high;
    clk = 1'b0;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    realtime phase;
    noc_clk = 1'b0;
    #1ps;
    phase = (random_state % 700) * 0.001;
    #(phase);
    forever begin
      #0.357 noc_clk = 1'b1;
      #0.357 noc_clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Load vectors
  task automatic load();
    int index;
    int count;
    folder = {"tests/cases/", test_name};
    $readmemh({folder, "/sizes.hex"}, sizes);
    $readmemh($sformatf("tests/cases/layers/layer%0d.hex", sizes[0]), weights0);
    if (sizes[3] != 0)
      $readmemh($sformatf("tests/cases/layers/layer%0d.hex", sizes[2]), weights1);
    $readmemh({folder, "/fills.hex"}, fills);
    $readmemh({folder, "/ingress.hex"}, ingress);
    $readmemh({folder, "/egress.hex"}, egress);
    $readmemh({folder, "/egress_mask.hex"}, egress_mask);
    $readmemh({folder, "/script.hex"}, script);
    if (sizes[1] == 0 || sizes[1] > WEIGHT_DEPTH || sizes[3] > WEIGHT_DEPTH || sizes[4] > FILL_DEPTH
        || sizes[5] > INGRESS_DEPTH || sizes[6] > EGRESS_DEPTH || sizes[7] > SCRIPT_DEPTH)
      fail($sformatf("vectors of %s are missing or too large", test_name));

    // Index tiles and packets
    for (int layer = 0; layer < 2; layer++) begin
      count = 0;
      tile_start[layer][0] = 0;
      for (index = 0; index < int'(sizes[2 * layer + 1]); index++) begin
        if ((layer == 0 ? weights0[index][512] : weights1[index][512]) == 1'b1) begin
          count++;
          if (count <= MAX_TILES)
            tile_start[layer][count] = index + 1;
        end
      end
      tile_count[layer] = count;
    end
    count = 0;
    fill_start[0] = 0;
    for (index = 0; index < int'(sizes[4]); index++)
      if (fills[index][512] == 1'b1 && count < MAX_PACKETS - 1) begin
        count++;
        fill_start[count] = index + 1;
      end
    count = 0;
    for (index = 0; index < int'(sizes[5]); index++)
      if (ingress[index][257] == 1'b1 && count < MAX_PACKETS) begin
        ingress_start[count] = index;
        count++;
      end
    $display("dhe_tb: %s: %0d and %0d tiles, %0d ingress packets, %0d script words", test_name,
             tile_count[0], tile_count[1], count, sizes[7]);
  endtask

  // Drive resets
  task automatic apply_reset(input int kind, input int length, input int stagger);
    string name;
    name = kind == RESET_CORE ? "rst_n" : kind == RESET_NOC ? "noc_rst_n" : "rst_n and noc_rst_n";
    if (stagger != 0)
      name = $sformatf("%s, noc_rst_n %0d cycles later,", name, stagger);
    $display("dhe_tb: cycle %0d: %s reset for %0d cycles", cycle, name, length);

    // Move reset edges a quarter period off the clock edges
    #(period_ns / 4.0);
    if (kind == RESET_NOC) begin
      noc_rst_n = 1'b0;
      #(length * period_ns);
      noc_rst_n = 1'b1;
    end
    else begin
      // Leave the rest of the NoC item after its packet, unless the script lets the master go on
      // through a reset of rst_n alone, which a NoC master cannot see
      rst_n = 1'b0;
      noc_skip = kind == RESET_BOTH || !noc_keep;
      if (kind == RESET_BOTH) begin
        if (stagger != 0)
          #(stagger * period_ns);
        noc_rst_n = 1'b0;
      end
      #(length * period_ns);
      rst_n = 1'b1;
      noc_rst_n = 1'b1;
    end

    // Give up a draft packet that the reset cut
    if (kind != RESET_NOC && egress_beat != 0) begin
      $display("dhe_tb: egress packet %0d cut by the reset after %0d beats", received_packets, egress_beat);
      while (egress[egress_pointer][256] != 1'b1)
        egress_pointer++;
      egress_pointer++;
      egress_beat = 0;
      received_packets++;
    end
  endtask

  // Check closed ports in reset
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_low <= core_low + 1;
      core_guard <= 8;
    end
    else begin
      core_low <= 0;
      if (core_guard > 0)
        core_guard <= core_guard - 1;
    end
    if (started && core_low >= 6 && ing_ready !== 1'b0)
      fail($sformatf("ing_ready not low while rst_n is asserted (cycle %0d)", cycle));
    if (started && core_low >= 6 && egr_valid !== 1'b0)
      fail($sformatf("egr_valid not low while rst_n is asserted (cycle %0d)", cycle));
    if (started && rst_n === 1'b1 && core_low == 0 && core_guard > 0 && ing_ready === 1'b1)
      fail($sformatf("ing_ready high within 8 cycles after rst_n (cycle %0d)", cycle));
    if (started && rst_n === 1'b1 && core_guard == 0 && (ing_ready !== 1'b0 && ing_ready !== 1'b1
                                                         || egr_valid !== 1'b0 && egr_valid !== 1'b1))
      fail($sformatf("ing_ready or egr_valid unknown after reset (cycle %0d)", cycle));
  end

  always @(posedge noc_clk) begin
    if (noc_rst_n === 1'b0) begin
      noc_low <= noc_low + 1;
      noc_guard <= 4;
    end
    else begin
      noc_low <= 0;
      if (noc_guard > 0)
        noc_guard <= noc_guard - 1;
    end
    if (started && noc_low >= 6 && noc_tready !== 1'b0)
      fail($sformatf("noc_tready not low while noc_rst_n is asserted (cycle %0d)", cycle));
    if (started && noc_rst_n === 1'b1 && noc_low == 0 && noc_guard > 0 && noc_tready === 1'b1)
      fail($sformatf("noc_tready high right after noc_rst_n (cycle %0d)", cycle));
    if (started && noc_rst_n === 1'b1 && noc_guard == 0 && noc_tready !== 1'b0 && noc_tready !== 1'b1)
      fail($sformatf("noc_tready unknown after reset (cycle %0d)", cycle));
  end

  // NoC master
  // Inputs change SKEW after a clock edge, because Verilator runs a nonblocking assignment of an initial
  // block as a blocking one and the engine would otherwise see the new value at the same edge.
  task automatic send_noc(input logic [511:0] data, input logic last, output bit taken);
    taken = 1'b0;
    if (noc_pause_percent != 0 && random_below(100) < noc_pause_percent) begin
      #(SKEW);
      noc_tvalid = 1'b0;
      repeat (1 + random_below(noc_pause_gap)) begin
        @(posedge noc_clk);
        if (noc_rst_n !== 1'b1)
          return;
      end
    end
    #(SKEW);
    noc_tvalid = 1'b1;
    noc_tdata = data;
    noc_tlast = last;
    forever begin
      @(posedge noc_clk);
      if (noc_rst_n !== 1'b1) begin
        #(SKEW);
        noc_tvalid = 1'b0;
        return;
      end
      if (noc_tready === 1'b1)
        break;
    end
    taken = 1'b1;
    noc_item_beats++;
    idle = 0;
    ->noc_beat_done;
  endtask

  initial begin
    logic [512:0] beat;
    int first;
    int stop;
    int slot;
    bit taken;
    noc_tvalid = 1'b0;
    noc_tlast = 1'b0;
    noc_tdata = '0;
    forever begin
      @(posedge noc_clk);
      if (noc_rst_n !== 1'b1 || noc_head == noc_tail)
        continue;
      slot = noc_head % QUEUE;
      noc_busy = 1'b1;
      noc_item = noc_head;
      noc_item_beats = 0;
      noc_skip = 1'b0;
      if (noc_kind[slot] == OP_HOLD) begin
        $display("dhe_tb: cycle %0d: noc holds until pass %0d", cycle, noc_step[slot]);
        while (stat_pass !== noc_step[slot][2:0])
          @(posedge noc_clk);
        $display("dhe_tb: cycle %0d: noc goes on", cycle);
      end
      else begin
        if (noc_kind[slot] == OP_TILES) begin
          first = tile_start[noc_layer[slot]][noc_first[slot]];
          stop = noc_last[slot] >= tile_count[noc_layer[slot]] ? tile_start[noc_layer[slot]][tile_count[noc_layer[slot]]]
                                                                : tile_start[noc_layer[slot]][noc_last[slot] + 1];
          $display("dhe_tb: cycle %0d: noc sends tiles %0d to %0d of layer %0d as step %0d", cycle, noc_first[slot],
                   noc_last[slot] >= tile_count[noc_layer[slot]] ? tile_count[noc_layer[slot]] - 1 : noc_last[slot],
                   noc_layer[slot], noc_step[slot]);
        end
        else begin
          first = fill_start[noc_step[slot]];
          stop = fill_start[noc_step[slot] + 1];
          $display("dhe_tb: cycle %0d: noc sends packet %0d of the fill file", cycle, noc_step[slot]);
        end
        for (int index = first; index < stop; index++) begin
          if (noc_kind[slot] == OP_TILES) begin
            beat = noc_layer[slot] == 0 ? weights0[index] : weights1[index];
            if (index == first || (noc_layer[slot] == 0 ? weights0[index - 1][512] : weights1[index - 1][512]))
              beat[15:8] = noc_step[slot][7:0];
          end
          else
            beat = fills[index];
          send_noc(beat[511:0], beat[512], taken);
          if (!taken) begin
            $display("dhe_tb: cycle %0d: noc master reset, item %0d left after %0d beats", cycle, noc_item,
                     noc_item_beats);
            break;
          end
          if (beat[512] && noc_skip) begin
            $display("dhe_tb: cycle %0d: noc master skips the rest of item %0d", cycle, noc_item);
            break;
          end
        end
        #(SKEW);
        noc_tvalid = 1'b0;
      end
      noc_skip = 1'b0;
      noc_head++;
      noc_busy = 1'b0;
    end
  end

  // Ingress sender
  task automatic send_ingress(input logic [257:0] beat);
    if (ingress_pause_percent != 0 && random_below(100) < ingress_pause_percent) begin
      #(SKEW);
      ing_valid = 1'b0;
      repeat (1 + random_below(ingress_pause_gap))
        @(posedge clk);
    end
    #(SKEW);
    ing_valid = 1'b1;
    ing_first = beat[257];
    ing_last = beat[256];
    ing_data = beat[255:0];
    do
      @(posedge clk);
    while (ing_ready !== 1'b1);
    idle = 0;
    if (beat[257] && beat[3:0] == 4'd2)
      step_header = cycle;
    if (beat[257] && beat[3:0] == 4'd2 && measure)
      step_start.push_back(cycle);
    if (beat[257] && beat[3:0] == 4'd1) begin
      hidden = longint'(beat[27:16]);
      mlp = longint'(beat[45:32]);
    end
    ingress_item_beats++;
    ->ingress_beat_done;
  endtask

  initial begin
    int index;
    ing_valid = 1'b0;
    ing_first = 1'b0;
    ing_last = 1'b0;
    ing_data = '0;
    forever begin
      @(posedge clk);
      if (ingress_head == ingress_tail)
        continue;
      ingress_busy = 1'b1;
      ingress_item = ingress_head;
      ingress_item_beats = 0;
      index = ingress_start[ingress_queue[ingress_head % QUEUE]];
      $display("dhe_tb: cycle %0d: ingress packet %0d, kind %0d", cycle, ingress_queue[ingress_head % QUEUE],
               ingress[index][3:0]);
      forever begin
        send_ingress(ingress[index]);
        if (ingress[index][256])
          break;
        index++;
      end
      #(SKEW);
      ing_valid = 1'b0;
      ingress_head++;
      ingress_busy = 1'b0;
    end
  end

  // Check egress
  always @(posedge clk) begin
    logic [257:0] expected;
    logic [255:0] mask;
    if (started && egr_valid === 1'b1 && egr_ready === 1'b1) begin
      idle = 0;
      expected = egress[egress_pointer];
      mask = egress_mask[egress_pointer];
      if (received_packets >= allowed_packets)
        fail($sformatf("unexpected egress beat %h (first %b, last %b) at cycle %0d", egr_data, egr_first, egr_last,
                       cycle));
      else if (received_packets == cut_packet && egress_beat > 0 && egr_first === 1'b0 && egr_last === 1'b1
               && egr_data === '0 && expected[256] !== 1'b1) begin
        $display("dhe_tb: cycle %0d: egress packet %0d closed by a zero beat after %0d beats", cycle,
                 received_packets, egress_beat);
        while (egress[egress_pointer][256] != 1'b1)
          egress_pointer++;
        egress_pointer++;
        egress_beat = 0;
        received_packets++;
      end
      else if (received_packets == cut_packet && expected[256] === 1'b1)
        fail($sformatf("egress packet %0d was not cut by the reset (cycle %0d)", received_packets, cycle));
      else if (egr_first !== expected[257] || egr_last !== expected[256]
               || ((egr_data ^ expected[255:0]) & mask) != '0)
        fail($sformatf("egress packet %0d beat %0d at cycle %0d: got first %b last %b data %h, expected first %b last %b data %h under mask %h",
                       received_packets, egress_beat, cycle, egr_first, egr_last, egr_data, expected[257],
                       expected[256], expected[255:0], mask));
      else begin
        egress_pointer++;
        egress_beat++;
        ->egress_beat_done;
        if (egr_last) begin
          // Time the step from the last step header, since ingress holds the next one until the step ends
          if (step_limit.exists(received_packets)) begin
            longint duration;
            duration = cycle - step_header + 1;
            $display("dhe_tb: cycle %0d: step %0d took %0d cycles, at most %0d allowed", cycle,
                     egress[egress_pointer - egress_beat][15:8], duration, step_limit[received_packets]);
            if (duration > step_limit[received_packets])
              fail($sformatf("step %0d took %0d cycles, more than %0d (cycle %0d)",
                             egress[egress_pointer - egress_beat][15:8], duration, step_limit[received_packets],
                             cycle));
          end
          if (egress_beat > 1 && egress[egress_pointer - egress_beat][3:0] == 4'd8 && measure
              && step_start.size() > 0) begin
            longint duration;
            duration = cycle - step_start.pop_front() + 1;
            $display("dhe_tb: cycle %0d: step %0d took %0d cycles", cycle,
                     egress[egress_pointer - egress_beat][15:8], duration);
            if (duration > step_cycles_max)
              step_cycles_max = duration;
          end
          $display("dhe_tb: cycle %0d: egress packet %0d checked (kind %0d, %0d beats)", cycle, received_packets,
                   egress[egress_pointer - egress_beat][3:0], egress_beat);
          received_packets++;
          egress_beat = 0;
        end
      end
    end
  end

  // Stall egress
  always @(posedge clk) begin
    if (egress_stall_percent == 0)
      egr_ready <= 1'b1;
    else if (egress_stall_left > 0)
      egress_stall_left <= egress_stall_left - 1;
    else begin
      egr_ready <= random_below(100) >= egress_stall_percent;
      egress_stall_left <= random_below(egress_stall_burst);
    end
  end

  // Measure the arrays
  task automatic close_window();
    if (issue_count > 0) begin
      issue_total += issue_count;
      window_total += issue_last - issue_first + 1;
    end
    issue_count = 0;
  endtask

  always @(posedge clk) begin
    if (started && measure) begin
      if (stat_pass !== window_pass[2:0])
        close_window();
      window_pass = int'(stat_pass);
      if (stat_issue === 1'b1 && (stat_pass == 3'd1 || stat_pass >= 3'd3 && stat_pass <= 3'd5)) begin
        if (issue_count == 0)
          issue_first = cycle;
        issue_last = cycle;
        issue_count++;
      end
    end
  end

  // Check the array state outputs
  // Both are copies of one slice state, so the arrays never issue while stat_pass shows idle.
  always @(posedge clk)
    if (judged && !finished && stat_issue === 1'b1 && stat_pass === 3'd0)
      fail($sformatf("stat_issue high while stat_pass is 0 (cycle %0d)", cycle));

  // Watch for a hang
  always @(posedge clk) begin
    if (started && !finished) begin
      idle = idle + 1;
      if (stat_issue === 1'b1)
        idle = 0;
      if (idle > IDLE_LIMIT)
        fail($sformatf("watchdog: no transfer for %0d cycles at cycle %0d (%0d of %0d egress packets, stat_pass %0d)",
                       IDLE_LIMIT, cycle, received_packets, allowed_packets, stat_pass));
    end
  end

  // Trigger resets at a transfer
  task automatic reset_at_noc(input int kind, input int offset, input int beat);
    int target;
    target = noc_tail - 1;
    forever begin
      @(noc_beat_done);
      if (noc_item == target && noc_item_beats > beat)
        break;
    end
    repeat (offset) begin
      if (kind == RESET_CORE)
        @(posedge clk);
      else
        @(posedge noc_clk);
    end
    apply_reset(kind, MIN_RESET, 0);
  endtask

  task automatic reset_at_ingress(input int kind, input int beat);
    int target;
    target = ingress_tail - 1;
    forever begin
      @(ingress_beat_done);
      if (ingress_item == target && ingress_item_beats > beat)
        break;
    end
    apply_reset(kind, MIN_RESET, 0);
  endtask

  task automatic reset_at_egress(input int kind, input int beat);
    forever begin
      @(egress_beat_done);
      if (egress_beat > beat)
        break;
    end
    apply_reset(kind, MIN_RESET, 0);
  endtask

  // Run the script
  initial begin
    logic [31:0] word;
    logic [7:0]  op;
    logic [23:0] argument;
    int pc;
    int slot;
    longint limit;

    rst_n = 1'b0;
    noc_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    started = 1'b0;
    finished = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E3779B9 ^ seed;
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("max_cycles=%d", limit))
      limit = 400000;
    $display("dhe_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    load();

    // Reset both domains for the minimum length
    // Outputs are judged only from the sixth cycle, because the reset reaches the port registers
    // through the synchronizer and they start from random values.
    repeat (6) @(posedge clk);
    started = 1'b1;
    repeat (MIN_RESET - 6) @(posedge clk);
    rst_n = 1'b1;
    noc_rst_n = 1'b1;
    judged = 1'b1;
    $display("dhe_tb: cycle %0d: out of reset", cycle);

    pc = 0;
    forever begin
      if (cycle > limit)
        fail($sformatf("watchdog: test ran past %0d cycles", limit));
      word = script[pc];
      op = word[31:24];
      argument = word[23:0];
      pc++;
      case (op)
        OP_INGRESS: begin
          ingress_queue[ingress_tail % QUEUE] = int'(argument);
          ingress_tail++;
        end
        OP_TILES, OP_FILL, OP_HOLD: begin
          slot = noc_tail % QUEUE;
          noc_kind[slot] = op;
          noc_layer[slot] = int'(argument[16]);
          noc_step[slot] = int'(argument[15:0]);
          noc_first[slot] = 0;
          noc_last[slot] = 255;
          if (op == OP_TILES) begin
            noc_step[slot] = int'(argument[7:0]);
            noc_first[slot] = int'(script[pc][15:8]);
            noc_last[slot] = int'(script[pc][7:0]);
            pc++;
          end
          noc_tail++;
        end
        OP_EXPECT:
          allowed_packets += int'(argument);
        OP_EXPECT_CUT: begin
          cut_packet = allowed_packets;
          allowed_packets += 1;
        end
        OP_STEP_LIMIT:
          step_limit[allowed_packets] = int'(argument);
        OP_NOC_KEEP:
          noc_keep = argument[0];
        OP_WAIT_EGRESS:
          while (received_packets < allowed_packets)
            @(posedge clk);
        OP_WAIT_INGRESS:
          while (ingress_head != ingress_tail)
            @(posedge clk);
        OP_WAIT_NOC:
          while (noc_head != noc_tail)
            @(posedge clk);
        OP_WAIT_PASS:
          while (stat_pass !== argument[2:0])
            @(posedge clk);
        OP_WAIT_STALL: begin
          int quiet;
          quiet = 0;
          while (quiet < int'(argument[23:8])) begin
            @(posedge clk);
            quiet = stat_pass === argument[2:0] && stat_issue === 1'b0 ? quiet + 1 : 0;
          end
          $display("dhe_tb: cycle %0d: no issue for %0d cycles in pass %0d", cycle, quiet, argument[2:0]);
        end
        OP_WAIT_CYCLES:
          repeat (int'(argument)) @(posedge clk);
        OP_WAIT_RANDOM:
          repeat (random_below(int'(argument))) @(posedge clk);
        OP_RESET: begin
          @(posedge clk);
          apply_reset(int'(argument[17:16]), int'(argument[15:0]), int'(argument[23:18]));
        end
        OP_RESET_AT_NOC:
          reset_at_noc(int'(argument[23:22]), int'(argument[21:16]), int'(argument[15:0]));
        OP_RESET_AT_INGRESS:
          reset_at_ingress(int'(argument[23:22]), int'(argument[15:0]));
        OP_RESET_AT_EGRESS:
          reset_at_egress(int'(argument[23:22]), int'(argument[15:0]));
        OP_EGRESS_STALL: begin
          egress_stall_percent = int'(argument[7:0]);
          egress_stall_burst = int'(argument[15:8]);
        end
        OP_NOC_PAUSE: begin
          noc_pause_percent = int'(argument[7:0]);
          noc_pause_gap = int'(argument[15:8]);
        end
        OP_INGRESS_PAUSE: begin
          ingress_pause_percent = int'(argument[7:0]);
          ingress_pause_gap = int'(argument[15:8]);
        end
        OP_MEASURE: begin
          measure = argument[0];
          window_pass = 0;
        end
        OP_END: begin
          repeat (200) @(posedge clk);
          if (ingress_head != ingress_tail)
            fail("ingress packets left unsent");
          if (measure) begin
            close_window();
            if (window_total == 0)
              fail("no weight word was issued while measuring");
            $display("FIGURE macs_per_cycle %0.3f", $floor(256000.0 * issue_total / window_total) / 1000.0);
            $display("FIGURE step_cycles %0d", step_cycles_max);
            $display("FIGURE step_weights %0d", 2048 * hidden + 3 * mlp * hidden);
          end
          $display("dhe_tb: %0d egress packets checked in %0d cycles", received_packets, cycle);
          finished = 1'b1;
          $display("BENCH PASS");
          $finish;
        end
        default:
          fail($sformatf("unknown script word %h at %0d", word, pc - 1));
      endcase
    end
  end

endmodule
