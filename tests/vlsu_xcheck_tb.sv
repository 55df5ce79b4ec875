`timescale 1ns/1ps

module vlsu_xcheck_tb;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic [3:0] cmd_valid;
  wire [3:0] cmd_ready;
  logic [79:0] cmd_base;
  logic [79:0] cmd_stride;
  logic [27:0] cmd_last;
  wire [3:0] ret_valid;
  logic [3:0] ret_ready;
  wire [31:0] ret_count;
  wire [3:0] ret_last;
  wire [63:0] bank_req_sel;
  wire [895:0] bank_req_addr;
  wire [447:0] bank_req_tag;
  logic [63:0] bank_cpl_valid;
  logic [447:0] bank_cpl_tag;
  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [51:0] scan_out;

  vlsu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_base(cmd_base),
    .cmd_stride(cmd_stride),
    .cmd_last(cmd_last),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_count(ret_count),
    .ret_last(ret_last),
    .bank_req_sel(bank_req_sel),
    .bank_req_addr(bank_req_addr),
    .bank_req_tag(bank_req_tag),
    .bank_cpl_valid(bank_cpl_valid),
    .bank_cpl_tag(bank_cpl_tag),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in(52'd0),
    .scan_out(scan_out)
  );

  int errors;
  int cycle;
  int cfg_cycle;
  int core_reset_edges;
  int cfg_reset_edges;
  bit [63:0] echo[4];
  bit [447:0] echo_tag[4];

  initial begin
    clk = 0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    cfg_clk = 0;
    #0.37;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // the scratchpad returns every known request two cycles later
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int b = 0; b < 64; b++) begin
      echo[0][b] <= bank_req_sel[b] === 1'b1;
      echo_tag[0][7*b +: 7] <= bank_req_tag[7*b +: 7];
    end
    echo[1] <= echo[0];
    echo_tag[1] <= echo_tag[0];
    bank_cpl_valid <= echo[1];
    bank_cpl_tag <= echo_tag[1];
  end

  // reset counts start at the fall; checks start once the reset has acted
  always @(posedge clk)
    core_reset_edges <= rst_n ? core_reset_edges : core_reset_edges + 1;

  always @(posedge cfg_clk)
    cfg_reset_edges <= cfg_rst_n ? cfg_reset_edges : cfg_reset_edges + 1;

  always @(negedge clk)
    if (core_reset_edges >= 7) begin
      if ($isunknown(cmd_ready) || $isunknown(ret_valid) || $isunknown(ret_last)
          || $isunknown(bank_req_sel)) begin
        errors++;
        if (errors < 10)
          $display("ERROR %0t: unknown control output: cmd_ready %b ret_valid %b ret_last %b bank_req_sel %h",
                   $time, cmd_ready, ret_valid, ret_last, bank_req_sel);
      end
    end

  always @(negedge cfg_clk)
    if (cfg_reset_edges >= 3 && $isunknown(cfg_ack)) begin
      errors++;
      if (errors < 10)
        $display("ERROR %0t: cfg_ack unknown", $time);
    end

  task automatic cfg_read(input bit [7:0] address);
    int wait_cycles;
    @(negedge cfg_clk);
    cfg_req = 1;
    cfg_we = 0;
    cfg_addr = address;
    wait_cycles = 0;
    while (cfg_ack !== 1'b1 && wait_cycles < 20) begin
      @(posedge cfg_clk);
      wait_cycles++;
    end
    if (cfg_ack !== 1'b1) begin
      errors++;
      $display("ERROR %0t: no acknowledge for a read of 0x%02h", $time, address);
    end
    @(negedge cfg_clk);
    cfg_req = 0;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    cfg_cycle = 0;
    core_reset_edges = 0;
    cfg_reset_edges = 0;
    echo[0] = 0;
    echo[1] = 0;
    echo_tag[0] = 0;
    echo_tag[1] = 0;
    cmd_valid = 0;
    cmd_base = 0;
    cmd_stride = 0;
    cmd_last = 0;
    ret_ready = 4'hf;
    bank_cpl_valid = 0;
    bank_cpl_tag = 0;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;

    // a reset that never comes is the bad input that this check must catch
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1;
      cfg_rst_n = 1;
      core_reset_edges = 16;
      cfg_reset_edges = 4;
    end else begin
      rst_n = 0;
      cfg_rst_n = 0;
      #(1.25 * 16);
      rst_n = 1;
      #(10.0 * 4 - 1.25 * 16 + 0.37);
      cfg_rst_n = 1;
    end

    repeat (20) @(negedge clk);
    cmd_valid = 4'hf;
    for (int s = 0; s < 4; s++) begin
      cmd_base[20*s +: 20] = 20'h01000 * (s + 1);
      cmd_stride[20*s +: 20] = 20'(2 * s + 1);
      cmd_last[7*s +: 7] = 7'd31;
    end
    @(negedge clk);
    for (int n = 0; n < 100 && cmd_ready !== 4'hf; n++)
      @(negedge clk);
    if (cmd_ready !== 4'hf) begin
      errors++;
      $display("ERROR %0t: commands not taken", $time);
    end
    cmd_valid = 0;
    cfg_read(8'h00);
    cfg_read(8'h02);
    repeat (400) @(negedge clk);

    if (errors == 0)
      $display("XCHECK PASS");
    else begin
      $display("XCHECK FAIL");
      $fatal(1, "%0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
