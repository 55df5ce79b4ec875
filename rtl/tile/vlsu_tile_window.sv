module vlsu_tile_window #(
  parameter WINDOW_DEPTH = 40
) (
  input  wire                       clk,
  input  wire                       rst_n,
  input  wire                       scan_en,
  input  wire [4*WINDOW_DEPTH-1:0]  write_select,
  input  wire [WINDOW_DEPTH-1:0]    write_enable,
  input  wire [(WINDOW_DEPTH+3)/4-1:0] group_write,
  input  wire [WINDOW_DEPTH-1:0]    grant,
  input  wire [31:0]                lane_bank,
  input  wire [55:0]                lane_word,
  input  wire [19:0]                lane_slot,
  output reg  [WINDOW_DEPTH-1:0]    valid_q,
  output wire [8*WINDOW_DEPTH-1:0]  bank_q,
  output wire [14*WINDOW_DEPTH-1:0] word_q,
  output wire [7*WINDOW_DEPTH-1:0]  tag_q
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

  // valid bits
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= {WINDOW_DEPTH{1'b0}};
    end else begin
      valid_q <= write_enable | (valid_q & ~grant);
    end
  end

  localparam GROUPS = (WINDOW_DEPTH + 3) / 4;

  // The entry gates of a group of four take their clock from a group gate
  // that opens only when the group is written, so that in other cycles the
  // entry gates' clock pins and the tree to them stay still.
  wire [GROUPS-1:0] group_clock;

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      vlsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_write[group] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (group_clock[group])
      );

      group_clock_only_when_written: assert property (@(posedge group_clock[group]) disable iff (!reset_seen || rst_n !== 1'b1 || scan_en) group_write[group] || !rst_n);
    end
  endgenerate

  // entry fields, each entry behind its own gate
  wire [6:0] lane_tag0 = {2'd0, lane_slot[4:0]};
  wire [6:0] lane_tag1 = {2'd1, lane_slot[9:5]};
  wire [6:0] lane_tag2 = {2'd2, lane_slot[14:10]};
  wire [6:0] lane_tag3 = {2'd3, lane_slot[19:15]};

  genvar entry;
  generate
    for (entry = 0; entry < WINDOW_DEPTH; entry = entry + 1) begin : g_entry
      wire [3:0] select = write_select[4*entry +: 4];
      wire       entry_clock;
      reg  [7:0] bank;
      reg [13:0] word;
      reg  [6:0] tag;

      wire [7:0] bank_next = ({8{select[0]}} & lane_bank[7:0])
                           | ({8{select[1]}} & lane_bank[15:8])
                           | ({8{select[2]}} & lane_bank[23:16])
                           | ({8{select[3]}} & lane_bank[31:24]);
      wire [13:0] word_next = ({14{select[0]}} & lane_word[13:0])
                            | ({14{select[1]}} & lane_word[27:14])
                            | ({14{select[2]}} & lane_word[41:28])
                            | ({14{select[3]}} & lane_word[55:42]);
      wire [6:0] tag_next = ({7{select[0]}} & lane_tag0)
                          | ({7{select[1]}} & lane_tag1)
                          | ({7{select[2]}} & lane_tag2)
                          | ({7{select[3]}} & lane_tag3);

      vlsu_clock_gate u_gate (
        .clk         (group_clock[entry / 4]),
        .enable      (write_enable[entry] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      entry_clock_only_when_written: assert property (@(posedge entry_clock) disable iff (!reset_seen || rst_n !== 1'b1 || scan_en) write_enable[entry] || !rst_n);

      always @(posedge entry_clock) begin
        bank <= bank_next;
        word <= word_next;
        tag <= tag_next;
      end

      assign bank_q[8*entry +: 8] = bank;
      assign word_q[14*entry +: 14] = word;
      assign tag_q[7*entry +: 7] = tag;
    end
  endgenerate

  no_write_into_valid_entry: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (write_enable & valid_q) == '0);

endmodule
