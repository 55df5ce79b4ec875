module vlsu_control_core (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_rst_n,
  input  wire        scan_en,

  input  wire        request,
  input  wire        request_we,
  input  wire [7:0]  request_addr,
  input  wire [31:0] request_wdata,
  output wire        core_ack,
  output wire [31:0] core_rdata,

  output wire        write,
  output wire [7:0]  address,
  output wire [31:0] write_data,
  input  wire [31:0] read_data
);

  reg        ack_q;
  reg [31:0] rdata_q;

  wire request_seen;

  vlsu_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // requests wait while either domain is in reset. The acknowledge answers
  // only to the configuration reset, so that a transfer already acknowledged
  // completes through a core reset.
  wire access = request_seen & ~ack_q & rst_n & cfg_rst_n;

  always @(posedge clk) begin
    if (!cfg_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= access | (ack_q & request_seen);
    end
  end

  // The read data has no reset. This side sees the configuration reset some
  // cfg_clk cycles before the other, which can still complete an acknowledged
  // transfer meanwhile and must then take its data unchanged.
  wire rdata_clk;

  vlsu_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    rdata_q <= request_we ? 32'd0 : read_data;
  end

  assign core_ack = ack_q;
  assign core_rdata = rdata_q;
  assign write = access & request_we;
  assign address = request_addr;
  assign write_data = request_wdata;

endmodule
