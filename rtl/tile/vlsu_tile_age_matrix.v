module vlsu_tile_age_matrix #(
  parameter WINDOW_DEPTH = 40
) (
  input  wire                                 clk,
  input  wire                                 rst_n,
  input  wire                                 scan_en,
  input  wire [WINDOW_DEPTH-1:0]              valid_q,
  input  wire [8*WINDOW_DEPTH-1:0]            bank_q,
  input  wire [4*WINDOW_DEPTH-1:0]            write_select,
  input  wire [WINDOW_DEPTH-1:0]              write_enable,
  input  wire [(WINDOW_DEPTH+3)/4-1:0]        group_write,
  input  wire [31:0]                          lane_bank,
  output wire [WINDOW_DEPTH*WINDOW_DEPTH-1:0] age_q
);

  localparam GROUPS = (WINDOW_DEPTH + 3) / 4;

  // row written by each stream: valid entries on its bank, and entries
  // taken in this cycle by lower streams on the same bank
  reg [4*WINDOW_DEPTH-1:0] row_value;
  integer stream;
  integer lower;
  integer column;
  always @* begin
    row_value = {4*WINDOW_DEPTH{1'b0}};
    for (stream = 0; stream < 4; stream = stream + 1) begin
      for (column = 0; column < WINDOW_DEPTH; column = column + 1) begin
        row_value[WINDOW_DEPTH*stream + column] = valid_q[column] & |(bank_q[8*column +: 8] & lane_bank[8*stream +: 8]);
        for (lower = 0; lower < stream; lower = lower + 1) begin
          row_value[WINDOW_DEPTH*stream + column] = row_value[WINDOW_DEPTH*stream + column]
                                                  | (write_select[4*column + lower] & |(lane_bank[8*lower +: 8] & lane_bank[8*stream +: 8]));
        end
      end
    end
  end

  // a group of four entries opens the blocks of its rows and columns
  wire [GROUPS-1:0] group_open = group_write | {GROUPS{~rst_n}};

  // reset clears every column, so the matrix leaves reset at zero
  wire [WINDOW_DEPTH-1:0] column_clear = write_enable | {WINDOW_DEPTH{~rst_n}};

  // a row write wins over a column clear, so that entries admitted
  // together keep their order
  genvar row_group;
  genvar column_group;
  genvar row_offset;
  genvar column_offset;
  generate
    for (row_group = 0; row_group < GROUPS; row_group = row_group + 1) begin : g_row_group
      for (column_group = 0; column_group < GROUPS; column_group = column_group + 1) begin : g_block
        wire block_clock;

        vlsu_clock_gate u_gate (
          .clk         (clk),
          .enable      (group_open[row_group] | group_open[column_group]),
          .test_enable (scan_en),
          .gated_clk   (block_clock)
        );

        for (row_offset = 0; row_offset < 4; row_offset = row_offset + 1) begin : g_row
          for (column_offset = 0; column_offset < 4; column_offset = column_offset + 1) begin : g_bit
            localparam integer ROW = 4*row_group + row_offset;
            localparam integer COLUMN = 4*column_group + column_offset;
            if (ROW < WINDOW_DEPTH && COLUMN < WINDOW_DEPTH && ROW != COLUMN) begin : g_flop
              reg older;
              wire [3:0] written = write_select[4*ROW +: 4];
              wire [3:0] column_values = {row_value[WINDOW_DEPTH*3 + COLUMN],
                                          row_value[WINDOW_DEPTH*2 + COLUMN],
                                          row_value[WINDOW_DEPTH*1 + COLUMN],
                                          row_value[COLUMN]};
              always @(posedge block_clock) begin
                older <= |(written & column_values) | (~write_enable[ROW] & ~column_clear[COLUMN] & older);
              end
              assign age_q[WINDOW_DEPTH*ROW + COLUMN] = older;
            end else if (ROW < WINDOW_DEPTH && COLUMN < WINDOW_DEPTH) begin : g_diagonal
              assign age_q[WINDOW_DEPTH*ROW + COLUMN] = 1'b0;
            end
          end
        end
      end
    end
  endgenerate

endmodule
