module vlsu_tile #(
  parameter WINDOW_DEPTH = 40
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [3:0]   ins_valid,
  output wire [3:0]   ins_ready,
  input  wire [11:0]  ins_bank,
  input  wire [55:0]  ins_addr,
  output wire [23:0]  cnt_retired,
  output reg          busy,
  output wire [7:0]   bank_req_sel,
  output wire [111:0] bank_req_addr,
  output wire [55:0]  bank_req_tag,
  input  wire [7:0]   bank_cpl_valid,
  input  wire [55:0]  bank_cpl_tag,
  input  wire         scan_en,
  input  wire [5:0]   scan_in,
  output wire [5:0]   scan_out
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

  // no stream may see acceptance while the window is being cleared
  ready_low_in_reset: assert property (@(posedge clk) disable iff (!reset_seen) rst_n !== 1'b1 |-> ins_ready == 4'b0000);

  localparam GROUPS = (WINDOW_DEPTH + 3) / 4;

  wire [3:0]                          admit;
  wire [4*WINDOW_DEPTH-1:0]           write_select;
  wire [WINDOW_DEPTH-1:0]             write_enable;
  wire [GROUPS-1:0]                   group_write;
  wire [WINDOW_DEPTH-1:0]             valid_q;
  wire [8*WINDOW_DEPTH-1:0]           bank_q;
  wire [14*WINDOW_DEPTH-1:0]          word_q;
  wire [7*WINDOW_DEPTH-1:0]           tag_q;
  wire [WINDOW_DEPTH*WINDOW_DEPTH-1:0] age_q;
  wire [WINDOW_DEPTH-1:0]             grant;
  wire [8*WINDOW_DEPTH-1:0]           grant_q;
  wire [7:0]                          completion_valid;
  wire [55:0]                         completion_tag;
  wire [19:0]                         lane_slot;
  wire [3:0]                          slot_available;
  wire [3:0]                          empty_next;

  // one-hot bank of each insertion port
  wire [31:0] lane_bank;

  genvar stream;
  generate
    for (stream = 0; stream < 4; stream = stream + 1) begin : g_lane
      assign lane_bank[8*stream +: 8] = 8'd1 << ins_bank[3*stream +: 3];
    end
  endgenerate

  vlsu_tile_insert #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_insert (
    .clk            (clk),
    .rst_n          (rst_n),
    .ins_valid      (ins_valid),
    .valid_q        (valid_q),
    .slot_available (slot_available),
    .ins_ready      (ins_ready),
    .admit          (admit),
    .write_select   (write_select),
    .write_enable   (write_enable),
    .group_write    (group_write)
  );

  vlsu_tile_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_select (write_select),
    .write_enable (write_enable),
    .group_write  (group_write),
    .grant        (grant),
    .lane_bank    (lane_bank),
    .lane_word    (ins_addr),
    .lane_slot    (lane_slot),
    .valid_q      (valid_q),
    .bank_q       (bank_q),
    .word_q       (word_q),
    .tag_q        (tag_q)
  );

  vlsu_tile_age_matrix #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_age_matrix (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid_q      (valid_q),
    .bank_q       (bank_q),
    .write_select (write_select),
    .write_enable (write_enable),
    .group_write  (group_write),
    .lane_bank    (lane_bank),
    .age_q        (age_q)
  );

  vlsu_tile_matcher #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_matcher (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .valid_q (valid_q),
    .age_q   (age_q),
    .bank_q  (bank_q),
    .grant   (grant),
    .grant_q (grant_q)
  );

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_port
      vlsu_tile_bank_port #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
      ) u_bank_port (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .grant_q        (grant_q[WINDOW_DEPTH*bank +: WINDOW_DEPTH]),
        .word_q         (word_q),
        .tag_q          (tag_q),
        .request_select (bank_req_sel[bank]),
        .request_word   (bank_req_addr[14*bank +: 14]),
        .request_tag    (bank_req_tag[7*bank +: 7])
      );

      select_follows_grant: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) bank_req_sel[bank] == $past(|grant_q[WINDOW_DEPTH*bank +: WINDOW_DEPTH]));
    end
  endgenerate

  vlsu_tile_completion u_completion (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bank_cpl_valid   (bank_cpl_valid),
    .bank_cpl_tag     (bank_cpl_tag),
    .completion_valid (completion_valid),
    .completion_tag   (completion_tag)
  );

  generate
    for (stream = 0; stream < 4; stream = stream + 1) begin : g_stream
      vlsu_tile_reorder #(
        .STREAM (stream)
      ) u_reorder (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .admit            (admit[stream]),
        .completion_valid (completion_valid),
        .completion_tag   (completion_tag),
        .slot             (lane_slot[5*stream +: 5]),
        .slot_available   (slot_available[stream]),
        .empty_next       (empty_next[stream]),
        .count            (cnt_retired[6*stream +: 6])
      );

      wire [WINDOW_DEPTH-1:0] written_by_stream;
      genvar entry;
      for (entry = 0; entry < WINDOW_DEPTH; entry = entry + 1) begin : g_entry
        assign written_by_stream[entry] = write_select[4*entry + stream];
      end

      write_matches_admission: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (written_by_stream & (written_by_stream - 1'b1)) == '0 && (|written_by_stream == admit[stream]));
    end
  endgenerate

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      localparam integer LAST = (4*group + 3 < WINDOW_DEPTH) ? 4*group + 3 : WINDOW_DEPTH - 1;

      group_write_matches_entries: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) group_write[group] == |write_enable[LAST:4*group]);
    end
  endgenerate

  // every element in the window, a bank port or a completion register
  // still holds its reorder slot, so the slots alone decide busy
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= ~&empty_next;
    end
  end

  // chains are stitched after placement
  assign scan_out = 6'd0;

endmodule
