module vlsu_tile_matcher #(
  parameter WINDOW_DEPTH = 40
) (
  input  wire                                 clk,
  input  wire                                 rst_n,
  input  wire                                 scan_en,
  input  wire [WINDOW_DEPTH-1:0]              valid_q,
  input  wire [WINDOW_DEPTH*WINDOW_DEPTH-1:0] age_q,
  input  wire [8*WINDOW_DEPTH-1:0]            bank_q,
  output wire [WINDOW_DEPTH-1:0]              grant,
  output wire [8*WINDOW_DEPTH-1:0]            grant_q
);

  // The assertions below judge the tile only once it has been held in reset
  // at four edges in a row. In gate simulation every flop starts at random,
  // and this tile's reset comes from flops of the level above, which can
  // read low for an edge or two and high again before the real reset
  // arrives; the interface asks for a far longer reset. No logic reads these
  // flops, so synthesis removes them.
  reg [3:0] reset_edges = 4'b0000;
  reg       reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_edges <= {reset_edges[2:0], !rst_n};
    if (&reset_edges) reset_seen <= 1'b1;
  end

  // oldest valid entry of each bank
  genvar entry;
  genvar bank;
  generate
    for (entry = 0; entry < WINDOW_DEPTH; entry = entry + 1) begin : g_entry
      assign grant[entry] = valid_q[entry] & ~|(age_q[WINDOW_DEPTH*entry +: WINDOW_DEPTH] & valid_q);
    end
  endgenerate

  // one-hot grant register per bank
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      wire [WINDOW_DEPTH-1:0] on_bank;
      for (entry = 0; entry < WINDOW_DEPTH; entry = entry + 1) begin : g_column
        assign on_bank[entry] = bank_q[8*entry + bank];
      end

      wire [WINDOW_DEPTH-1:0] bank_grant = grant & on_bank;
      reg  [WINDOW_DEPTH-1:0] granted;
      wire                    bank_clock;

      // every bank with a valid entry grants one, so the gate needs no grant term
      vlsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (|(valid_q & on_bank) | |granted | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (bank_clock)
      );

      always @(posedge bank_clock) begin
        if (!rst_n) begin
          granted <= {WINDOW_DEPTH{1'b0}};
        end else begin
          granted <= bank_grant;
        end
      end

      assign grant_q[WINDOW_DEPTH*bank +: WINDOW_DEPTH] = granted;

      one_grant_per_bank: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (bank_grant & (bank_grant - 1'b1)) == '0);
      busy_bank_grants: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(|(valid_q & on_bank)) || |bank_grant);
    end
  endgenerate

endmodule
