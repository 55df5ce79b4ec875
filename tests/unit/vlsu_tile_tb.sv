`timescale 1ns/1ps

module vlsu_tile_tb;

  parameter WINDOW_DEPTH = 32;

  typedef struct packed {
    logic [13:0] word;
    logic [6:0]  tag;
  } request_t;

  typedef struct packed {
    logic [2:0]  bank;
    logic [13:0] word;
  } element_t;

  reg clk = 1'b0;
  always #0.625 clk = ~clk;

  reg         rst_n = 1'b0;
  reg  [3:0]  ins_valid = 4'd0;
  reg  [11:0] ins_bank = 12'd0;
  reg  [55:0] ins_addr = 56'd0;
  reg  [7:0]  bank_cpl_valid = 8'd0;
  reg  [55:0] bank_cpl_tag = 56'd0;
  wire [3:0]  ins_ready;
  wire [23:0] cnt_retired;
  wire        busy;
  wire [7:0]  bank_req_sel;
  wire [111:0] bank_req_addr;
  wire [55:0] bank_req_tag;
  wire [5:0]  scan_out;

  // root gate with the top's enable terms
  reg  root_enable = 1'b1;
  reg  root_enable_next = 1'b1;
  wire tile_clk;

  vlsu_clock_gate u_root (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (1'b0),
    .gated_clk   (tile_clk)
  );

  always @(posedge clk) root_enable <= root_enable_next;

  vlsu_tile #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) dut (
    .clk            (tile_clk),
    .rst_n          (rst_n),
    .ins_valid      (ins_valid),
    .ins_ready      (ins_ready),
    .ins_bank       (ins_bank),
    .ins_addr       (ins_addr),
    .cnt_retired    (cnt_retired),
    .busy           (busy),
    .bank_req_sel   (bank_req_sel),
    .bank_req_addr  (bank_req_addr),
    .bank_req_tag   (bank_req_tag),
    .bank_cpl_valid (bank_cpl_valid),
    .bank_cpl_tag   (bank_cpl_tag),
    .scan_en        (1'b0),
    .scan_in        (6'd0),
    .scan_out       (scan_out)
  );

  // stimulus
  element_t pending [4][$];
  reg  [3:0] offer = 4'd0;
  int        latency = 3;
  int        cycle = 0;
  int        errors = 0;
  int        reset_age = 100;
  reg        reset_request = 1'b0;

  // cycle model of the tile
  request_t  window [8][$];
  request_t  expected [4][8];
  bit        expected_valid [4][8];
  bit  [3:0] model_ready = 4'b1111;
  int        model_pointer = 0;
  int        allocated [4];
  int        retired [4];
  bit        done [4][32];
  bit  [7:0] completion_valid_q = 8'd0;
  reg [55:0] completion_tag_q = 56'd0;
  bit        model_busy = 1'b0;

  // scratchpad returns
  bit        return_valid [16][8];
  bit  [6:0] return_tag [16][8];

  // figures
  int        admitted_total [4];
  int        wait_now [4];
  int        wait_longest [4];
  int        rotate_cycles = 0;
  int        slot_full_cycles = 0;
  int        gated_cycles = 0;
  int        most_outstanding = 0;
  bit        past_valid [2];

  task automatic fail(input string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
    if (errors > 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic clear_model();
    for (int k = 0; k < 8; k++) begin
      window[k].delete();
      for (int c = 0; c < 4; c++) expected_valid[c][k] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      allocated[s] = 0;
      retired[s] = 0;
      for (int j = 0; j < 32; j++) done[s][j] = 1'b0;
    end
    model_ready = 4'b1111;
    model_pointer = 0;
    completion_valid_q = 8'd0;
    model_busy = 1'b0;
  endtask

  // compare the outputs of this cycle with the model
  task automatic check_outputs();
    if (ins_ready !== (model_ready & {4{rst_n}}))
      fail($sformatf("ins_ready %b, expected %b with rst_n %b", ins_ready, model_ready & {4{rst_n}}, rst_n));
    if (busy !== model_busy)
      fail($sformatf("busy %b, expected %b", busy, model_busy));
    for (int s = 0; s < 4; s++) begin
      if (cnt_retired[6*s +: 6] !== retired[s][5:0])
        fail($sformatf("cnt_retired[%0d] %0d, expected %0d", s, cnt_retired[6*s +: 6], retired[s][5:0]));
    end
    for (int k = 0; k < 8; k++) begin
      request_t want = expected[cycle % 4][k];
      if (bank_req_sel[k] !== expected_valid[cycle % 4][k])
        fail($sformatf("bank %0d select %b, expected %b", k, bank_req_sel[k], expected_valid[cycle % 4][k]));
      else if (bank_req_sel[k] && (bank_req_addr[14*k +: 14] !== want.word || bank_req_tag[7*k +: 7] !== want.tag))
        fail($sformatf("bank %0d word %h tag %h, expected %h %h", k, bank_req_addr[14*k +: 14], bank_req_tag[7*k +: 7], want.word, want.tag));
      expected_valid[cycle % 4][k] = 1'b0;
    end
  endtask

  // state at the end of this cycle
  task automatic update_model(input bit [3:0] admit);
    int occupied = 0;
    int free_after;
    bit [3:0] ready_next;
    for (int k = 0; k < 8; k++) occupied += window[k].size();

    // grant the oldest entry of each bank
    for (int k = 0; k < 8; k++) begin
      if (window[k].size() > 0) begin
        expected[(cycle + 2) % 4][k] = window[k].pop_front();
        expected_valid[(cycle + 2) % 4][k] = 1'b1;
      end
    end

    // ready promise
    free_after = WINDOW_DEPTH - occupied - $countones(admit) + (occupied > 0);
    for (int s = 0; s < 4; s++) begin
      bit slot_ok = (allocated[s] - retired[s] + admit[s]) < 32;
      ready_next[s] = slot_ok && free_after > ((s - model_pointer) & 3);
      if (!slot_ok) slot_full_cycles++;
      if (allocated[s] - retired[s] > most_outstanding) most_outstanding = allocated[s] - retired[s];
    end
    if (free_after < 4) begin
      model_pointer = (model_pointer + 1) & 3;
      rotate_cycles++;
    end
    model_ready = ready_next;

    // admissions, lower stream first
    for (int s = 0; s < 4; s++) begin
      if (admit[s]) begin
        element_t element = pending[s].pop_front();
        request_t entry;
        entry.word = element.word;
        entry.tag = {s[1:0], allocated[s][4:0]};
        window[element.bank].push_back(entry);
        allocated[s]++;
        admitted_total[s]++;
      end
    end

    // retire from the done bits at the start of the cycle, then mark the
    // registered completions
    for (int s = 0; s < 4; s++) begin
      int run = 0;
      while (run < 8 && done[s][(retired[s] + run) % 32]) run++;
      for (int r = 0; r < run; r++) done[s][(retired[s] + r) % 32] = 1'b0;
      retired[s] += run;
    end
    for (int k = 0; k < 8; k++) begin
      if (completion_valid_q[k]) begin
        int s = completion_tag_q[7*k + 5 +: 2];
        int slot = completion_tag_q[7*k +: 5];
        done[s][slot] = 1'b1;
      end
    end
    completion_valid_q = bank_cpl_valid;
    completion_tag_q = bank_cpl_tag;

    model_busy = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (allocated[s] != retired[s]) model_busy = 1'b1;
    end
  endtask

  // traffic pattern: uniform, bank 0 crowded, colliding, or always offered
  int mode = 0;

  function automatic element_t make_element(input int s);
    element_t element;
    element.word = $urandom;
    case (mode)
      1: element.bank = (s == 0 || $urandom_range(1)) ? $urandom_range(7) : 3'd0;
      2: element.bank = (s == 2) ? 3'd5 : 3'd0;
      default: element.bank = $urandom_range(7);
    endcase
    return element;
  endfunction

  // one step per cycle, at the falling edge
  task automatic step();
    bit [3:0] admit;

    check_outputs();
    if (root_enable == 1'b0) gated_cycles++;

    // inputs of this cycle
    rst_n = reset_request;
    ins_valid = offer;
    for (int s = 0; s < 4; s++) begin
      if (offer[s]) begin
        ins_bank[3*s +: 3] = pending[s][0].bank;
        ins_addr[14*s +: 14] = pending[s][0].word;
      end
    end
    for (int k = 0; k < 8; k++) begin
      bank_cpl_valid[k] = return_valid[cycle % 16][k];
      bank_cpl_tag[7*k +: 7] = return_tag[cycle % 16][k];
      return_valid[cycle % 16][k] = 1'b0;
      if (bank_req_sel[k]) begin
        return_valid[(cycle + latency) % 16][k] = 1'b1;
        return_tag[(cycle + latency) % 16][k] = bank_req_tag[7*k +: 7];
      end
    end

    // ins_ready follows the new rst_n only after this step, so admission
    // is taken from the model
    admit = ins_valid & model_ready & {4{rst_n}};
    for (int s = 0; s < 4; s++) begin
      if (ins_valid[s] && !admit[s]) wait_now[s]++;
      else wait_now[s] = 0;
      if (wait_now[s] > wait_longest[s]) wait_longest[s] = wait_now[s];
    end

    if (!rst_n) begin
      clear_model();
      completion_valid_q = 8'd0;
    end else begin
      update_model(admit);
    end

    // offers of the next cycle: an offer stays until it is taken
    for (int s = 0; s < 4; s++) begin
      if (offer[s] && !admit[s]) begin
        offer[s] = 1'b1;
      end else begin
        offer[s] = pending[s].size() > (admit[s] ? 1 : 0) && ($urandom_range(99) < 70 || mode >= 2);
      end
    end

    reset_age = rst_n ? reset_age + 1 : 0;
    root_enable_next = |offer | |ins_valid | busy | (reset_age < 3) | past_valid[0] | past_valid[1];
    past_valid[1] = past_valid[0];
    past_valid[0] = |ins_valid;
  endtask

  task automatic run_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      cycle++;
      step();
    end
  endtask

  task automatic drain();
    int guard = 0;
    while ((pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() > 0 || model_busy) && guard < 20000) begin
      run_cycles(1);
      guard++;
    end
    run_cycles(20);
    for (int s = 0; s < 4; s++) begin
      if (retired[s] != allocated[s])
        fail($sformatf("stream %0d retired %0d of %0d", s, retired[s], allocated[s]));
    end
    if (ins_ready !== 4'b1111 || busy !== 1'b0)
      fail($sformatf("not idle after drain: ready %b busy %b", ins_ready, busy));
  endtask

  initial begin
    if (!$value$plusargs("latency=%d", latency)) latency = 3;
    for (int s = 0; s < 4; s++) begin
      admitted_total[s] = 0;
      wait_longest[s] = 0;
      wait_now[s] = 0;
    end
    past_valid[0] = 1'b0;
    past_valid[1] = 1'b0;
    clear_model();

    // reset, then the first cycle after it
    reset_request = 1'b0;
    run_cycles(5);
    #0.1;
    if (ins_ready !== 4'b0000) fail($sformatf("ins_ready %b in reset", ins_ready));
    reset_request = 1'b1;
    run_cycles(1);
    #0.1;
    if (ins_ready !== 4'b1111) fail($sformatf("ins_ready %b in the first cycle after reset", ins_ready));
    run_cycles(1);

    // single elements to an idle tile with its clock gated
    mode = 0;
    repeat (24) begin
      pending[$urandom_range(3)].push_back(make_element(0));
      run_cycles(12);
    end
    drain();

    // random traffic, with three streams crowding bank 0
    mode = 1;
    for (int s = 0; s < 4; s++) repeat (1500) pending[s].push_back(make_element(s));
    drain();

    // two streams colliding on bank 0, a third on bank 5
    mode = 2;
    for (int s = 0; s < 4; s++) wait_longest[s] = 0;
    for (int s = 0; s < 3; s++) repeat (s == 2 ? 200 : 800) pending[s].push_back(make_element(s));
    drain();
    $display("FIGURE colliding_longest_wait %0d", wait_longest[2]);
    if (wait_longest[2] > 4) fail($sformatf("stream 2 waited %0d cycles", wait_longest[2]));

    // stream 0 keeps admitting while its oldest element waits behind a
    // burst on bank 0, until its reorder slots run out
    mode = 3;
    for (int s = 1; s < 4; s++) repeat (12) pending[s].push_back('{bank: 3'd0, word: $urandom});
    repeat (12) pending[0].push_back('{bank: 3'd1 + $urandom_range(6), word: $urandom});
    pending[0].push_back('{bank: 3'd0, word: 14'd7});
    repeat (60) pending[0].push_back('{bank: 3'd1 + $urandom_range(6), word: $urandom});
    drain();

    // reset in mid-traffic
    mode = 0;
    for (int s = 0; s < 4; s++) repeat (200) pending[s].push_back(make_element(s));
    run_cycles(150);
    reset_request = 1'b0;
    run_cycles(12);
    reset_request = 1'b1;
    drain();

    $display("FIGURE admitted %0d %0d %0d %0d", admitted_total[0], admitted_total[1], admitted_total[2], admitted_total[3]);
    $display("FIGURE longest_wait %0d %0d %0d %0d", wait_longest[0], wait_longest[1], wait_longest[2], wait_longest[3]);
    $display("FIGURE rotate_cycles %0d", rotate_cycles);
    $display("FIGURE slot_full_cycles %0d", slot_full_cycles);
    $display("FIGURE gated_cycles %0d", gated_cycles);
    $display("FIGURE most_outstanding %0d", most_outstanding);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
