`timescale 1ns/1ps

module vlsu_top_tb;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  always #0.625 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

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

  typedef struct {
    bit [19:0] address;
    longint    due;
  } element_t;

  typedef struct {
    bit [19:0] base;
    bit [19:0] stride;
    int        count;
    longint    due;
  } command_t;

  int     latency = 4;
  longint cycle = 0;
  int     errors = 0;

  element_t expected [4][64][$];
  command_t queued [4][$];
  int       open_size [4][$];
  int       reported [4];
  longint   issued [4];
  longint   retired [4];
  longint   requests = 0;
  longint   window_requests = 0;
  bit       window = 1'b0;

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

  // every element once, at its bank and word, in element order per bank
  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 64; b++) begin
        if (bank_req_sel[b]) begin
          int s;
          element_t e;
          s = bank_req_tag[7*b + 5 +: 2];
          requests++;
          if (window) window_requests++;
          if (expected[s][b].size() == 0) begin
            fail($sformatf("bank %0d: request of stream %0d with none expected", b, s));
          end else begin
            e = expected[s][b].pop_front();
            if (bank_req_addr[14*b +: 14] != e.address[19:6])
              fail($sformatf("bank %0d: word 0x%04h, expected 0x%04h", b, bank_req_addr[14*b +: 14], e.address[19:6]));
            if (e.due >= 0 && e.due != cycle)
              fail($sformatf("bank %0d: first element requested in cycle %0d, expected %0d", b, cycle, e.due));
          end
        end
      end
    end
  end

  // retire links: counts add up to each command, ret_last on the last
  reg [3:0]  held_valid = 4'd0;
  reg [31:0] held_count;
  reg [3:0]  held_last;

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (held_valid[s] && (!ret_valid[s] || ret_count[8*s +: 8] != held_count[8*s +: 8] || ret_last[s] != held_last[s]))
        fail($sformatf("stream %0d: retire transfer changed while held", s));
      held_valid[s] <= ret_valid[s] & ~ret_ready[s];
      held_count[8*s +: 8] <= ret_count[8*s +: 8];
      held_last[s] <= ret_last[s];
      if (ret_valid[s] && ret_ready[s]) begin
        int c;
        c = ret_count[8*s +: 8];
        if (c == 0) fail($sformatf("stream %0d: ret_count 0", s));
        if (open_size[s].size() == 0) begin
          fail($sformatf("stream %0d: retire transfer with no open command", s));
        end else begin
          reported[s] += c;
          retired[s] += c;
          if (reported[s] > open_size[s][0] || ret_last[s] != (reported[s] == open_size[s][0]))
            fail($sformatf("stream %0d: %0d of %0d elements reported, ret_last %0d", s, reported[s], open_size[s][0], ret_last[s]));
          if (ret_last[s]) begin
            void'(open_size[s].pop_front());
            reported[s] = 0;
          end
        end
      end
    end
  end

  // command links
  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (cmd_valid[s] && cmd_ready[s]) begin
        command_t c;
        c = queued[s].pop_front();
        for (int k = 0; k < c.count; k++) begin
          element_t e;
          bit [31:0] step;
          step = c.stride * k;
          e.address = c.base + step[19:0];
          e.due = (k == 0) ? c.due : -1;
          expected[s][e.address[5:0]].push_back(e);
        end
        open_size[s].push_back(c.count);
        issued[s] += c.count;
        if (c.due >= 0 && c.due != cycle + 7)
          fail($sformatf("stream %0d: command offered for cycle %0d taken in cycle %0d", s, c.due - 7, cycle));
      end
    end
    #0.1;
    for (int s = 0; s < 4; s++) begin
      cmd_valid[s] = queued[s].size() != 0;
      if (cmd_valid[s]) begin
        cmd_base[20*s +: 20] = queued[s][0].base;
        cmd_stride[20*s +: 20] = queued[s][0].stride;
        cmd_last[7*s +: 7] = 7'(queued[s][0].count - 1);
      end
    end
  end

  // Core reset, in edges of clk (Interface, Resets): counted from the first
  // rising edge at which rst_n is low as edge 1, cmd_ready is low as sampled
  // at edge 3 and at every later edge of the reset, and ret_valid from edge 4.
  // Counted from the first rising edge at which rst_n is high again as edge 1,
  // cmd_ready is low as sampled at edges 1 to 3 and high at edge 4, since no
  // stream then holds a command. Values are read in the active region of the
  // edge, before the edge's own updates, which is what the edge samples.
  int reset_edge = 0;
  int release_edge = 0;
  int reset_checks = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edge = reset_edge + 1;
      release_edge = 0;
      if (reset_edge >= 3 && cmd_ready != 4'd0)
        fail($sformatf("reset edge %0d: cmd_ready %b", reset_edge, cmd_ready));
      if (reset_edge >= 4 && ret_valid != 4'd0)
        fail($sformatf("reset edge %0d: ret_valid %b", reset_edge, ret_valid));
      if (reset_edge == 3) reset_checks++;
    end else begin
      if (reset_edge != 0) release_edge = 1;
      else if (release_edge != 0) release_edge = release_edge + 1;
      reset_edge = 0;
      if (release_edge >= 1 && release_edge <= 3 && cmd_ready != 4'd0)
        fail($sformatf("edge %0d after reset: cmd_ready %b", release_edge, cmd_ready));
      if (release_edge == 4) begin
        if (cmd_ready != 4'hf)
          fail($sformatf("edge 4 after reset: cmd_ready %b", cmd_ready));
        release_edge = 0;
      end
    end
  end

  function automatic bit idle();
    for (int s = 0; s < 4; s++)
      if (queued[s].size() != 0 || open_size[s].size() != 0)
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
  endtask

  task automatic push(input int s, input bit [19:0] base, input bit [19:0] stride, input int count,
                      input longint due = -1);
    command_t c;
    c.base = base;
    c.stride = stride;
    c.count = count;
    c.due = due;
    queued[s].push_back(c);
  endtask

  // a command to an idle stream, offered in the next cycle: first request 7 later
  task automatic timed_command(input int s, input bit [19:0] base, input bit [19:0] stride, input int count);
    while (!cmd_ready[s]) @(posedge clk);
    @(posedge clk);
    #0.05;
    push(s, base, stride, count, cycle + 7);
    drain(2000);
  endtask

  task automatic throughput(input string name, input bit [19:0] stride [4], input int count, input real least);
    longint start;
    real rate;
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < 6000 / count + 2; c++)
        push(s, 20'h4000 * s + 20'(c * count) * stride[s], stride[s], count);
    repeat (160) @(posedge clk);
    window = 1'b1;
    window_requests = 0;
    start = cycle;
    repeat (256) @(posedge clk);
    window = 1'b0;
    rate = real'(window_requests) / real'(cycle - start);
    $display("FIGURE %s_elements_per_cycle %0.2f", name, rate);
    if (rate < least) fail($sformatf("%s: %0.2f elements per cycle, below %0.1f", name, rate, least));
    drain(20000);
  endtask

  task automatic cfg_access(input bit we, input bit [7:0] address, input bit [31:0] data, output bit [31:0] rdata);
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = address;
    cfg_wdata = data;
    @(posedge cfg_clk);
    while (!cfg_ack) @(posedge cfg_clk);
    rdata = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
  endtask

  // A core reset alone, at the minimum length of 16 edges, falling while every
  // stream offers a command in every cycle. Streams 0 and 1 are busy, streams
  // 2 and 3 hold no command. The commands taken at edges 1 and 2 are void, so
  // the model is cleared, and a request of them after the reset fails the bank
  // check. Then a command in the first ready cycle, timed as after any reset.
  task automatic core_reset_with_offers(input int busy_cycles);
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < ((s < 2) ? 12 : 1); c++)
        push(s, 20'h100 * s + 20'(c * 64), (s < 2) ? 20'd64 : 20'd1, (s < 2) ? 100 : 1);
    repeat (busy_cycles) @(posedge clk);
    for (int s = 2; s < 4; s++)
      for (int c = 0; c < 40; c++)
        push(s, 20'h8000 + 20'(c), 20'd1, 1);
    #0.2 rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.2 rst_n = 1'b1;
    for (int s = 0; s < 4; s++) begin
      queued[s].delete();
      open_size[s].delete();
      reported[s] = 0;
      for (int b = 0; b < 64; b++)
        expected[s][b].delete();
    end
    timed_command(3, 20'h0abcd, 20'd1, 3);
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (int s = 0; s < 4; s++) begin
      queued[s].delete();
      open_size[s].delete();
      reported[s] = 0;
      for (int b = 0; b < 64; b++)
        expected[s][b].delete();
    end
  endtask

  initial begin
    bit [19:0] strides [4];
    bit [31:0] value;
    if (!$value$plusargs("latency=%d", latency)) latency = 4;
    for (int s = 0; s < 4; s++) begin
      issued[s] = 0;
      retired[s] = 0;
      reported[s] = 0;
    end
    reset_both();

    // latency, first in the first ready cycle after reset, then to gated tiles
    timed_command(0, 20'h12345, 20'd1, 1);
    for (int s = 0; s < 4; s++) begin
      repeat (40) @(posedge clk);
      timed_command(s, $urandom, 20'($urandom_range(0, 8)), $urandom_range(1, 20));
      repeat (40) @(posedge clk);
      timed_command(s, $urandom, 20'(2 * $urandom_range(0, 40) + 1), $urandom_range(1, 8));
    end
    timed_command(2, 20'h00007, 20'hfffff, 5);

    // throughput
    strides = '{20'd1, 20'd1, 20'd1, 20'd1};
    throughput("unit_stride", strides, 128, 32.0);
    strides = '{20'd3, 20'd5, 20'd7, 20'd9};
    throughput("odd_stride", strides, 128, 24.0);
    strides = '{20'd17, 20'd33, 20'd65, 20'd129};
    throughput("spread_stride", strides, 128, 24.0);

    // retire links held off under single-tile and unit-stride commands
    for (int c = 0; c < 6; c++) begin
      push(0, 20'h00100 + 20'(c * 1024), 20'd8, 128);
      push(1, 20'h20000 + 20'(c * 128), 20'd1, 128);
    end
    ret_ready = 4'b1100;
    repeat (400) @(posedge clk);
    #0.1 ret_ready = 4'hf;
    drain(20000);

    // random traffic with random retire links
    for (int s = 0; s < 4; s++)
      for (int c = 0; c < 40; c++)
        push(s, $urandom, ($urandom_range(0, 3) == 0) ? 20'($urandom) : 20'($urandom_range(0, 16)), $urandom_range(1, 128));
    repeat (5000) begin
      @(posedge clk);
      #0.1 ret_ready = 4'($urandom);
    end
    ret_ready = 4'hf;
    drain(50000);

    // registers
    cfg_access(1'b0, 8'h00, 32'd0, value);
    if (value != 32'h564C5355) fail($sformatf("ID 0x%08h", value));
    for (int s = 0; s < 4; s++) begin
      if (retired[s] != issued[s]) fail($sformatf("stream %0d: %0d of %0d elements reported", s, retired[s], issued[s]));
      cfg_access(1'b0, 8'h04 + 8'(s), 32'd0, value);
      if (value != 32'(retired[s])) fail($sformatf("ELEMENTS_%0d 0x%08h, expected 0x%08h", s, value, 32'(retired[s])));
    end
    cfg_access(1'b1, 8'h01, 32'hffff_ff5a, value);
    cfg_access(1'b0, 8'h01, 32'd0, value);
    if (value != 32'h5a) fail($sformatf("CLOCK_OVERRIDE 0x%08h", value));
    cfg_access(1'b0, 8'h02, 32'd0, value);
    if (value != 32'h0000_0000) fail($sformatf("STATUS 0x%08h when idle", value));

    // core resets alone with commands offered throughout, at three phases
    // of traffic; ELEMENTS_s is cleared, so this comes after the registers
    core_reset_with_offers(0);
    core_reset_with_offers(1);
    core_reset_with_offers(37);
    if (reset_checks < 4) fail($sformatf("cmd_ready judged at edge 3 of %0d resets, expected 4", reset_checks));

    $display("requests %0d", requests);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1000000;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
