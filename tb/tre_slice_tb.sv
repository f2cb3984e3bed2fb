`timescale 1ns / 1ps

module tre_slice_tb;

  import tre_pkg::*;

  localparam int DATA_W = SUM_W + EXEC_W;

  // slice registers
  localparam int REG_STATUS = 0;
  localparam int REG_UPDATES = 1;
  localparam int REG_MERGES = 2;
  localparam int REG_CONFIG = 3;
  localparam logic [31:0] STATUS_OVERFLOW = 32'h1;
  localparam logic [31:0] STATUS_SWEEP = 32'h2;

  localparam int RESET_CYCLES = 8;
  localparam int SWEEP_CYCLES = WORDS;
  localparam int SWEEP_LIMIT = WORDS + 32;
  localparam int QUIET_LIMIT = 400;
  localparam int ERROR_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 40000;

  // a response is at the pins RSP_LATENCY cycles after its request was, so it loads RSP_LATENCY - 1 edges after
  // the edge that samples the request
  localparam int RESPONSE_SLOTS = RSP_LATENCY;

  // outputs still carry pre-reset values until the reset has passed the pin register
  localparam int RESET_SETTLE = 5;

  // an update sampled at edge u reaches RD at u + 4 at the earliest, and a drain sampled at edge d has taken RD
  // by d + RSP_LATENCY - 2 to load its response one edge later, so a drained word can only hold updates sampled
  // by d + RSP_LATENCY - 7
  localparam int INCLUDE_LATEST = 7 - RSP_LATENCY;

  // in an otherwise idle bank an update reaches RD at exactly u + 4, before any drain sampled at u + 4 or later
  localparam int INCLUDE_IDLE = 4;

  typedef enum int {
    DRAIN_LOOSE,
    DRAIN_IDLE,
    DRAIN_SPLIT,
    DRAIN_EXACT
  } drain_mode_t;

  typedef struct {
    int sampled;
    int index;
    logic [SHARE_W-1:0] cycles;
    logic [COUNT_W-1:0] count;
  } update_t;

  typedef struct {
    int ticket;
    int due;
    bit drain;
    int index;
    int sampled;
    drain_mode_t mode;
    int address;
    logic [31:0] low;
    logic [31:0] high;
  } request_t;

  // ports
  logic clk;
  logic rst_n;
  logic [LANES-1:0] upd_valid;
  logic [LANES*BANK_W-1:0] upd_bank;
  logic [LANES*WORD_W-1:0] upd_word;
  logic [LANES*SHARE_W-1:0] upd_cycles;
  logic [LANES*COUNT_W-1:0] upd_count;
  logic [2:0] credit_return;
  logic drain_req;
  logic [BANK_W-1:0] drain_bank;
  logic [WORD_W-1:0] drain_word;
  logic reg_sel;
  logic reg_write;
  logic [1:0] reg_addr;
  logic [15:0] reg_wdata;
  logic rsp_valid;
  logic [DATA_W-1:0] rsp_data;
  logic scan_en;
  logic [SLICE_CHAINS-1:0] scan_in;
  logic [SLICE_CHAINS-1:0] scan_out;

  tre_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .upd_valid(upd_valid),
    .upd_bank(upd_bank),
    .upd_word(upd_word),
    .upd_cycles(upd_cycles),
    .upd_count(upd_count),
    .credit_return(credit_return),
    .drain_req(drain_req),
    .drain_bank(drain_bank),
    .drain_word(drain_word),
    .reg_sel(reg_sel),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pin values for the next edge, set by the runs at the falling edge
  logic next_rst_n;
  logic [LANES-1:0] next_upd_valid;
  logic [LANES*BANK_W-1:0] next_upd_bank;
  logic [LANES*WORD_W-1:0] next_upd_word;
  logic [LANES*SHARE_W-1:0] next_upd_cycles;
  logic [LANES*COUNT_W-1:0] next_upd_count;
  logic next_drain_req;
  logic [BANK_W-1:0] next_drain_bank;
  logic [WORD_W-1:0] next_drain_word;
  logic next_reg_sel;
  logic next_reg_write;
  logic [1:0] next_reg_addr;
  logic [15:0] next_reg_wdata;

  // run settings
  real clk_period_ns;
  string test_name;
  int seed;
  int errors;
  bit finished;
  logic [31:0] rng_state;

  // reference model
  logic [DATA_W-1:0] settled [SLICE_BUCKETS];
  update_t pending [$];
  update_t held [$];
  bit touched [int];
  int drain_taken [int];
  logic [31:0] read_data [int];
  request_t requests [$];
  int tickets;

  // slot state
  int slot;
  int check_from;
  int release_slot;
  int first_credit;
  bit sweep_late_reported;
  bit in_reset;
  bit overflow_mode;
  bit lane_busy [LANES];
  bit [15:0] banks_busy;
  bit drain_busy;
  bit register_busy;

  // credits and counts since the last reset
  longint returned;
  longint taken;
  longint updates_since_clear;
  int credit_trace [$];

  // runs are class methods, so each is compiled once instead of inlined at every call
  class bench;

    // random numbers

    function logic [31:0] random32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 17);
      rng_state = rng_state ^ (rng_state << 5);
      return rng_state;
    endfunction

    function int random_below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [SHARE_W-1:0] random_share(bit near_max);
      if (near_max) return {SHARE_W{1'b1}} - SHARE_W'(random_below(64));
      return SHARE_W'(random32());
    endfunction

    function logic [COUNT_W-1:0] random_count(bit near_max);
      if (near_max) return COUNT_W'(random_range(12, 16));
      return COUNT_W'(random_range(1, 16));
    endfunction

    // run result

    // $finish lets the running process go on, so later lines are suppressed
    function void finish_run();
      if (finished) return;
      finished = 1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    function void fail(string message);
      if (finished) return;
      errors++;
      $display("ERROR at slot %0d: %s", slot, message);
      if (errors >= ERROR_LIMIT) finish_run();
    endfunction

    function void note(string message);
      if (!finished) $display("check %s", message);
    endfunction

    // reference model

    function int bucket(int bank, int word);
      return bank * WORDS + word;
    endfunction

    function logic [DATA_W-1:0] add_update(logic [DATA_W-1:0] value, logic [SHARE_W-1:0] cycles,
                                           logic [COUNT_W-1:0] count);
      logic [SUM_W-1:0] sum;
      logic [EXEC_W-1:0] executions;
      sum = value[DATA_W-1:EXEC_W] + SUM_W'(cycles);
      executions = value[EXEC_W-1:0] + EXEC_W'(count);
      return {sum, executions};
    endfunction

    // one queue for every bucket, in the order of the sampling edges
    function void add_pending(int index, int sampled, logic [SHARE_W-1:0] cycles, logic [COUNT_W-1:0] count);
      update_t entry;
      int position;
      entry.sampled = sampled;
      entry.index = index;
      entry.cycles = cycles;
      entry.count = count;
      pending.push_back(entry);
      position = pending.size() - 1;
      while (position > 0 && pending[position-1].sampled > sampled) begin
        pending[position] = pending[position-1];
        pending[position-1] = entry;
        position--;
      end
      touched[index] = 1;
    endfunction

    function void clear_model();
      foreach (settled[i]) settled[i] = '0;
      pending.delete();
      held.delete();
      touched.delete();
    endfunction

    // a drained word is the bucket plus a prefix of the word's updates in arrival order
    function void check_drain(request_t request, logic [DATA_W-1:0] data);
      int index;
      int positions [$];
      int earliest;
      int latest;
      int found;
      int last;
      logic [DATA_W-1:0] value;
      logic [DATA_W-1:0] low_value;
      update_t kept [$];
      index = request.index;
      foreach (pending[i]) if (pending[i].index == index) positions.push_back(i);
      earliest = 0;
      latest = 0;
      foreach (positions[i]) begin
        if (pending[positions[i]].sampled <= request.sampled - INCLUDE_LATEST) latest = i + 1;
        if (pending[positions[i]].sampled <= request.sampled - INCLUDE_IDLE) earliest = i + 1;
      end
      if (request.mode == DRAIN_LOOSE) earliest = 0;
      if (request.mode == DRAIN_SPLIT && latest != earliest)
        fail($sformatf("stimulus: split drain of bucket %0d with an update %0d edges before it", index, INCLUDE_LATEST));
      if (request.mode == DRAIN_EXACT) begin
        earliest = positions.size();
        if (latest != earliest) fail($sformatf("stimulus: exact drain of bucket %0d with updates in flight", index));
      end
      found = -1;
      value = settled[index];
      low_value = value;
      for (int k = 0; k <= latest; k++) begin
        if (k > 0) value = add_update(value, pending[positions[k-1]].cycles, pending[positions[k-1]].count);
        if (k == earliest) low_value = value;
        if (k >= earliest && data === value) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("drain of bank %0d word %0d returned %h, expected %h plus up to %0d more pending updates",
                       index / WORDS, index % WORDS, data, low_value, latest - earliest));
        found = latest;
      end
      last = found > 0 ? positions[found-1] : -1;
      foreach (pending[i]) if (pending[i].index != index || i > last) kept.push_back(pending[i]);
      pending = kept;
      settled[index] = '0;
      drain_taken[request.ticket] = found;
    endfunction

    // monitor, once a slot before the stimulus of that slot

    function void observe();
      if (slot < check_from) return;

      // credits
      if (credit_return > LANES) fail($sformatf("credit_return of %0d, more than %0d", credit_return, LANES));
      if (credit_return != 0 && release_slot < 0) fail("credits returned while rst_n is low");
      if (credit_return != 0 && release_slot >= 0 && first_credit < 0) begin
        first_credit = slot;
        if (slot - release_slot < SWEEP_CYCLES)
          fail($sformatf("first credit %0d cycles after reset, before the %0d-cycle clear sweep could end",
                         slot - release_slot, SWEEP_CYCLES));
      end
      if (release_slot >= 0 && first_credit < 0 && slot - release_slot > SWEEP_LIMIT && !sweep_late_reported) begin
        sweep_late_reported = 1;
        fail($sformatf("no credit within %0d cycles of reset", SWEEP_LIMIT));
      end
      returned += credit_return;
      if (release_slot >= 0) credit_trace.push_back(int'(credit_return));
      if (!overflow_mode && returned - taken > QUEUE_DEPTH)
        fail($sformatf("%0d credits returned for %0d updates taken", returned, taken));

      // responses
      if (requests.size() == 0 || requests[0].due != slot) begin
        if (rsp_valid) fail("rsp_valid with no request due");
      end else begin
        request_t request;
        request = requests.pop_front();
        if (!rsp_valid) begin
          if (request.drain)
            fail($sformatf("no response to the drain of bank %0d word %0d", request.index / WORDS,
                           request.index % WORDS));
          else
            fail($sformatf("no response to the read of register %0d", request.address));
        end else if (request.drain) begin
          check_drain(request, rsp_data);
        end else begin
          read_data[request.ticket] = rsp_data[31:0];
          if (rsp_data[31:0] < request.low || rsp_data[31:0] > request.high) begin
            if (request.low == request.high)
              fail($sformatf("register %0d read %h, expected %h", request.address, rsp_data[31:0], request.low));
            else
              fail($sformatf("register %0d read %h, expected %h to %h", request.address, rsp_data[31:0],
                             request.low, request.high));
          end
        end
      end
    endfunction

    // stimulus

    function void idle_inputs();
      next_upd_valid = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        next_upd_bank[lane*BANK_W+:BANK_W] = BANK_W'(random32());
        next_upd_word[lane*WORD_W+:WORD_W] = WORD_W'(random32());
        next_upd_cycles[lane*SHARE_W+:SHARE_W] = SHARE_W'(random32());
        next_upd_count[lane*COUNT_W+:COUNT_W] = COUNT_W'(random32());
      end
      next_drain_req = 1'b0;
      next_drain_bank = BANK_W'(random32());
      next_drain_word = WORD_W'(random32());
      next_reg_sel = 1'b0;
      next_reg_write = random32() % 2 == 0;
      next_reg_addr = 2'(random32());
      next_reg_wdata = 16'(random32());
      foreach (lane_busy[i]) lane_busy[i] = 0;
      banks_busy = '0;
      drain_busy = 0;
      register_busy = 0;
    endfunction

    task next_slot();
      @(negedge clk);
      slot++;
      observe();
      idle_inputs();
    endtask

    task idle(int count);
      repeat (count) next_slot();
    endtask

    function int credits();
      return int'(returned - taken);
    endfunction

    function int free_lanes();
      int count;
      count = 0;
      foreach (lane_busy[i]) if (!lane_busy[i]) count++;
      return count;
    endfunction

    // one update in a free lane of this slot
    function void put_update(int bank, int word, logic [SHARE_W-1:0] cycles, logic [COUNT_W-1:0] count,
                             bit certain = 1);
      int lane;
      int choice;
      if (free_lanes() == 0 || banks_busy[bank]) begin
        fail($sformatf("stimulus: no lane for bank %0d", bank));
        return;
      end
      if (!in_reset && !overflow_mode && credits() < 1) begin
        fail("stimulus: update without a credit");
        return;
      end
      choice = random_below(free_lanes());
      lane = -1;
      foreach (lane_busy[i]) begin
        if (!lane_busy[i]) begin
          if (choice == 0) lane = i;
          choice--;
        end
      end
      lane_busy[lane] = 1;
      banks_busy[bank] = 1;
      next_upd_valid[lane] = 1'b1;
      next_upd_bank[lane*BANK_W+:BANK_W] = BANK_W'(bank);
      next_upd_word[lane*WORD_W+:WORD_W] = WORD_W'(word);
      next_upd_cycles[lane*SHARE_W+:SHARE_W] = cycles;
      next_upd_count[lane*COUNT_W+:COUNT_W] = count;
      if (in_reset) return;
      if (certain) begin
        add_pending(bucket(bank, word), slot + 1, cycles, count);
        taken++;
        updates_since_clear++;
      end else begin
        update_t entry;
        entry.sampled = slot + 1;
        entry.index = bucket(bank, word);
        entry.cycles = cycles;
        entry.count = count;
        held.push_back(entry);
      end
    endfunction

    function void put_random_update(int bank, int word, bit near_max);
      put_update(bank, word, random_share(near_max), random_count(near_max));
    endfunction

    function int put_drain(int bank, int word, drain_mode_t mode);
      request_t request;
      if (drain_busy || register_busy) begin
        fail("stimulus: a drain and a register access in one slot");
        return -1;
      end
      drain_busy = 1;
      next_drain_req = 1'b1;
      next_drain_bank = BANK_W'(bank);
      next_drain_word = WORD_W'(word);
      if (in_reset) return -1;
      request.ticket = tickets++;
      request.due = slot + RESPONSE_SLOTS;
      request.drain = 1;
      request.index = bucket(bank, word);
      request.sampled = slot + 1;
      request.mode = mode;
      request.address = 0;
      request.low = '0;
      request.high = '0;
      requests.push_back(request);
      return request.ticket;
    endfunction

    function int put_read(int address, logic [31:0] low, logic [31:0] high);
      request_t request;
      if (drain_busy || register_busy) begin
        fail("stimulus: a drain and a register access in one slot");
        return -1;
      end
      register_busy = 1;
      next_reg_sel = 1'b1;
      next_reg_write = 1'b0;
      next_reg_addr = 2'(address);
      if (in_reset) return -1;
      request.ticket = tickets++;
      request.due = slot + RESPONSE_SLOTS;
      request.drain = 0;
      request.index = 0;
      request.sampled = slot + 1;
      request.mode = DRAIN_LOOSE;
      request.address = address;
      request.low = low;
      request.high = high;
      requests.push_back(request);
      return request.ticket;
    endfunction

    function void put_write(int address, logic [15:0] data);
      if (drain_busy || register_busy) begin
        fail("stimulus: a drain and a register access in one slot");
        return;
      end
      register_busy = 1;
      next_reg_sel = 1'b1;
      next_reg_write = 1'b1;
      next_reg_addr = 2'(address);
      next_reg_wdata = data;
      if (in_reset) return;
      if (address == REG_UPDATES) updates_since_clear = 0;
    endfunction

    // register access as its own step, with the response awaited

    task read_expect(int address, logic [31:0] expected);
      next_slot();
      void'(put_read(address, expected, expected));
      idle(RESPONSE_SLOTS);
    endtask

    task read_range(int address, logic [31:0] low, logic [31:0] high);
      next_slot();
      void'(put_read(address, low, high));
      idle(RESPONSE_SLOTS);
    endtask

    task read_value(int address, output logic [31:0] value);
      int ticket;
      next_slot();
      ticket = put_read(address, '0, '1);
      idle(RESPONSE_SLOTS);
      value = read_data.exists(ticket) ? read_data[ticket] : 'x;
    endtask

    task write_register(int address, logic [15:0] data);
      next_slot();
      put_write(address, data);
      idle(RESPONSE_SLOTS);
    endtask

    // reset and the clear sweep

    task reset_slice(int low_cycles, bit busy);
      next_slot();
      next_rst_n = 1'b0;
      in_reset = 1;
      check_from = slot + RESET_SETTLE;
      release_slot = -1;
      first_credit = -1;
      sweep_late_reported = 0;
      overflow_mode = 0;
      requests.delete();
      credit_trace.delete();
      returned = 0;
      taken = 0;
      updates_since_clear = 0;
      clear_model();
      for (int i = 1; i < low_cycles; i++) begin
        next_slot();

        // no port may take a transfer while the slice is in reset
        if (busy && i < low_cycles - 2) begin
          for (int bank = 0; bank < LANES; bank++) put_random_update(bank, random_below(WORDS), 1);
          if (i % 2 == 0) void'(put_drain(random_below(BANKS), random_below(WORDS), DRAIN_LOOSE));
          else void'(put_read(random_below(4), '0, '0));
        end
      end
      next_slot();
      next_rst_n = 1'b1;
      in_reset = 0;
      release_slot = slot;
    endtask

    task wait_credits();
      int start;
      start = slot;
      while (credits() < QUEUE_DEPTH) begin
        if (slot - start > QUIET_LIMIT) begin
          fail($sformatf("only %0d credits held after %0d cycles", credits(), QUIET_LIMIT));
          return;
        end
        next_slot();
      end
    endtask

    // every update sent has left the queue, and the banks have had time to write it
    task quiesce();
      wait_credits();
      idle(24);
      if (credits() != QUEUE_DEPTH)
        fail($sformatf("%0d credits held when idle, expected %0d", credits(), QUEUE_DEPTH));
    endtask

    task drain_touched();
      int indexes [$];
      foreach (touched[index]) indexes.push_back(index);
      foreach (indexes[i]) begin
        next_slot();
        void'(put_drain(indexes[i] / WORDS, indexes[i] % WORDS, DRAIN_EXACT));
      end
      idle(RESPONSE_SLOTS + 1);
      touched.delete();
    endtask

    task drain_everything();
      for (int word = 0; word < WORDS; word++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          next_slot();
          void'(put_drain(bank, word, DRAIN_EXACT));
        end
      end
      idle(RESPONSE_SLOTS + 1);
      touched.delete();
    endtask

    task check_counters(logic [31:0] merges_low, logic [31:0] merges_high);
      read_expect(REG_UPDATES, 32'(updates_since_clear));
      read_range(REG_MERGES, merges_low, merges_high);
    endtask

    // a random group of up to the given lanes, never more than the credits held
    function void put_random_group(int lanes, int word_pool, int share_max_percent);
      int count;
      count = lanes;
      if (count > credits()) count = credits();
      if (count > free_lanes()) count = free_lanes();
      for (int i = 0; i < count; i++) begin
        int bank;
        int tries;
        tries = 0;
        do begin
          bank = random_below(BANKS);
          tries++;
        end while (banks_busy[bank] && tries < 64);
        if (banks_busy[bank]) break;
        put_random_update(bank, random_below(word_pool), chance(share_max_percent));
      end
    endfunction

    // runs

    task test_reset();
      int first;
      bit pattern_ok;

      // from the random start state, with the sweep flag read in both phases of every cycle pair
      reset_slice(RESET_CYCLES, 0);
      idle(8);
      for (int i = 0; i < 14; i++) begin
        idle(6);
        next_slot();
        void'(put_read(REG_STATUS, STATUS_SWEEP, STATUS_SWEEP));
        next_slot();
        void'(put_read(REG_STATUS, STATUS_SWEEP, STATUS_SWEEP));
      end
      wait_credits();
      idle(4);

      // 32 initial credits, four a cycle, nothing before the sweep ends
      first = -1;
      foreach (credit_trace[i]) if (first < 0 && credit_trace[i] != 0) first = i;
      pattern_ok = first >= 0;
      foreach (credit_trace[i]) begin
        if (i >= first && i < first + QUEUE_DEPTH / LANES && credit_trace[i] != LANES) pattern_ok = 0;
        if (i >= first + QUEUE_DEPTH / LANES && credit_trace[i] != 0) pattern_ok = 0;
      end
      if (!pattern_ok) fail("initial credits are not 32 returned four a cycle");
      note($sformatf("first credit %0d cycles after reset", first_credit - release_slot));

      read_expect(REG_STATUS, '0);
      read_expect(REG_CONFIG, 32'(BANKS));
      check_counters(0, 0);
      drain_everything();
      note("every bucket zero after the power-up sweep");

      // fill the buckets with drains in between
      for (int i = 0; i < 300; i++) begin
        next_slot();
        put_random_group(random_range(0, LANES), WORDS, 30);
        if (chance(20)) void'(put_drain(random_below(BANKS), random_below(WORDS), DRAIN_LOOSE));
        else if (chance(10)) void'(put_read(REG_CONFIG, 32'(BANKS), 32'(BANKS)));
      end
      quiesce();
      read_expect(REG_STATUS, '0);
      read_expect(REG_UPDATES, 32'(updates_since_clear));
      for (int i = 0; i < 40; i++) begin
        next_slot();
        put_random_group(LANES, WORDS, 50);
        if (chance(30)) void'(put_drain(random_below(BANKS), random_below(WORDS), DRAIN_LOOSE));
      end

      // reset in mid-traffic, with transfers offered while rst_n is low
      reset_slice(RESET_CYCLES, 1);

      // a group and a register read at the first credit
      while (credits() == 0 && slot - release_slot <= SWEEP_LIMIT + 1) next_slot();
      put_random_group(LANES, WORDS, 50);
      void'(put_read(REG_STATUS, '0, '0));
      for (int i = 0; i < 60; i++) begin
        next_slot();
        put_random_group(LANES, 16, 50);
      end
      quiesce();
      read_expect(REG_STATUS, '0);
      read_expect(REG_CONFIG, 32'(BANKS));
      check_counters(0, 0);
      drain_everything();
      note("every bucket holds only the updates sent after the mid-traffic reset");
    endtask

    task test_same_bucket();
      int stream_word [4];
      int word_pair [BANKS][2];
      int offsets [$];
      int included [9][2];
      int tickets_of [9][2];
      int boundary;

      reset_slice(RESET_CYCLES, 0);
      wait_credits();

      // distances 1 to 4, one per bank, without drains
      foreach (stream_word[i]) stream_word[i] = random_below(WORDS);
      for (int step = 0; step < 20; step++) begin
        next_slot();
        for (int distance = 1; distance <= 4; distance++)
          if (step % distance == 0 && step / distance < 5)
            put_random_update(distance - 1, stream_word[distance-1], chance(50));
        if (free_lanes() > 0) put_random_update(4 + random_below(BANKS - 4), random_below(WORDS), 1);
      end
      quiesce();
      drain_touched();
      check_counters(0, 0);
      note("same-bucket updates at distances 1 to 4 without drains");

      // two words per bank interleaved at random distances
      foreach (word_pair[bank]) begin
        word_pair[bank][0] = random_below(WORDS);
        word_pair[bank][1] = (word_pair[bank][0] + 1 + random_below(WORDS - 1)) % WORDS;
      end
      for (int step = 0; step < 80; step++) begin
        next_slot();
        for (int bank = 0; bank < BANKS; bank++)
          if (free_lanes() > 0 && credits() > 0 && chance(55))
            put_random_update(bank, word_pair[bank][random_below(2)], chance(50));
      end
      quiesce();
      drain_touched();
      check_counters(0, 0);
      note("two words per bank interleaved at distances 1 to 4, no merge without a drain");

      // update around a drain of its bucket in an idle bank (DR-2)
      for (int offset = -6; offset <= 2; offset++) offsets.push_back(offset);
      foreach (offsets[i]) begin
        for (int copy = 0; copy < 2; copy++) begin
          next_slot();
          put_random_update((i + 3 * copy) % BANKS, 1 + i + 16 * copy, 1);
        end
      end
      quiesce();
      foreach (offsets[i]) begin
        for (int copy = 0; copy < 2; copy++) begin
          int bank;
          int word;
          bank = (i + 3 * copy) % BANKS;
          word = 1 + i + 16 * copy;
          for (int step = 0; step < 10; step++) begin
            next_slot();
            if (step == 6) tickets_of[i][copy] = put_drain(bank, word, DRAIN_IDLE);
            if (step == 6 + offsets[i]) put_random_update(bank, word, 1);
          end
          idle(12);
        end
      end
      idle(RESPONSE_SLOTS);

      // the drain takes the preloaded update, and the new one when it is early enough
      foreach (offsets[i])
        for (int copy = 0; copy < 2; copy++) included[i][copy] = drain_taken[tickets_of[i][copy]] - 1;
      boundary = 0;
      foreach (offsets[i]) begin
        if (included[i][0] != included[i][1])
          fail($sformatf("an update %0d edges from a drain is taken in one bank and not in another", offsets[i]));
        if (included[i][0] != 0) boundary = offsets[i];
      end
      note($sformatf("a drain takes updates sampled %0d or more edges before it", -boundary));
      drain_touched();
      check_counters(0, 0);

      // Two updates of a bucket 1 and 2 cycles behind its drain at the pins, 2 and 1 cycles ahead of it, and
      // 1 cycle ahead and level with it, in every bank. In the bank an update 1 cycle ahead issues 1 cycle behind
      // the drain and one level with it 2 cycles behind, and updates 2 and 1 cycles ahead merge while the drain
      // holds the bank and issue 1 cycle behind it, so each must add to the zero that the drain wrote.
      // The bucket holds an older update, which the drained word must hold alone, and the two new updates must
      // be all that is left. The two updates of a bank merge at most once.
      for (int pair = 0; pair < 3; pair++) begin
        int first;
        logic [31:0] merges;
        case (pair)
          0: first = 1;
          1: first = -2;
          default: first = -1;
        endcase
        write_register(REG_MERGES, 16'(random32()));
        for (int bank = 0; bank < BANKS; bank++) begin
          int word;
          word = random_below(WORDS);
          next_slot();
          put_random_update(bank, word, chance(50));
          quiesce();
          for (int step = 0; step < 8; step++) begin
            next_slot();
            if (step == 4) void'(put_drain(bank, word, DRAIN_SPLIT));
            if (step == 4 + first || step == 5 + first) put_random_update(bank, word, chance(50));
          end
          quiesce();
          drain_touched();
        end
        read_value(REG_MERGES, merges);
        if (merges > BANKS) fail($sformatf("%0d merges from %0d pairs of updates", merges, BANKS));
        note($sformatf("updates %0d and %0d cycles from a drain of their bucket: %0d merges in %0d banks", first,
                       first + 1, merges, BANKS));
      end
      check_counters(0, '1);

      // distances 1 to 4 while drain bursts hold the bank, so entries merge
      for (int distance = 1; distance <= 4; distance++) begin
        int bank;
        int word;
        int bursts [$];
        int merges_low;
        int merges_high;
        int step;
        bank = random_below(BANKS);
        word = random_below(WORDS);
        case (distance)
          1: bursts = '{1, 2, 3, 4};
          2: bursts = '{2, 4};
          default: bursts = '{distance};
        endcase
        merges_low = 0;
        merges_high = 0;

        // an entry waiting through a burst of n drains takes n / distance updates, one fewer when the
        // update before the burst had already issued, so only distance 1 gives an exact count
        foreach (bursts[b]) begin
          merges_high += bursts[b] / distance;
          merges_low += distance == 1 ? bursts[b] : bursts[b] / distance - 1;
        end
        write_register(REG_MERGES, 16'(random32()));
        step = 0;
        foreach (bursts[b]) begin
          for (int gap = 0; gap < 10; gap++) begin
            next_slot();
            if (step % distance == 0) put_random_update(bank, word, 1);
            step++;
          end
          for (int i = 0; i < bursts[b]; i++) begin
            next_slot();
            if (step % distance == 0) put_random_update(bank, word, 1);
            void'(put_drain(bank, i % 2 == 0 ? word : random_below(WORDS), DRAIN_LOOSE));
            step++;
          end
        end
        for (int gap = 0; gap < 10; gap++) begin
          next_slot();
          if (step % distance == 0) put_random_update(bank, word, 1);
          step++;
        end
        quiesce();
        read_range(REG_MERGES, 32'(merges_low), 32'(merges_high));
        drain_touched();
      end
      note("same-bucket updates at distances 1 to 4 with drain bursts");
      read_expect(REG_UPDATES, 32'(updates_since_clear));
      read_expect(REG_STATUS, '0);
    endtask

    task test_drains();
      logic [31:0] merges;

      reset_slice(RESET_CYCLES, 0);
      wait_credits();

      // each bank drained every cycle while one word takes a near-full share every cycle, so that its entry merges
      // up to its limit. Up to three other words take entries first, and a gap of as many drains lets them issue,
      // because the crossbar feeds a bank only while its entries and its XB register leave one entry free.
      for (int phase = 0; phase < 5 * BANKS; phase++) begin
        int bank;
        int fillers;
        int words [$];
        int length;
        bit gap;
        longint phase_start;
        bank = phase % BANKS;
        fillers = phase / BANKS;
        phase_start = updates_since_clear;
        words.delete();
        for (int i = 0; i <= fillers && i < 4; i++) words.push_back((7 * phase + 13 * i) % WORDS);
        length = 40;
        write_register(REG_MERGES, 16'(random32()));
        for (int step = 0; step < length + 16; step++) begin
          int word;
          next_slot();

          // the last phases spread the updates over four words
          if (fillers == 4) word = words[random_below(4)];
          else word = step < fillers ? words[step + 1] : words[0];
          if (credits() > 0) put_random_update(bank, word, 1);
          put_random_group(LANES - 1, 4, 80);
          gap = fillers >= 2 && fillers < 4 && step >= fillers + 6 && step < 2 * fillers + 6;
          if (step < length && !gap)
            void'(put_drain(bank, chance(50) ? words[0] : random_below(WORDS), DRAIN_LOOSE));
        end
        quiesce();
        read_expect(REG_STATUS, '0);
        read_value(REG_MERGES, merges);
        if ((fillers < 4 && merges == 0) || merges >= updates_since_clear - phase_start)
          fail($sformatf("%0d merges while bank %0d was drained every cycle", merges, bank));
        read_expect(REG_UPDATES, 32'(updates_since_clear));
        drain_touched();
      end
      note("consecutive drains of one bank against near-full shares");

      // Near-full shares with a count of 1, so that the cycle field and not the count field closes an entry
      // after eight updates. In each round nine updates of one word arrive while drains hold the bank, so the
      // first entry takes eight and the ninth allocates the next. A lone update of another word then moves the
      // allocation one entry further, and four rounds bring the guard to every entry of the buffer.
      for (int bank = 0; bank < BANKS; bank++) begin
        int word;
        word = random_below(WORDS);
        write_register(REG_MERGES, 16'(random32()));
        for (int round = 0; round < 4; round++) begin
          for (int step = 0; step < 40; step++) begin
            next_slot();
            if (step < 9) put_update(bank, word, random_share(1), 1);
            void'(put_drain(bank, (word + 1 + random_below(WORDS - 1)) % WORDS, DRAIN_LOOSE));
          end
          idle(12);
          next_slot();
          put_random_update(bank, (word + 1 + random_below(WORDS - 1)) % WORDS, 0);
          quiesce();
        end
        read_expect(REG_MERGES, 4 * 7);
        read_expect(REG_UPDATES, 32'(updates_since_clear));
        drain_touched();
      end
      note("merge guard on the cycle field in every entry");

      // one update of word 0, which is also what an idle bank input carries, waits behind drains of its bank
      // with nothing else arriving there, and has nothing to merge with
      for (int bank = 0; bank < BANKS; bank++) begin
        write_register(REG_MERGES, 16'(random32()));
        next_slot();
        put_random_update(bank, 0, 1);
        for (int step = 0; step < 12; step++) begin
          next_slot();
          void'(put_drain(bank, 1 + random_below(WORDS - 1), DRAIN_LOOSE));
        end
        quiesce();
        read_expect(REG_MERGES, 0);
        drain_touched();
      end
      note("a lone update of word 0 held by drains merges with nothing");

      // drains against register reads, never in one slot
      read_value(REG_MERGES, merges);
      for (int step = 0; step < 120; step++) begin
        next_slot();
        case (random_below(4))
          0, 1: void'(put_drain(random_below(BANKS), random_below(WORDS), DRAIN_EXACT));
          2: begin
            case (random_below(4))
              REG_STATUS: void'(put_read(REG_STATUS, '0, '0));
              REG_UPDATES: void'(put_read(REG_UPDATES, 32'(updates_since_clear), 32'(updates_since_clear)));
              REG_MERGES: void'(put_read(REG_MERGES, merges, merges));
              default: void'(put_read(REG_CONFIG, 32'(BANKS), 32'(BANKS)));
            endcase
          end
          default: ;
        endcase
      end
      idle(RESPONSE_SLOTS + 1);
      note("drains against register reads without traffic");

      // random traffic with drains and bursts of drains
      for (int step = 0; step < 500; step++) begin
        next_slot();
        put_random_group(random_range(0, LANES), 6, 50);
        if (step % 100 >= 60 && step % 100 < 62 + step / 100) begin
          void'(put_drain(step / 100 % BANKS, random_below(6), DRAIN_LOOSE));
        end else if (chance(25)) begin
          void'(put_drain(random_below(BANKS), random_below(6), DRAIN_LOOSE));
        end else if (chance(15)) begin
          if (chance(50)) void'(put_read(REG_CONFIG, 32'(BANKS), 32'(BANKS)));
          else void'(put_read(REG_STATUS, '0, '0));
        end
      end
      quiesce();
      read_expect(REG_STATUS, '0);
      read_expect(REG_UPDATES, 32'(updates_since_clear));
      drain_everything();
      note("random traffic with drains and register reads");
    endtask

    task test_overflow();
      int extras [4] = '{0, 1, 2, 0};
      int sizes [4] = '{3, 3, 3, 4};
      int next_word [BANKS];
      logic [31:0] accepted;

      reset_slice(RESET_CYCLES, 0);
      wait_credits();
      for (int i = 0; i < 30; i++) begin
        next_slot();
        put_random_group(LANES, WORDS, 50);
      end
      quiesce();
      read_expect(REG_STATUS, '0);
      foreach (next_word[bank]) next_word[bank] = 0;

      foreach (sizes[episode]) begin
        int certain;
        int groups;
        int step;
        int flood_end;

        write_register(REG_UPDATES, 16'(random32()));
        write_register(REG_MERGES, 16'(random32()));
        check_counters(0, 0);

        // bank 0 drained every cycle holds its buffer, so its updates stop the queue and later groups overflow it
        overflow_mode = 1;
        certain = 8 + extras[episode];
        flood_end = 2 + certain + 12;
        step = 0;
        while (step < flood_end + 4) begin
          next_slot();
          void'(put_drain(0, random_range(WORDS / 2, WORDS - 1), DRAIN_LOOSE));
          if (step >= 2 && step < 10) begin
            put_random_update(0, next_word[0]++, 1);
          end else if (step >= 10 && step < 2 + certain) begin
            put_random_update(1, next_word[1]++, 1);
          end else if (step >= 2 + certain && step < flood_end) begin
            for (int bank = 1; bank <= sizes[episode]; bank++)
              put_update(bank, next_word[bank]++, random_share(1), random_count(1), 0);
          end
          step++;
        end
        idle(QUIET_LIMIT / 4);

        // the updates counter tells how many of the flooding groups fit
        read_value(REG_UPDATES, accepted);
        groups = (int'(accepted) - certain) / sizes[episode];
        if (int'(accepted) < certain || (int'(accepted) - certain) % sizes[episode] != 0) begin
          fail($sformatf("%0d updates accepted after %0d certain ones and groups of %0d: a group was split",
                         accepted, certain, sizes[episode]));
        end else if (groups >= 12) begin
          fail("bench: the queue did not overflow");
        end else begin
          note($sformatf("%0d of 12 groups of %0d accepted before the overflow", groups, sizes[episode]));
        end
        if (groups < 0) groups = 0;
        if (groups > 12) groups = 12;
        for (int i = 0; i < groups * sizes[episode]; i++) begin
          add_pending(held[i].index, held[i].sampled, held[i].cycles, held[i].count);
          taken++;
          updates_since_clear++;
        end
        for (int i = groups * sizes[episode]; i < held.size(); i++) touched[held[i].index] = 1;
        held.delete();
        overflow_mode = 0;
        if (returned != QUEUE_DEPTH + taken)
          fail($sformatf("%0d credits returned for %0d updates accepted: dropped updates returned credits",
                         returned, taken));
        read_expect(REG_STATUS, STATUS_OVERFLOW);
        check_counters(0, 0);
        drain_touched();

        // write 1 to clear
        if (episode == 0) begin
          write_register(REG_STATUS, 16'hFFFE);
          read_expect(REG_STATUS, STATUS_OVERFLOW);
          write_register(REG_STATUS, 16'h0001);
          read_expect(REG_STATUS, '0);
          write_register(REG_STATUS, 16'h0001);
          read_expect(REG_STATUS, '0);
          write_register(REG_CONFIG, 16'(random32()));
          read_expect(REG_CONFIG, 32'(BANKS));
          for (int i = 0; i < 40; i++) begin
            next_slot();
            put_random_group(LANES, WORDS, 50);
          end
          quiesce();
          read_expect(REG_STATUS, '0);
          check_counters(0, 0);
          drain_touched();
        end else if (episode < $size(sizes) - 1) begin
          write_register(REG_STATUS, 16'(random32()) | 16'h0001);
          read_expect(REG_STATUS, '0);
        end
      end
      note("queue overflow, sticky flag, write 1 to clear");

      // the flag is still set here and reset clears it
      reset_slice(RESET_CYCLES, 0);
      wait_credits();
      read_expect(REG_STATUS, '0);
      check_counters(0, 0);
      note("reset clears the overflow flag and the counters");
    endtask

  endclass

  bench runs;

  // a write made inside a class method does not always wake combinational logic in Verilator 5.046 (an
  // always_comb with a case statement stays stale), so the pins are driven from a module process
  always @(negedge clk) begin
    #(clk_period_ns / 4.0);
    rst_n = next_rst_n;
    upd_valid = next_upd_valid;
    upd_bank = next_upd_bank;
    upd_word = next_upd_word;
    upd_cycles = next_upd_cycles;
    upd_count = next_upd_count;
    drain_req = next_drain_req;
    drain_bank = next_drain_bank;
    drain_word = next_drain_word;
    reg_sel = next_reg_sel;
    reg_write = next_reg_write;
    reg_addr = next_reg_addr;
    reg_wdata = next_reg_wdata;
  end

  // clock and run

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    next_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    finished = 0;
    slot = 0;
    check_from = 1 << 30;
    release_slot = -1;
    first_credit = -1;
    sweep_late_reported = 0;
    in_reset = 1;
    overflow_mode = 0;
    tickets = 0;
    returned = 0;
    taken = 0;
    updates_since_clear = 0;
    runs = new();
    runs.clear_model();
    requests.delete();
    drain_taken.delete();
    read_data.delete();
    credit_trace.delete();

    clk_period_ns = 1.0;
    seed = 1;
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    rng_state = 32'h2545F491 ^ 32'(seed * 32'h9E3779B9);
    if (rng_state == 0) rng_state = 1;
    runs.idle_inputs();
    $display("run %s: seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns);

    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(real'(WATCHDOG_CYCLES) * clk_period_ns);
        runs.fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
        runs.finish_run();
      end
    join_none

    case (test_name)
      "reset": runs.test_reset();
      "same_bucket": runs.test_same_bucket();
      "drains": runs.test_drains();
      "overflow": runs.test_overflow();
      default: runs.fail($sformatf("unknown test '%s'", test_name));
    endcase
    runs.idle(8);
    runs.finish_run();
  end

endmodule
