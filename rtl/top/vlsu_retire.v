module vlsu_retire (
  input  wire        control_clk,
  input  wire        rst_n,

  input  wire [47:0] count,

  input  wire        available,
  input  wire [2:0]  next_base,
  input  wire [2:0]  next_stride,
  input  wire [6:0]  next_last,
  output wire        take,

  output wire [31:0] merging,

  output wire        ret_valid,
  input  wire        ret_ready,
  output wire [7:0]  ret_count,
  output wire        ret_last,
  output wire        last_transfer
);

  // pointer state of the oldest open command
  reg        current_q;
  reg [2:0]  tile_q;
  reg [2:0]  stride_q;
  reg [6:0]  remaining_q;
  reg [7:0]  complete_q;

  // per-tile counts: merged up to the cycle before last, merged in the last
  // cycle, and merged once the current command is complete
  wire [47:0] merged;
  wire [31:0] merged_last;
  wire [47:0] finish;

  // accumulators and the link's output register
  reg [7:0]  open_q;
  reg        done_q;
  reg [7:0]  done_count_q;
  reg        out_valid_q;
  reg [7:0]  out_count_q;
  reg        out_last_q;

  genvar j;
  genvar t;

  // The tiles of the next eight elements repeat with a period of 8, 4, 2 or
  // 1 elements, set by the trailing zeros of the stride.
  wire [23:0] position_tile;
  wire [2:0]  shift;
  assign shift = stride_q[0] ? 3'd3 : stride_q[1] ? 3'd2 : stride_q[2] ? 3'd1 : 3'd0;

  // completions seen and not merged, per tile
  wire [47:0] unmerged;
  wire [47:0] unmerged_after;
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_unmerged
      assign unmerged[6*t +: 6] = count[6*t +: 6] - merged[6*t +: 6] - {2'd0, merged_last[4*t +: 4]};
      assign unmerged_after[6*t +: 6] = count[6*t +: 6] - finish[6*t +: 6];
    end
  endgenerate

  // Element q ahead of the pointer is complete when its tile has more
  // unmerged completions than elements of that tile before it.
  wire [63:0] position_onehot;
  wire [15:0] ahead;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_position
      assign position_tile[3*j +: 3] = tile_q + stride_q * j;
      wire [5:0] tile_unmerged [0:7];
      for (t = 0; t < 8; t = t + 1) begin : g_tile
        assign position_onehot[8*j + t] = position_tile[3*j +: 3] == t;
        if (t == 0) begin : g_start
          assign tile_unmerged[t] = unmerged[6*t +: 6] & {6{position_onehot[8*j + t]}};
        end else begin : g_chain
          assign tile_unmerged[t] = tile_unmerged[t-1] | (unmerged[6*t +: 6] & {6{position_onehot[8*j + t]}});
        end
      end
      wire [3:0] preceding_low = j >> shift;
      wire [3:0] preceding_high = (j + 8) >> shift;
      assign ahead[j] = tile_unmerged[7] > {2'd0, preceding_low};
      assign ahead[j+8] = tile_unmerged[7] > {2'd0, preceding_high};
    end
  endgenerate

  // Retirement pauses while a completed command waits behind a waiting
  // ret_last transfer. It may not complete a command while both the
  // accumulator for completed commands and the output register are full.
  wire blocked = done_q & out_valid_q;
  wire paused = blocked & out_last_q;
  wire beyond = remaining_q[6:3] != 4'd0;
  wire [7:0] ok;
  wire [7:0] run;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_run
      wire in_command = beyond | (remaining_q[2:0] > j) | (~blocked & (remaining_q[2:0] == j));
      assign ok[j] = current_q & ~paused & complete_q[j] & in_command;
      if (j == 0) begin : g_start
        assign run[j] = ok[j];
      end else begin : g_chain
        assign run[j] = run[j-1] & ok[j];
      end
    end
  endgenerate

  // the run is a thermometer code of the advance
  wire [8:0] advance_select = {run[7], run[6:0] & ~run[7:1], ~run[0]};
  wire [3:0] advance;
  assign advance[3] = advance_select[8];
  assign advance[2] = |advance_select[7:4];
  assign advance[1] = advance_select[2] | advance_select[3] | advance_select[6] | advance_select[7];
  assign advance[0] = advance_select[1] | advance_select[3] | advance_select[5] | advance_select[7];
  wire complete = current_q & ~beyond & run[remaining_q[2:0]];

  // next command, loaded when the current one completes or none is open
  assign take = available & (complete | ~current_q);

  wire [23:0] next_tile;
  wire [63:0] next_onehot;
  wire [2:0]  next_shift;
  assign next_shift = next_stride[0] ? 3'd3 : next_stride[1] ? 3'd2 : next_stride[2] ? 3'd1 : 3'd0;
  wire [7:0]  next_complete;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_next_position
      assign next_tile[3*j +: 3] = next_base + next_stride * j;
      wire [5:0] tile_unmerged [0:7];
      for (t = 0; t < 8; t = t + 1) begin : g_tile
        assign next_onehot[8*j + t] = next_tile[3*j +: 3] == t;
        if (t == 0) begin : g_start
          assign tile_unmerged[t] = unmerged_after[6*t +: 6] & {6{next_onehot[8*j + t]}};
        end else begin : g_chain
          assign tile_unmerged[t] = tile_unmerged[t-1] | (unmerged_after[6*t +: 6] & {6{next_onehot[8*j + t]}});
        end
      end
      wire [3:0] preceding = j >> next_shift;
      assign next_complete[j] = tile_unmerged[7] > {2'd0, preceding};
    end
  endgenerate

  // A tile holds the next command's element count divided by the period, plus
  // one where its first element falls within the remainder.
  wire [6:0] quotient_wide = next_last >> next_shift;
  wire [5:0] quotient = quotient_wide[5:0];
  wire [6:0] remainder_mask = ~(7'h7f << next_shift);
  wire [2:0] remainder = next_last[2:0] & remainder_mask[2:0];

  generate
    for (t = 0; t < 8; t = t + 1) begin : g_count
      wire [7:0] on_tile;
      wire [7:0] early;
      wire [7:0] here;
      for (j = 0; j < 8; j = j + 1) begin : g_match
        assign on_tile[j] = next_onehot[8*j + t];
        assign early[j] = on_tile[j] & (remainder >= j);
        assign here[j] = run[j] & position_onehot[8*j + t];
      end
      wire visited = |on_tile;
      wire [5:0] added = quotient & {6{visited}};
      wire [3:0] merged_now = {3'd0, here[0]} + {3'd0, here[1]} + {3'd0, here[2]} + {3'd0, here[3]}
                              + {3'd0, here[4]} + {3'd0, here[5]} + {3'd0, here[6]} + {3'd0, here[7]};

      reg [5:0] merged_q;
      reg [3:0] merged_last_q;
      reg [5:0] finish_q;

      always @(posedge control_clk) begin
        if (!rst_n) begin
          merged_q <= 6'd0;
          merged_last_q <= 4'd0;
          finish_q <= 6'd0;
        end else begin
          merged_q <= merged_q + {2'd0, merged_last_q};
          merged_last_q <= merged_now;
          if (take) begin
            finish_q <= finish_q + added + {5'd0, |early};
          end
        end
      end

      assign merged[6*t +: 6] = merged_q;
      assign merged_last[4*t +: 4] = merged_last_q;
      assign finish[6*t +: 6] = finish_q;
    end
  endgenerate

  // completion flags after the advance
  wire [7:0] complete_next;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_shift
      wire [8:0] candidate = ahead[j +: 9];
      assign complete_next[j] = take ? next_complete[j] : |(candidate & advance_select);
    end
  endgenerate

  wire [2:0] tile_after;
  assign tile_after = position_tile[3*advance[2:0] +: 3];

  // accumulators
  wire [7:0] sum = open_q + {4'd0, advance};
  wire out_free = ~out_valid_q | ret_ready;
  wire direct = out_free & ~done_q;

  always @(posedge control_clk) begin
    if (!rst_n) begin
      current_q <= 1'b0;
      open_q <= 8'd0;
      done_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_count_q <= 8'd0;
      out_last_q <= 1'b0;
    end else begin
      current_q <= take | (current_q & ~complete);
      open_q <= (complete | direct) ? 8'd0 : sum;
      done_q <= done_q ? (~out_free | complete) : (complete & ~out_free);
      if (out_free) begin
        out_valid_q <= done_q | (sum != 8'd0);
        out_count_q <= done_q ? done_count_q : sum;
        out_last_q <= done_q | complete;
      end
    end
  end

  always @(posedge control_clk) begin
    tile_q <= take ? next_base : tile_after;
    stride_q <= take ? next_stride : stride_q;
    remaining_q <= take ? next_last : remaining_q - {3'd0, advance};
    complete_q <= complete_next;
    if (~done_q | out_free) begin
      done_count_q <= sum;
    end
  end

  assign merging = merged_last;
  assign ret_valid = out_valid_q;
  assign ret_count = out_count_q;
  assign ret_last = out_last_q;
  assign last_transfer = out_valid_q & out_last_q & ret_ready;

endmodule
