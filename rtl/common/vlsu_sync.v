module vlsu_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  // no reset on either stage, so that the synchronizer can also carry a reset
  reg [WIDTH-1:0] stage1_q;
  reg [WIDTH-1:0] stage2_q;

  always @(posedge clk) begin
    stage1_q <= data_in;
    stage2_q <= stage1_q;
  end

  assign data_out = stage2_q;

endmodule
