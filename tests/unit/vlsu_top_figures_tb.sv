`timescale 1ns/1ps

module vlsu_top_figures_tb;

  // cfg_clk runs 0.026% slow, so that its phase to clk drifts from one
  // control transfer to the next
  reg  clk = 1'b0;
  reg  cfg_clk = 1'b0;
  bit  clk_run = 1'b1;
  bit  cfg_clk_run = 1'b1;
  always #0.625 clk = clk_run ? ~clk : clk;
  always #5.0013 cfg_clk = cfg_clk_run ? ~cfg_clk : cfg_clk;

  reg          rst_n = 1'b0;
  reg          cfg_rst_n = 1'b0;
  reg  [3:0]   cmd_valid = 4'd0;
  wire [3:0]   cmd_ready;
  reg  [79:0]  cmd_base = 80'd0;
  reg  [79:0]  cmd_stride = 80'd0;
  reg  [27:0]  cmd_last = 28'd0;
  wire [3:0]   ret_valid;
  reg  [3:0]   ret_ready = 4'hf;
  wire [31:0]  ret_count;
  wire [3:0]   ret_last;
  wire [63:0]  bank_req_sel;
  wire [895:0] bank_req_addr;
  wire [447:0] bank_req_tag;
  reg  [63:0]  bank_cpl_valid;
  reg  [447:0] bank_cpl_tag;
  reg          cfg_req = 1'b0;
  reg          cfg_we = 1'b0;
  reg  [7:0]   cfg_addr = 8'd0;
  reg  [31:0]  cfg_wdata = 32'd0;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;
  wire [51:0]  scan_out;

  vlsu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_base       (cmd_base),
    .cmd_stride     (cmd_stride),
    .cmd_last       (cmd_last),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_count      (ret_count),
    .ret_last       (ret_last),
    .bank_req_sel   (bank_req_sel),
    .bank_req_addr  (bank_req_addr),
    .bank_req_tag   (bank_req_tag),
    .bank_cpl_valid (bank_cpl_valid),
    .bank_cpl_tag   (bank_cpl_tag),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (1'b0),
    .scan_in        (52'd0),
    .scan_out       (scan_out)
  );

  // Bounds as the interface states them. +tighten=1 moves each one by one
  // unit, and every check must then fail.
  int tighten = 0;
  int first_element_idle;
  int first_element_limit;
  int tile_reset_least;
  int tile_busy_zero_from;
  int stay_cycles;
  int retire_delay_limit;
  int control_edge_limit;
  int reset_ack_last_edge;
  real crowded_rate_figure;
  real odd_least;

  typedef struct {
    bit [19:0] address;
    int        command;
  } element_t;

  typedef struct {
    bit [19:0] base;
    bit [19:0] stride;
    int        count;
  } command_t;

  int     latency = 4;
  longint cycle = 0;
  int     errors = 0;

  element_t expected [4][64][$];
  command_t queued [4][$];

  // every command taken, by stream and in order
  longint taken_cycle [4][$];
  int     command_size [4][$];
  int     requests_left [4][$];
  longint first_request [4][$];
  longint last_request [4][$];
  longint completing_transfer [4][$];
  bit     completed [4][$];
  longint all_completed [4][$];
  int     merge_cycles [4][$];
  int     completed_through [4];
  int     oldest_open [4];
  int     reported [4];
  longint window_requests = 0;
  bit     window = 1'b0;

  // completions still to come: command and the cycle of its last completion
  int     last_completion_command [$];
  int     last_completion_stream [$];
  longint last_completion_cycle [$];

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // scratchpad with a fixed latency
  reg [63:0]  return_valid [0:7];
  reg [447:0] return_tag [0:7];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    return_valid[0] <= bank_req_sel;
    return_tag[0] <= bank_req_tag;
    for (int i = 1; i < 8; i++) begin
      return_valid[i] <= return_valid[i-1];
      return_tag[i] <= return_tag[i-1];
    end
  end

  always @(*) begin
    bank_cpl_valid = rst_n ? return_valid[latency-1] : 64'd0;
    bank_cpl_tag = return_tag[latency-1];
  end

  // merge cycles still needed on stream s through command c, at eight
  // elements of one command per cycle
  function automatic int merge_cycles_through(input int s, input int c);
    int sum = 0;
    for (int k = oldest_open[s]; k <= c; k++) begin
      int left;
      left = command_size[s][k] - ((k == oldest_open[s]) ? reported[s] : 0);
      sum += (left + 7) / 8;
    end
    return sum;
  endfunction

  // Scoreboard, in one block so that its steps keep their order within a
  // cycle: retire transfers, then bank requests, then commands taken.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 4; s++) begin
        if (ret_valid[s] && ret_ready[s]) begin
          int c;
          int k;
          c = ret_count[8*s +: 8];
          k = oldest_open[s];
          if (c == 0) fail($sformatf("stream %0d: ret_count 0", s));
          if (k >= command_size[s].size()) begin
            fail($sformatf("stream %0d: retire transfer with no open command", s));
          end else begin
            reported[s] += c;
            if (reported[s] > command_size[s][k] || ret_last[s] != (reported[s] == command_size[s][k]))
              fail($sformatf("stream %0d: %0d of %0d elements reported, ret_last %0d", s, reported[s], command_size[s][k], ret_last[s]));
            if (ret_last[s]) begin
              completing_transfer[s][k] = cycle;
              oldest_open[s]++;
              reported[s] = 0;
            end
          end
        end
      end

      while (last_completion_cycle.size() != 0 && last_completion_cycle[0] == cycle) begin
        int s;
        int c;
        s = last_completion_stream.pop_front();
        c = last_completion_command.pop_front();
        void'(last_completion_cycle.pop_front());
        completed[s][c] = 1'b1;
      end

      for (int s = 0; s < 4; s++) begin
        while (completed_through[s] < completed[s].size() && completed[s][completed_through[s]]) begin
          all_completed[s][completed_through[s]] = cycle;
          merge_cycles[s][completed_through[s]] = merge_cycles_through(s, completed_through[s]);
          completed_through[s]++;
        end
      end

      for (int b = 0; b < 64; b++) begin
        if (bank_req_sel[b]) begin
          int s;
          element_t e;
          s = bank_req_tag[7*b + 5 +: 2];
          if (window) window_requests++;
          if (expected[s][b].size() == 0) begin
            fail($sformatf("bank %0d: request of stream %0d with none expected", b, s));
          end else begin
            e = expected[s][b].pop_front();
            if (bank_req_addr[14*b +: 14] != e.address[19:6])
              fail($sformatf("bank %0d: word 0x%04h, expected 0x%04h", b, bank_req_addr[14*b +: 14], e.address[19:6]));
            if (first_request[s][e.command] < 0) first_request[s][e.command] = cycle;
            last_request[s][e.command] = cycle;
            requests_left[s][e.command]--;
            if (requests_left[s][e.command] == 0) begin
              last_completion_stream.push_back(s);
              last_completion_command.push_back(e.command);
              last_completion_cycle.push_back(cycle + latency);
            end
          end
        end
      end

      for (int s = 0; s < 4; s++) begin
        if (cmd_valid[s] && cmd_ready[s]) begin
          command_t c;
          int id;
          c = queued[s].pop_front();
          id = command_size[s].size();
          for (int k = 0; k < c.count; k++) begin
            element_t e;
            bit [31:0] step;
            step = c.stride * k;
            e.address = c.base + step[19:0];
            e.command = id;
            expected[s][e.address[5:0]].push_back(e);
          end
          taken_cycle[s].push_back(cycle);
          command_size[s].push_back(c.count);
          requests_left[s].push_back(c.count);
          first_request[s].push_back(-1);
          last_request[s].push_back(-1);
          completing_transfer[s].push_back(-1);
          completed[s].push_back(1'b0);
          merge_cycles[s].push_back(0);
          all_completed[s].push_back(-1);
        end
      end
    end
  end

  // Command links. While junk_offers is set, a stream whose cmd_ready is low
  // is offered junk in that cycle, with fields that change every cycle, and
  // the offer is withdrawn once cmd_ready is high. A junk command that was
  // taken shows as a request with none expected.
  bit junk_offers = 1'b0;
  bit junk_taken = 1'b0;

  always @(posedge clk) begin
    #0.1;
    for (int s = 0; s < 4; s++) begin
      if (queued[s].size() != 0 && cmd_ready[s]) begin
        cmd_valid[s] = 1'b1;
        cmd_base[20*s +: 20] = queued[s][0].base;
        cmd_stride[20*s +: 20] = queued[s][0].stride;
        cmd_last[7*s +: 7] = 7'(queued[s][0].count - 1);
      end else if (junk_offers && (!cmd_ready[s] || (tighten != 0 && !junk_taken && s == 0))) begin
        junk_taken = junk_taken | cmd_ready[s];
        cmd_valid[s] = 1'b1;
        cmd_base[20*s +: 20] = 20'($urandom);
        cmd_stride[20*s +: 20] = 20'($urandom);
        cmd_last[7*s +: 7] = 7'($urandom);
      end else begin
        cmd_valid[s] = 1'b0;
        cmd_base[20*s +: 20] = 20'($urandom);
        cmd_last[7*s +: 7] = 7'($urandom);
      end
    end
  end

  function automatic bit idle();
    for (int s = 0; s < 4; s++)
      if (queued[s].size() != 0 || oldest_open[s] != command_size[s].size())
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain(input int limit);
    int n = 0;
    while (!idle() && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (!idle()) fail($sformatf("commands still open after %0d cycles", limit));
    repeat (4) @(posedge clk);
  endtask

  task automatic push(input int s, input bit [19:0] base, input bit [19:0] stride, input int count);
    command_t c;
    c.base = base;
    c.stride = stride;
    c.count = count;
    queued[s].push_back(c);
  endtask

  // changed only while the block is idle
  task automatic set_latency(input int value);
    drain(20000);
    latency = value;
    repeat (10) @(posedge clk);
  endtask

  function automatic int groups(input int count, input bit [19:0] stride);
    int size;
    size = stride[0] ? 8 : stride[1] ? 4 : stride[2] ? 2 : 1;
    return (count + size - 1) / size;
  endfunction

  // Stay in the store. A command of n elements taken in cycle 0 by an idle
  // stream has its completing transfer in cycle groups(n) + 12 + L, and its
  // entry takes a new command from the cycle after.
  task automatic stay(input int count, input bit [19:0] stride);
    int s = 1;
    int k;
    int cycles;
    push(s, 20'h3c000 + 20'(count * 8), stride, count);
    drain(2000);
    k = command_size[s].size() - 1;
    cycles = int'(completing_transfer[s][k] - taken_cycle[s][k]);
    $display("FIGURE stay_n%0d_s%0d_L%0d %0d", count, stride, latency, cycles);
    if (cycles != groups(count, stride) + stay_cycles - 1 + latency)
      fail($sformatf("stay of %0d elements at stride %0d: %0d cycles, expected %0d", count, stride, cycles,
                     groups(count, stride) + stay_cycles - 1 + latency));
  endtask

  // Back-to-back commands on the given streams, all at one stride, with
  // bank requests counted over a window in steady state.
  task automatic rate(input string name, input int streams, input bit [19:0] stride [4], input int count,
                      output real value);
    longint start;
    for (int s = 0; s < streams; s++)
      for (int c = 0; c < 6000 / count + 8; c++)
        push(s, 20'h4000 * s + 20'(c * count) * stride[s], stride[s], count);
    repeat (120) @(posedge clk);
    window = 1'b1;
    window_requests = 0;
    start = cycle;
    repeat (480) @(posedge clk);
    window = 1'b0;
    value = real'(window_requests) / real'(cycle - start);
    $display("FIGURE %s %0.2f", name, value);
    #0.05;
    for (int s = 0; s < streams; s++) queued[s].delete();
    drain(20000);
  endtask

  // one stream: the generator's limit and the store's, whichever is lower
  function automatic real predicted(input int count);
    real by_generator;
    real by_store;
    by_generator = real'(count) / real'(groups(count, 20'd1));
    by_store = 8.0 * real'(count) / real'(groups(count, 20'd1) + stay_cycles + latency);
    if (by_store > 8.0) by_store = 8.0;
    return (by_generator < by_store) ? by_generator : by_store;
  endfunction

  // smallest multiple of 8 that keeps eight per cycle at latency L
  function automatic int length_bound(input int l);
    for (int n = 8; n <= 128; n += 8)
      if (n >= n / 8 + stay_cycles + l) return n;
    return 0;
  endfunction

  task automatic throughput();
    bit [19:0] unit [4];
    bit [19:0] odd [4];
    bit [19:0] spread [4];
    int lengths [9] = '{16, 17, 24, 25, 32, 33, 64, 65, 128};
    int latencies [4] = '{1, 2, 3, 8};
    real value;
    unit = '{20'd1, 20'd1, 20'd1, 20'd1};
    odd = '{20'd3, 20'd5, 20'd7, 20'd9};
    spread = '{20'd17, 20'd33, 20'd65, 20'd129};

    foreach (latencies[i]) begin
      set_latency(latencies[i]);
      stay(1, 20'd1);
      stay(16, 20'd1);
      stay(17, 20'd1);
      stay(128, 20'd1);
      stay(24, 20'd4);
      $display("FIGURE length_bound_L%0d %0d", latency, length_bound(latency));
      foreach (lengths[j]) begin
        real expected_rate;
        rate($sformatf("one_stream_n%0d_L%0d", lengths[j], latency), 1, unit, lengths[j], value);
        expected_rate = predicted(lengths[j]);
        if (value < expected_rate - 0.05 || value > expected_rate + 0.05)
          fail($sformatf("one stream, %0d elements, L = %0d: %0.2f per cycle, expected %0.2f", lengths[j], latency, value, expected_rate));
        if (lengths[j] % 8 == 0 && lengths[j] >= length_bound(latency) && value < 7.98)
          fail($sformatf("one stream, %0d elements at or above the bound, L = %0d: %0.2f per cycle", lengths[j], latency, value));
      end

      // four streams at the bound: 32 at unit stride, at least 24 at odd strides
      rate($sformatf("four_streams_unit_n%0d_L%0d", length_bound(latency), latency), 4, unit, length_bound(latency), value);
      if (value < 31.98) fail($sformatf("four streams at the bound, unit stride, L = %0d: %0.2f", latency, value));
      rate($sformatf("four_streams_odd_n%0d_L%0d", length_bound(latency), latency), 4, odd, length_bound(latency), value);
      if (value < odd_least) fail($sformatf("four streams at the bound, odd strides, L = %0d: %0.2f", latency, value));
      rate($sformatf("four_streams_spread_n%0d_L%0d", length_bound(latency), latency), 4, spread, length_bound(latency), value);
      if (value < odd_least) fail($sformatf("four streams at the bound, spread strides, L = %0d: %0.2f", latency, value));
    end

    set_latency(3);
    rate("four_streams_unit_n17_L3", 4, unit, 17, value);
    if (value < crowded_rate_figure - 0.05 || value > crowded_rate_figure + 0.05)
      fail($sformatf("four streams of 17 elements: %0.2f per cycle, documented %0.1f", value, crowded_rate_figure));
  endtask

  // One element to an idle block, at any bank: at its bank port in cycle 7
  task automatic idle_first_element(input int trials);
    int late = 0;
    set_latency(4);
    for (int t = 0; t < trials; t++) begin
      int k;
      int cycles;
      repeat ($urandom_range(0, 40)) @(posedge clk);
      #0.05;
      push(3, 20'($urandom), 20'd1, 1);
      k = command_size[3].size();
      while (command_size[3].size() == k || first_request[3][k] < 0) @(posedge clk);
      cycles = int'(first_request[3][k] - taken_cycle[3][k]);
      if (cycles != first_element_idle) late++;
      drain(200);
    end
    $display("FIGURE idle_first_element_not_in_cycle_7 %0d of %0d", late, trials);
    if (late != 0) fail($sformatf("idle block: %0d of %0d first elements not in cycle %0d", late, trials, first_element_idle));
  endtask

  // Streams 0 to 2 keep bank 0 of tile 0 busy with stride-64 commands, which
  // fills the tile's window. Stream 3, idle, sends one element to another
  // bank of tile 0 and the cycles to its bank request are counted.
  task automatic crowded_tile(input int trials);
    int histogram [16];
    int late = 0;
    foreach (histogram[i]) histogram[i] = 0;
    set_latency(4);
    for (int t = 0; t < trials; t++) begin
      int k;
      int cycles;
      bit [19:0] address;
      for (int s = 0; s < 3; s++)
        while (queued[s].size() < 4)
          push(s, 20'h1000 * s + 20'(($urandom_range(0, 7) * 128) << 6), 20'd64, 128);
      while (cmd_ready[3] == 1'b0 || oldest_open[3] != command_size[3].size()) @(posedge clk);
      repeat ($urandom_range(0, 5)) @(posedge clk);
      address = {$urandom_range(0, 16383), 3'($urandom_range(1, 7)), 3'd0};
      #0.05;
      push(3, address, 20'd1, 1);
      k = command_size[3].size();
      while (command_size[3].size() == k || first_request[3][k] < 0) @(posedge clk);
      cycles = int'(first_request[3][k] - taken_cycle[3][k]);
      if (cycles < 16) histogram[cycles]++;
      if (cycles > 7) late++;
      if (cycles > first_element_limit)
        fail($sformatf("crowded tile: first element in cycle %0d after the command", cycles));
    end
    @(posedge clk);
    #0.05;
    for (int s = 0; s < 3; s++) queued[s].delete();
    drain(200000);
    for (int c = 0; c < 16; c++)
      if (histogram[c] != 0) $display("FIGURE crowded_first_element_cycle_%0d %0d", c, histogram[c]);
    if (late == 0) fail("crowded tile: no element was delayed, so the window was never crowded");
  endtask

  // Random traffic with ret_ready high. Each command's completing transfer
  // is compared with the cycle in which the last completion of its own and
  // every older element of the stream reached the bank inputs. The merge
  // cycles still needed then are one per eight elements not yet reported,
  // counted for each open command through this one.
  task automatic retire_delay(input int commands_per_stream, input int l);
    int start [4];
    int worst_over_merges = -100;
    int worst_one_merge = -100;
    int commands = 0;
    int histogram [16];
    foreach (histogram[i]) histogram[i] = 0;
    set_latency(l);
    junk_offers = 1'b1;
    for (int s = 0; s < 4; s++) begin
      start[s] = command_size[s].size();
      for (int c = 0; c < commands_per_stream; c++)
        push(s, $urandom, ($urandom_range(0, 3) == 0) ? 20'($urandom) : 20'($urandom_range(0, 16)), $urandom_range(1, 128));
    end
    drain(400000);
    junk_offers = 1'b0;
    for (int s = 0; s < 4; s++) begin
      for (int k = start[s]; k < command_size[s].size(); k++) begin
        int delay;
        delay = int'(completing_transfer[s][k] - all_completed[s][k]);
        commands++;
        if (delay - merge_cycles[s][k] >= 0 && delay - merge_cycles[s][k] < 16) histogram[delay - merge_cycles[s][k]]++;
        if (delay - merge_cycles[s][k] > worst_over_merges) worst_over_merges = delay - merge_cycles[s][k];
        if (merge_cycles[s][k] == 1 && delay > worst_one_merge) worst_one_merge = delay;
        if (delay > retire_delay_limit + merge_cycles[s][k])
          fail($sformatf("stream %0d command %0d: completing transfer %0d cycles after the last completion, %0d merge cycles, limit %0d",
                         s, k, delay, merge_cycles[s][k], retire_delay_limit + merge_cycles[s][k]));
      end
    end
    $display("FIGURE retire_L%0d_commands %0d", l, commands);
    for (int d = 0; d < 16; d++)
      if (histogram[d] != 0) $display("FIGURE retire_L%0d_delay_less_merge_cycles_%0d %0d", l, d, histogram[d]);
    $display("FIGURE retire_L%0d_worst_delay_less_merge_cycles %0d", l, worst_over_merges);
    $display("FIGURE retire_L%0d_worst_delay_one_merge_cycle %0d", l, worst_one_merge);
  endtask

  // Tile reset, counted in edges of the tile's clock: low at as many edges
  // as rst_n is low at clk, and busy 0 as sampled from edge 2
  int tile_reset_shortest = 1000;
  int tile_resets = 0;
  int tile_busy_at_first_edge = 0;

  generate
    for (genvar t = 0; t < 8; t++) begin : g_tile_reset
      int edges = 0;

      always @(posedge dut.tile_clk[t]) begin
        if (!dut.tile_rst_n[t]) begin
          edges++;
          if (edges == 1 && dut.tile_busy[t]) tile_busy_at_first_edge++;
          if (edges >= tile_busy_zero_from && dut.tile_busy[t])
            fail($sformatf("tile %0d: busy at edge %0d of its reset", t, edges));
        end else if (edges != 0) begin
          if (edges < tile_reset_shortest) tile_reset_shortest = edges;
          tile_resets++;
          edges = 0;
        end
      end
    end
  endgenerate

  // core resets of exactly 16 edges in mid-traffic
  task automatic reset_in_traffic(input int trials);
    set_latency(4);
    for (int n = 0; n < trials; n++) begin
      for (int s = 0; s < 4; s++)
        for (int c = 0; c < 4; c++)
          push(s, $urandom, 20'($urandom_range(0, 16)), $urandom_range(1, 128));
      repeat ($urandom_range(10, 150)) @(posedge clk);
      #0.2 rst_n = 1'b0;
      repeat (16) @(posedge clk);
      #0.2 rst_n = 1'b1;
      for (int s = 0; s < 4; s++) begin
        queued[s].delete();
        oldest_open[s] = command_size[s].size();
        completed_through[s] = command_size[s].size();
        reported[s] = 0;
        for (int b = 0; b < 64; b++)
          expected[s][b].delete();
      end
      last_completion_stream.delete();
      last_completion_command.delete();
      last_completion_cycle.delete();
      repeat (20) @(posedge clk);
    end
    $display("FIGURE tile_resets %0d", tile_resets);
    $display("FIGURE tile_reset_shortest_edges %0d", tile_reset_shortest);
    $display("FIGURE tile_busy_at_first_reset_edge %0d", tile_busy_at_first_edge);
    if (tile_reset_shortest < tile_reset_least)
      fail($sformatf("tile reset low at %0d edges, expected at least %0d", tile_reset_shortest, tile_reset_least));
    if (tile_busy_at_first_edge == 0) fail("no tile was busy as its reset began");
  endtask

  // Control port. Edge 1 of a transfer is the first cfg_clk edge at or after
  // the latest of: the edge that samples the request (for a request held
  // after an acknowledge, the edge that samples that acknowledge), and the
  // third edge of each clock with its reset high.
  realtime clk_third_edge = 0.0;
  realtime cfg_third_edge = 0.0;
  int      clk_edges_out_of_reset = 0;
  int      cfg_edges_out_of_reset = 0;
  realtime cfg_edge_time [$];
  realtime request_time;
  bit      request_pending = 1'b0;
  bit      held_check = 1'b0;
  realtime held_from;
  int      ack_edge_number;
  string   ack_category;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_edges_out_of_reset = 0;
    end else begin
      clk_edges_out_of_reset++;
      if (clk_edges_out_of_reset == 3) clk_third_edge = $realtime;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edge_time.push_back($realtime);
    if (cfg_edge_time.size() > 64) void'(cfg_edge_time.pop_front());
    if (!cfg_rst_n) begin
      cfg_edges_out_of_reset = 0;
      request_pending = 1'b0;
      held_check = 1'b0;
    end else begin
      realtime start;
      cfg_edges_out_of_reset++;
      if (cfg_edges_out_of_reset == 3) cfg_third_edge = $realtime;
      if (cfg_ack) begin
        start = request_time;
        ack_category = request_pending ? "request" : "none";
        if (clk_third_edge > start) begin
          start = clk_third_edge;
          ack_category = "core_reset";
        end
        if (cfg_third_edge > start) begin
          start = cfg_third_edge;
          ack_category = "config_reset";
        end
        ack_edge_number = 0;
        foreach (cfg_edge_time[i])
          if (cfg_edge_time[i] >= start) ack_edge_number++;
        if (!request_pending) fail("cfg_ack with no request");
        request_pending = 1'b0;
        held_from = $realtime;
        held_check = 1'b1;
      end else if (held_check) begin
        held_check = 1'b0;
        if (cfg_req) begin
          request_pending = 1'b1;
          request_time = held_from;
        end
      end else if (cfg_req && !request_pending) begin
        request_pending = 1'b1;
        request_time = $realtime;
      end
    end
  end

  int edge_histogram [string][16];

  task automatic note_edge(input string name);
    if (ack_edge_number < 16) edge_histogram[name][ack_edge_number]++;
    if (ack_edge_number > control_edge_limit)
      fail($sformatf("control transfer (%s, %s): cfg_ack at edge %0d", name, ack_category, ack_edge_number));
  endtask

  task automatic print_edges(input string name);
    for (int e = 0; e < 16; e++)
      if (edge_histogram[name][e] != 0) $display("FIGURE control_%s_ack_edge_%0d %0d", name, e, edge_histogram[name][e]);
  endtask

  // one transfer, raised at any phase of both clocks
  task automatic cfg_access(input bit we, input bit [7:0] address, input bit [31:0] data, output bit [31:0] rdata);
    #($urandom_range(1, 9000) * 0.001);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = address;
    cfg_wdata = data;
    @(posedge cfg_clk);
    while (!cfg_ack) @(posedge cfg_clk);
    rdata = cfg_rdata;
    #1;
    cfg_req = 1'b0;
    cfg_we = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
  endtask

  // writes and reads of ELEMENTS_3 with stream 3 idle
  task automatic control_single(input int transfers);
    bit [31:0] value;
    bit [31:0] written = 32'd0;
    for (int n = 0; n < transfers; n++) begin
      repeat ($urandom_range(0, 37)) @(posedge clk);
      if (n % 2 == 0) begin
        written = $urandom;
        cfg_access(1'b1, 8'h07, written, value);
      end else begin
        cfg_access(1'b0, 8'h07, 32'd0, value);
        if (value != written) fail($sformatf("ELEMENTS_3 read 0x%08h, written 0x%08h", value, written));
      end
      note_edge("single");
    end
  endtask

  // cfg_req held high, the next request's fields given in the cycle after
  // each acknowledge (+tighten: two cycles later still)
  task automatic control_held(input int transfers);
    bit [31:0] written;
    int late;
    late = tighten ? 2 : 0;
    repeat ($urandom_range(0, 37)) @(posedge clk);
    written = $urandom;
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 8'h07;
    cfg_wdata = written;
    for (int n = 0; n < transfers; n++) begin
      @(posedge cfg_clk);
      while (!cfg_ack) @(posedge cfg_clk);
      if (n != 0) note_edge("held");
      if (n % 2 == 1 && cfg_rdata != written) fail($sformatf("held requests: ELEMENTS_3 read 0x%08h, written 0x%08h", cfg_rdata, written));
      if (n == transfers - 1) begin
        #1;
        cfg_req = 1'b0;
      end else begin
        repeat (late) @(posedge cfg_clk);
        #1;
        if (n % 2 == 1) begin
          written = $urandom;
          cfg_we = 1'b1;
          cfg_wdata = written;
        end else begin
          cfg_we = 1'b0;
          cfg_wdata = $urandom;
        end
      end
    end
  endtask

  // A request raised during a reset and held through it. Either reset or
  // both, released in either order.
  task automatic control_after_reset(input int trials);
    for (int n = 0; n < trials; n++) begin
      bit core;
      bit configuration;
      int choice;
      bit [31:0] value;
      choice = $urandom_range(0, 2);
      core = choice != 1;
      configuration = choice != 0;
      drain(20000);
      #($urandom_range(1, 9000) * 0.001);
      if (core) rst_n = 1'b0;
      if (configuration) cfg_rst_n = 1'b0;
      #($urandom_range(0, 30000) * 0.001);
      cfg_req = 1'b1;
      cfg_we = 1'b0;
      cfg_addr = 8'h00;
      fork
        begin
          if (core) begin
            #(1.25 * $urandom_range(17, 60) + $urandom_range(0, 1250) * 0.001);
            rst_n = 1'b1;
          end
        end
        begin
          if (configuration) begin
            #(10.0 * $urandom_range(5, 12) + $urandom_range(0, 10000) * 0.001);
            cfg_rst_n = 1'b1;
          end
        end
      join
      @(posedge cfg_clk);
      while (!cfg_ack) @(posedge cfg_clk);
      value = cfg_rdata;
      #1;
      cfg_req = 1'b0;
      if (value != 32'h564C5355) fail($sformatf("ID read after a reset: 0x%08h", value));
      note_edge("after_reset");
    end
  endtask

  // A read is raised, and the resets fall at any point up to its
  // completion: both together, or cfg_rst_n alone. Counted from the first
  // cfg_clk edge with cfg_rst_n low as edge 1, a read that the clk side had
  // acknowledged may complete as sampled at edges 1 to 3, with its data, and
  // no acknowledge comes later in the reset.
  int      reset_ack_histogram [2][2][16];
  realtime core_ack_rise = 0.0;

  always @(posedge dut.core_ack) core_ack_rise = $realtime;

  task automatic raised_then_reset(input int trials);
    for (int n = 0; n < trials; n++) begin
      bit both;
      bit acknowledged;
      string resets;
      int edge_number;
      int completions;
      realtime raised;
      both = n % 2 == 0;
      resets = both ? "both resets" : "a configuration reset";
      drain(20000);
      #($urandom_range(1, 9000) * 0.001);
      raised = $realtime;
      cfg_req = 1'b1;
      cfg_we = 1'b0;
      cfg_addr = 8'h00;
      if (n % 3 == 2) begin
        wait (dut.u_control_core.request_seen == 1'b1);
        #0.1;
      end else begin
        fork
          #($urandom_range(0, 40000) * 0.001);
          @(posedge cfg_ack);
        join_any
        disable fork;
      end
      acknowledged = core_ack_rise > raised;
      if (both) rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      edge_number = 0;
      completions = 0;
      while (edge_number < 8) begin
        @(posedge cfg_clk);
        edge_number++;
        if (cfg_ack) begin
          completions++;
          reset_ack_histogram[acknowledged][both][edge_number]++;
          if (cfg_rdata != 32'h564C5355) fail($sformatf("completion in reset with read data 0x%08h", cfg_rdata));
          if (edge_number > reset_ack_last_edge)
            fail($sformatf("cfg_ack at edge %0d of %s", edge_number, resets));
        end
        if (edge_number > reset_ack_last_edge && cfg_rdata != 32'd0) fail($sformatf("cfg_rdata 0x%08h at edge %0d of the reset", cfg_rdata, edge_number));
      end
      if (completions == 0) reset_ack_histogram[acknowledged][both][0]++;
      if (completions > 1) fail("two completions of one transfer");
      cfg_req = 1'b0;
      #(1.25 * $urandom_range(0, 20));
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      repeat (6) @(posedge cfg_clk);
    end
    for (int a = 0; a < 2; a++)
      for (int b = 0; b < 2; b++)
        for (int e = 0; e < 16; e++)
          if (reset_ack_histogram[a][b][e] != 0) begin
            string resets;
            string order;
            resets = b ? "both_resets" : "configuration_reset";
            order = a ? "acknowledged" : "not_acknowledged";
            $display("FIGURE %s_%s_ack_at_edge_%0d %0d", resets, order, e, reset_ack_histogram[a][b][e]);
          end
  endtask

  // Either clock stopped at a random point of a transfer for up to 300 ns,
  // outside its own reset, and cfg_clk also stopped through a core reset.
  // Every transfer completes once with its data.
  task automatic stopped_clocks(input int transfers);
    bit [31:0] written = 32'd0;
    bit [31:0] value;
    int stops [3] = '{0, 0, 0};
    for (int n = 0; n < transfers; n++) begin
      int which;
      which = $urandom_range(0, 2);
      stops[which]++;
      fork
        begin
          if (which == 2) begin
            cfg_access(1'b0, 8'h00, 32'd0, value);
            if (value != 32'h564C5355) fail($sformatf("stopped cfg_clk in a core reset: ID read 0x%08h", value));
          end else if (n % 2 == 0) begin
            written = $urandom;
            cfg_access(1'b1, 8'h06, written, value);
          end else begin
            cfg_access(1'b0, 8'h06, 32'd0, value);
            if (value != written) fail($sformatf("stopped clocks: ELEMENTS_2 read 0x%08h, written 0x%08h", value, written));
          end
        end
        begin
          #($urandom_range(0, 80000) * 0.001);
          if (which == 0) begin
            @(negedge clk);
            clk_run = 1'b0;
            #($urandom_range(0, 300000) * 0.001);
            clk_run = 1'b1;
          end else begin
            @(negedge cfg_clk);
            cfg_clk_run = 1'b0;
            #($urandom_range(0, 100000) * 0.001);
            if (which == 2) begin
              rst_n = 1'b0;
              #(1.25 * $urandom_range(17, 40));
              rst_n = 1'b1;
              written = 32'd0;
            end
            #($urandom_range(0, 200000) * 0.001);
            cfg_clk_run = 1'b1;
          end
        end
      join
    end
    $display("FIGURE stopped_clk_transfers %0d", stops[0]);
    $display("FIGURE stopped_cfg_clk_transfers %0d", stops[1]);
    $display("FIGURE stopped_cfg_clk_in_core_reset_transfers %0d", stops[2]);
  endtask

  // Outside the rule (+stop_clk_in_configuration_reset): clk stops just as
  // the clk side sees a write request, cfg_rst_n is pulsed, and the request
  // is dropped in the reset while the requester drives other fields. The
  // clk side never saw the reset, and once clk runs again it acts on the
  // fields loaded during the reset.
  task automatic clock_stopped_in_configuration_reset(input int trials);
    int spurious = 0;
    bit [31:0] value;
    for (int n = 0; n < trials; n++) begin
      bit [31:0] junk;
      junk = 32'hdead0000 + 32'(n);
      cfg_access(1'b1, 8'h04, 32'd0, value);
      repeat (8) @(posedge cfg_clk);
      #($urandom_range(1, 9000) * 0.001);
      cfg_req = 1'b1;
      cfg_we = 1'b1;
      cfg_addr = 8'h05;
      cfg_wdata = 32'h11111111;
      wait (dut.u_control_core.request_seen == 1'b1);
      @(negedge clk);
      clk_run = 1'b0;
      #($urandom_range(1, 9000) * 0.001);
      cfg_rst_n = 1'b0;
      repeat (2) @(posedge cfg_clk);
      cfg_req = 1'b0;
      cfg_addr = 8'h04;
      cfg_wdata = junk;
      repeat (6) @(posedge cfg_clk);
      cfg_rst_n = 1'b1;
      repeat (6) @(posedge cfg_clk);
      clk_run = 1'b1;
      repeat (10) @(posedge cfg_clk);
      cfg_access(1'b0, 8'h04, 32'd0, value);
      if (value == junk) spurious++;
    end
    $display("FIGURE stopped_clk_in_configuration_reset_spurious_writes %0d of %0d", spurious, trials);
    if (spurious != 0) fail($sformatf("%0d writes that no transfer asked for", spurious));
  endtask

  initial begin
    if (!$value$plusargs("tighten=%d", tighten)) tighten = 0;
    first_element_idle = 7 - tighten;
    first_element_limit = 10 - tighten;
    tile_reset_least = 16 + tighten;
    tile_busy_zero_from = 2 - tighten;
    stay_cycles = 13 - tighten;
    retire_delay_limit = 5 - tighten;
    control_edge_limit = 7 - tighten;
    reset_ack_last_edge = 3 - tighten;
    crowded_rate_figure = tighten ? 22.8 : 22.7;

    // odd strides clear 24 by more than four, so no bound one unit higher
    // fails: +tighten asks them for the unit stride's 32
    odd_least = tighten ? 32.0 : 24.0;
    for (int s = 0; s < 4; s++) begin
      oldest_open[s] = 0;
      completed_through[s] = 0;
      reported[s] = 0;
    end

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (10) @(posedge clk);

    throughput();
    idle_first_element(200);
    crowded_tile(3000);
    retire_delay(300, 1);
    retire_delay(300, 8);
    reset_in_traffic(60);

    control_single(400);
    print_edges("single");
    control_held(400);
    print_edges("held");
    control_after_reset(120);
    print_edges("after_reset");
    raised_then_reset(400);
    stopped_clocks(200);
    if ($test$plusargs("stop_clk_in_configuration_reset")) clock_stopped_in_configuration_reset(20);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20000000;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
