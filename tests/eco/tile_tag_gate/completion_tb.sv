`timescale 1ns/1ps

module completion_tb;

  localparam int RESET_CYCLES = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [7:0]  bank_cpl_valid = 8'd0;
  logic [55:0] bank_cpl_tag = 56'd0;
  wire  [7:0]  completion_valid;
  wire  [55:0] completion_tag;

  vlsu_tile_completion dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .bank_cpl_valid   (bank_cpl_valid),
    .bank_cpl_tag     (bank_cpl_tag),
    .completion_valid (completion_valid),
    .completion_tag   (completion_tag)
  );

  always #0.625 clk = ~clk;

  // tag gate pulses per bank while counting is on
  int  pulses [8];
  bit  counting = 1'b0;
  int  errors = 0;

`define COUNT_PULSES(b) always @(posedge dut.g_bank[b].tag_clock) if (counting) pulses[b]++;
  `COUNT_PULSES(0)
  `COUNT_PULSES(1)
  `COUNT_PULSES(2)
  `COUNT_PULSES(3)
  `COUNT_PULSES(4)
  `COUNT_PULSES(5)
  `COUNT_PULSES(6)
  `COUNT_PULSES(7)

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %s", message);
    end
  endtask

  // a long reset with no completions: each gate opens once, in its first cycle
  task automatic quiet_reset();
    foreach (pulses[b]) pulses[b] = 0;
    @(negedge clk);
    rst_n = 1'b0;
    counting = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    counting = 1'b0;
    rst_n = 1'b1;
    foreach (pulses[b]) begin
      check(pulses[b] == 1, $sformatf("bank %0d: tag gate pulsed %0d times in a reset of %0d cycles, once expected",
        b, pulses[b], RESET_CYCLES));
    end
    check(completion_valid == 8'd0, "completion valid set after reset");
    check(completion_tag == 56'd0, $sformatf("tags not cleared by reset: %h", completion_tag));
  endtask

  // completions on random banks reach the outputs one cycle later
  task automatic traffic(int cycles);
    logic [7:0]  valid;
    logic [55:0] tag;
    logic [55:0] expected_tag;
    expected_tag = completion_tag;
    repeat (cycles) begin
      @(negedge clk);
      valid = 8'($urandom);
      tag = {24'($urandom), 32'($urandom)};
      bank_cpl_valid = valid;
      bank_cpl_tag = tag;
      for (int b = 0; b < 8; b++) begin
        if (valid[b]) expected_tag[7*b +: 7] = tag[7*b +: 7];
      end
      @(negedge clk);
      check(completion_valid == valid, $sformatf("valid %h, expected %h", completion_valid, valid));
      check(completion_tag == expected_tag, $sformatf("tags %h, expected %h", completion_tag, expected_tag));
      bank_cpl_valid = 8'd0;
      bank_cpl_tag = 56'($urandom);
    end
    @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    quiet_reset();
    traffic(200);
    quiet_reset();
    traffic(50);

    // a completion in the first cycle of reset is cleared with the rest
    @(negedge clk);
    rst_n = 1'b0;
    bank_cpl_valid = 8'hff;
    bank_cpl_tag = {56{1'b1}};
    @(negedge clk);
    bank_cpl_valid = 8'd0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    check(completion_tag == 56'd0, $sformatf("tags not cleared by a reset with completions: %h", completion_tag));
    traffic(50);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #10000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
