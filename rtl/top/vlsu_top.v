module vlsu_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,

  input  wire [3:0]   cmd_valid,
  output wire [3:0]   cmd_ready,
  input  wire [79:0]  cmd_base,
  input  wire [79:0]  cmd_stride,
  input  wire [27:0]  cmd_last,

  output wire [3:0]   ret_valid,
  input  wire [3:0]   ret_ready,
  output wire [31:0]  ret_count,
  output wire [3:0]   ret_last,

  output wire [63:0]  bank_req_sel,
  output wire [895:0] bank_req_addr,
  output wire [447:0] bank_req_tag,
  input  wire [63:0]  bank_cpl_valid,
  input  wire [447:0] bank_cpl_tag,

  input  wire         cfg_req,
  input  wire         cfg_we,
  input  wire [7:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire         cfg_ack,
  output wire [31:0]  cfg_rdata,

  input  wire         scan_en,
  input  wire [51:0]  scan_in,
  output wire [51:0]  scan_out
);

  // resets
  wire core_rst_n;
  wire cfg_domain_rst_n;
  wire cfg_rst_n_core;

  vlsu_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_rst_n)
  );

  vlsu_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .data_in  (cfg_rst_n),
    .data_out (cfg_domain_rst_n)
  );

  vlsu_sync u_cfg_reset_core_sync (
    .clk      (clk),
    .data_in  (cfg_rst_n),
    .data_out (cfg_rst_n_core)
  );

  // steering buses, by stream (8s + t) and by tile (4t + s)
  wire [31:0]  stream_hand;
  wire [543:0] stream_hand_data;
  wire [31:0]  stream_can_load;
  wire [191:0] stream_count;
  wire [31:0]  slice_hand;
  wire [543:0] slice_hand_data;
  wire [31:0]  slice_can_load;
  wire [191:0] slice_count;
  wire [3:0]   holds_command;
  wire [7:0]   busy_captured;
  wire [7:0]   clock_override;

  genvar s;
  genvar t;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_stream_wires
      for (t = 0; t < 8; t = t + 1) begin : g_tile_wires
        assign slice_hand[4*t + s] = stream_hand[8*s + t];
        assign slice_hand_data[68*t + 17*s +: 17] = stream_hand_data[136*s + 17*t +: 17];
        assign stream_can_load[8*s + t] = slice_can_load[4*t + s];
        assign stream_count[48*s + 6*t +: 6] = slice_count[24*t + 6*s +: 6];
      end
    end
  endgenerate

  // tile buses, bank k of tile t at 8t + k
  wire [7:0]   tile_clk;
  wire [7:0]   tile_rst_n;
  wire [31:0]  tile_ins_valid;
  wire [95:0]  tile_ins_bank;
  wire [447:0] tile_ins_addr;
  wire [31:0]  tile_ins_ready;
  wire [191:0] tile_cnt_retired;
  wire [7:0]   tile_busy;
  wire [63:0]  tile_bank_req_sel;
  wire [895:0] tile_bank_req_addr;
  wire [447:0] tile_bank_req_tag;
  wire [63:0]  tile_bank_cpl_valid;
  wire [447:0] tile_bank_cpl_tag;

  // global bank b = 8k + t
  genvar k;
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_tile_banks
      for (k = 0; k < 8; k = k + 1) begin : g_bank
        assign bank_req_sel[8*k + t] = tile_bank_req_sel[8*t + k];
        assign bank_req_addr[14*(8*k + t) +: 14] = tile_bank_req_addr[14*(8*t + k) +: 14];
        assign bank_req_tag[7*(8*k + t) +: 7] = tile_bank_req_tag[7*(8*t + k) +: 7];
        assign tile_bank_cpl_valid[8*t + k] = bank_cpl_valid[8*k + t];
        assign tile_bank_cpl_tag[7*(8*t + k) +: 7] = bank_cpl_tag[7*(8*k + t) +: 7];
      end
    end
  endgenerate

  // the top's own chains are stitched after placement
  assign scan_out[3:0] = 4'd0;

  // streams
  vlsu_stream u_stream0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid[0]),
    .cmd_ready     (cmd_ready[0]),
    .cmd_base      (cmd_base[19:0]),
    .cmd_stride    (cmd_stride[19:0]),
    .cmd_last      (cmd_last[6:0]),
    .ret_valid     (ret_valid[0]),
    .ret_ready     (ret_ready[0]),
    .ret_count     (ret_count[7:0]),
    .ret_last      (ret_last[0]),
    .can_load      (stream_can_load[7:0]),
    .hand          (stream_hand[7:0]),
    .hand_data     (stream_hand_data[135:0]),
    .count         (stream_count[47:0]),
    .holds_command (holds_command[0])
  );

  vlsu_stream u_stream1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid[1]),
    .cmd_ready     (cmd_ready[1]),
    .cmd_base      (cmd_base[39:20]),
    .cmd_stride    (cmd_stride[39:20]),
    .cmd_last      (cmd_last[13:7]),
    .ret_valid     (ret_valid[1]),
    .ret_ready     (ret_ready[1]),
    .ret_count     (ret_count[15:8]),
    .ret_last      (ret_last[1]),
    .can_load      (stream_can_load[15:8]),
    .hand          (stream_hand[15:8]),
    .hand_data     (stream_hand_data[271:136]),
    .count         (stream_count[95:48]),
    .holds_command (holds_command[1])
  );

  vlsu_stream u_stream2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid[2]),
    .cmd_ready     (cmd_ready[2]),
    .cmd_base      (cmd_base[59:40]),
    .cmd_stride    (cmd_stride[59:40]),
    .cmd_last      (cmd_last[20:14]),
    .ret_valid     (ret_valid[2]),
    .ret_ready     (ret_ready[2]),
    .ret_count     (ret_count[23:16]),
    .ret_last      (ret_last[2]),
    .can_load      (stream_can_load[23:16]),
    .hand          (stream_hand[23:16]),
    .hand_data     (stream_hand_data[407:272]),
    .count         (stream_count[143:96]),
    .holds_command (holds_command[2])
  );

  vlsu_stream u_stream3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid[3]),
    .cmd_ready     (cmd_ready[3]),
    .cmd_base      (cmd_base[79:60]),
    .cmd_stride    (cmd_stride[79:60]),
    .cmd_last      (cmd_last[27:21]),
    .ret_valid     (ret_valid[3]),
    .ret_ready     (ret_ready[3]),
    .ret_count     (ret_count[31:24]),
    .ret_last      (ret_last[3]),
    .can_load      (stream_can_load[31:24]),
    .hand          (stream_hand[31:24]),
    .hand_data     (stream_hand_data[543:408]),
    .count         (stream_count[191:144]),
    .holds_command (holds_command[3])
  );

  // tile slices
  vlsu_slice u_slice0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hand           (slice_hand[3:0]),
    .hand_data      (slice_hand_data[67:0]),
    .can_load       (slice_can_load[3:0]),
    .clock_override (clock_override[0]),
    .tile_clk       (tile_clk[0]),
    .tile_rst_n     (tile_rst_n[0]),
    .ins_valid      (tile_ins_valid[3:0]),
    .ins_bank       (tile_ins_bank[11:0]),
    .ins_addr       (tile_ins_addr[55:0]),
    .ins_ready      (tile_ins_ready[3:0]),
    .cnt_retired    (tile_cnt_retired[23:0]),
    .busy           (tile_busy[0]),
    .count          (slice_count[23:0]),
    .busy_captured  (busy_captured[0])
  );

  vlsu_slice u_slice1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hand           (slice_hand[7:4]),
    .hand_data      (slice_hand_data[135:68]),
    .can_load       (slice_can_load[7:4]),
    .clock_override (clock_override[1]),
    .tile_clk       (tile_clk[1]),
    .tile_rst_n     (tile_rst_n[1]),
    .ins_valid      (tile_ins_valid[7:4]),
    .ins_bank       (tile_ins_bank[23:12]),
    .ins_addr       (tile_ins_addr[111:56]),
    .ins_ready      (tile_ins_ready[7:4]),
    .cnt_retired    (tile_cnt_retired[47:24]),
    .busy           (tile_busy[1]),
    .count          (slice_count[47:24]),
    .busy_captured  (busy_captured[1])
  );

  vlsu_slice u_slice2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hand           (slice_hand[11:8]),
    .hand_data      (slice_hand_data[203:136]),
    .can_load       (slice_can_load[11:8]),
    .clock_override (clock_override[2]),
    .tile_clk       (tile_clk[2]),
    .tile_rst_n     (tile_rst_n[2]),
    .ins_valid      (tile_ins_valid[11:8]),
    .ins_bank       (tile_ins_bank[35:24]),
    .ins_addr       (tile_ins_addr[167:112]),
    .ins_ready      (tile_ins_ready[11:8]),
    .cnt_retired    (tile_cnt_retired[71:48]),
    .busy           (tile_busy[2]),
    .count          (slice_count[71:48]),
    .busy_captured  (busy_captured[2])
  );

  vlsu_slice u_slice3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hand           (slice_hand[15:12]),
    .hand_data      (slice_hand_data[271:204]),
    .can_load       (slice_can_load[15:12]),
    .clock_override (clock_override[3]),
    .tile_clk       (tile_clk[3]),
    .tile_rst_n     (tile_rst_n[3]),
    .ins_valid      (tile_ins_valid[15:12]),
    .ins_bank       (tile_ins_bank[47:36]),
    .ins_addr       (tile_ins_addr[223:168]),
    .ins_ready      (tile_ins_ready[15:12]),
    .cnt_retired    (tile_cnt_retired[95:72]),
    .busy           (tile_busy[3]),
    .count          (slice_count[95:72]),
    .busy_captured  (busy_captured[3])
  );

  vlsu_slice u_slice4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hand           (slice_hand[19:16]),
    .hand_data      (slice_hand_data[339:272]),
    .can_load       (slice_can_load[19:16]),
    .clock_override (clock_override[4]),
    .tile_clk       (tile_clk[4]),
    .tile_rst_n     (tile_rst_n[4]),
    .ins_valid      (tile_ins_valid[19:16]),
    .ins_bank       (tile_ins_bank[59:48]),
    .ins_addr       (tile_ins_addr[279:224]),
    .ins_ready      (tile_ins_ready[19:16]),
    .cnt_retired    (tile_cnt_retired[119:96]),
    .busy           (tile_busy[4]),
    .count          (slice_count[119:96]),
    .busy_captured  (busy_captured[4])
  );

  vlsu_slice u_slice5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hand           (slice_hand[23:20]),
    .hand_data      (slice_hand_data[407:340]),
    .can_load       (slice_can_load[23:20]),
    .clock_override (clock_override[5]),
    .tile_clk       (tile_clk[5]),
    .tile_rst_n     (tile_rst_n[5]),
    .ins_valid      (tile_ins_valid[23:20]),
    .ins_bank       (tile_ins_bank[71:60]),
    .ins_addr       (tile_ins_addr[335:280]),
    .ins_ready      (tile_ins_ready[23:20]),
    .cnt_retired    (tile_cnt_retired[143:120]),
    .busy           (tile_busy[5]),
    .count          (slice_count[143:120]),
    .busy_captured  (busy_captured[5])
  );

  vlsu_slice u_slice6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hand           (slice_hand[27:24]),
    .hand_data      (slice_hand_data[475:408]),
    .can_load       (slice_can_load[27:24]),
    .clock_override (clock_override[6]),
    .tile_clk       (tile_clk[6]),
    .tile_rst_n     (tile_rst_n[6]),
    .ins_valid      (tile_ins_valid[27:24]),
    .ins_bank       (tile_ins_bank[83:72]),
    .ins_addr       (tile_ins_addr[391:336]),
    .ins_ready      (tile_ins_ready[27:24]),
    .cnt_retired    (tile_cnt_retired[167:144]),
    .busy           (tile_busy[6]),
    .count          (slice_count[167:144]),
    .busy_captured  (busy_captured[6])
  );

  vlsu_slice u_slice7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hand           (slice_hand[31:28]),
    .hand_data      (slice_hand_data[543:476]),
    .can_load       (slice_can_load[31:28]),
    .clock_override (clock_override[7]),
    .tile_clk       (tile_clk[7]),
    .tile_rst_n     (tile_rst_n[7]),
    .ins_valid      (tile_ins_valid[31:28]),
    .ins_bank       (tile_ins_bank[95:84]),
    .ins_addr       (tile_ins_addr[447:392]),
    .ins_ready      (tile_ins_ready[31:28]),
    .cnt_retired    (tile_cnt_retired[191:168]),
    .busy           (tile_busy[7]),
    .count          (slice_count[191:168]),
    .busy_captured  (busy_captured[7])
  );

  // tiles
  vlsu_tile u_tile0 (
    .clk            (tile_clk[0]),
    .rst_n          (tile_rst_n[0]),
    .ins_valid      (tile_ins_valid[3:0]),
    .ins_ready      (tile_ins_ready[3:0]),
    .ins_bank       (tile_ins_bank[11:0]),
    .ins_addr       (tile_ins_addr[55:0]),
    .cnt_retired    (tile_cnt_retired[23:0]),
    .busy           (tile_busy[0]),
    .bank_req_sel   (tile_bank_req_sel[7:0]),
    .bank_req_addr  (tile_bank_req_addr[111:0]),
    .bank_req_tag   (tile_bank_req_tag[55:0]),
    .bank_cpl_valid (tile_bank_cpl_valid[7:0]),
    .bank_cpl_tag   (tile_bank_cpl_tag[55:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:4]),
    .scan_out       (scan_out[9:4])
  );

  vlsu_tile u_tile1 (
    .clk            (tile_clk[1]),
    .rst_n          (tile_rst_n[1]),
    .ins_valid      (tile_ins_valid[7:4]),
    .ins_ready      (tile_ins_ready[7:4]),
    .ins_bank       (tile_ins_bank[23:12]),
    .ins_addr       (tile_ins_addr[111:56]),
    .cnt_retired    (tile_cnt_retired[47:24]),
    .busy           (tile_busy[1]),
    .bank_req_sel   (tile_bank_req_sel[15:8]),
    .bank_req_addr  (tile_bank_req_addr[223:112]),
    .bank_req_tag   (tile_bank_req_tag[111:56]),
    .bank_cpl_valid (tile_bank_cpl_valid[15:8]),
    .bank_cpl_tag   (tile_bank_cpl_tag[111:56]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:10]),
    .scan_out       (scan_out[15:10])
  );

  vlsu_tile u_tile2 (
    .clk            (tile_clk[2]),
    .rst_n          (tile_rst_n[2]),
    .ins_valid      (tile_ins_valid[11:8]),
    .ins_ready      (tile_ins_ready[11:8]),
    .ins_bank       (tile_ins_bank[35:24]),
    .ins_addr       (tile_ins_addr[167:112]),
    .cnt_retired    (tile_cnt_retired[71:48]),
    .busy           (tile_busy[2]),
    .bank_req_sel   (tile_bank_req_sel[23:16]),
    .bank_req_addr  (tile_bank_req_addr[335:224]),
    .bank_req_tag   (tile_bank_req_tag[167:112]),
    .bank_cpl_valid (tile_bank_cpl_valid[23:16]),
    .bank_cpl_tag   (tile_bank_cpl_tag[167:112]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[21:16]),
    .scan_out       (scan_out[21:16])
  );

  vlsu_tile u_tile3 (
    .clk            (tile_clk[3]),
    .rst_n          (tile_rst_n[3]),
    .ins_valid      (tile_ins_valid[15:12]),
    .ins_ready      (tile_ins_ready[15:12]),
    .ins_bank       (tile_ins_bank[47:36]),
    .ins_addr       (tile_ins_addr[223:168]),
    .cnt_retired    (tile_cnt_retired[95:72]),
    .busy           (tile_busy[3]),
    .bank_req_sel   (tile_bank_req_sel[31:24]),
    .bank_req_addr  (tile_bank_req_addr[447:336]),
    .bank_req_tag   (tile_bank_req_tag[223:168]),
    .bank_cpl_valid (tile_bank_cpl_valid[31:24]),
    .bank_cpl_tag   (tile_bank_cpl_tag[223:168]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:22]),
    .scan_out       (scan_out[27:22])
  );

  vlsu_tile u_tile4 (
    .clk            (tile_clk[4]),
    .rst_n          (tile_rst_n[4]),
    .ins_valid      (tile_ins_valid[19:16]),
    .ins_ready      (tile_ins_ready[19:16]),
    .ins_bank       (tile_ins_bank[59:48]),
    .ins_addr       (tile_ins_addr[279:224]),
    .cnt_retired    (tile_cnt_retired[119:96]),
    .busy           (tile_busy[4]),
    .bank_req_sel   (tile_bank_req_sel[39:32]),
    .bank_req_addr  (tile_bank_req_addr[559:448]),
    .bank_req_tag   (tile_bank_req_tag[279:224]),
    .bank_cpl_valid (tile_bank_cpl_valid[39:32]),
    .bank_cpl_tag   (tile_bank_cpl_tag[279:224]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[33:28]),
    .scan_out       (scan_out[33:28])
  );

  vlsu_tile u_tile5 (
    .clk            (tile_clk[5]),
    .rst_n          (tile_rst_n[5]),
    .ins_valid      (tile_ins_valid[23:20]),
    .ins_ready      (tile_ins_ready[23:20]),
    .ins_bank       (tile_ins_bank[71:60]),
    .ins_addr       (tile_ins_addr[335:280]),
    .cnt_retired    (tile_cnt_retired[143:120]),
    .busy           (tile_busy[5]),
    .bank_req_sel   (tile_bank_req_sel[47:40]),
    .bank_req_addr  (tile_bank_req_addr[671:560]),
    .bank_req_tag   (tile_bank_req_tag[335:280]),
    .bank_cpl_valid (tile_bank_cpl_valid[47:40]),
    .bank_cpl_tag   (tile_bank_cpl_tag[335:280]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:34]),
    .scan_out       (scan_out[39:34])
  );

  vlsu_tile u_tile6 (
    .clk            (tile_clk[6]),
    .rst_n          (tile_rst_n[6]),
    .ins_valid      (tile_ins_valid[27:24]),
    .ins_ready      (tile_ins_ready[27:24]),
    .ins_bank       (tile_ins_bank[83:72]),
    .ins_addr       (tile_ins_addr[391:336]),
    .cnt_retired    (tile_cnt_retired[167:144]),
    .busy           (tile_busy[6]),
    .bank_req_sel   (tile_bank_req_sel[55:48]),
    .bank_req_addr  (tile_bank_req_addr[783:672]),
    .bank_req_tag   (tile_bank_req_tag[391:336]),
    .bank_cpl_valid (tile_bank_cpl_valid[55:48]),
    .bank_cpl_tag   (tile_bank_cpl_tag[391:336]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[45:40]),
    .scan_out       (scan_out[45:40])
  );

  vlsu_tile u_tile7 (
    .clk            (tile_clk[7]),
    .rst_n          (tile_rst_n[7]),
    .ins_valid      (tile_ins_valid[31:28]),
    .ins_ready      (tile_ins_ready[31:28]),
    .ins_bank       (tile_ins_bank[95:84]),
    .ins_addr       (tile_ins_addr[447:392]),
    .cnt_retired    (tile_cnt_retired[191:168]),
    .busy           (tile_busy[7]),
    .bank_req_sel   (tile_bank_req_sel[63:56]),
    .bank_req_addr  (tile_bank_req_addr[895:784]),
    .bank_req_tag   (tile_bank_req_tag[447:392]),
    .bank_cpl_valid (tile_bank_cpl_valid[63:56]),
    .bank_cpl_tag   (tile_bank_cpl_tag[447:392]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[51:46]),
    .scan_out       (scan_out[51:46])
  );

  // control port
  wire        request;
  wire        request_we;
  wire [7:0]  request_addr;
  wire [31:0] request_wdata;
  wire        core_ack;
  wire [31:0] core_rdata;
  wire        register_write;
  wire [7:0]  register_address;
  wire [31:0] register_write_data;
  wire [31:0] register_read_data;

  vlsu_control_cfg u_control_cfg (
    .cfg_clk       (cfg_clk),
    .rst_n         (cfg_domain_rst_n),
    .scan_en       (scan_en),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  vlsu_control_core u_control_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_rst_n     (cfg_rst_n_core),
    .scan_en       (scan_en),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .write         (register_write),
    .address       (register_address),
    .write_data    (register_write_data),
    .read_data     (register_read_data)
  );

  vlsu_registers u_registers (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write          (register_write),
    .address        (register_address),
    .write_data     (register_write_data),
    .read_data      (register_read_data),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_count      (ret_count),
    .holds_command  (holds_command),
    .busy           (busy_captured),
    .clock_override (clock_override)
  );

endmodule
