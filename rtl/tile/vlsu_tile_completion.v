module vlsu_tile_completion (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [7:0]  bank_cpl_valid,
  input  wire [55:0] bank_cpl_tag,
  output reg  [7:0]  completion_valid,
  output wire [55:0] completion_tag
);

  always @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= 8'd0;
    end else begin
      completion_valid <= bank_cpl_valid;
    end
  end

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      reg  [6:0] tag;
      wire       tag_clock;

      vlsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_cpl_valid[bank] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (tag_clock)
      );

      always @(posedge tag_clock) begin
        if (!rst_n) begin
          tag <= 7'd0;
        end else begin
          tag <= bank_cpl_tag[7*bank +: 7];
        end
      end

      assign completion_tag[7*bank +: 7] = tag;
    end
  endgenerate

endmodule
