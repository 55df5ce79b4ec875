module vlsu_command_link (
  input  wire        clk,
  input  wire        control_clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        cmd_valid,
  output wire        cmd_ready,
  input  wire [19:0] cmd_base,
  input  wire [19:0] cmd_stride,
  input  wire [6:0]  cmd_last,
  output wire        cmd_take,

  input  wire        generator_take,
  output wire        generator_available,
  output wire [19:0] generator_base,
  output wire [19:0] generator_stride,
  output wire [6:0]  generator_last,

  input  wire        retire_take,
  output wire        retire_available,
  output wire [2:0]  retire_base,
  output wire [2:0]  retire_stride,
  output wire [6:0]  retire_last,

  input  wire        last_transfer,
  output wire        holds_command
);

  reg        cmd_ready_q;
  reg [2:0]  write_pointer_q;
  reg [2:0]  generator_pointer_q;
  reg [2:0]  retire_pointer_q;
  reg [3:0]  held_q;
  reg [3:0]  generator_pending_q;
  reg [3:0]  retire_pending_q;
  reg        taken_q;
  reg [12:0] retire_descriptor_q;

  wire [46:0] entry_q [0:7];

  // The assertions below judge the link only once it has been held in reset
  // at four edges in a row, because in gate simulation every flop starts at
  // random. No logic reads these flops, so synthesis removes them.
  reg [3:0] reset_edges = 4'b0000;
  reg       reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_edges <= {reset_edges[2:0], !rst_n};
    if (&reset_edges) reset_seen <= 1'b1;
  end

  // cmd_ready_q follows the stream's reset one edge late, so the port is
  // gated with that reset, itself a flop's output: no command is taken in a
  // cycle in which the logic behind the port is in reset.
  wire cmd_ready_gated = cmd_ready_q & rst_n;

  assign cmd_take = cmd_valid & cmd_ready_gated;
  assign cmd_ready = cmd_ready_gated;
  assign holds_command = held_q != 4'd0;

  // counts
  wire [3:0] held_next = held_q + {3'd0, cmd_take} - {3'd0, last_transfer};
  wire [3:0] generator_pending_next = generator_pending_q + {3'd0, cmd_take} - {3'd0, generator_take};
  wire [3:0] retire_pending_next = retire_pending_q + {3'd0, taken_q} - {3'd0, retire_take};

  // cmd_ready stays on the free-running clock, so that it rises in the first
  // cycle after reset while the stream gate is still closed
  always @(posedge clk) begin
    cmd_ready_q <= rst_n & (held_next != 4'd8);
  end

  always @(posedge control_clk) begin
    if (!rst_n) begin
      write_pointer_q <= 3'd0;
      generator_pointer_q <= 3'd0;
      retire_pointer_q <= 3'd0;
      held_q <= 4'd0;
      generator_pending_q <= 4'd0;
      retire_pending_q <= 4'd0;
      taken_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + {2'd0, cmd_take};
      generator_pointer_q <= generator_pointer_q + {2'd0, generator_take};
      retire_pointer_q <= retire_pointer_q + {2'd0, retire_take};
      held_q <= held_next;
      generator_pending_q <= generator_pending_next;
      retire_pending_q <= retire_pending_next;
      taken_q <= cmd_take;
    end
  end

  // The core may drive any fields while cmd_valid is low, so they are
  // masked where they enter, which keeps the store's inputs still between
  // commands.
  wire [46:0] cmd_fields = {cmd_last, cmd_stride, cmd_base} & {47{cmd_valid}};

  // command store, one gate per entry, behind the stream's control gate
  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      wire entry_clk;
      reg [46:0] command_q;

      vlsu_clock_gate u_gate (
        .clk         (control_clk),
        .enable      ((cmd_take & (write_pointer_q == e)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        command_q <= cmd_fields;
      end

      entry_clock_only_on_take: assert property (@(posedge entry_clk) disable iff (!reset_seen || rst_n !== 1'b1 || scan_en) (cmd_take && write_pointer_q == e) || !rst_n);

      assign entry_q[e] = command_q;
    end
  endgenerate

  // The retire unit's descriptor is read a cycle ahead, so a command counts
  // for it from the second cycle after it was taken.
  wire [46:0] generator_entry = entry_q[generator_pointer_q];
  wire [2:0]  retire_pointer_next = retire_pointer_q + {2'd0, retire_take};
  wire [46:0] retire_entry = entry_q[retire_pointer_next];

  always @(posedge control_clk) begin
    retire_descriptor_q <= {retire_entry[46:40], retire_entry[22:20], retire_entry[2:0]};
  end

  cmd_ready_low_in_reset: assert property (@(posedge clk) disable iff (!reset_seen) !rst_n |-> !cmd_ready);

  fields_quiet_without_valid: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) cmd_valid || cmd_fields == 47'd0);

  // the stream's control clock runs only while it holds or takes a command
  control_clock_only_with_command: assert property (@(posedge control_clk) disable iff (!reset_seen || rst_n !== 1'b1 || scan_en) holds_command || cmd_take || !rst_n);

  assign generator_available = generator_pending_q != 4'd0;
  assign generator_base = generator_entry[19:0];
  assign generator_stride = generator_entry[39:20];
  assign generator_last = generator_entry[46:40];

  assign retire_available = retire_pending_q != 4'd0;
  assign retire_base = retire_descriptor_q[2:0];
  assign retire_stride = retire_descriptor_q[5:3];
  assign retire_last = retire_descriptor_q[12:6];

endmodule
