module vlsu_registers (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        write,
  input  wire [7:0]  address,
  input  wire [31:0] write_data,
  output wire [31:0] read_data,

  input  wire [3:0]  ret_valid,
  input  wire [3:0]  ret_ready,
  input  wire [31:0] ret_count,
  input  wire [3:0]  holds_command,
  input  wire [7:0]  busy,
  output wire [7:0]  clock_override
);

  localparam [31:0] IDENTITY = 32'h564C5355;

  // clock override
  wire override_write = write & (address == 8'h01);
  wire override_clk;
  reg [7:0] override_q;

  vlsu_clock_gate u_override_gate (
    .clk         (clk),
    .enable      (override_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (override_clk)
  );

  always @(posedge override_clk) begin
    if (!rst_n) begin
      override_q <= 8'd0;
    end else begin
      override_q <= write_data[7:0];
    end
  end

  assign clock_override = override_q;

  // element counters, where a write wins over a transfer
  wire [31:0] elements [0:3];

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_elements
      wire elements_clk;
      wire transfer = ret_valid[s] & ret_ready[s];
      wire elements_write = write & (address == 8'h04 + s);
      reg [31:0] elements_q;

      vlsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (transfer | elements_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (elements_clk)
      );

      always @(posedge elements_clk) begin
        if (!rst_n) begin
          elements_q <= 32'd0;
        end else if (elements_write) begin
          elements_q <= write_data;
        end else begin
          elements_q <= elements_q + {24'd0, ret_count[8*s +: 8]};
        end
      end

      assign elements[s] = elements_q;
    end
  endgenerate

  // read
  reg [31:0] read_value;

  always @(*) begin
    case (address)
      8'h00: read_value = IDENTITY;
      8'h01: read_value = {24'd0, override_q};
      8'h02: read_value = {16'd0, busy, 4'd0, holds_command};
      8'h04: read_value = elements[0];
      8'h05: read_value = elements[1];
      8'h06: read_value = elements[2];
      8'h07: read_value = elements[3];
      default: read_value = 32'd0;
    endcase
  end

  assign read_data = read_value;

endmodule
