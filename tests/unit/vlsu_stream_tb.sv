`timescale 1ns/1ps

module vlsu_stream_tb;

  reg clk = 1'b0;
  always #0.625 clk = ~clk;

  reg          rst_n = 1'b0;
  reg          cmd_valid = 1'b0;
  wire         cmd_ready;
  reg  [19:0]  cmd_base = 20'd0;
  reg  [19:0]  cmd_stride = 20'd0;
  reg  [6:0]   cmd_last = 7'd0;
  wire         ret_valid;
  reg          ret_ready = 1'b1;
  wire [7:0]   ret_count;
  wire         ret_last;
  reg  [7:0]   can_load = 8'hff;
  wire [7:0]   hand;
  wire [135:0] hand_data;
  reg  [47:0]  count = 48'd0;
  wire         holds_command;

  vlsu_stream dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_base      (cmd_base),
    .cmd_stride    (cmd_stride),
    .cmd_last      (cmd_last),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_count     (ret_count),
    .ret_last      (ret_last),
    .can_load      (can_load),
    .hand          (hand),
    .hand_data     (hand_data),
    .count         (count),
    .holds_command (holds_command)
  );

  typedef struct {
    bit [19:0] base;
    bit [19:0] stride;
    int        size;
  } command_t;

  typedef struct {
    bit [19:0] address;
    int        position;
    longint    due;
  } element_t;

  longint cycle = 0;
  int     errors = 0;

  // stimulus settings
  command_t offered [$];
  int       load_percent = 100;
  bit [7:0] load_mask = 8'hff;
  int       ready_percent = 100;
  int       delay_low = 6;
  int       delay_high = 12;
  bit       hold_counts = 1'b0;
  bit       drive_counts = 1'b1;
  bit       check_latency = 1'b0;
  bit       outside = 1'b0;

  // model of the stream's ports
  element_t to_hand [8][$];
  longint   completion_due [8][$];
  int       assigned [8];
  int       handed [8];
  int       completed [8];
  int       held = 0;
  int       open_size [$];
  int       open_tile [$];
  int       open_position [$];
  int       reported = 0;
  bit       prev_reset = 1'b0;
  bit       prev_waiting = 1'b0;
  bit [7:0] prev_count;
  bit       prev_last;

  // figures
  longint   total_handed = 0;
  longint   total_reported = 0;
  int       window_hands = 0;
  bit       window_open = 1'b0;
  int       outside_hands = 0;
  int       outside_elements = 0;
  bit [16:0] outside_previous;

  task automatic fail(input string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
    if (errors > 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic clear_model();
    for (int t = 0; t < 8; t++) begin
      to_hand[t].delete();
      completion_due[t].delete();
      assigned[t] = 0;
      handed[t] = 0;
      completed[t] = 0;
    end
    held = 0;
    open_size.delete();
    open_tile.delete();
    open_position.delete();
    reported = 0;
  endtask

  function automatic bit drained();
    if (offered.size() != 0 || held != 0) return 1'b0;
    for (int t = 0; t < 8; t++)
      if (to_hand[t].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit idle_stream();
    if (held != 0) return 1'b0;
    for (int t = 0; t < 8; t++)
      if (to_hand[t].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  // events of one cycle, sampled with the inputs settled
  always @(negedge clk) begin
    if (!rst_n) begin
      // the port takes no command in any cycle of the stream's own reset
      if (cmd_ready)
        fail($sformatf("reset: cmd_ready %0d in a cycle of the stream's reset", cmd_ready));
      if (prev_reset && (ret_valid || hand != 8'd0 || holds_command))
        fail($sformatf("reset: ret_valid %0d hand 0x%02h holds_command %0d",
                       ret_valid, hand, holds_command));
      clear_model();
      prev_reset = 1'b1;
      prev_waiting = 1'b0;
    end else begin

      // command link
      if (cmd_ready != (!prev_reset && held != 8))
        fail($sformatf("cmd_ready %0d with %0d commands held", cmd_ready, held));
      if (holds_command != (held != 0))
        fail($sformatf("holds_command %0d with %0d commands held", holds_command, held));

      // element handing
      for (int t = 0; t < 8; t++) begin
        if (hand[t] && outside) begin
          if (outside_hands == 0 || hand_data[17*t +: 17] != outside_previous) outside_elements++;
          outside_hands++;
          outside_previous = hand_data[17*t +: 17];
        end else if (hand[t]) begin
          element_t e;
          if (!can_load[t]) fail($sformatf("tile %0d: handed while the port cannot load", t));
          if (handed[t] - completed[t] >= 32)
            fail($sformatf("tile %0d: element handed with %0d outstanding", t, handed[t] - completed[t]));
          if (to_hand[t].size() == 0) begin
            fail($sformatf("tile %0d: element 0x%05h handed with none pending", t, {hand_data[17*t +: 17], 3'(t)}));
          end else begin
            e = to_hand[t].pop_front();
            if (hand_data[17*t +: 17] != e.address[19:3])
              fail($sformatf("tile %0d: element 0x%05h handed, expected 0x%05h", t, {hand_data[17*t +: 17], 3'(t)}, e.address));
            if (e.due >= 0 && e.due != cycle)
              fail($sformatf("tile %0d: first element handed in cycle %0d, expected %0d", t, cycle, e.due));
          end
          handed[t]++;
          total_handed++;
          if (window_open) window_hands++;
          completion_due[t].push_back(cycle + $urandom_range(delay_low, delay_high));
        end
      end

      // retire link
      if (prev_waiting && (!ret_valid || ret_count != prev_count || ret_last != prev_last))
        fail("retire transfer changed while held");
      prev_waiting = ret_valid && !ret_ready;
      prev_count = ret_count;
      prev_last = ret_last;
      if (ret_valid && ret_ready) begin
        if (ret_count == 8'd0) fail("ret_count 0");
        if (open_size.size() == 0) begin
          fail("retire transfer with no open command");
        end else if (reported + ret_count > open_size[0]) begin
          fail($sformatf("%0d elements reported of a command of %0d", reported + ret_count, open_size[0]));
        end else begin
          for (int k = 0; k < ret_count; k++) begin
            if (completed[open_tile[0]] <= open_position[0])
              fail($sformatf("element reported before tile %0d counted it", open_tile[0]));
            void'(open_tile.pop_front());
            void'(open_position.pop_front());
          end
          reported += ret_count;
          total_reported += ret_count;
          if (ret_last != (reported == open_size[0]))
            fail($sformatf("ret_last %0d after %0d of %0d elements", ret_last, reported, open_size[0]));
          if (ret_last) begin
            void'(open_size.pop_front());
            reported = 0;
            held--;
          end
        end
      end

      // commands taken
      if (cmd_valid && cmd_ready) begin
        command_t c;
        bit       idle;
        idle = idle_stream();
        c = offered.pop_front();
        for (int i = 0; i < c.size; i++) begin
          element_t e;
          bit [31:0] step;
          int t;
          step = c.stride * i;
          e.address = c.base + step[19:0];
          t = e.address[2:0];
          e.position = assigned[t]++;
          e.due = (check_latency && idle && i == 0) ? cycle + 3 : -1;
          to_hand[t].push_back(e);
          open_tile.push_back(t);
          open_position.push_back(e.position);
        end
        open_size.push_back(c.size);
        held++;
      end

      prev_reset = 1'b0;
    end
  end

  // inputs for the next cycle: commands, port space, tile counts, link
  always @(posedge clk) begin
    cycle <= cycle + 1;
    #0.1;
    cmd_valid = rst_n && offered.size() != 0;
    if (cmd_valid) begin
      cmd_base = offered[0].base;
      cmd_stride = offered[0].stride;
      cmd_last = 7'(offered[0].size - 1);
    end
    for (int t = 0; t < 8; t++)
      can_load[t] = load_mask[t] && $urandom_range(99) < load_percent;
    ret_ready = $urandom_range(99) < ready_percent;
    if (drive_counts) begin
      for (int t = 0; t < 8; t++) begin
        while (!hold_counts && completion_due[t].size() != 0 && completion_due[t][0] <= cycle) begin
          void'(completion_due[t].pop_front());
          completed[t]++;
        end
        count[6*t +: 6] = 6'(completed[t]);
      end
    end
  end

  // The command store's, the pending lanes' and the generator's gates take
  // the stream's control clock, so their clock pins stay still in every
  // cycle in which the stream neither holds nor takes a command.
  bit     stream_idle = 1'b0;
  longint idle_cycles = 0;
  int     idle_gate_edges = 0;

  always @(negedge clk) begin
    stream_idle = rst_n && dut.rst_n && !holds_command && !(cmd_valid && cmd_ready);
    if (stream_idle) idle_cycles++;
  end

  always @(posedge dut.u_link.g_entry[0].u_gate.clk)
    if (stream_idle) idle_gate_edges++;
  always @(posedge dut.u_pending.g_lane[0].g_entry[0].u_gate.clk)
    if (stream_idle) idle_gate_edges++;
  always @(posedge dut.u_generator.u_position_gate.clk)
    if (stream_idle) idle_gate_edges++;

  task automatic push(input bit [19:0] base, input bit [19:0] stride, input int size);
    command_t c;
    c.base = base;
    c.stride = stride;
    c.size = size;
    offered.push_back(c);
  endtask

  task automatic drain(input int limit);
    int n = 0;
    while (!drained() && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (!drained()) fail($sformatf("%0d commands still held after %0d cycles", held, limit));
    repeat (20) @(posedge clk);
  endtask

  task automatic reset_stream(input int length);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    offered.delete();
    repeat (length) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  // a command to an idle stream in the first cycle that it can be offered
  task automatic timed_command(input bit [19:0] base, input bit [19:0] stride, input int size);
    check_latency = 1'b1;
    push(base, stride, size);
    drain(2000);
    check_latency = 1'b0;
  endtask

  initial begin
    longint start;
    real rate;
    int handed_start;

    reset_stream(4);

    // first command right after reset, then single commands to an idle stream
    timed_command(20'h12345, 20'd1, 1);
    repeat (6) timed_command($urandom, 20'($urandom_range(0, 9)), $urandom_range(1, 24));
    timed_command(20'h00007, 20'hfffff, 5);
    timed_command(20'hffffc, 20'd3, 128);

    // unit stride, one group per cycle
    for (int c = 0; c < 12; c++) push(20'h40000 + 20'(c * 128), 20'd1, 128);
    repeat (40) @(posedge clk);
    window_open = 1'b1;
    window_hands = 0;
    start = cycle;
    repeat (100) @(posedge clk);
    window_open = 1'b0;
    rate = real'(window_hands) / real'(cycle - start);
    $display("FIGURE unit_stride_elements_per_cycle %0.2f", rate);
    if (rate < 7.9) fail($sformatf("unit stride: %0.2f elements per cycle", rate));
    drain(2000);

    // credits: no counts, so 32 elements go to the one tile and no more
    hold_counts = 1'b1;
    handed_start = handed[0];
    push(20'h00100, 20'd8, 128);
    repeat (80) @(posedge clk);
    if (handed[0] - handed_start != 32)
      fail($sformatf("credits: %0d elements handed without counts, expected 32", handed[0] - handed_start));
    hold_counts = 1'b0;
    drain(2000);

    // slow tiles and a held link, against the credits
    delay_low = 30;
    delay_high = 60;
    ready_percent = 30;
    for (int c = 0; c < 8; c++) push($urandom, 20'(8 * $urandom_range(1, 3)), 128);
    drain(20000);

    // random traffic
    delay_low = 3;
    delay_high = 40;
    load_percent = 70;
    ready_percent = 60;
    for (int c = 0; c < 200; c++) begin
      int kind;
      kind = $urandom_range(3);
      push($urandom, (kind == 0) ? 20'($urandom) : 20'($urandom_range(0, 17)), $urandom_range(1, 128));
    end
    drain(60000);

    // reset in mid-traffic, then a command in the first ready cycle
    for (int c = 0; c < 20; c++) push($urandom, 20'($urandom_range(0, 17)), $urandom_range(1, 128));
    repeat (150) @(posedge clk);
    reset_stream(3);
    load_percent = 100;
    ready_percent = 100;
    delay_low = 6;
    delay_high = 12;
    timed_command(20'h0abcd, 20'd5, 40);

    // Counts that complete a command before its elements are handed. No tile
    // can give them, so the model checks only the retire link here and counts
    // what tile 4's port is offered after the command has left the stream.
    reset_stream(3);
    drive_counts = 1'b0;
    load_mask = 8'hef;
    push(20'h00004, 20'd8, 128);
    repeat (4) @(posedge clk);
    for (int k = 0; k < 16; k++) begin
      #0.2;
      completed[4] += 8;
      count[24 +: 6] = 6'(completed[4]);
      @(posedge clk);
    end
    repeat (12) @(posedge clk);
    if (held != 0 || holds_command) fail("counted command still held");
    outside = 1'b1;
    outside_hands = 0;
    outside_elements = 0;
    load_mask = 8'hff;
    repeat (24) @(posedge clk);
    $display("FIGURE early_count_offers %0d", outside_hands);
    $display("FIGURE early_count_distinct_elements %0d", outside_elements);
    drive_counts = 1'b1;
    reset_stream(3);
    outside = 1'b0;
    timed_command(20'h3c0f1, 20'd1, 17);

    $display("FIGURE idle_cycles %0d", idle_cycles);
    $display("FIGURE idle_gate_clock_edges %0d", idle_gate_edges);
    if (idle_cycles == 0) fail("no idle cycle to check the stream's gates in");
    if (idle_gate_edges != 0) fail($sformatf("%0d clock edges at the stream's gates while it was idle", idle_gate_edges));
    $display("FIGURE handed %0d", total_handed);
    $display("FIGURE reported %0d", total_reported);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #400000;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
