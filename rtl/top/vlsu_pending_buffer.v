module vlsu_pending_buffer (
  input  wire         control_clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         group_valid,
  input  wire [159:0] group_address,
  input  wire [7:0]   group_mask,
  output wire         group_accept,

  input  wire [7:0]   moved,
  output wire [7:0]   lane_valid,
  output wire [135:0] lane_data
);

  // One lane of two elements per tile holds them in element order. The
  // elements of a group fall on distinct tiles, so a group adds at most one
  // to each lane. A group enters only where its lanes hold at most one
  // element at the start of the cycle, which keeps ins_ready off this path.
  // The assertions below judge the buffer only once it has been held in
  // reset at four edges in a row, because in gate simulation every flop
  // starts at random. No logic reads these flops, so synthesis removes them.
  reg [3:0] reset_edges = 4'b0000;
  reg       reset_seen = 1'b0;

  always @(posedge control_clk) begin
    reset_edges <= {reset_edges[2:0], !rst_n};
    if (&reset_edges) reset_seen <= 1'b1;
  end

  wire [7:0] room;
  wire [7:0] targeted;
  wire [7:0] fits;

  genvar t;
  genvar k;
  genvar e;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_fits
      assign fits[k] = ~group_mask[k] | room[group_address[20*k +: 3]];
    end
  endgenerate

  wire write = group_valid & (&fits);
  assign group_accept = write;

  generate
    for (t = 0; t < 8; t = t + 1) begin : g_lane
      // the element of the group on this tile
      wire [7:0]  select;
      wire [16:0] element [0:7];
      for (k = 0; k < 8; k = k + 1) begin : g_select
        assign select[k] = group_mask[k] & (group_address[20*k +: 3] == t);
        if (k == 0) begin : g_start
          assign element[k] = group_address[20*k + 3 +: 17] & {17{select[k]}};
        end else begin : g_chain
          assign element[k] = element[k-1] | (group_address[20*k + 3 +: 17] & {17{select[k]}});
        end
      end
      assign targeted[t] = |select;

      reg [1:0] count_q;
      reg       head_q;

      assign room[t] = ~count_q[1];

      wire push = write & targeted[t];
      wire [1:0] kept = count_q - {1'b0, moved[t]};
      wire kept_head = head_q ^ moved[t];
      wire position = kept_head ^ kept[0];

      always @(posedge control_clk) begin
        if (!rst_n) begin
          count_q <= 2'd0;
          head_q <= 1'b0;
        end else begin
          count_q <= kept + {1'b0, push};
          head_q <= kept_head;
        end
      end

      wire [16:0] entry [0:1];
      for (e = 0; e < 2; e = e + 1) begin : g_entry
        wire entry_clk;
        reg [16:0] element_q;

        vlsu_clock_gate u_gate (
          .clk         (control_clk),
          .enable      ((push & (position == e)) | ~rst_n),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
          element_q <= element[7];
        end

        entry_clock_only_on_push: assert property (@(posedge entry_clk) disable iff (!reset_seen || rst_n !== 1'b1 || scan_en) (push && position == e) || !rst_n);

        assign entry[e] = element_q;
      end

      assign lane_valid[t] = count_q != 2'd0;
      assign lane_data[17*t +: 17] = entry[head_q];
    end
  endgenerate

endmodule
