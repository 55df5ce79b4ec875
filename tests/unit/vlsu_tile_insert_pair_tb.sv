`timescale 1ns/1ps

module vlsu_tile_insert_pair_tb;

  localparam int DEPTH = 40;
  localparam int GROUPS = (DEPTH + 3) / 4;
  localparam int UNITS = 2;

  reg clk = 1'b0;
  always #0.625 clk = ~clk;

  reg              rst_n = 1'b0;
  reg  [3:0]       ins_valid = 4'd0;
  reg  [DEPTH-1:0] valid_q = '0;
  reg  [3:0]       slot_available = 4'hf;

  wire [3:0]         ins_ready [UNITS];
  wire [3:0]         admit [UNITS];
  wire [4*DEPTH-1:0] write_select [UNITS];
  wire [DEPTH-1:0]   write_enable [UNITS];
  wire [GROUPS-1:0]  group_write [UNITS];

  vlsu_tile_insert #(
    .WINDOW_DEPTH (DEPTH)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ins_valid      (ins_valid),
    .valid_q        (valid_q),
    .slot_available (slot_available),
    .ins_ready      (ins_ready[0]),
    .admit          (admit[0]),
    .write_select   (write_select[0]),
    .write_enable   (write_enable[0]),
    .group_write    (group_write[0])
  );

  vlsu_tile_insert_mutant #(
    .WINDOW_DEPTH (DEPTH)
  ) mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .ins_valid      (ins_valid),
    .valid_q        (valid_q),
    .slot_available (slot_available),
    .ins_ready      (ins_ready[1]),
    .admit          (admit[1]),
    .write_select   (write_select[1]),
    .write_enable   (write_enable[1]),
    .group_write    (group_write[1])
  );

  string unit_name [UNITS] = '{"vlsu_tile_insert", "vlsu_tile_insert_mutant"};

  longint cycle = 0;
  int     errors = 0;

  // ready rule of each unit
  bit [3:0] model_ready [UNITS];
  int       model_pointer [UNITS];

  // rule misses by kind
  int       ready_misses [UNITS];
  int       admit_misses [UNITS];
  int       write_misses [UNITS];
  int       group_misses [UNITS];
  int       promise_misses [UNITS];
  int       streams_written_twice [UNITS];
  int       streams_not_written [UNITS];
  int       entries_written_twice [UNITS];
  string    first_write_miss [UNITS];
  string    first_ready_miss [UNITS];
  string    first_lost [UNITS];

  // side-by-side comparison
  int       differing [5];
  string    port_name [5] = '{"ins_ready", "admit", "write_enable", "write_select", "group_write"};
  string    first_difference [5];
  int       write_change_same_admit = 0;
  int       group_change_only = 0;

  // reach of the stimulus
  int       split_cycles = 0;
  int       rotate_cycles = 0;
  int       directed_cases = 0;
  longint   admitted = 0;

  // The window follows the rule's writes for the RTL's admissions. Once the
  // mutant's ready parts from the RTL's, the mutant runs on a window made for
  // the RTL, so its later ready and promise misses are not its own.
  bit [DEPTH-1:0] window = '0;
  bit [DEPTH-1:0] rule_written = '0;

  // inputs of the cycle that decided this cycle's ready
  bit [DEPTH-1:0] decided_valid = '0;
  bit [3:0]       decided_offer = '0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("cycle %0d: %s", cycle, message);
    if (errors == 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic miss(input int unit, input string message);
    if (unit == 0) fail($sformatf("%s: %s", unit_name[unit], message));
    else if (ready_misses[1] + admit_misses[1] + write_misses[1] + group_misses[1] + promise_misses[1] <= 3)
      $display("cycle %0d: %s: %s", cycle, unit_name[unit], message);
  endtask

  // the k-th lowest free entry takes the k-th admitted stream
  task automatic rule_writes(input bit [DEPTH-1:0] valid, input bit [3:0] taken,
                             output bit [DEPTH-1:0] enable, output bit [4*DEPTH-1:0] select,
                             output int unplaced);
    int e = 0;
    enable = '0;
    select = '0;
    unplaced = 0;
    for (int s = 0; s < 4; s++) begin
      if (taken[s]) begin
        while (e < DEPTH && valid[e]) e++;
        if (e == DEPTH) begin
          unplaced++;
        end else begin
          enable[e] = 1'b1;
          select[4*e + s] = 1'b1;
          e++;
        end
      end
    end
  endtask

  task automatic judge(input int unit);
    bit [3:0]        expected_ready;
    bit [DEPTH-1:0]  enable;
    bit [4*DEPTH-1:0] select;
    bit [GROUPS-1:0] groups;
    int              unplaced;
    int              free;
    int              room;
    bit [3:0]        taken;
    string           message;

    expected_ready = model_ready[unit] & {4{rst_n}};
    if (ins_ready[unit] !== expected_ready) begin
      ready_misses[unit]++;
      message = $sformatf("ins_ready %b, the promise gives %b (decided on valid_q %h with ins_valid %b)",
                          ins_ready[unit], expected_ready, decided_valid, decided_offer);
      if (first_ready_miss[unit] == "") first_ready_miss[unit] = $sformatf("cycle %0d: %s", cycle, message);
      miss(unit, message);
    end
    if (admit[unit] !== (ins_valid & ins_ready[unit])) begin
      admit_misses[unit]++;
      miss(unit, $sformatf("admit %b with ins_valid %b and ins_ready %b", admit[unit], ins_valid, ins_ready[unit]));
    end

    // writes follow the unit's own admissions, so that a ready miss is not counted again here
    rule_writes(valid_q, admit[unit], enable, select, unplaced);
    if (unit == 0) rule_written = enable;
    if (unplaced != 0) begin
      promise_misses[unit]++;
      miss(unit, $sformatf("%0d admitted with %0d free entries", $countones(admit[unit]), DEPTH - $countones(valid_q)));
    end
    if (write_enable[unit] !== enable || write_select[unit] !== select) begin
      message = $sformatf("valid_q %h, admit %b:", valid_q, admit[unit]);
      write_misses[unit]++;
      for (int e = 0; e < DEPTH; e++) begin
        if (write_enable[unit][e] !== enable[e] || write_select[unit][4*e +: 4] !== select[4*e +: 4])
          message = {message, $sformatf(" entry %0d write_enable %b write_select %b, the rule gives %b %b;",
                                        e, write_enable[unit][e], write_select[unit][4*e +: 4], enable[e], select[4*e +: 4])};
      end
      if (first_write_miss[unit] == "") first_write_miss[unit] = $sformatf("cycle %0d: %s", cycle, message);
      miss(unit, message);
      for (int s = 0; s < 4; s++) begin
        int count = 0;
        for (int e = 0; e < DEPTH; e++) count += write_select[unit][4*e + s];
        if (admit[unit][s] && count == 0 && unplaced == 0) begin
          streams_not_written[unit]++;
          if (first_lost[unit] == "") first_lost[unit] = $sformatf("cycle %0d: stream %0d, %s", cycle, s, message);
        end
        if (count > 1) streams_written_twice[unit]++;
      end
      for (int e = 0; e < DEPTH; e++)
        if ($countones(write_select[unit][4*e +: 4]) > 1) entries_written_twice[unit]++;
    end

    // a group's gate opens exactly in the cycles that write the group
    for (int g = 0; g < GROUPS; g++) groups[g] = |enable[4*g +: 4];
    if (group_write[unit] !== groups) begin
      group_misses[unit]++;
      miss(unit, $sformatf("group_write %b, the writes give %b (valid_q %h, admit %b)", group_write[unit], groups, valid_q, admit[unit]));
    end

    // ready of the next cycle, from the free entries less this cycle's
    // admissions, plus one for the release when any entry is valid
    if (!rst_n) begin
      model_ready[unit] = 4'b1111;
      model_pointer[unit] = 0;
    end else begin
      taken = ins_valid & expected_ready;
      free = DEPTH - $countones(valid_q);
      room = free - $countones(taken) + ((valid_q != '0) ? 1 : 0);
      for (int s = 0; s < 4; s++)
        model_ready[unit][s] = slot_available[s] && room > ((s - model_pointer[unit]) & 3);
      if (room < 4) model_pointer[unit] = (model_pointer[unit] + 1) & 3;
      if (room < 4 && unit == 0) rotate_cycles++;
    end
  endtask

  task automatic compare(input int port, input logic [4*DEPTH-1:0] value, input logic [4*DEPTH-1:0] mutant_value);
    if (value === mutant_value) return;
    differing[port]++;
    if (first_difference[port] == "")
      first_difference[port] = $sformatf("cycle %0d: valid_q %h ins_valid %b: vlsu_tile_insert 0x%0h, vlsu_tile_insert_mutant 0x%0h",
                                         cycle, valid_q, ins_valid, value, mutant_value);
  endtask

  // both units, every output, every cycle, with the inputs settled
  always @(negedge clk) begin
    cycle++;
    for (int unit = 0; unit < UNITS; unit++) judge(unit);

    compare(0, 160'(ins_ready[0]), 160'(ins_ready[1]));
    compare(1, 160'(admit[0]), 160'(admit[1]));
    compare(2, 160'(write_enable[0]), 160'(write_enable[1]));
    compare(3, write_select[0], write_select[1]);
    compare(4, 160'(group_write[0]), 160'(group_write[1]));
    if (admit[0] === admit[1] && (write_enable[0] !== write_enable[1] || write_select[0] !== write_select[1]))
      write_change_same_admit++;
    if (group_write[0] !== group_write[1] && write_enable[0] === write_enable[1] && write_select[0] === write_select[1])
      group_change_only++;

    if (rst_n) admitted += $countones(admit[0]);
    if ($countones(~valid_q[1:0]) == 1 && $countones(~valid_q[3:2]) == 1 && $countones(admit[0]) >= 2) split_cycles++;
    decided_valid = valid_q;
    decided_offer = ins_valid;
  end

  // one cycle of inputs, judged at the falling edge
  task automatic step(input bit reset, input bit [DEPTH-1:0] valid, input bit [3:0] offer, input bit [3:0] slots);
    @(posedge clk);
    #0.1;
    rst_n = !reset;
    valid_q = valid;
    ins_valid = offer;
    slot_available = slots;
    @(negedge clk);
    #0.1;
    window = reset ? '0 : (valid | rule_written);
  endtask

  function automatic bit [3:0] random_slots(input int percent);
    bit [3:0] slots;
    for (int s = 0; s < 4; s++) slots[s] = $urandom_range(99) < percent;
    return slots;
  endfunction

  // Window traffic: every valid entry is released with the given chance and
  // at least one is released in each cycle, as the grant does, so ready's
  // promise holds and admissions never outnumber the free entries.
  task automatic traffic(input int cycles, input int release_percent, input int offer_percent, input int slot_percent);
    repeat (cycles) begin
      bit [DEPTH-1:0] valid = window;
      bit [3:0]       offer;
      if (valid != '0) begin
        int kept[$];
        for (int e = 0; e < DEPTH; e++) begin
          if (valid[e]) begin
            if ($urandom_range(99) < release_percent) valid[e] = 1'b0;
            else kept.push_back(e);
          end
        end
        if (valid == window) valid[kept[$urandom_range(kept.size() - 1)]] = 1'b0;
      end
      for (int s = 0; s < 4; s++) offer[s] = $urandom_range(99) < offer_percent;
      step(1'b0, valid, offer, random_slots(slot_percent));
    end
  endtask

  // a pattern of valid entries with at least four free, so that any
  // admission of the cycle before is legal
  function automatic bit [DEPTH-1:0] legal(input bit [DEPTH-1:0] valid);
    for (int e = DEPTH - 1; e >= 0 && DEPTH - $countones(valid) < 4; e--) valid[e] = 1'b0;
    return valid;
  endfunction

  // Directed cases: an empty cycle makes every stream ready, and the next
  // cycle offers a set of streams against a pattern of entries 0 to 3 and
  // one of the entries above.
  task automatic directed();
    bit [DEPTH-1:0] upper [$];
    bit [DEPTH-1:0] only;
    upper.push_back('0);
    for (int e = 4; e < 12; e++) begin
      only = '1;
      only[e] = 1'b0;
      upper.push_back(only);
    end
    only = '1;
    only[5:4] = 2'b00;
    upper.push_back(only);
    only = '1;
    only[9] = 1'b0;
    only[6] = 1'b0;
    only[4] = 1'b0;
    upper.push_back(only);
    for (int k = 0; k < 4; k++) upper.push_back({$urandom, $urandom});

    foreach (upper[u]) begin
      for (int low = 0; low < 16; low++) begin
        for (int offer = 1; offer < 16; offer++) begin
          bit [DEPTH-1:0] valid = upper[u];
          valid[3:0] = 4'(low);
          step(1'b0, '0, 4'd0, 4'hf);
          step(1'b0, legal(valid), 4'(offer), 4'hf);
          directed_cases++;
          if (admit[0] !== 4'(offer)) fail($sformatf("directed case: admit %b, offered %b", admit[0], 4'(offer)));
        end
      end
    end
  endtask

  // random patterns, half of them with one free entry in each pair of entries 0 to 3
  task automatic patterns(input int cycles);
    repeat (cycles) begin
      bit [DEPTH-1:0] valid;
      int             density = $urandom_range(20, 95);
      for (int e = 0; e < DEPTH; e++) valid[e] = $urandom_range(99) < density;
      if ($urandom_range(1)) begin
        valid[1:0] = $urandom_range(1) ? 2'b01 : 2'b10;
        valid[3:2] = $urandom_range(1) ? 2'b01 : 2'b10;
      end
      step(1'b0, legal(valid), 4'($urandom), random_slots(90));
    end
  endtask

  task automatic reset_units(input int length);
    repeat (length) step(1'b1, '0, 4'($urandom), 4'hf);
  endtask

  initial begin
    for (int unit = 0; unit < UNITS; unit++) begin
      model_ready[unit] = 4'b1111;
      model_pointer[unit] = 0;
      first_write_miss[unit] = "";
      first_ready_miss[unit] = "";
      first_lost[unit] = "";
    end
    foreach (first_difference[p]) first_difference[p] = "";

    reset_units(4);
    directed();

    // the window filling and draining, slow and fast
    traffic(20000, 5, 80, 95);
    traffic(20000, 20, 90, 100);
    traffic(20000, 50, 60, 90);
    traffic(20000, 2, 100, 100);

    patterns(20000);

    // resets in mid-traffic
    for (int r = 0; r < 8; r++) begin
      traffic($urandom_range(50, 2000), $urandom_range(2, 40), 90, 95);
      reset_units($urandom_range(1, 4));
    end
    traffic(2000, 20, 90, 95);

    $display("FIGURE directed_cases %0d", directed_cases);
    $display("FIGURE compared_cycles %0d", cycle);
    $display("FIGURE admitted %0d", admitted);
    $display("FIGURE split_cycles %0d", split_cycles);
    $display("FIGURE rotate_cycles %0d", rotate_cycles);
    for (int p = 0; p < 5; p++) begin
      $display("FIGURE differing_cycles %s %0d", port_name[p], differing[p]);
      if (first_difference[p] != "") $display("  first: %s", first_difference[p]);
    end
    $display("FIGURE write_change_same_admit %0d", write_change_same_admit);
    $display("FIGURE group_change_only %0d", group_change_only);
    for (int unit = 0; unit < UNITS; unit++)
      $display("RULE %s: ready %0d, admit %0d, promise %0d, write %0d, group %0d; streams written twice %0d, streams not written %0d, entries written twice %0d",
               unit_name[unit], ready_misses[unit], admit_misses[unit], promise_misses[unit], write_misses[unit],
               group_misses[unit], streams_written_twice[unit], streams_not_written[unit], entries_written_twice[unit]);

    if (split_cycles == 0) fail("no cycle admitted two or more with one free entry in each pair of entries 0 to 3");
    if (rotate_cycles == 0) fail("the window never came within four free entries");
    if (write_misses[1] + group_misses[1] == 0) begin
      fail("vlsu_tile_insert_mutant keeps the write rule in every cycle");
    end else begin
      $display("first write miss of vlsu_tile_insert_mutant: %s", first_write_miss[1]);
      if (first_ready_miss[1] != "") $display("first ready miss of vlsu_tile_insert_mutant: %s", first_ready_miss[1]);
      if (first_lost[1] != "") $display("first admitted stream that vlsu_tile_insert_mutant writes nowhere: %s", first_lost[1]);
      $display("MUTANT CAUGHT by the write rule");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #400000;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
