module vlsu_tile_completion (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [7:0]  bank_cpl_valid,
  input  wire [55:0] bank_cpl_tag,
  output reg  [7:0]  completion_valid,
  output wire [55:0] completion_tag
);

  // The assertions below judge the tile only once it has been held in reset
  // at four edges in a row, as in the other units of the tile. No logic reads
  // these flops, so synthesis removes them.
  reg [3:0] reset_edges = 4'b0000;
  reg       reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_edges <= {reset_edges[2:0], !rst_n};
    if (&reset_edges) reset_seen <= 1'b1;
  end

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

      // The scratchpad may drive any tag while its valid is low, so the tag
      // is masked where it enters, which keeps the wires to the register
      // still between completions.
      wire [6:0] tag_in = bank_cpl_tag[7*bank +: 7] & {7{bank_cpl_valid[bank]}};

      always @(posedge tag_clock) begin
        if (!rst_n) begin
          tag <= 7'd0;
        end else begin
          tag <= tag_in;
        end
      end

      tag_quiet_without_valid: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) bank_cpl_valid[bank] || tag_in == 7'd0);

      assign completion_tag[7*bank +: 7] = tag;
    end
  endgenerate

endmodule
