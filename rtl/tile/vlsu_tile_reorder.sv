module vlsu_tile_reorder #(
  parameter STREAM = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        admit,
  input  wire [7:0]  completion_valid,
  input  wire [55:0] completion_tag,
  output wire [4:0]  slot,
  output wire        slot_available,
  output wire        empty_next,
  output wire [5:0]  count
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

  reg  [5:0] allocate_pointer;
  reg  [5:0] retire_pointer;
  reg [31:0] done;

  wire [5:0] outstanding = allocate_pointer - retire_pointer;

  // completions of this stream
  reg [31:0] done_set;
  reg        completed;
  integer bank;
  always @* begin
    done_set = 32'd0;
    completed = 1'b0;
    for (bank = 0; bank < 8; bank = bank + 1) begin
      if (completion_valid[bank] && completion_tag[7*bank + 5 +: 2] == STREAM) begin
        done_set[completion_tag[7*bank +: 5]] = 1'b1;
        completed = 1'b1;
      end
    end
  end

  // in-order retirement of up to eight slots from the retire pointer
  wire [4:0]  head = retire_pointer[4:0];
  wire [63:0] done_twice = {done, done};
  wire [7:0]  head_done = done_twice[{1'b0, head} +: 8];

  reg [7:0] take;
  integer position;
  always @* begin
    take[0] = head_done[0];
    for (position = 1; position < 8; position = position + 1) begin
      take[position] = take[position-1] & head_done[position];
    end
  end

  // take is a thermometer, so its length encodes directly
  wire [3:0] run;
  assign run[3] = take[7];
  assign run[2] = take[3] & ~take[7];
  assign run[1] = (take[1] & ~take[3]) | (take[5] & ~take[7]);
  assign run[0] = (take[0] & ~take[1]) | (take[2] & ~take[3]) | (take[4] & ~take[5]) | (take[6] & ~take[7]);

  wire [63:0] take_shifted = {56'd0, take} << head;
  wire [31:0] done_clear = take_shifted[31:0] | take_shifted[63:32];

  // one gate for the whole buffer
  wire buffer_clock;

  vlsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (admit | completed | head_done[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always @(posedge buffer_clock) begin
    if (!rst_n) begin
      allocate_pointer <= 6'd0;
      retire_pointer <= 6'd0;
      done <= 32'd0;
    end else begin
      allocate_pointer <= allocate_pointer + admit;
      retire_pointer <= retire_pointer + {2'd0, run};
      done <= (done & ~done_clear) | done_set;
    end
  end

  assign slot = allocate_pointer[4:0];
  assign count = retire_pointer;
  assign slot_available = (outstanding + admit) < 6'd32;

  // no done bit lies past the outstanding slots, so the buffer empties when
  // the run reaches the last of them
  wire [8:0] retired_through = {take, 1'b1};
  assign empty_next = ~admit & (outstanding <= 6'd8) & retired_through[outstanding[3:0]];

  // checks on the completions
  genvar check;
  generate
    for (check = 0; check < 8; check = check + 1) begin : g_check
      wire       mine = completion_valid[check] && completion_tag[7*check + 5 +: 2] == STREAM;
      wire [4:0] completed_slot = completion_tag[7*check +: 5];
      wire [4:0] distance = completed_slot - head;

      completion_is_outstanding: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !mine || ({1'b0, distance} < outstanding && !done[completed_slot]));
    end
  endgenerate

endmodule
