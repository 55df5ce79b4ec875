module vlsu_steering (
  input  wire         control_clk,
  input  wire         rst_n,

  input  wire [7:0]   lane_valid,
  input  wire [135:0] lane_data,
  output wire [7:0]   moved,

  input  wire [7:0]   can_load,
  input  wire [31:0]  merging,
  output wire [7:0]   hand,
  output wire [135:0] hand_data
);

  // a lane's oldest element moves to the tile's port while the port can load
  // and fewer than 32 of the stream's elements there are not yet merged
  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_tile
      reg [5:0] credit_q;

      assign hand[t] = lane_valid[t] & can_load[t] & ~credit_q[5];

      always @(posedge control_clk) begin
        if (!rst_n) begin
          credit_q <= 6'd0;
        end else begin
          credit_q <= credit_q + {5'd0, hand[t]} - {2'd0, merging[4*t +: 4]};
        end
      end
    end
  endgenerate

  assign moved = hand;
  assign hand_data = lane_data;

endmodule
