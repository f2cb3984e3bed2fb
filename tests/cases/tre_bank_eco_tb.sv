`timescale 1ns / 1ps

module tre_bank_eco_tb;

  import tre_pkg::*;

  localparam int DATA_W = SUM_W + EXEC_W;
  localparam logic [SUM_W-1:0] CYCLES_NEAR_TOP = 40'hFF_FFE0_0000;
  localparam logic [EXEC_W-1:0] COUNT_NEAR_TOP = 24'hFF_FFF0;

  logic                clk = 1'b0;
  logic                reset_tree = 1'b1;
  logic                arrive_valid = 1'b0;
  logic [WORD_W-1:0]   arrive_word = '0;
  logic [SHARE_W-1:0]  arrive_cycles = '0;
  logic [COUNT_W-1:0]  arrive_count = '0;
  logic                drain_request = 1'b0;
  logic [WORD_W-1:0]   drain_word = '0;
  logic                flag_clear = 1'b0;
  logic [1:0]          slot_release;
  logic                merged;
  logic [DATA_W-1:0]   drain_data;
  logic                carry_flag;

  always #0.5 clk = !clk;

  tre_bank u_bank (
    .clk           (clk),
    .reset_tree    (reset_tree),
    .scan_en       (1'b0),
    .arrive_valid  (arrive_valid),
    .arrive_word   (arrive_word),
    .arrive_cycles (arrive_cycles),
    .arrive_count  (arrive_count),
    .drain_request (drain_request),
    .drain_word    (drain_word),
`ifdef CARRY_FLAG
    .flag_clear    (flag_clear),
    .carry_flag    (carry_flag),
`endif
    .slot_release  (slot_release),
    .merged        (merged),
    .drain_data    (drain_data)
  );

`ifndef CARRY_FLAG
  assign carry_flag = 1'b0;
`endif

  int errors = 0;
  int checks = 0;

  // updates that took their base from EX or WB, to show that both distances ran
  int forward_ex = 0;
  int forward_wb = 0;

  always @(posedge clk) begin
    if (u_bank.rd_valid && !u_bank.rd_kill && u_bank.select_ex) begin
      forward_ex++;
    end
    if (u_bank.rd_valid && !u_bank.rd_kill && u_bank.select_wb) begin
      forward_wb++;
    end
  end

  function automatic logic [DATA_W-1:0] word_of(logic [SUM_W-1:0] cycles, logic [EXEC_W-1:0] count);
    return {cycles, count};
  endfunction

  task automatic check_word(string name, logic [DATA_W-1:0] seen, logic [DATA_W-1:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: cycles 0x%010h count 0x%06h, expected cycles 0x%010h count 0x%06h",
               name, seen[DATA_W-1:EXEC_W], seen[EXEC_W-1:0], expected[DATA_W-1:EXEC_W], expected[EXEC_W-1:0]);
    end else begin
      $display("ok   %s: cycles 0x%010h count 0x%06h", name, seen[DATA_W-1:EXEC_W], seen[EXEC_W-1:0]);
    end
  endtask

  task automatic check_flag(string name, logic expected);
`ifdef CARRY_FLAG
    checks++;
    if (carry_flag !== expected) begin
      errors++;
      $display("FAIL %s: carry flag %b, expected %b", name, carry_flag, expected);
    end else begin
      $display("ok   %s: carry flag %b", name, carry_flag);
    end
`endif
  endtask

  // backdoor load of the bank memory, only while the bank is idle
  task automatic preload(logic [WORD_W-1:0] word, logic [DATA_W-1:0] value);
    u_bank.u_regfile.u_macro.memory[word] = value;
  endtask

  // one update on the pins for one cycle
  task automatic send(logic [WORD_W-1:0] word, logic [SHARE_W-1:0] cycles, logic [COUNT_W-1:0] count);
    @(negedge clk);
    arrive_valid = 1'b1;
    arrive_word = word;
    arrive_cycles = cycles;
    arrive_count = count;
    @(negedge clk);
    arrive_valid = 1'b0;
    arrive_word = '0;
    arrive_cycles = '0;
    arrive_count = '0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // the drained word is on drain_data in the second cycle after the request
  task automatic drain(logic [WORD_W-1:0] word, output logic [DATA_W-1:0] data);
    @(negedge clk);
    drain_request = 1'b1;
    drain_word = word;
    @(negedge clk);
    drain_request = 1'b0;
    @(negedge clk);
    data = drain_data;
    idle(3);
  endtask

  task automatic check_drain(string name, logic [WORD_W-1:0] word, logic [DATA_W-1:0] expected);
    logic [DATA_W-1:0] data;

    drain(word, data);
    check_word(name, data, expected);
    drain(word, data);
    check_word({name, ", zero after the drain"}, data, '0);
  endtask

  task automatic clear_flag();
    @(negedge clk);
    flag_clear = 1'b1;
    @(negedge clk);
    flag_clear = 1'b0;
  endtask

  // words
  localparam logic [WORD_W-1:0] WORD_NEAR = 7'd5;
  localparam logic [WORD_W-1:0] WORD_FAR = 7'd9;
  localparam logic [WORD_W-1:0] WORD_COUNT = 7'd17;
  localparam logic [WORD_W-1:0] WORD_DRAINED = 7'd33;
  localparam logic [WORD_W-1:0] WORD_REFILLED = 7'd64;
  localparam logic [WORD_W-1:0] WORD_MIXED = 7'd127;

  logic [DATA_W-1:0] data;
  int held_low;

  initial begin
    // reset and clear sweep
    repeat (8) @(negedge clk);
    reset_tree = 1'b0;
    wait (!u_bank.clear_active);
    idle(8);
    check_flag("flag after reset", 1'b0);

    preload(WORD_NEAR, word_of(CYCLES_NEAR_TOP, COUNT_NEAR_TOP));
    preload(WORD_FAR, word_of(CYCLES_NEAR_TOP, COUNT_NEAR_TOP));
    preload(WORD_COUNT, word_of(40'd100, 24'hFF_FFFE));
    preload(WORD_DRAINED, word_of(40'hFF_FFFF_FFFF, 24'hFF_FFFF));
    preload(WORD_REFILLED, word_of(40'hFF_FFFF_FFFF, 24'd7));
    preload(WORD_MIXED, word_of(40'hFF_FFFF_FFF0, 24'hFF_FFF8));

    // the count saturates alone, and a drain of a full word: no flag
    send(WORD_COUNT, 20'd10, 5'd5);
    idle(6);
    check_drain("count saturates alone", WORD_COUNT, word_of(40'd110, 24'hFF_FFFF));
    check_drain("drain of a full word", WORD_DRAINED, word_of(40'hFF_FFFF_FFFF, 24'hFF_FFFF));
    check_flag("no flag from the count or a drain", 1'b0);

    // distance 1: back to back on one word, the third carries out of the cycle sum
    @(negedge clk);
    arrive_valid = 1'b1;
    arrive_word = WORD_NEAR;
    arrive_cycles = 20'hF_FFFF;
    arrive_count = 5'd8;
    @(negedge clk);
    arrive_cycles = 20'hF_FFFF;
    arrive_count = 5'd8;
    @(negedge clk);
    arrive_cycles = 20'd5;
    arrive_count = 5'd4;
    @(negedge clk);
    arrive_valid = 1'b0;
    idle(6);
    check_flag("flag after the distance 1 carry", 1'b1);
    check_drain("distance 1 across both limits", WORD_NEAR, word_of(40'd3, 24'hFF_FFFF));
    check_flag("flag kept through a drain", 1'b1);
    clear_flag();
    idle(2);
    check_flag("flag cleared", 1'b0);

    // distance 2: every other cycle on one word
    send(WORD_FAR, 20'hF_FFFF, 5'd8);
    send(WORD_FAR, 20'hF_FFFF, 5'd8);
    send(WORD_FAR, 20'd5, 5'd4);
    idle(6);
    check_flag("flag after the distance 2 carry", 1'b1);
    check_drain("distance 2 across both limits", WORD_FAR, word_of(40'd3, 24'hFF_FFFF));

    // a clear that meets a carry keeps the flag. the carry of an update
    // sampled at edge k reaches the flag at edge k + 3, and the clear is
    // placed on that edge
    send(WORD_MIXED, 20'd32, 5'd16);
    idle(2);
    flag_clear = 1'b1;
    @(negedge clk);
    flag_clear = 1'b0;
    held_low = 0;
    repeat (4) begin
      if (!carry_flag) begin
        held_low++;
      end
      @(negedge clk);
    end
`ifdef CARRY_FLAG
    checks++;
    if (held_low != 0) begin
      errors++;
      $display("FAIL clear with a carry in the same cycle: flag low for %0d cycles", held_low);
    end else begin
      $display("ok   clear with a carry in the same cycle: flag stayed set");
    end
`endif
    check_drain("update over a full count and near-full cycle sum", WORD_MIXED, word_of(40'h10, 24'hFF_FFFF));

    // an update after a drain adds to zero and carries nothing
    clear_flag();
    idle(2);
    check_flag("flag cleared again", 1'b0);
    check_drain("word before the update", WORD_REFILLED, word_of(40'hFF_FFFF_FFFF, 24'd7));
    send(WORD_REFILLED, 20'd1, 5'd1);
    idle(6);
    check_flag("no flag from an update after a drain", 1'b0);
    check_drain("update after a drain adds to zero", WORD_REFILLED, word_of(40'd1, 24'd1));

    checks++;
    if (forward_ex < 2 || forward_wb < 2) begin
      errors++;
      $display("FAIL forwarding: %0d updates from EX and %0d from WB, expected 2 or more of each", forward_ex, forward_wb);
    end else begin
      $display("ok   forwarding: %0d updates from EX and %0d from WB", forward_ex, forward_wb);
    end

    if (errors == 0) begin
      $display("PASS tre_bank_eco_tb: %0d checks", checks);
    end else begin
      $display("FAIL tre_bank_eco_tb: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL tre_bank_eco_tb: time-out");
    $finish;
  end

endmodule
