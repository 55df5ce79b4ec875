module vlsu_slice (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [3:0]  hand,
  input  wire [67:0] hand_data,
  output wire [3:0]  can_load,
  input  wire        clock_override,

  output wire        tile_clk,
  output wire        tile_rst_n,
  output wire [3:0]  ins_valid,
  output wire [11:0] ins_bank,
  output wire [55:0] ins_addr,
  input  wire [3:0]  ins_ready,
  input  wire [23:0] cnt_retired,
  input  wire        busy,

  output wire [23:0] count,
  output wire        busy_captured
);

  reg        root_enable_q;
  reg        root_enable_delayed_q;
  reg        tile_reset_q;
  reg        reset_tail_q;
  reg [1:0]  offered_q;
  reg [3:0]  port_valid_q;
  reg [23:0] count_q;
  reg        busy_q;

  wire [3:0] port_valid_next = hand | (port_valid_q & ~ins_ready);

  assign can_load = ~port_valid_q | ins_ready;

  // insertion-port registers, one gate per stream
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_port
      wire port_clk;
      reg [16:0] element_q;

      vlsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (hand[s] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
      );

      always @(posedge port_clk) begin
        element_q <= hand_data[17*s +: 17];
      end

      assign ins_bank[3*s +: 3] = element_q[2:0];
      assign ins_addr[14*s +: 14] = element_q[16:3];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 4'd0;
    end else begin
      port_valid_q <= port_valid_next;
    end
  end

  assign ins_valid = port_valid_q;

  // root clock gate and its enable
  always @(posedge clk) begin
    tile_reset_q <= rst_n;
    reset_tail_q <= ~tile_reset_q;
    if (!rst_n) begin
      offered_q <= 2'b00;
    end else begin
      offered_q <= {offered_q[0], |port_valid_q};
    end
    root_enable_q <= ~rst_n | ~tile_reset_q | reset_tail_q | (|port_valid_next) | (|port_valid_q)
                     | (|offered_q) | busy_q | clock_override;
    root_enable_delayed_q <= root_enable_q;
  end

  vlsu_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable_q),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  assign tile_rst_n = tile_reset_q;

  // The tile's counts and busy change only after an edge of its clock, so
  // their capture follows the root enable by one cycle.
  wire capture_clk;

  vlsu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (root_enable_delayed_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    if (!rst_n) begin
      count_q <= 24'd0;
      busy_q <= 1'b0;
    end else begin
      count_q <= cnt_retired;
      busy_q <= busy;
    end
  end

  assign count = count_q;
  assign busy_captured = busy_q;

endmodule
