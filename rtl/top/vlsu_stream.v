module vlsu_stream (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         cmd_valid,
  output wire         cmd_ready,
  input  wire [19:0]  cmd_base,
  input  wire [19:0]  cmd_stride,
  input  wire [6:0]   cmd_last,

  output wire         ret_valid,
  input  wire         ret_ready,
  output wire [7:0]   ret_count,
  output wire         ret_last,

  input  wire [7:0]   can_load,
  output wire [7:0]   hand,
  output wire [135:0] hand_data,
  input  wire [47:0]  count,

  output wire         holds_command
);

  wire         cmd_take;
  wire         generator_take;
  wire         generator_available;
  wire [19:0]  generator_base;
  wire [19:0]  generator_stride;
  wire [6:0]   generator_last;
  wire         retire_take;
  wire         retire_available;
  wire [2:0]   retire_base;
  wire [2:0]   retire_stride;
  wire [6:0]   retire_last;
  wire         last_transfer;
  wire         group_valid;
  wire [159:0] group_address;
  wire [7:0]   group_mask;
  wire         group_accept;
  wire [7:0]   moved;
  wire [7:0]   lane_valid;
  wire [135:0] lane_data;
  wire [31:0]  merging;

  // the stream's control flops clock only while it holds a command
  wire control_clk;

  vlsu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (holds_command | cmd_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  vlsu_command_link u_link (
    .clk                 (clk),
    .control_clk         (control_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_base            (cmd_base),
    .cmd_stride          (cmd_stride),
    .cmd_last            (cmd_last),
    .cmd_take            (cmd_take),
    .generator_take      (generator_take),
    .generator_available (generator_available),
    .generator_base      (generator_base),
    .generator_stride    (generator_stride),
    .generator_last      (generator_last),
    .retire_take         (retire_take),
    .retire_available    (retire_available),
    .retire_base         (retire_base),
    .retire_stride       (retire_stride),
    .retire_last         (retire_last),
    .last_transfer       (last_transfer),
    .holds_command       (holds_command)
  );

  vlsu_address_generator u_generator (
    .control_clk   (control_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .available     (generator_available),
    .base          (generator_base),
    .stride        (generator_stride),
    .last          (generator_last),
    .take          (generator_take),
    .group_valid   (group_valid),
    .group_address (group_address),
    .group_mask    (group_mask),
    .group_accept  (group_accept)
  );

  vlsu_pending_buffer u_pending (
    .control_clk   (control_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .group_valid   (group_valid),
    .group_address (group_address),
    .group_mask    (group_mask),
    .group_accept  (group_accept),
    .moved         (moved),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data)
  );

  vlsu_steering u_steering (
    .control_clk (control_clk),
    .rst_n       (rst_n),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .moved       (moved),
    .can_load    (can_load),
    .merging     (merging),
    .hand        (hand),
    .hand_data   (hand_data)
  );

  vlsu_retire u_retire (
    .control_clk   (control_clk),
    .rst_n         (rst_n),
    .count         (count),
    .available     (retire_available),
    .next_base     (retire_base),
    .next_stride   (retire_stride),
    .next_last     (retire_last),
    .take          (retire_take),
    .merging       (merging),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_count     (ret_count),
    .ret_last      (ret_last),
    .last_transfer (last_transfer)
  );

endmodule
