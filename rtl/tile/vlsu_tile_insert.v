module vlsu_tile_insert #(
  parameter WINDOW_DEPTH = 40
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire [3:0]                ins_valid,
  input  wire [WINDOW_DEPTH-1:0]   valid_q,
  input  wire [3:0]                slot_available,
  output wire [3:0]                ins_ready,
  output wire [3:0]                admit,
  output wire [4*WINDOW_DEPTH-1:0] write_select,
  output wire [WINDOW_DEPTH-1:0]   write_enable,
  output wire [(WINDOW_DEPTH+3)/4-1:0] group_write
);

  localparam GROUPS = (WINDOW_DEPTH + 3) / 4;

  // six prefix levels cover every legal depth up to 64
  localparam LEVELS = 6;

  function [3:0] saturating_sum;
    input [3:0] low;
    input [3:0] high;
    begin
      saturating_sum[0] = low[0] | high[0];
      saturating_sum[1] = low[1] | high[1] | (low[0] & high[0]);
      saturating_sum[2] = low[2] | high[2] | (low[0] & high[1]) | (low[1] & high[0]);
      saturating_sum[3] = low[3] | high[3] | (low[0] & high[2]) | (low[1] & high[1]) | (low[2] & high[0]);
    end
  endfunction

  // bit k of a thermometer: at least k + 1
  function [6:0] saturating_sum7;
    input [6:0] low;
    input [6:0] high;
    integer i;
    integer j;
    begin
      saturating_sum7 = low | high;
      for (i = 0; i < 6; i = i + 1) begin
        for (j = 0; i + j < 6; j = j + 1) begin
          saturating_sum7[i+j+1] = saturating_sum7[i+j+1] | (low[i] & high[j]);
        end
      end
    end
  endfunction

  wire [WINDOW_DEPTH-1:0] free = ~valid_q;

  // The registered promise is shown at the port only while the tile is out
  // of reset, so that no stream sees acceptance from a tile whose window is
  // being cleared (Interface, Tile interface). Admission follows the port.
  reg  [3:0] ready_q;
  assign ins_ready = ready_q & {4{rst_n}};
  assign admit = ins_valid & ins_ready;

  // free entries below each entry, as a thermometer saturating at 4
  wire [4*WINDOW_DEPTH*(LEVELS+1)-1:0] prefix;

  genvar level;
  genvar entry;
  generate
    for (entry = 0; entry < WINDOW_DEPTH; entry = entry + 1) begin : g_leaf
      assign prefix[4*entry +: 4] = {3'b000, free[entry]};
    end

    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      for (entry = 0; entry < WINDOW_DEPTH; entry = entry + 1) begin : g_node
        localparam integer HERE = 4*(WINDOW_DEPTH*level + entry);
        localparam integer NEXT = 4*(WINDOW_DEPTH*(level+1) + entry);
        localparam integer LEFT = 4*(WINDOW_DEPTH*level + ((entry >> level) << level) - 1);
        if ((entry >> level) % 2 == 1) begin : g_join
          assign prefix[NEXT +: 4] = saturating_sum(prefix[LEFT +: 4], prefix[HERE +: 4]);
        end else begin : g_pass
          assign prefix[NEXT +: 4] = prefix[HERE +: 4];
        end
      end
    end
  endgenerate

  // admissions of this cycle, as a thermometer
  wire [3:0] admitted_at_least;
  assign admitted_at_least[0] = |admit;
  assign admitted_at_least[1] = (admit[0] & admit[1]) | (admit[0] & admit[2]) | (admit[0] & admit[3]) | (admit[1] & admit[2]) | (admit[1] & admit[3]) | (admit[2] & admit[3]);
  assign admitted_at_least[2] = (admit[0] & admit[1] & admit[2]) | (admit[0] & admit[1] & admit[3]) | (admit[0] & admit[2] & admit[3]) | (admit[1] & admit[2] & admit[3]);
  assign admitted_at_least[3] = &admit;

  // rank of each admitted stream among this cycle's admissions
  wire [3:0] rank_of_stream0 = 4'b0001;
  wire [3:0] rank_of_stream1 = admit[0] ? 4'b0010 : 4'b0001;
  wire [1:0] below_stream2 = admit[0] + admit[1];
  wire [1:0] below_stream3 = admit[0] + admit[1] + admit[2];
  wire [3:0] rank_of_stream2 = 4'b0001 << below_stream2;
  wire [3:0] rank_of_stream3 = 4'b0001 << below_stream3;

  // the k-th lowest free entry takes the k-th admitted stream
  generate
    for (entry = 0; entry < WINDOW_DEPTH; entry = entry + 1) begin : g_select
      wire [3:0] below;
      wire [3:0] rank;
      if (entry == 0) begin : g_first
        assign below = 4'b0000;
      end else begin : g_other
        assign below = prefix[4*(WINDOW_DEPTH*LEVELS + entry - 1) +: 4];
      end
      assign rank = {below[2] & ~below[3], below[1] & ~below[2], below[0] & ~below[1], ~below[0]};
      assign write_select[4*entry + 0] = free[entry] & admit[0] & |(rank & rank_of_stream0);
      assign write_select[4*entry + 1] = free[entry] & admit[1] & |(rank & rank_of_stream1);
      assign write_select[4*entry + 2] = free[entry] & admit[2] & |(rank & rank_of_stream2);
      assign write_select[4*entry + 3] = free[entry] & admit[3] & |(rank & rank_of_stream3);
      // written when fewer free entries lie below it than are admitted
      assign write_enable[entry] = free[entry] & |(admitted_at_least & ~below);
    end
  endgenerate

  // a group of four entries is written when its lowest free entry is, which
  // keeps the age-matrix gate enables off the per-stream selects
  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      localparam integer LAST = (4*group + 3 < WINDOW_DEPTH) ? 4*group + 3 : WINDOW_DEPTH - 1;
      wire [3:0] below;
      if (group == 0) begin : g_first
        assign below = 4'b0000;
      end else begin : g_other
        assign below = prefix[4*(WINDOW_DEPTH*LEVELS + 4*group - 1) +: 4];
      end
      assign group_write[group] = |free[LAST:4*group] & |(admitted_at_least & ~below);
    end
  endgenerate

  // Free entries of the window as a thermometer that saturates at 7, the most
  // that four admissions and the fourth place of the rotation ask for. It is
  // summed from the exact counts of the groups of four in the prefix tree.
  // Sixteen groups cover every legal depth up to 64.
  localparam SLOTS = 16;
  localparam SPAN = 7;

  wire [SPAN*(2*SLOTS-1)-1:0] free_tree;
  wire [SPAN-1:0]             free_at_least = free_tree[SPAN-1:0];

  genvar node;
  generate
    for (group = 0; group < SLOTS; group = group + 1) begin : g_count
      localparam integer LEAF = SPAN*(SLOTS - 1 + group);
      if (group < GROUPS) begin : g_used
        localparam integer LAST = (4*group + 3 < WINDOW_DEPTH) ? 4*group + 3 : WINDOW_DEPTH - 1;
        assign free_tree[LEAF +: SPAN] = {{(SPAN-4){1'b0}}, prefix[4*(2*WINDOW_DEPTH + LAST) +: 4]};
      end else begin : g_unused
        assign free_tree[LEAF +: SPAN] = {SPAN{1'b0}};
      end
    end

    for (node = 0; node < SLOTS - 1; node = node + 1) begin : g_sum
      assign free_tree[SPAN*node +: SPAN] = saturating_sum7(free_tree[SPAN*(2*node+1) +: SPAN], free_tree[SPAN*(2*node+2) +: SPAN]);
    end
  endgenerate

  // admissions of this cycle, exactly 0 to 4
  wire [4:0] admitted_exactly = {admitted_at_least[3], admitted_at_least[2:0] & ~admitted_at_least[3:1], ~admitted_at_least[0]};

  // Every bank that holds a valid entry grants one of them in this cycle, and
  // the grant frees the entry for the next, so a window with any valid entry
  // frees at least one. Counting that one keeps the highest entry in use:
  // without it the window never admitted into its last free entry. An empty
  // window needs no such count at a depth of 8 or more, so the release is
  // taken as one in every cycle. Admissions never outnumber the free entries
  // plus one, since ready is a promise.
  wire [3:0] room_at_least;
  assign room_at_least[0] = admitted_exactly[0] | (admitted_exactly[1] & free_at_least[0]) | (admitted_exactly[2] & free_at_least[1]) | (admitted_exactly[3] & free_at_least[2]) | (admitted_exactly[4] & free_at_least[3]);
  assign room_at_least[1] = (admitted_exactly[0] & free_at_least[0]) | (admitted_exactly[1] & free_at_least[1]) | (admitted_exactly[2] & free_at_least[2]) | (admitted_exactly[3] & free_at_least[3]) | (admitted_exactly[4] & free_at_least[4]);
  assign room_at_least[2] = (admitted_exactly[0] & free_at_least[1]) | (admitted_exactly[1] & free_at_least[2]) | (admitted_exactly[2] & free_at_least[3]) | (admitted_exactly[3] & free_at_least[4]) | (admitted_exactly[4] & free_at_least[5]);
  assign room_at_least[3] = (admitted_exactly[0] & free_at_least[2]) | (admitted_exactly[1] & free_at_least[3]) | (admitted_exactly[2] & free_at_least[4]) | (admitted_exactly[3] & free_at_least[5]) | (admitted_exactly[4] & free_at_least[6]);

  reg  [1:0] pointer;
  wire       rotate = ~room_at_least[3];

  wire [1:0] offset0 = 2'd0 - pointer;
  wire [1:0] offset1 = 2'd1 - pointer;
  wire [1:0] offset2 = 2'd2 - pointer;
  wire [1:0] offset3 = 2'd3 - pointer;

  wire [3:0] ready_next;
  assign ready_next[0] = slot_available[0] & room_at_least[offset0];
  assign ready_next[1] = slot_available[1] & room_at_least[offset1];
  assign ready_next[2] = slot_available[2] & room_at_least[offset2];
  assign ready_next[3] = slot_available[3] & room_at_least[offset3];

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 4'b1111;
      pointer <= 2'd0;
    end else begin
      ready_q <= ready_next;
      pointer <= pointer + rotate;
    end
  end

endmodule
