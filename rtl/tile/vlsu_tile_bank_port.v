module vlsu_tile_bank_port #(
  parameter WINDOW_DEPTH = 40
) (
  input  wire                       clk,
  input  wire                       rst_n,
  input  wire                       scan_en,
  input  wire [WINDOW_DEPTH-1:0]    grant_q,
  input  wire [14*WINDOW_DEPTH-1:0] word_q,
  input  wire [7*WINDOW_DEPTH-1:0]  tag_q,
  output reg                        request_select,
  output reg  [13:0]                request_word,
  output reg  [6:0]                 request_tag
);

  wire granted = |grant_q;

  // read crossbar
  reg [13:0] word_read;
  reg  [6:0] tag_read;
  integer entry;
  always @* begin
    word_read = 14'd0;
    tag_read = 7'd0;
    for (entry = 0; entry < WINDOW_DEPTH; entry = entry + 1) begin
      word_read = word_read | ({14{grant_q[entry]}} & word_q[14*entry +: 14]);
      tag_read = tag_read | ({7{grant_q[entry]}} & tag_q[7*entry +: 7]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      request_select <= 1'b0;
    end else begin
      request_select <= granted;
    end
  end

  // word and tag have no reset of their own: the gate stays open in reset
  // and reads zeros once the grant register has cleared
  wire port_clock;

  vlsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (granted | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always @(posedge port_clock) begin
    request_word <= word_read;
    request_tag <= tag_read;
  end

endmodule
