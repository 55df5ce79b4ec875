module vlsu_address_generator (
  input  wire         control_clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         available,
  input  wire [19:0]  base,
  input  wire [19:0]  stride,
  input  wire [6:0]   last,
  output wire         take,

  output wire         group_valid,
  output wire [159:0] group_address,
  output wire [7:0]   group_mask,
  input  wire         group_accept
);

  reg        valid_q;
  reg [19:0] base_q;
  reg [19:0] middle_q;
  reg [6:0]  remaining_q;
  reg [19:0] stride_q;
  reg [19:0] stride_three_q;

  wire [19:0] stride_two = {stride_q[18:0], 1'b0};

  // a group holds one period of the stride's tile pattern (8, 4, 2 or 1
  // elements), so that its elements fall on distinct tiles
  wire [1:0]  period_log = stride_q[0] ? 2'd3 : stride_q[1] ? 2'd2 : stride_q[2] ? 2'd1 : 2'd0;
  wire [19:0] step = stride_q << period_log;
  wire [6:0]  remaining_high = remaining_q >> period_log;

  wire last_group = remaining_high == 7'd0;
  wire produce = valid_q & group_accept;
  wire done = produce & last_group;

  // elements 0 and 4 are held, the others are one add away
  assign group_valid = valid_q;
  assign group_address[19:0] = base_q;
  assign group_address[39:20] = base_q + stride_q;
  assign group_address[59:40] = base_q + stride_two;
  assign group_address[79:60] = base_q + stride_three_q;
  assign group_address[99:80] = middle_q;
  assign group_address[119:100] = middle_q + stride_q;
  assign group_address[139:120] = middle_q + stride_two;
  assign group_address[159:140] = middle_q + stride_three_q;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_mask
      assign group_mask[k] = (k < (1 << period_log)) & (~last_group | (remaining_q[2:0] >= k));
    end
  endgenerate

  // the next command moves in from the command store as the last group
  // leaves, with four and three times its stride formed on the way
  assign take = available & (~valid_q | done);

  wire [19:0] loaded_middle = base + {stride[17:0], 2'b00};
  wire [19:0] loaded_stride_three = stride + {stride[18:0], 1'b0};

  always @(posedge control_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= take | (valid_q & ~done);
    end
  end

  wire position_clk;
  wire stride_clk;

  vlsu_clock_gate u_position_gate (
    .clk         (control_clk),
    .enable      (take | produce | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  vlsu_clock_gate u_stride_gate (
    .clk         (control_clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stride_clk)
  );

  always @(posedge position_clk) begin
    if (take) begin
      base_q <= base;
      middle_q <= loaded_middle;
      remaining_q <= last;
    end else begin
      base_q <= base_q + step;
      middle_q <= middle_q + step;
      remaining_q <= remaining_q - (7'd1 << period_log);
    end
  end

  always @(posedge stride_clk) begin
    stride_q <= stride;
    stride_three_q <= loaded_stride_three;
  end

  // The assertions below judge the generator only once it has been held in
  // reset at four edges in a row, because in gate simulation every flop
  // starts at random. No logic reads these flops, so synthesis removes them.
  reg [3:0] reset_edges = 4'b0000;
  reg       reset_seen = 1'b0;

  always @(posedge control_clk) begin
    reset_edges <= {reset_edges[2:0], !rst_n};
    if (&reset_edges) reset_seen <= 1'b1;
  end

  position_clock_only_on_move: assert property (@(posedge position_clk) disable iff (!reset_seen || rst_n !== 1'b1 || scan_en) take || produce || !rst_n);
  stride_clock_only_on_take: assert property (@(posedge stride_clk) disable iff (!reset_seen || rst_n !== 1'b1 || scan_en) take || !rst_n);

endmodule
