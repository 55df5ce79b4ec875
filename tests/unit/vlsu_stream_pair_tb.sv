`timescale 1ns/1ps

module vlsu_stream_pair_tb;

  // cycles of the opened port within which the early-count case must part the streams
  localparam int PART_BOUND = 4;

  reg clk = 1'b0;
  always #0.625 clk = ~clk;

  reg          rst_n = 1'b0;
  reg          cmd_valid = 1'b0;
  reg  [19:0]  cmd_base = 20'd0;
  reg  [19:0]  cmd_stride = 20'd0;
  reg  [6:0]   cmd_last = 7'd0;
  reg          ret_ready = 1'b1;
  reg  [7:0]   can_load = 8'hff;
  reg  [47:0]  count = 48'd0;

  wire         cmd_ready;
  wire         ret_valid;
  wire [7:0]   ret_count;
  wire         ret_last;
  wire [7:0]   hand;
  wire [135:0] hand_data;
  wire         holds_command;

  wire         mutant_cmd_ready;
  wire         mutant_ret_valid;
  wire [7:0]   mutant_ret_count;
  wire         mutant_ret_last;
  wire [7:0]   mutant_hand;
  wire [135:0] mutant_hand_data;
  wire         mutant_holds_command;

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

  vlsu_stream_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (mutant_cmd_ready),
    .cmd_base      (cmd_base),
    .cmd_stride    (cmd_stride),
    .cmd_last      (cmd_last),
    .ret_valid     (mutant_ret_valid),
    .ret_ready     (ret_ready),
    .ret_count     (mutant_ret_count),
    .ret_last      (mutant_ret_last),
    .can_load      (can_load),
    .hand          (mutant_hand),
    .hand_data     (mutant_hand_data),
    .count         (count),
    .holds_command (mutant_holds_command)
  );

  typedef struct {
    bit [19:0] base;
    bit [19:0] stride;
    int        size;
  } command_t;

  longint cycle = 0;
  int     errors = 0;

  // stimulus settings
  command_t offered [$];
  int       offer_percent = 100;
  int       load_percent = 100;
  bit [7:0] load_mask = 8'hff;
  int       ready_percent = 100;
  bit       hold_link = 1'b0;
  int       delay_low = 6;
  int       delay_high = 12;
  bit       hold_counts = 1'b0;
  bit       drive_counts = 1'b1;
  bit       offer_waiting = 1'b0;

  // tiles: a count moves only for elements handed to its tile
  longint   completion_due [8][$];
  int       completed [8];

  // comparison
  bit       early = 1'b0;
  longint   compared = 0;
  longint   gated = 0;
  longint   handed = 0;
  longint   first_cycle;
  string    first_port;
  string    first_values;

  // a failing cycle can report several ports, so stop printing at the limit
  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("cycle %0d: %s", cycle, message);
    if (errors == 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic compare(input string port, input logic [135:0] value, input logic [135:0] mutant_value);
    string values;
    if (value === mutant_value) return;
    values = $sformatf("vlsu_stream 0x%0h, vlsu_stream_mutant 0x%0h", value, mutant_value);
    if (!early) begin
      fail($sformatf("%s differs: %s", port, values));
    end else if (first_cycle < 0) begin
      first_cycle = cycle;
      first_port = port;
      first_values = values;
    end
  endtask

  // both streams, every output, every cycle, with the inputs settled
  always @(negedge clk) begin
    compared++;
    compare("cmd_ready", 136'(cmd_ready), 136'(mutant_cmd_ready));
    compare("ret_valid", 136'(ret_valid), 136'(mutant_ret_valid));
    compare("ret_count", 136'(ret_count), 136'(mutant_ret_count));
    compare("ret_last", 136'(ret_last), 136'(mutant_ret_last));
    compare("holds_command", 136'(holds_command), 136'(mutant_holds_command));
    for (int t = 0; t < 8; t++) begin
      compare($sformatf("hand[%0d]", t), 136'(hand[t]), 136'(mutant_hand[t]));
      compare($sformatf("hand_data[%0d:%0d]", 17 * t + 16, 17 * t),
              136'(hand_data[17*t +: 17]), 136'(mutant_hand_data[17*t +: 17]));
    end

    offer_waiting = cmd_valid && !cmd_ready;
    if (!rst_n) begin
      offer_waiting = 1'b0;
      for (int t = 0; t < 8; t++) begin
        completion_due[t].delete();
        completed[t] = 0;
      end
    end else begin
      for (int t = 0; t < 8; t++)
        if (hand[t]) completion_due[t].push_back(cycle + $urandom_range(delay_low, delay_high));
      if (!early) begin
        handed += $countones(hand);
        if (!holds_command && !(cmd_valid && cmd_ready)) gated++;
      end
      if (cmd_valid && cmd_ready) void'(offered.pop_front());
    end
  end

  // inputs for the next cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    #0.1;
    cmd_valid = rst_n && offered.size() != 0 && (offer_waiting || $urandom_range(99) < offer_percent);
    if (cmd_valid) begin
      cmd_base = offered[0].base;
      cmd_stride = offered[0].stride;
      cmd_last = 7'(offered[0].size - 1);
    end
    for (int t = 0; t < 8; t++)
      can_load[t] = load_mask[t] && $urandom_range(99) < load_percent;
    ret_ready = !hold_link && $urandom_range(99) < ready_percent;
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

  task automatic push(input bit [19:0] base, input bit [19:0] stride, input int size);
    command_t c;
    c.base = base;
    c.stride = stride;
    c.size = size;
    offered.push_back(c);
  endtask

  task automatic push_random();
    bit [19:0] stride;
    stride = ($urandom_range(3) == 0) ? 20'($urandom) : 20'($urandom_range(0, 17));
    push($urandom, stride, $urandom_range(1, 128));
  endtask

  task automatic drain(input int limit);
    int n = 0;
    while ((offered.size() != 0 || holds_command) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (offered.size() != 0 || holds_command) fail($sformatf("commands still held after %0d cycles", limit));
    repeat (20) @(posedge clk);
  endtask

  task automatic reset_streams(input int length);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    offered.delete();
    repeat (length) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  // Counts that complete a command of 128 elements on one tile while its port
  // cannot load, so the command is reported and released with every element
  // still pending. The port then opens. This runs last because the entry
  // flops have no reset and keep the difference through a later reset.
  task automatic early_counts(input int tile);
    int     early_count = 0;
    longint opened;

    reset_streams(3);
    early = 1'b1;
    first_cycle = -1;
    drive_counts = 1'b0;
    load_mask = ~(8'd1 << tile);
    push({$urandom_range(20'h1ffff), 3'(tile)}, 20'd8, 128);
    repeat (4) @(posedge clk);
    for (int k = 0; k < 16; k++) begin
      #0.2;
      early_count += 8;
      count[6*tile +: 6] = 6'(early_count);
      @(posedge clk);
    end
    repeat (12) @(posedge clk);
    if (holds_command) fail($sformatf("early counts, tile %0d: command still held", tile));
    if (first_cycle >= 0)
      fail($sformatf("early counts, tile %0d: %s differs in cycle %0d before the port opened: %s",
                     tile, first_port, first_cycle, first_values));

    #0.2;
    load_mask = 8'hff;
    @(posedge clk);
    #0.2;
    opened = cycle;
    repeat (PART_BOUND) @(posedge clk);
    #0.2;
    if (first_cycle < 0)
      fail($sformatf("early counts, tile %0d: no output differs in the first %0d cycles with the port open",
                     tile, PART_BOUND));
    else if (first_port != $sformatf("hand_data[%0d:%0d]", 17 * tile + 16, 17 * tile))
      fail($sformatf("early counts, tile %0d: first difference at %s, not at the tile's hand_data", tile, first_port));
    else
      $display("early counts, tile %0d: %s parts in cycle %0d, the port's cycle %0d (%s)",
               tile, first_port, first_cycle, first_cycle - opened + 1, first_values);
  endtask

  initial begin
    reset_streams(4);

    // single commands with idle gaps
    load_percent = 70;
    ready_percent = 60;
    for (int c = 0; c < 12; c++) begin
      push_random();
      drain(2000);
    end

    // unit stride, one group per cycle
    load_percent = 100;
    ready_percent = 100;
    for (int c = 0; c < 12; c++) push(20'h40000 + 20'(c * 128), 20'd1, 128);
    drain(2000);

    // credits: counts held back, so tile 0 fills to its limit
    hold_counts = 1'b1;
    push(20'h00100, 20'd8, 128);
    repeat (80) @(posedge clk);
    hold_counts = 1'b0;
    drain(2000);

    // slow tiles and a busy link
    delay_low = 30;
    delay_high = 60;
    ready_percent = 30;
    for (int c = 0; c < 8; c++) push($urandom, 20'(8 * $urandom_range(1, 3)), 128);
    drain(20000);

    // link held off for 400 cycles under queued single-tile and unit-stride commands
    delay_low = 3;
    delay_high = 20;
    ready_percent = 100;
    hold_link = 1'b1;
    push(20'h00200, 20'd8, 8);
    push(20'h00208, 20'd8, 128);
    push(20'h10000, 20'd1, 128);
    push(20'h20003, 20'd8, 128);
    repeat (400) @(posedge clk);
    hold_link = 1'b0;
    drain(4000);

    // random traffic with gaps in the offers
    delay_low = 3;
    delay_high = 40;
    load_percent = 70;
    ready_percent = 60;
    offer_percent = 40;
    for (int c = 0; c < 600; c++) begin
      push_random();
      if ($urandom_range(9) == 0) drain(20000);
    end
    drain(60000);

    // resets in mid-traffic, then more commands
    offer_percent = 100;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 20; c++) push_random();
      repeat ($urandom_range(20, 400)) @(posedge clk);
      reset_streams(3);
    end
    for (int c = 0; c < 10; c++) push_random();
    drain(20000);

    // early counts on tile 4
    load_percent = 100;
    ready_percent = 100;
    delay_low = 6;
    delay_high = 12;
    early_counts(4);

    $display("FIGURE compared_cycles %0d", compared);
    $display("FIGURE legal_gated_cycles %0d", gated);
    $display("FIGURE legal_handed %0d", handed);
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
