module vlsu_control_cfg (
  input  wire        cfg_clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        cfg_req,
  input  wire        cfg_we,
  input  wire [7:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output wire [31:0] cfg_rdata,

  output wire        request,
  output wire        request_we,
  output wire [7:0]  request_addr,
  output wire [31:0] request_wdata,
  input  wire        core_ack,
  input  wire [31:0] core_rdata
);

  reg        request_q;
  reg        ack_q;
  reg        we_q;
  reg [7:0]  addr_q;
  reg [31:0] wdata_q;
  reg [31:0] rdata_q;

  wire ack_seen;

  vlsu_sync u_ack_sync (
    .clk      (cfg_clk),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  // a new request waits until the core has dropped the previous acknowledge
  wire start = cfg_req & ~request_q & ~ack_seen;
  wire finish = request_q & ack_seen;

  always @(posedge cfg_clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      request_q <= start | (request_q & ~ack_seen);
      ack_q <= finish;
    end
  end

  // held request, stable while the request flag is high
  wire hold_clk;

  vlsu_clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      (start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    we_q <= cfg_we;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // read data, loaded with the acknowledge
  wire rdata_clk;

  vlsu_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (finish | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    if (!rst_n) begin
      rdata_q <= 32'd0;
    end else begin
      rdata_q <= core_rdata;
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_rdata = rdata_q;
  assign request = request_q;
  assign request_we = we_q;
  assign request_addr = addr_q;
  assign request_wdata = wdata_q;

endmodule
