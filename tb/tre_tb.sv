`timescale 1ns / 1ps

module tre_tb;

  import tre_pkg::*;
  import tre_ref_pkg::*;

  // register map
  localparam logic [15:0] ADDR_CTRL = 16'h000;
  localparam logic [15:0] ADDR_STATUS = 16'h004;
  localparam logic [15:0] ADDR_DROPS = 16'h008;
  localparam logic [15:0] ADDR_DRAIN = 16'h00C;
  localparam logic [15:0] ADDR_UNATTR_LO = 16'h010;
  localparam logic [15:0] ADDR_UNATTR_HI = 16'h014;
  localparam logic [15:0] ADDR_BLOCKS = 16'h018;
  localparam logic [15:0] ADDR_MAP_ADDR = 16'h020;
  localparam logic [15:0] ADDR_MAP_LO = 16'h024;
  localparam logic [15:0] ADDR_MAP_HI = 16'h028;

  localparam int SLICE_STATUS = 0;
  localparam int SLICE_UPDATES = 1;
  localparam int SLICE_MERGES = 2;
  localparam int SLICE_CONFIG = 3;

  // program regions in the map
  localparam int REGION_WORKLOAD = 'h100;
  localparam int WORKLOAD_BLOCKS = 48;
  localparam int REGION_CHAIN = 'h200;
  localparam int CHAIN_BLOCKS = 64;
  localparam int REGION_HOT = 'h300;
  localparam int HOT_BLOCKS = 10;
  localparam int REGION_MIXED = 'h400;
  localparam int MIXED_BLOCKS = 6;
  localparam int REGION_SLICE = 'h500;
  localparam int SLICE_BLOCKS = 4;
  localparam int REGION_BANKS = 'h600;
  localparam int BANK_WORDS = 5;
  localparam int REGION_QUEUE = 'h700;
  localparam int QUEUE_BLOCKS = 4;
  localparam int REGION_STREAM = 'h740;
  localparam int STREAM_BLOCKS = (BANKS + 3) / 4;
  localparam int REGION_SLOW = 'h800;
  localparam int SLOW_FALLS = 28;
  localparam int REGION_DRAINED = 'h900;
  localparam int DRAINED_BUCKETS = 3;
  localparam int REGION_HELD = 'hA00;
  localparam int HELD_FALLS = 64;
  localparam int HELD_SLICE = 2;
  localparam int HELD_PERIOD = 16;
  localparam int HELD_BURST = 15;
  localparam int HELD_WINDOW = 500;
  localparam int REGION_CONTENTION = 'hB00;
  localparam int CONTENTION_FALLS = 64;
  localparam int CONTENTION_SLICE = 1;
  localparam int CONTENTION_SINGLES = 20;
  localparam int CONTENTION_QUADS = 7;
  localparam int CONTENTION_WINDOW = 500;
  localparam int REGION_LATE = 'hC00;
  localparam int LATE_FALLS = 400;
  localparam int LATE_LOOP = 8;
  localparam int REGION_SPREAD = 'hE00;
  localparam int SPREAD_FALLS = 400;
  localparam int SPREAD_STARTS = 3;
  localparam int SPREAD_QUIET = 300;
  localparam int REGION_CUT = 'hFA0;
  localparam int CUT_DECISIONS = 6;
  localparam int CUT_STARTS = 2;
  localparam int CUT_BURST = 20;
  localparam int CUT_MARKS = 10;
  localparam int CHAIN_STARTS = 3;
  localparam int CHAIN_EVENTS = 24;
  localparam int CHAIN_AIM = 30;
  localparam int REGION_STALL = 'hA60;
  localparam int STALL_COPY = 'h20;
  localparam int STALL_FALLS = 16;
  localparam int STALL_LAPS = 12;
  localparam int STALL_DRAINS = 3;
  localparam int CLOSE_BLOCKS = 8;
  localparam int CLOSE_FAST = 80;
  localparam int CLOSE_SLOW = 100;

  // a closed interval's last update leaves the top within this many unstalled cycles of the clear
  localparam int SETTLE_CYCLES = INTERVAL_MAX + (SHARE_W + 1) / 2 + 4;

  // hot buckets of the same-bucket run
  localparam int HOT_BUCKET = 1 * SLICE_BUCKETS + 5 * BANKS + 3;

  localparam int CORE_RESET_MIN = 8;
  localparam int APB_RESET_MIN = 4;
  localparam int SWEEP_CYCLES = WORDS;
  localparam int APB_TIMEOUT = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int TIMESTAMP_QUEUE = 4;
  localparam int FIFO_WORDS = 128;
  localparam int BURST_SETTLE = 40;
  localparam int STREAM_LENGTH = 160;

  typedef enum int {
    APB_OKAY,
    APB_ERROR,
    APB_WITHDRAWN
  } apb_result_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0] bytes;
    bit valid;
  } trace_word_t;

  typedef struct {
    logic [7:0] value;
    int cost;
    int gap;
  } stream_item_t;

  // ports
  logic clk;
  logic rst_n;
  logic [63:0] trace_data;
  logic [7:0] trace_bvalid;
  logic trace_valid;
  logic [63:0] rec_data;
  logic rec_valid;
  logic rec_ready;
  logic pclk;
  logic presetn;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [15:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  tre_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .trace_data(trace_data),
    .trace_bvalid(trace_bvalid),
    .trace_valid(trace_valid),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real clk_period_ns;
  real pclk_period_ns;
  real pclk_phase_ns;
  string test_name;
  string test_list [$];
  int seed;
  int watchdog_cycles;
  longint test_start;

  tre_ref model;
  int errors;
  bit finished;
  longint cycle;
  logic [31:0] rng_state;

  // trace input
  trace_word_t trace_queue [$];
  bit feed_model;
  bit defer_model;
  trace_word_t deferred_words [$];
  int pack_tokens;

  // stream generator
  stream_item_t stream [$];
  bit steady;
  logic [63:0] build_data;
  int build_fill;
  int build_words;
  int gen_position;
  int gen_interval;
  int gen_interval_goal;
  int gen_trailing;
  int gen_taken_percent;
  int gen_targets [$];
  int forced_targets [$];
  longint gen_walked;
  logic [TIMESTAMP_W-1:0] stamp_clock;
  bit traffic_run;
  bit traffic_busy;
  bit filler_run;
  bit filler_busy;

  // map regions to load
  int region_first [$];
  int region_count [$];

  // APB master
  int apb_reset_count;
  real apb_reset_time;
  bit apb_quiet;
  real core_release_time;
  bit ctrl_enable;
  bit stream_allowed;
  bit drain_open;

  // record monitor
  int ready_percent;
  longint grace_until;
  bit previous_stall;
  logic [63:0] previous_data;
  int frame_left;
  int frame_index;
  logic [3:0] frame_type;
  int frame_first;
  logic [63:0] frame_words [FRAME_BUCKETS];
  int drain_next;
  longint drain_words;
  logic [63:0] drain_total [BUCKETS];
  int stamp_cursor;
  int stamps_received;
  int stamps_skipped;

  // host stall at one word of a frame
  bit hold_armed;
  bit hold_reached;
  logic [3:0] hold_type;
  int hold_position;

  // random numbers

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] value;
    value = random32();
    return int'(value % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // run result

  // $finish lets the running process go on, so later lines are suppressed
  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endfunction

  function automatic void note(string message);
    if (!finished) $display("check %s", message);
  endfunction

  function automatic void figure(string name, real value);
    if (!finished) $display("FIGURE %s %0.4f", name, value);
  endfunction

  function automatic void model_fault();
    if (model.fault != "") begin
      fail({"stimulus: ", model.fault});
      model.fault = "";
    end
  endfunction

  // clocks

  always @(posedge clk) cycle <= cycle + 1;

  task automatic run_clocks();
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_phase_ns);
        forever begin
          pclk = ~pclk;
          #(pclk_period_ns / 2.0);
        end
      end
    join_none
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // trace driver

  always @(negedge clk) begin
    trace_word_t word;
    if (trace_queue.size() != 0) begin
      word = trace_queue.pop_front();
    end else begin
      word.data = {random32(), random32()};
      word.bytes = 8'(random32());
      word.valid = 0;
    end
    trace_data = word.data;
    trace_bvalid = word.bytes;
    trace_valid = word.valid;
    if (word.valid && feed_model) begin
      if (defer_model) begin
        deferred_words.push_back(word);
      end else begin
        model.take_word(word.data, word.bytes);
        model_fault();
      end
    end
  end

  function automatic void push_idle(int count);
    trace_word_t word;
    for (int i = 0; i < count; i++) begin
      word.data = {random32(), random32()};
      word.bytes = 8'(random32());
      word.valid = 0;
      trace_queue.push_back(word);
    end
  endfunction

  function automatic void feed_deferred();
    while (deferred_words.size() != 0) begin
      trace_word_t word;
      word = deferred_words.pop_front();
      model.take_word(word.data, word.bytes);
      model_fault();
    end
  endfunction

  function automatic logic [63:0] add_words(logic [63:0] left, logic [63:0] right);
    logic [SUM_W-1:0] sum;
    logic [EXEC_W-1:0] count;
    sum = left[63:24] + right[63:24];
    count = left[23:0] + right[23:0];
    return {sum, count};
  endfunction

  // hundredths of a block
  function automatic void add_tokens(int amount);
    pack_tokens = pack_tokens + amount > 1600 ? 1600 : pack_tokens + amount;
  endfunction

  function automatic int map_records();
    int total;
    total = 0;
    foreach (region_count[r]) total += region_count[r];
    return total;
  endfunction

  // generator helpers
  function automatic int random_cycles();
    int choice;
    choice = random_below(8);
    case (choice)
      0: return 0;
      1: return (1 << SHARE_W) - 1;
      2: return random_range(1, 8);
      default: return random_below(1 << SHARE_W);
    endcase
  endfunction

  function automatic logic [1:0] kind_at(int index);
    return record_kind(model.map_record[index]);
  endfunction

  function automatic int gen_follow();
    int walked;
    walked = 0;
    while (model.map_written[gen_position] && kind_at(gen_position) == KIND_FALL && walked < 64) begin
      gen_position = (gen_position + 1) % MAP_SIZE;
      walked++;
    end
    if (!model.map_written[gen_position]) fail($sformatf("stimulus: generator left the map at %0d", gen_position));
    return walked;
  endfunction

  function automatic int pick_target();
    if (forced_targets.size() != 0) return forced_targets.pop_front();
    return gen_targets[random_below(gen_targets.size())];
  endfunction

  function automatic int bucket_of(int slice, int word, int bank);
    return slice * SLICE_BUCKETS + word * BANKS + bank;
  endfunction

  function automatic logic [15:0] slice_address(int slice, int register);
    return 16'h100 + 16'(16 * slice + 4 * register);
  endfunction

  // record monitor: rec_ready changes at the falling clk edge, the port is sampled before the rising one

  always @(negedge clk) begin
    if (hold_armed && (hold_reached || presented_at_hold())) begin
      rec_ready = 1'b0;
      hold_reached = 1;
    end else if (ready_percent >= 100) rec_ready = 1'b1;
    else if (ready_percent <= 0) rec_ready = 1'b0;
    else rec_ready = chance(ready_percent);
    #(clk_period_ns / 4.0);
    watch_records();
  end

  // the word on the port is the next one that the frame parser takes
  function automatic bit presented_at_hold();
    if (rec_valid !== 1'b1) return 0;
    if (frame_left == 0) return hold_position == 0 && rec_data[63:60] == hold_type;
    return frame_type == hold_type && frame_index + 1 == hold_position;
  endfunction

  function automatic void watch_records();
    bit grace;
    grace = !rst_n || cycle < grace_until;
    if (grace) begin
      previous_stall = 0;
      return;
    end
    if (rec_valid !== 1'b0 && rec_valid !== 1'b1) fail("rec_valid unknown");
    if (!stream_allowed && rec_valid === 1'b1)
      fail("rec_valid high while CTRL.STREAM_EN is clear after a core reset");
    if (previous_stall && (rec_valid !== 1'b1 || rec_data !== previous_data))
      fail($sformatf("record word %h changed to %h (valid %b) while rec_ready was low", previous_data, rec_data,
                     rec_valid));
    previous_stall = rec_valid === 1'b1 && !rec_ready;
    previous_data = rec_data;
    if (rec_valid === 1'b1 && rec_ready) take_record(rec_data);
  endfunction

  function automatic void take_record(logic [63:0] word);
    if (frame_left != 0) begin
      frame_words[frame_index] = word;
      frame_index++;
      frame_left--;
      if (frame_left == 0) finish_frame();
      return;
    end

    frame_type = word[63:60];
    frame_index = 0;
    if (word[51:16] != 0) fail($sformatf("frame header %h has reserved bits set", word));
    if (frame_type == FRAME_DRAIN) begin
      if (word[59:52] != FRAME_BUCKETS) fail($sformatf("drain frame header %h has length %0d", word, word[59:52]));
      if (drain_next < 0 && word[15:0] == 0 && drain_open) begin
        drain_next = 0;
        drain_open = 0;
      end
      if (drain_next < 0) begin
        fail($sformatf("drain frame %h with no drain started", word));
        return;
      end
      if (int'(word[15:0]) != drain_next)
        fail($sformatf("drain frame for bucket %0d, expected %0d", word[15:0], drain_next));
      frame_first = drain_next;
      frame_left = FRAME_BUCKETS;
    end else if (frame_type == FRAME_TIMESTAMP) begin
      if (word[59:52] != 2 || word[15:0] != 0) fail($sformatf("timestamp frame header %h", word));
      frame_left = 2;
    end else begin
      fail($sformatf("record word %h is no frame header", word));
    end
  endfunction

  function automatic void finish_frame();
    if (frame_type == FRAME_DRAIN) begin
      for (int i = 0; i < FRAME_BUCKETS; i++)
        drain_total[frame_first + i] = add_words(drain_total[frame_first + i], frame_words[i]);
      drain_words += FRAME_BUCKETS + 1;
      drain_next += FRAME_BUCKETS;
      if (drain_next >= BUCKETS) drain_next = -1;
    end else begin
      check_stamp(frame_words[0], frame_words[1]);
    end
  endfunction

  // records arrive in stream order, some perhaps dropped
  function automatic void check_stamp(logic [63:0] time_word, logic [63:0] sum_word);
    int total;
    if (time_word[63:48] != 0 || sum_word[63:48] != 0)
      fail($sformatf("timestamp frame words %h %h have bits 63:48 set", time_word, sum_word));
    total = model.stamp_time.size();
    while (stamp_cursor < total && model.stamp_time[stamp_cursor] != time_word[47:0]) begin
      model.stamp_dropped(stamp_cursor);
      stamp_cursor++;
      stamps_skipped++;
    end
    if (stamp_cursor >= total) begin
      fail($sformatf("timestamp record %h is not in the stream", time_word[47:0]));
      return;
    end
    if (model.stamp_sum[stamp_cursor] != sum_word[47:0])
      fail($sformatf("timestamp %h carries cycle sum %0d, expected %0d", time_word[47:0], sum_word[47:0],
                     model.stamp_sum[stamp_cursor]));
    stamp_cursor++;
    stamps_received++;
  endfunction

  // apb_ready is low from the end of the minimum APB reset until the next access
  always @(negedge pclk) begin
    #(pclk_period_ns / 2.0 - 0.5);
    if (apb_quiet && $realtime - apb_reset_time > APB_RESET_MIN * pclk_period_ns && apb_ready !== 1'b0)
      fail($sformatf("apb_ready is not low %0.1f ns after the APB reset fell", $realtime - apb_reset_time));
  end

  // runs are class methods, so each one is compiled once and not inlined at every call
  class bench;

    // the lifetime optimization of Verilator 5.046 forgets a write made inside a loop or branch
    // that later calls a method or waits, and reuses the constant that the variable held before
    // that block. No method here reads such a variable at the level of its constant after the
    // block, unless the method has called or waited at that level first.

    int drain_mismatches;
    int drain_in_use;
    int burst_blocks [$];
    int burst_shares [$];
    logic [31:0] merges_seen [SLICES];
    longint burst_merges;
    int drained_bucket [DRAINED_BUCKETS];
    int drained_which [$];
    int drained_cycles [$];
    int drained_counts [$];
    logic [7:0] packet_bytes [$];
    int cut_runs [$];
    logic [31:0] cut_blocks;
    int cut_steps;
    bit cut_inside;
    int cut_inside_count;
    int cut_lag;
    int chain_hits;
    longint clear_cycle;
    longint settle_first;
    logic [31:0] settle_updates [SLICES];

    // packets

    function void emit_byte(logic [7:0] value, int cost);
      if (steady) begin
        build_data[8*build_fill +: 8] = value;
        build_fill++;
        if (build_fill == 8) begin
          trace_queue.push_back('{data: build_data, bytes: 8'hFF, valid: 1});
          build_fill = 0;
          build_words++;
        end
      end else begin
        stream.push_back('{value: value, cost: cost, gap: 0});
      end
    endfunction

    function void put_gap(int cycles);
      stream.push_back('{value: 8'h80, cost: 0, gap: cycles});
    endfunction

    function void put_payload(longint value, int count);
      for (int i = 0; i < count; i++) emit_byte({1'b0, 7'(value >> (7 * i))}, 0);
    endfunction

    function void put_pad();
      emit_byte(8'h80, 0);
    endfunction

    function void put_atom(bit taken, int cost);
      emit_byte({7'b1001000, taken}, cost);
    endfunction

    // payload bits above the field are random, since they must be ignored
    function void put_cycles(int value);
      longint field;
      field = longint'(value) | (longint'(random_below(2)) << 20);
      emit_byte(8'hA0, 0);
      put_payload(field, 3);
    endfunction

    function void put_target(int index, int cost);
      emit_byte(8'hB0, cost);
      put_payload(longint'(index) | (longint'(random_below(4)) << 12), 2);
    endfunction

    function void put_sync(int index, int cost);
      emit_byte(8'hC0, cost);
      put_payload(longint'(index) | (longint'(random_below(4)) << 12), 2);
    endfunction

    function void put_stamp();
      stamp_clock = stamp_clock + TIMESTAMP_W'(random_range(1, 5000));
      if (random_below(8) == 0) stamp_clock = stamp_clock + (TIMESTAMP_W'(random32()) << 16);
      emit_byte(8'hD0, 0);
      put_payload(longint'(stamp_clock) | (longint'(random_below(2)) << 48), 7);
    endfunction

    // walk of the generated stream

    // one event for the block that the walk has reached
    function void gen_step();
      logic [RECORD_W-1:0] record;
      logic [1:0] kind;
      bit taken;
      int walked;
      record = model.map_record[gen_position];
      kind = record_kind(record);
      taken = random_below(100) < gen_taken_percent;
      if (kind == KIND_COND) gen_position = taken ? record_target(record) : (gen_position + 1) % MAP_SIZE;
      else if (kind == KIND_JUMP) gen_position = record_target(record);
      else gen_position = pick_target();
      walked = 1 + gen_follow();
      if (kind == KIND_INDIRECT) put_target(gen_position, walked);
      else put_atom(taken, walked);
      gen_walked += walked;
      gen_interval += walked;
      gen_trailing = walked - 1;
    endfunction

    function void gen_close();
      put_cycles(random_cycles());
      gen_interval = gen_trailing;
      gen_interval_goal = random_range(1, 12);
    endfunction

    function void gen_sync(int index, bit marked);
      int walked;
      gen_position = index;
      walked = gen_follow();
      put_sync(index, walked);
      if (marked) begin
        put_cycles(random_cycles());
        gen_interval = 0;
      end
      gen_walked += walked;
      gen_interval += walked;
    endfunction

    // align on a padding byte, then a recovering sync
    function void gen_start(int index);
      put_pad();
      gen_interval = 0;
      gen_interval_goal = random_range(1, 12);
      gen_sync(index, 0);
    endfunction

    function void gen_finish();
      gen_step();
      gen_close();
    endfunction

    // random traffic, packed later with random byte valids and idle cycles
    function void gen_random_traffic(int events, int stamp_percent, int sync_percent);
      for (int n = 0; n < events; n++) begin
        if (chance(sync_percent)) gen_sync(gen_targets[random_below(gen_targets.size())], chance(30));
        gen_step();
        if (gen_interval >= gen_interval_goal || gen_interval >= 20) gen_close();
        if (chance(3)) begin
          put_cycles(random_cycles());
          gen_interval = gen_trailing;
        end
        if (chance(stamp_percent)) put_stamp();
        if (chance(4)) put_pad();
        if (chance(3)) put_gap(random_range(1, 40));
      end
    endfunction

    // words with random byte valids, idle cycles and at most rate_percent blocks per cycle, from a
    // token count that carries over between calls and holds at most 16 blocks
    function void pack_stream(int idle_percent, int rate_percent);
      logic [63:0] data;
      logic [7:0] mask;
      int idle;
      while (stream.size() != 0) begin
        if (stream[0].gap != 0) begin
          push_idle(stream[0].gap);
          add_tokens(stream[0].gap * rate_percent);
          void'(stream.pop_front());
          continue;
        end
        if (chance(idle_percent)) begin
          idle = random_range(1, 3);
          push_idle(idle);
          add_tokens(idle * rate_percent);
        end
        data = {random32(), random32()};
        mask = 8'(random32());
        if (chance(40)) mask = 8'hFF;
        for (int i = 0; i < 8; i++) begin
          if (!mask[i]) continue;
          if (stream.size() == 0 || stream[0].gap != 0 || 100 * stream[0].cost > pack_tokens) begin
            mask[i] = 0;
            continue;
          end
          data[8*i +: 8] = stream[0].value;
          pack_tokens -= 100 * stream[0].cost;
          void'(stream.pop_front());
        end
        trace_queue.push_back('{data: data, bytes: mask, valid: 1});
        add_tokens(rate_percent);
      end
    endfunction

    // steady stream: every word holds exactly one branch event and all its bytes are valid
    function void steady_begin();
      steady = 1;
      build_fill = 0;
      build_words = 0;
    endfunction

    function void steady_slot(int slot, int stamp_percent);
      if (build_words == slot - 1 && chance(stamp_percent)) put_stamp();
      while (build_words < slot) put_pad();
    endfunction

    function void steady_end();
      while (build_fill != 0) put_pad();
      steady = 0;
    endfunction

    // close_every 0 picks interval lengths at random
    function void gen_steady_traffic(int events, int close_every, int stamp_percent,
                                               bit start, int start_index);
      int slot;
      steady_begin();
      slot = 0;
      if (start) begin
        steady_slot(slot, 0);
        gen_interval = 0;
        gen_interval_goal = random_range(1, 12);
        gen_sync(start_index, 0);
        slot++;
      end
      for (int n = 0; n < events; n++) begin
        steady_slot(slot, stamp_percent);
        gen_step();
        if (close_every != 0 ? gen_interval >= close_every : gen_interval >= gen_interval_goal) gen_close();
        slot++;
      end
      steady_end();
    endfunction

    task background_traffic(int stamp_percent, int idle_percent, int rate_percent);
      traffic_busy = 1;
      while (traffic_run) begin
        if (trace_queue.size() < 64) begin
          gen_random_traffic(24, stamp_percent, 2);
          pack_stream(idle_percent, rate_percent);
        end
        @(negedge clk);
      end
      traffic_busy = 0;
    endtask

    task start_traffic(int stamp_percent, int idle_percent, int rate_percent);
      traffic_run = 1;
      fork
        background_traffic(stamp_percent, idle_percent, rate_percent);
      join_none
      @(negedge clk);
    endtask

    task stop_traffic();
      traffic_run = 0;
      while (traffic_busy) @(negedge clk);
    endtask

    // payload bytes that would decode as headers if bit 7 were ignored
    function logic [7:0] lookalike(int choice);
      case (choice % 7)
        0: return 8'h40;
        1: return 8'h50;
        2: return 8'h20;
        3: return 8'h30;
        4: return 8'h11;
        5: return 8'h10;
        default: return 8'h00;
      endcase
    endfunction

    function void put_lookalike_packet(bit sync_allowed);
      logic [7:0] header;
      int bytes;
      case (random_below(6))
        0: begin
          header = 8'hA0;
          bytes = 3;
        end
        1: begin
          header = 8'hB0;
          bytes = 2;
        end
        2: begin
          header = sync_allowed ? 8'hC0 : 8'hB0;
          bytes = 2;
        end
        3, 4: begin
          header = 8'hD0;
          bytes = 7;
        end
        default: begin
          header = 8'h91;
          bytes = 0;
        end
      endcase
      emit_byte(header, 0);
      for (int i = 0; i < bytes; i++) emit_byte(lookalike(random_below(7)), 0);
    endfunction

    task filler_traffic();
      filler_busy = 1;
      while (filler_run) begin
        if (trace_queue.size() < 16) begin
          for (int n = 0; n < 8; n++) put_lookalike_packet(1);
          pack_stream(0, 100);
        end
        @(negedge clk);
      end
      filler_busy = 0;
    endtask

    task stop_filler();
      filler_run = 0;
      while (filler_busy) @(negedge clk);
    endtask

    task settle();
      while (trace_queue.size() != 0) @(negedge clk);
      wait_cycles(400);
    endtask

    // map programs

    function void add_record(int index, logic [1:0] kind, int length, int offset, int bucket,
                                       int target);
      model.set_record(index % MAP_SIZE, make_record(kind, length, offset, bucket % BUCKETS, target));
    endfunction

    function void add_region(int first, int count);
      region_first.push_back(first);
      region_count.push_back(count);
    endfunction

    // four-bucket blocks on every slice, spread over banks
    function void build_workload_region();
      int offset;
      int length;
      int bucket;
      int choice;
      logic [1:0] kind;
      for (int j = 0; j < WORKLOAD_BLOCKS; j++) begin
        offset = random_below(16);
        if (j % 4 != 3) length = random_range(49, 64) - offset;
        else length = random_range(1, 64 - offset);
        bucket = bucket_of(j % SLICES, random_below(WORDS), random_below(BANKS));
        if (j >= 8 && j < 12) bucket = record_bucket(model.map_record[REGION_WORKLOAD + j - 4]) + 2;
        choice = random_below(10);
        kind = choice < 7 ? KIND_COND : (choice < 8 ? KIND_JUMP : KIND_INDIRECT);
        if (j == WORKLOAD_BLOCKS - 1) kind = KIND_JUMP;
        add_record(REGION_WORKLOAD + j, kind, length, offset, bucket,
                   REGION_WORKLOAD + random_below(WORKLOAD_BLOCKS));
      end
      add_region(REGION_WORKLOAD, WORKLOAD_BLOCKS);
    endfunction

    function void workload_targets();
      gen_targets.delete();
      for (int j = 0; j < WORKLOAD_BLOCKS; j++) gen_targets.push_back(REGION_WORKLOAD + j);
      gen_taken_percent = 50;
    endfunction

    // conditional blocks that fall to the next one when not taken
    function void build_chain_region();
      int offset;
      for (int j = 0; j < CHAIN_BLOCKS; j++) begin
        offset = random_below(16);
        add_record(REGION_CHAIN + j, j == CHAIN_BLOCKS - 1 ? KIND_JUMP : KIND_COND,
                   random_range(1, 64 - offset), offset, random_below(BUCKETS), REGION_CHAIN);
      end
      add_region(REGION_CHAIN, CHAIN_BLOCKS);
    endfunction

    // indirect blocks around one hot bucket, including slice and index wrap-around
    function void build_hot_region();
      add_record(REGION_HOT + 0, KIND_INDIRECT, 16, 0, HOT_BUCKET, 0);
      add_record(REGION_HOT + 1, KIND_INDIRECT, 8, 4, HOT_BUCKET, 0);
      add_record(REGION_HOT + 2, KIND_INDIRECT, 16, 0, HOT_BUCKET + BANKS, 0);
      add_record(REGION_HOT + 3, KIND_INDIRECT, 40, 5, bucket_of(2, 9, 0), 0);
      add_record(REGION_HOT + 4, KIND_INDIRECT, 61, 3, HOT_BUCKET - 2, 0);
      add_record(REGION_HOT + 5, KIND_INDIRECT, 64, 0, HOT_BUCKET, 0);
      add_record(REGION_HOT + 6, KIND_INDIRECT, 20, 8, bucket_of(0, WORDS - 1, BANKS - 1), 0);
      add_record(REGION_HOT + 7, KIND_INDIRECT, 60, 2, bucket_of(3, WORDS - 1, BANKS - 2), 0);
      add_record(REGION_HOT + 8, KIND_INDIRECT, 1, 0, 0, 0);
      add_record(REGION_HOT + 9, KIND_INDIRECT, 49, 15, bucket_of(3, 64, 2), 0);
      add_region(REGION_HOT, HOT_BLOCKS);
    endfunction

    // fall-through blocks and an indirect block for walk errors
    function void build_mixed_region();
      add_record(REGION_MIXED + 0, KIND_COND, 12, 6, bucket_of(0, 3, 5), REGION_MIXED + 3);
      add_record(REGION_MIXED + 1, KIND_FALL, 5, 2, bucket_of(1, 40, 1), 0);
      add_record(REGION_MIXED + 2, KIND_FALL, 30, 9, bucket_of(2, 77, 7), 0);
      add_record(REGION_MIXED + 3, KIND_INDIRECT, 64, 0, bucket_of(3, 100, 4), 0);
      add_record(REGION_MIXED + 4, KIND_COND, 3, 13, bucket_of(1, 40, 1), REGION_MIXED);
      add_record(REGION_MIXED + 5, KIND_JUMP, 17, 0, bucket_of(2, 77, 7), REGION_MIXED + 3);
      add_region(REGION_MIXED, MIXED_BLOCKS);

      // the last record goes on to record 0 when not taken, and MAP_ADDR wraps while they load
      add_record(MAP_SIZE - 1, KIND_COND, 40, 11, BUCKETS - 1, REGION_MIXED + 4);
      add_record(0, KIND_JUMP, 9, 7, 0, REGION_MIXED + 3);
      add_region(MAP_SIZE - 1, 2);
    endfunction

    function void mixed_targets();
      gen_targets = '{REGION_MIXED, REGION_MIXED + 1, REGION_MIXED + 3, REGION_MIXED + 4, MAP_SIZE - 1};
      gen_taken_percent = 50;
    endfunction

    // four updates a block, all into slice 2
    function void build_slice_region();
      add_record(REGION_SLICE + 0, KIND_COND, 64, 0, bucket_of(2, 10, 0), REGION_SLICE);
      add_record(REGION_SLICE + 1, KIND_COND, 64, 0, bucket_of(2, 10, 4), REGION_SLICE);
      add_record(REGION_SLICE + 2, KIND_COND, 59, 5, bucket_of(2, 11, 2), REGION_SLICE + 1);
      add_record(REGION_SLICE + 3, KIND_JUMP, 64, 0, bucket_of(2, 20, 6), REGION_SLICE);
      add_region(REGION_SLICE, SLICE_BLOCKS);
    endfunction

    // one-bucket indirect blocks, five words a bank: a base word and four words one bit away from it
    function int bank_block(int slice, int bank, int choice);
      return REGION_BANKS + (slice * BANKS + bank) * BANK_WORDS + choice;
    endfunction

    // slice 0 bases its words on word 0, which is also what an idle bank input carries
    function void build_bank_region();
      int base;
      int word;
      int length;
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          base = s == 0 ? 0 : random_below(WORDS);
          for (int j = 0; j < BANK_WORDS; j++) begin
            word = j == 0 ? base : base ^ (1 << ((4 * s + b + j - 1) % WORD_W));
            length = random_range(1, 16);
            add_record(bank_block(s, b, j), KIND_INDIRECT, length, random_below(17 - length), bucket_of(s, word, b),
                       0);
          end
        end
      end
      add_region(REGION_BANKS, SLICES * BANKS * BANK_WORDS);
    endfunction

    // groups of 4, 4, 3 and 2 buckets that overlap in bank, so that runs of queue heads repeat a bank
    function void build_queue_region();
      int first [QUEUE_BLOCKS];
      int size [QUEUE_BLOCKS];
      first = '{0, 2, 1, 3};
      size = '{4, 4, 3, 2};
      for (int s = 0; s < SLICES; s++) begin
        for (int q = 0; q < QUEUE_BLOCKS; q++)
          add_record(REGION_QUEUE + s * QUEUE_BLOCKS + q, KIND_INDIRECT, 16 * (size[q] - 1) + random_range(1, 16), 0,
                     bucket_of(s, random_below(WORDS - 1), first[q]), 0);
      end
      add_region(REGION_QUEUE, SLICES * QUEUE_BLOCKS);
    endfunction

    // four-bucket blocks that between them cover every bank of a slice
    function void build_stream_region();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < STREAM_BLOCKS; i++)
          add_record(REGION_STREAM + s * STREAM_BLOCKS + i, KIND_INDIRECT, 64, 0,
                     bucket_of(s, random_below(WORDS - 1), 4 * i < BANKS - 4 ? 4 * i : BANKS - 4), 0);
      end
      add_region(REGION_STREAM, SLICES * STREAM_BLOCKS);
    endfunction

    // fall-through blocks ahead of one jump block, so the walker takes one event every SLOW_FALLS + 1 cycles
    function void build_slow_region();
      for (int j = 0; j < SLOW_FALLS; j++)
        add_record(REGION_SLOW + j, KIND_FALL, 1, random_below(16), random_below(BUCKETS), 0);
      add_record(REGION_SLOW + SLOW_FALLS, KIND_JUMP, 1, random_below(16), random_below(BUCKETS), REGION_SLOW);
      add_region(REGION_SLOW, SLOW_FALLS + 1);
    endfunction

    // one-bucket indirect blocks into buckets in rising order, which the DR-2 case feeds while the drain passes
    function void build_drained_region();
      int bucket;
      int length;
      for (int j = 0; j < DRAINED_BUCKETS; j++) begin
        case (j)
          0: bucket = bucket_of(0, 33, 2);
          1: bucket = HOT_BUCKET;
          default: bucket = bucket_of(3, 101, BANKS - 1);
        endcase
        length = random_range(1, 16);
        add_record(REGION_DRAINED + j, KIND_INDIRECT, length, random_below(17 - length), bucket, 0);
      end
      add_region(REGION_DRAINED, DRAINED_BUCKETS);
    endfunction

    // fall-through blocks closed by a jump back, so one event walks HELD_FALLS + 1 blocks. One-bucket blocks
    // into bank 0 of the held slice come in bursts, which that bank cannot keep up with while a drain takes one
    // of its cycles in BANKS, and four-bucket groups for the other slices come between the bursts.
    function void build_held_region();
      int other;
      int slice;
      other = 0;
      for (int j = 0; j < HELD_FALLS; j++) begin
        if (j % HELD_PERIOD < HELD_BURST) begin
          slice = HELD_SLICE;
        end else begin
          slice = other < HELD_SLICE ? other : other + 1;
          other = (other + 1) % (SLICES - 1);
        end
        if (slice == HELD_SLICE)
          add_record(REGION_HELD + j, KIND_FALL, 16, 0, bucket_of(slice, random_below(WORDS - 1), 0), 0);
        else
          add_record(REGION_HELD + j, KIND_FALL, 64, 0, bucket_of(slice, random_below(WORDS - 1), random_below(BANKS)), 0);
      end
      add_record(REGION_HELD + HELD_FALLS, KIND_JUMP, 64, 0, bucket_of(0, random_below(WORDS - 1), 0), REGION_HELD);
      add_region(REGION_HELD, HELD_FALLS + 1);
    endfunction

    // fall-through blocks closed by a jump back, so one event walks CONTENTION_FALLS + 1 blocks. A run of
    // one-bucket blocks into bank 0 of the contended slice, which that bank falls behind on while a drain takes
    // one of its cycles in BANKS, then a few four-bucket blocks into the same slice, then four-bucket blocks for
    // the other slices in turn to the end of the chain.
    function void build_contention_region();
      int other;
      int slice;
      other = 0;
      for (int j = 0; j < CONTENTION_FALLS; j++) begin
        if (j < CONTENTION_SINGLES) begin
          add_record(REGION_CONTENTION + j, KIND_FALL, 16, 0, bucket_of(CONTENTION_SLICE, random_below(WORDS - 1), 0),
                     0);
        end else if (j < CONTENTION_SINGLES + CONTENTION_QUADS) begin
          add_record(REGION_CONTENTION + j, KIND_FALL, 64, 0, bucket_of(CONTENTION_SLICE, random_below(WORDS - 1), 0),
                     0);
        end else begin
          slice = other < CONTENTION_SLICE ? other : other + 1;
          other = (other + 1) % (SLICES - 1);
          add_record(REGION_CONTENTION + j, KIND_FALL, 64, 0,
                     bucket_of(slice, random_below(WORDS - 1), random_below(BANKS)), 0);
        end
      end
      add_record(REGION_CONTENTION + CONTENTION_FALLS, KIND_JUMP, 64, 0,
                 bucket_of((CONTENTION_SLICE + 1) % SLICES, random_below(WORDS - 1), 0), REGION_CONTENTION);
      add_region(REGION_CONTENTION, CONTENTION_FALLS + 1);
    endfunction

    // APB master: inputs change at the falling pclk edge, outputs are sampled just before the rising one

    task apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output apb_result_t result);
      int resets;
      int waited;
      @(negedge pclk);
      resets = apb_reset_count;
      apb_quiet = 0;
      if (write && address == ADDR_CTRL && data[1]) stream_allowed = 1;
      if (write && address == ADDR_DRAIN && data[0] && drain_next < 0) drain_open = 1;
      apb_sel = 1;
      apb_enable = 0;
      apb_write = write;
      apb_addr = address;
      apb_wdata = data;
      read_data = '0;
      @(negedge pclk);
      if (apb_reset_count != resets) begin
        result = APB_WITHDRAWN;
        return;
      end
      apb_enable = 1;
      waited = 0;
      forever begin
        #(pclk_period_ns / 2.0 - 0.5);
        if (apb_reset_count != resets) begin
          result = APB_WITHDRAWN;
          return;
        end
        if (apb_ready !== 1'b0 && apb_ready !== 1'b1) fail("apb_ready unknown in the access phase");
        if (apb_ready === 1'b1) begin
          read_data = apb_rdata;
          if (apb_slverr !== 1'b0 && apb_slverr !== 1'b1) fail("apb_slverr unknown at apb_ready");
          result = apb_slverr === 1'b1 ? APB_ERROR : APB_OKAY;
          @(posedge pclk);
          #1;
          apb_sel = 0;
          apb_enable = 0;
          return;
        end
        if (presetn) waited++;
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("APB access to %h has no apb_ready after %0d cycles", address, waited));
          apb_sel = 0;
          apb_enable = 0;
          result = APB_ERROR;
          return;
        end
        @(negedge pclk);
      end
    endtask

    task reg_write(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      apb_result_t result;
      apb_access(1, address, data, ignored, result);
      if (result != APB_OKAY) fail($sformatf("write of %h to %h ended %s", data, address, result.name()));
    endtask

    task reg_read(input logic [15:0] address, output logic [31:0] data);
      apb_result_t result;
      apb_access(0, address, 0, data, result);
      if (result != APB_OKAY) fail($sformatf("read of %h ended %s", address, result.name()));
    endtask

    task reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string label);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", label, address, value & mask,
                       expected & mask, mask));
    endtask

    task reg_expect_error(input bit write, input logic [15:0] address, input string label);
      logic [31:0] value;
      apb_result_t result;
      apb_access(write, address, 32'h0, value, result);
      if (result != APB_ERROR)
        fail($sformatf("%s: %s of %h ended %s, expected apb_slverr", label, write ? "write" : "read", address,
                       result.name()));
    endtask

    // resets

    function void core_reset_asserted();
      model.core_reset();
      feed_model = 0;
      defer_model = 0;
      deferred_words.delete();
      stream.delete();
      ctrl_enable = 0;
      stream_allowed = 0;
      grace_until = cycle + CORE_RESET_MIN + 1;
      frame_left = 0;
      drain_next = -1;
      drain_open = 0;
      foreach (drain_total[b]) drain_total[b] = '0;
      stamp_cursor = 0;
      stamps_received = 0;
      stamps_skipped = 0;
    endfunction

    // the trace stops at the release, so every word sent meets the core in reset
    task pulse_core_reset(real length_ns);
      rst_n = 0;
      core_reset_asserted();
      #(length_ns);
      trace_queue.delete();
      rst_n = 1;
      core_release_time = $realtime;
    endtask

    task pulse_apb_reset(real length_ns);
      presetn = 0;
      apb_quiet = 1;
      apb_reset_count++;
      apb_reset_time = $realtime;
      apb_sel = 0;
      apb_enable = 0;
      #(length_ns);
      presetn = 1;
    endtask

    // no core access may succeed before the sweeps end
    task wait_core_ready();
      logic [31:0] value;
      apb_result_t result;
      apb_access(0, ADDR_CTRL, 0, value, result);
      if (result == APB_OKAY) fail("the first access after the core reset was not refused");
      while (result == APB_ERROR) begin
        if ($realtime - core_release_time > 5000.0) begin
          fail("core-ready never rose after the core reset");
          return;
        end
        apb_access(0, ADDR_CTRL, 0, value, result);
      end
      if (result == APB_WITHDRAWN) return;
      if (($realtime - core_release_time) / clk_period_ns < SWEEP_CYCLES)
        fail($sformatf("an access completed %0.1f ns after the core reset, before the clear sweep could end",
                       $realtime - core_release_time));
    endtask

    task check_reset_values(string label);
      reg_expect(ADDR_CTRL, 0, 32'h3, label);
      reg_expect(ADDR_STATUS, 0, 32'h11F, label);
      reg_expect(ADDR_DROPS, 0, 32'hFFFF, label);
      reg_expect(ADDR_DRAIN, 0, 32'h1, label);
      reg_expect(ADDR_UNATTR_LO, 0, 32'hFFFFFFFF, label);
      reg_expect(ADDR_UNATTR_HI, 0, 32'hFFFF, label);
      reg_expect(ADDR_BLOCKS, 0, 32'hFFFFFFFF, label);
      reg_expect(ADDR_MAP_ADDR, 0, 32'hFFF, label);
      for (int s = 0; s < SLICES; s++) begin
        reg_expect(slice_address(s, SLICE_STATUS), 0, 32'hFFFF, label);
        reg_expect(slice_address(s, SLICE_UPDATES), 0, 32'hFFFFFFFF, label);
        reg_expect(slice_address(s, SLICE_MERGES), 0, 32'hFFFFFFFF, label);
        reg_expect(slice_address(s, SLICE_CONFIG), BANKS, 32'hF, label);
      end
      note($sformatf("%s: registers at their reset values", label));
    endtask

    // power-on: both resets well past their minimum
    task boot();
      rst_n = 0;
      presetn = 0;
      core_reset_asserted();
      apb_reset_count = 0;
      apb_reset_time = 0.0;
      apb_quiet = 1;
      #(10.0 * pclk_period_ns);
      @(negedge pclk);
      presetn = 1;
      @(negedge clk);
      rst_n = 1;
      core_release_time = $realtime;
      wait_core_ready();
      check_reset_values("power-on reset");
    endtask

    // map access

    task load_map();
      logic [RECORD_W-1:0] record;
      for (int r = 0; r < region_first.size(); r++) begin
        reg_write(ADDR_MAP_ADDR, region_first[r]);
        for (int i = 0; i < region_count[r]; i++) begin
          record = model.map_record[(region_first[r] + i) % MAP_SIZE];
          reg_write(ADDR_MAP_LO, record[31:0]);
          reg_write(ADDR_MAP_HI, {random32() & 32'hFFFFFF80} | 32'(record[38:32]));
        end
      end
    endtask

    task verify_map(string label);
      logic [RECORD_W-1:0] record;
      for (int r = 0; r < region_first.size(); r++) begin
        reg_write(ADDR_MAP_ADDR, region_first[r]);
        for (int i = 0; i < region_count[r]; i++) begin
          record = model.map_record[(region_first[r] + i) % MAP_SIZE];
          reg_expect(ADDR_MAP_LO, record[31:0], 32'hFFFFFFFF, $sformatf("%s record %0d", label, region_first[r] + i));
          reg_expect(ADDR_MAP_HI, 32'(record[38:32]), 32'h7F, $sformatf("%s record %0d", label, region_first[r] + i));
        end
        reg_expect(ADDR_MAP_ADDR, (region_first[r] + region_count[r]) % MAP_SIZE, 32'hFFF,
                   {label, " address increment"});
      end
      note($sformatf("%s: %0d map records read back", label, map_records()));
    endtask

    task enable(bit stream_on);
      reg_write(ADDR_CTRL, {30'b0, stream_on, 1'b1});
      if (!ctrl_enable) model.enable_rise();
      ctrl_enable = 1;
      feed_model = 1;
    endtask

    // checks against the model

    task check_counters(string label);
      logic [31:0] value;
      logic [31:0] high;
      logic [47:0] unattributed;
      logic [31:0] updates [SLICES];
      reg_expect(ADDR_BLOCKS, model.block_count, 32'hFFFFFFFF, {label, ": BLOCK_COUNT"});
      reg_read(ADDR_UNATTR_LO, value);
      reg_read(ADDR_UNATTR_HI, high);
      unattributed = {high[15:0], value};
      if (unattributed !== model.unattributed)
        fail($sformatf("%s: unattributed cycles %0d, expected %0d", label, unattributed, model.unattributed));
      reg_expect(ADDR_STATUS, 32'(model.status_flags()), 32'h17, {label, ": STATUS"});
      for (int s = 0; s < SLICES; s++) begin
        reg_expect(slice_address(s, SLICE_STATUS), 0, 32'hFFFF, $sformatf("%s: slice %0d STATUS", label, s));
        reg_read(slice_address(s, SLICE_UPDATES), updates[s]);
        if (updates[s] !== model.slice_updates[s])
          fail($sformatf("%s: slice %0d UPDATES %0d, expected %0d", label, s, updates[s], model.slice_updates[s]));
      end
      note($sformatf("%s: BLOCK_COUNT %0d, unattributed %0d, status %b, updates %0d %0d %0d %0d", label,
                     model.block_count, model.unattributed, model.status_flags(), updates[0], updates[1],
                     updates[2], updates[3]));
    endtask

    task clear_status();
      reg_write(ADDR_STATUS, 32'h1F);
      model.clear_status(5'h1F);
    endtask

    task report_merges(string label);
      logic [31:0] merges [SLICES];
      logic [31:0] updates;
      for (int s = 0; s < SLICES; s++) begin
        reg_read(slice_address(s, SLICE_MERGES), merges[s]);
        reg_read(slice_address(s, SLICE_UPDATES), updates);
        if (merges[s] > updates)
          fail($sformatf("%s: slice %0d MERGES %0d above UPDATES %0d", label, s, merges[s], updates));
      end
      note($sformatf("%s: merges %0d %0d %0d %0d", label, merges[0], merges[1], merges[2], merges[3]));
    endtask

    // every record must be received or counted as dropped
    task check_stamps(string label, int minimum_drops);
      logic [31:0] drops;
      logic [31:0] status;
      int total;
      int flag_records;
      total = model.stamp_time.size();
      reg_read(ADDR_DROPS, drops);
      reg_read(ADDR_STATUS, status);
      if (int'(drops[15:0]) != stamps_skipped + total - stamp_cursor)
        fail($sformatf("%s: TIMESTAMP_DROPS %0d, but %0d of %0d records are missing", label, drops[15:0],
                       stamps_skipped + total - stamp_cursor, total));
      // records not yet received are dropped, since the stream has settled
      flag_records = model.drop_flag_records;
      for (int i = stamp_cursor; i < total; i++)
        if (i >= model.drop_flag_first) flag_records++;
      if (status[3] !== (flag_records != 0))
        fail($sformatf("%s: STATUS.TIMESTAMP_DROP %b with %0d records dropped since its last clear (%0d drops)",
                       label, status[3], flag_records, drops[15:0]));
      if (int'(drops[15:0]) < minimum_drops)
        fail($sformatf("%s: %0d drops, at least %0d expected", label, drops[15:0], minimum_drops));
      note($sformatf("%s: %0d timestamp records, %0d received, %0d dropped", label, total, stamps_received,
                     drops[15:0]));
    endtask

    function void check_drained(string label);
      logic [63:0] expected;
      drain_mismatches = 0;
      drain_in_use = 0;
      for (int b = 0; b < BUCKETS; b++) begin
        expected = bucket_word(model.bucket_sum[b], model.bucket_count[b]);
        if (expected != 0) drain_in_use++;
        if (drain_total[b] !== expected) begin
          drain_mismatches++;
          if (drain_mismatches <= 5)
            fail($sformatf("%s: bucket %0d drained cycles %0d count %0d, expected cycles %0d count %0d", label, b,
                           drain_total[b][63:24], drain_total[b][23:0], expected[63:24], expected[23:0]));
        end
        drain_total[b] = '0;
      end
      if (drain_mismatches > 5) fail($sformatf("%s: %0d buckets differ", label, drain_mismatches));
      model.clear_buckets();
      note($sformatf("%s: %0d buckets, %0d of them in use, %0d differ", label, BUCKETS, drain_in_use,
                     drain_mismatches));
    endfunction

    // drain control

    task start_drain();
      reg_write(ADDR_DRAIN, 1);
      reg_expect(ADDR_DRAIN, 1, 1, "DRAIN busy after START");
      reg_expect(ADDR_STATUS, 32'h100, 32'h100, "STATUS.DRAIN_BUSY after START");
    endtask

    task wait_drain(real timeout_us);
      logic [31:0] value;
      real start;
      start = $realtime;
      while (drain_next >= 0 || drain_open) begin
        @(negedge clk);
        if ($realtime - start > timeout_us * 1000.0) begin
          fail($sformatf("drain unfinished after %0.1f us (next bucket %0d)", timeout_us, drain_next));
          return;
        end
      end
      for (int i = 0; i < 8; i++) begin
        reg_read(ADDR_DRAIN, value);
        if (value[0] === 1'b0) break;
        if (i == 7) fail("DRAIN stays busy after the last frame");
      end
      reg_expect(ADDR_STATUS, 0, 32'h100, "STATUS.DRAIN_BUSY after the drain");
    endtask

    task drain_and_check(string label);
      start_drain();
      wait_drain(60.0);
      check_drained(label);
    endtask

    // register map

    task check_register_map();
      logic [15:0] unmapped [$];
      unmapped = '{16'h001, 16'h002, 16'h003, 16'h00E, 16'h01C, 16'h02C, 16'h030, 16'h0FC, 16'h101, 16'h140,
                   16'h1FC, 16'h200, 16'h8000, 16'hFFFC};
      foreach (unmapped[i]) begin
        reg_expect_error(0, unmapped[i], "unmapped read");
        reg_expect_error(1, unmapped[i], "unmapped write");
      end
      reg_write(ADDR_UNATTR_LO, 32'hFFFFFFFF);
      reg_write(ADDR_UNATTR_HI, 32'hFFFFFFFF);
      reg_write(slice_address(1, SLICE_CONFIG), 32'hFFFF);
      reg_expect(slice_address(1, SLICE_CONFIG), BANKS, 32'hF, "CONFIG after a write");
      reg_write(ADDR_MAP_ADDR, 32'hFFFFF123);
      reg_expect(ADDR_MAP_ADDR, 32'h123, 32'hFFF, "MAP_ADDR width");
      for (int s = 0; s < SLICES; s++) begin
        reg_write(slice_address(s, SLICE_STATUS), 32'hFFFF);
        reg_expect(slice_address(s, SLICE_STATUS), 0, 32'hFFFF, "slice STATUS after a write of ones");
      end
      note("register map: unmapped and unaligned addresses answer apb_slverr, read-only writes are ignored");
    endtask

    // a write clears the slice counters
    task clear_slice_counters(string label);
      for (int s = 0; s < SLICES; s++) begin
        reg_write(slice_address(s, SLICE_UPDATES), random32());
        reg_write(slice_address(s, SLICE_MERGES), random32());
        reg_expect(slice_address(s, SLICE_UPDATES), 0, 32'hFFFFFFFF, {label, ": UPDATES after a write"});
        reg_expect(slice_address(s, SLICE_MERGES), 0, 32'hFFFFFFFF, {label, ": MERGES after a write"});
      end
      model.clear_updates();
      note({label, ": slice counters cleared by a write"});
    endtask

    // bursts into one bank

    function void plan_block(int index, int cycles);
      burst_blocks.push_back(index);
      burst_shares.push_back(cycles);
    endfunction

    // one block a cycle, each its own interval, so a one-bucket block gets the whole cycle count; -1 leaves
    // the cycle idle
    function void walk_planned();
      steady_begin();
      foreach (burst_blocks[n]) begin
        steady_slot(n, 0);
        if (burst_blocks[n] < 0) continue;
        forced_targets.push_back(burst_blocks[n]);
        gen_step();
        put_cycles(burst_shares[n]);
        gen_interval = gen_trailing;
      end
      steady_end();
      burst_blocks.delete();
      burst_shares.delete();
    endfunction

    // shares near the 20-bit limit, so that two of them combined carry past it
    function int large_share();
      return chance(80) ? (1 << SHARE_W) - 1 - random_below(64) : random_below(1 << SHARE_W);
    endfunction

    // An entry waits only while a drain request holds its bank, once in BANKS cycles. Each segment is long
    // enough to meet such a cycle whatever its phase. A run of one word must merge there, and alternation with
    // each word one bit away offers the compare a near miss in both orders. Single updates between idle
    // cycles leave an entry waiting with no update arriving, and the rotation over all five words that
    // follows fills the buffer.
    function void plan_bank_burst(int slice, int bank);
      int order [BANK_WORDS - 1];
      int word;
      int swap;
      int pick;
      bit first;

      word = random_below(BANK_WORDS);
      for (int i = 0; i < BANKS + 2 + random_below(3); i++) plan_block(bank_block(slice, bank, word), large_share());

      foreach (order[i]) order[i] = i + 1;
      for (int i = BANK_WORDS - 2; i > 0; i--) begin
        pick = random_below(i + 1);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
      foreach (order[k]) begin
        first = chance(50);
        for (int i = 0; i < BANKS + 3; i++)
          plan_block(bank_block(slice, bank, (i % 2 == 0) == first ? 0 : order[k]), large_share());
      end

      for (int half = 0; half < 2; half++) begin
        for (int i = 0; i < BANKS + 2; i++) begin
          plan_block(bank_block(slice, bank, 0), large_share());
          plan_block(-1, 0);
        end
        plan_block(-1, 0);
      end

      for (int i = 0; i < 12 * BANK_WORDS; i++) begin
        word = (word + 1 + random_below(BANK_WORDS - 1)) % BANK_WORDS;
        plan_block(bank_block(slice, bank, word), large_share());
      end
    endfunction

    // the burst must raise the slice's MERGES, read before and after it
    task bank_burst(int slice, int bank);
      logic [31:0] merges;
      plan_bank_burst(slice, bank);
      walk_planned();
      while (trace_queue.size() != 0) @(negedge clk);
      wait_cycles(BURST_SETTLE);
      reg_read(slice_address(slice, SLICE_MERGES), merges);
      if (merges == merges_seen[slice])
        fail($sformatf("slice %0d bank %0d: MERGES stays at %0d over a burst built to merge", slice, bank, merges));
      burst_merges += merges - merges_seen[slice];
      merges_seen[slice] = merges;
    endtask

    // 24 groups into one slice, few enough that the event queue never fills while credits hold the walker
    task queue_burst(int slice);
      for (int n = 0; n < 24; n++)
        plan_block(REGION_QUEUE + slice * QUEUE_BLOCKS + random_below(QUEUE_BLOCKS), random_below(1 << SHARE_W));
      walk_planned();
      while (trace_queue.size() != 0) @(negedge clk);
      wait_cycles(BURST_SETTLE);
      reg_read(slice_address(slice, SLICE_MERGES), merges_seen[slice]);
    endtask

    // A drain takes one RD slot in BANKS of each bank of the slice that it passes, so the bursts meet it there.
    // The queue patterns need those lost slots as well, because only a bank that cannot accept lets the input
    // queue fill.
    task burst_drain(int bank);
      reg_write(ADDR_DRAIN, 1);
      for (int s = 0; s < SLICES; s++) begin
        while (drain_open || (drain_next >= 0 && drain_next < s * SLICE_BUCKETS)) @(negedge clk);
        if (drain_next < 0) fail($sformatf("stimulus: the drain ended before the bursts of slice %0d", s));
        bank_burst(s, bank);
        queue_burst(s);
        if (drain_next < 0 || drain_next > (s + 1) * SLICE_BUCKETS - 2 * FRAME_BUCKETS)
          fail($sformatf("stimulus: the drain left slice %0d before its bursts ended", s));
      end
      wait_drain(60.0);
    endtask

    // One block a cycle on four banks of one slice at a time, with no drain, must never stall the walker
    // long enough to fill the event queue, because a slice keeps up with four updates a cycle.
    task stream_slices();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < STREAM_BLOCKS; i++)
          for (int n = 0; n < STREAM_LENGTH; n++)
            plan_block(REGION_STREAM + s * STREAM_BLOCKS + i, random_below(1 << SHARE_W));
        walk_planned();
        while (trace_queue.size() != 0) @(negedge clk);
        wait_cycles(BURST_SETTLE);
        reg_expect(ADDR_STATUS, 0, 32'h1, $sformatf("STATUS.EVENT_OVERFLOW after one block a cycle into slice %0d", s));
      end
    endtask

    // Every bank holds data when a core reset comes, so the clear sweep alone must empty it. Then each bank
    // of each slice takes a burst against a drain of its own.
    task bank_checks();
      steady_begin();
      steady_slot(0, 0);
      gen_sync(bank_block(0, 0, 0), 0);
      steady_end();
      for (int s = 0; s < SLICES; s++)
        for (int b = 0; b < BANKS; b++)
          for (int j = 0; j < BANK_WORDS; j++) plan_block(bank_block(s, b, j), large_share());
      walk_planned();
      settle();
      pulse_core_reset(CORE_RESET_MIN * clk_period_ns);
      wait_core_ready();
      enable(1);
      steady_begin();
      steady_slot(0, 0);
      gen_start(bank_block(0, 0, 0));
      steady_end();

      burst_merges = 0;
      for (int s = 0; s < SLICES; s++) reg_read(slice_address(s, SLICE_MERGES), merges_seen[s]);
      for (int b = 0; b < BANKS; b++) burst_drain(b);
      note($sformatf("bank bursts: %0d merges in %0d banks", burst_merges, SLICES * BANKS));
      stream_slices();
      gen_targets.delete();
      for (int i = 0; i < SLICES * QUEUE_BLOCKS; i++) gen_targets.push_back(REGION_QUEUE + i);
      steady_begin();
      steady_slot(0, 0);
      gen_finish();
      steady_end();
      settle();
      check_counters("bank bursts after a core reset");
      drain_and_check("bank bursts, a drain for each bank and one more against the reference");
      if (model.interval_limit || model.event_overflow) fail("stimulus: the bank bursts hit an interval or queue limit");
    endtask

    // runs

    task test_workload();
      real start_ns;
      real end_ns;
      logic [31:0] start_count;
      logic [31:0] end_count;
      real window;
      real rate;

      boot();
      build_workload_region();
      build_bank_region();
      build_queue_region();
      build_stream_region();
      load_map();
      workload_targets();
      enable(1);
      ready_percent = 95;

      gen_steady_traffic(5400, 0, 2, 1, REGION_WORKLOAD);
      wait_cycles(300);

      // the two reads start at one pclk phase, so they sample BLOCK_COUNT at one latency
      reg_read(ADDR_BLOCKS, start_count);
      start_ns = $realtime;
      #(4000.0 * clk_period_ns);
      reg_read(ADDR_BLOCKS, end_count);
      end_ns = $realtime;
      if (trace_queue.size() == 0) fail("the steady stream ended inside the measurement window");
      window = (end_ns - start_ns) / clk_period_ns;
      rate = real'(end_count - start_count) / window;
      figure("steady_start_ns", start_ns);
      figure("steady_end_ns", end_ns);
      figure("blocks_per_cycle", rate);
      note($sformatf("workload: %0d blocks in %0.0f cycles", end_count - start_count, window));

      steady_begin();
      steady_slot(0, 0);
      gen_finish();
      steady_end();
      settle();
      check_counters("workload");
      ready_percent = 100;
      drain_and_check("workload drain");
      check_stamps("workload", 0);
      if (model.interval_limit || model.event_overflow) fail("workload stimulus hit an interval or queue limit");
      bank_checks();
    endtask

    task hot_pattern(int repeats);
      int hot [$];
      int cold [$];
      hot = '{REGION_HOT + 0, REGION_HOT + 1, REGION_HOT + 4, REGION_HOT + 5};
      cold = '{REGION_HOT + 2, REGION_HOT + 3, REGION_HOT + 6, REGION_HOT + 7, REGION_HOT + 8, REGION_HOT + 9};
      for (int distance = 1; distance <= 4; distance++) begin
        for (int r = 0; r < repeats; r++) begin
          forced_targets.push_back(hot[random_below(hot.size())]);
          for (int f = 1; f < distance; f++) forced_targets.push_back(cold[random_below(cold.size())]);
        end
      end
    endtask

    // one word a cycle, each with one event and a one-block interval, into the first drained bucket that the
    // drain has not yet passed
    task feed_drained();
      int current;
      int bucket;
      int cycles;
      logic [RECORD_W-1:0] record;
      traffic_busy = 1;
      current = 0;
      while (traffic_run) begin
        while (current < DRAINED_BUCKETS - 1 && drain_next > drained_bucket[current]) current++;
        if (trace_queue.size() < 4) begin
          record = model.map_record[gen_position];
          bucket = record_bucket(record);
          cycles = random_below(1 << SHARE_W);
          for (int j = 0; j < DRAINED_BUCKETS; j++) begin
            if (bucket == drained_bucket[j]) begin
              drained_which.push_back(j);
              drained_cycles.push_back(cycles);
              drained_counts.push_back(record_length(record));
            end
          end
          forced_targets.push_back(REGION_DRAINED + current);
          steady_begin();
          steady_slot(0, 0);
          gen_step();
          put_cycles(cycles);
          gen_interval = gen_trailing;
          steady_end();
        end
        @(negedge clk);
      end
      traffic_busy = 0;
    endtask

    // DR-2. A bank that takes an update of one bucket every cycle has an update waiting when the drain of that
    // bucket takes its issue slot, so the waiting entry issues 1 cycle behind the drain and the next arrival 2
    // cycles behind it, whatever the drain's phase. The walker takes one block a cycle and no slice runs short
    // of credits at one update a cycle, so one-bucket blocks into the drained bucket, one per trace word, keep
    // that rate through the drain. The drained word must then be the sum of a first part of the bucket's updates,
    // with some before and some after the drain.
    task drain_distances();
      int updates;
      int taken;
      logic [63:0] value;
      logic [63:0] drained;

      for (int j = 0; j < DRAINED_BUCKETS; j++)
        drained_bucket[j] = record_bucket(model.map_record[REGION_DRAINED + j]);
      drained_which.delete();
      drained_cycles.delete();
      drained_counts.delete();
      ready_percent = 100;
      forced_targets.delete();
      steady_begin();
      steady_slot(0, 0);
      gen_sync(REGION_DRAINED, 0);
      steady_end();
      traffic_run = 1;
      fork
        feed_drained();
      join_none
      wait_cycles(50);
      start_drain();
      wait_drain(60.0);
      stop_traffic();

      for (int j = 0; j < DRAINED_BUCKETS; j++) begin
        drained = drain_total[drained_bucket[j]];
        value = '0;
        updates = 0;
        taken = drained == '0 ? 0 : -1;
        foreach (drained_which[n]) begin
          if (drained_which[n] != j) continue;
          value = add_words(value, {SUM_W'(drained_cycles[n]), EXEC_W'(drained_counts[n])});
          updates++;
          if (taken < 0 && drained == value) taken = updates;
        end
        note($sformatf("DR-2: bucket %0d drained after %0d of %0d updates, one a cycle", drained_bucket[j], taken,
                       updates));
        if (taken < 0)
          fail($sformatf("DR-2: bucket %0d drained as %h, which is no sum of its first updates", drained_bucket[j],
                         drained));
        else if (taken < 20 || updates - taken < 20)
          fail($sformatf("stimulus: bucket %0d drained after %0d of its %0d updates, not inside the stream",
                         drained_bucket[j], taken, updates));
      end

      steady_begin();
      steady_slot(0, 0);
      gen_finish();
      steady_end();
      settle();
      check_counters("one update a cycle through the drain of its bucket");
      drain_and_check("one update a cycle through the drain of its bucket, two drains against the reference");
    endtask

    task test_same_bucket();
      boot();
      build_hot_region();
      build_drained_region();
      load_map();
      gen_targets.delete();
      for (int j = 0; j < HOT_BLOCKS; j++) gen_targets.push_back(REGION_HOT + j);
      gen_taken_percent = 50;
      enable(1);
      ready_percent = 100;

      // distances 1 to 4 in one-block intervals, then in longer ones
      forced_targets.delete();
      hot_pattern(30);
      gen_steady_traffic(forced_targets.size(), 1, 0, 1, REGION_HOT);
      hot_pattern(30);
      gen_steady_traffic(forced_targets.size(), 0, 0, 0, 0);
      for (int n = 0; n < 400; n++)
        forced_targets.push_back(random_below(2) ? REGION_HOT : REGION_HOT + random_below(HOT_BLOCKS));
      gen_steady_traffic(forced_targets.size(), 0, 0, 0, 0);
      steady_begin();
      steady_slot(0, 0);
      gen_finish();
      steady_end();
      settle();
      check_counters("same-bucket updates");
      report_merges("same-bucket updates");
      drain_and_check("same-bucket drain");
      clear_slice_counters("same-bucket updates");

      // the same traffic while a drain takes bank cycles, so updates wait and merge
      ready_percent = 90;
      forced_targets.delete();
      for (int n = 0; n < 9; n++) hot_pattern(60);
      gen_steady_traffic(forced_targets.size(), 0, 0, 0, 0);
      wait_cycles(100);
      start_drain();
      wait_drain(60.0);
      note($sformatf("drain during same-bucket traffic ended with %0d words of trace left", trace_queue.size()));
      if (trace_queue.size() == 0) fail("same-bucket traffic ended before the drain");
      steady_begin();
      steady_slot(0, 0);
      gen_finish();
      steady_end();
      settle();
      check_counters("same-bucket updates during a drain");
      report_merges("same-bucket updates during a drain");
      ready_percent = 100;
      drain_and_check("two drains against the reference");
      drain_distances();
    endtask

    task test_drain_backpressure();
      longint start_words;
      boot();
      build_workload_region();
      load_map();
      workload_targets();
      enable(1);
      ready_percent = 80;
      gen_start(REGION_WORKLOAD);
      start_traffic(25, 10, 50);
      wait_cycles(500);

      start_drain();
      // a second start while the drain runs is ignored
      reg_write(ADDR_DRAIN, 1);
      start_words = drain_words;
      while (drain_words - start_words < 500) @(negedge clk);
      ready_percent = 0;
      #(10000.0);
      ready_percent = 70;
      wait_drain(60.0);
      stop_traffic();
      steady_begin();
      steady_slot(0, 0);
      gen_finish();
      steady_end();
      ready_percent = 100;
      settle();
      check_counters("drain with rec_ready low");
      drain_and_check("two drains against the reference");
      check_stamps("timestamps with rec_ready low", 1);
    endtask

    // the trace goes on through the reset, and the model takes none of it
    task streaming_core_reset(real length_ns);
      rst_n = 0;
      core_reset_asserted();
      fork
        #(length_ns);
        begin
          stop_traffic();
          filler_run = 1;
          fork
            filler_traffic();
          join_none
        end
      join
      rst_n = 1;
      core_release_time = $realtime;
    endtask

    task core_reset_checks(string label);
      wait_core_ready();
      check_reset_values(label);
    endtask

    task test_reset_alone();
      logic [31:0] value;
      apb_result_t result;
      real start;

      boot();
      build_workload_region();
      load_map();
      workload_targets();
      check_register_map();
      enable(1);
      ready_percent = 90;

      // core reset in mid-traffic and mid-frame, with accesses during it
      gen_start(REGION_WORKLOAD);
      start_traffic(10, 10, 50);
      wait_cycles(300);
      start_drain();
      while (drain_words < 300) @(negedge clk);
      wait_cycles(random_range(0, 16));
      stop_traffic();
      fork
        pulse_core_reset(2000.0);
        begin
          #(300.0);
          start = $realtime;
          apb_access(1, ADDR_MAP_ADDR, 32'h2A5, value, result);
          if (result != APB_ERROR) fail($sformatf("write during the core reset ended %s", result.name()));
          if ($realtime - start > 30.0 * pclk_period_ns) fail("write during the core reset was held");
          apb_access(1, ADDR_CTRL, 32'h3, value, result);
          if (result != APB_ERROR) fail($sformatf("CTRL write during the core reset ended %s", result.name()));
          apb_access(0, ADDR_BLOCKS, 0, value, result);
          if (result != APB_ERROR) fail($sformatf("read during the core reset ended %s", result.name()));
        end
      join
      core_reset_checks("core reset alone");
      verify_map("map after the core reset");

      // nothing reaches the host until STREAM_EN
      enable(0);
      gen_start(REGION_WORKLOAD);
      for (int n = 0; n < 20; n++) begin
        gen_random_traffic(10, 40, 0);
        put_stamp();
      end
      gen_finish();
      pack_stream(10, 50);
      settle();
      wait_cycles(500);
      if (model.stamp_time.size() == 0) fail("stimulus: no timestamp records before STREAM_EN");
      reg_write(ADDR_CTRL, 32'h3);
      reg_expect(ADDR_CTRL, 32'h3, 32'h3, "CTRL with STREAM_EN");
      reg_write(ADDR_CTRL, 32'h1);
      reg_expect(ADDR_CTRL, 32'h3, 32'h3, "STREAM_EN stays set after a write of 0");
      settle();
      check_counters("traffic after the core reset");
      check_stamps("records held until STREAM_EN", 0);
      drain_and_check("drain after the core reset");

      // APB reset alone in mid-traffic and mid-access
      start_traffic(10, 10, 50);
      reg_write(ADDR_MAP_ADDR, 32'h155);
      fork
        begin
          apb_access(0, ADDR_BLOCKS, 0, value, result);
          if (result != APB_WITHDRAWN) fail($sformatf("read under an APB reset ended %s", result.name()));
        end
        begin
          @(negedge pclk);
          #(1.5 * pclk_period_ns + 3.0);
          pulse_apb_reset(1000.0);
        end
        begin
          // an access that starts during the APB reset waits for its end
          #(600.0);
          apb_access(1, ADDR_MAP_ADDR, 32'h321, value, result);
          if (result != APB_OKAY) fail($sformatf("write started in the APB reset ended %s", result.name()));
          if ($realtime - apb_reset_time < 1000.0) fail("write completed inside the APB reset");
        end
      join
      reg_expect(ADDR_MAP_ADDR, 32'h321, 32'hFFF, "write held over the APB reset");

      // an access in the first cycle after each reset
      fork
        pulse_apb_reset(APB_RESET_MIN * pclk_period_ns);
      join
      reg_expect(ADDR_MAP_ADDR, 32'h321, 32'hFFF, "access right after a minimum APB reset");
      stop_traffic();
      steady_begin();
      steady_slot(0, 0);
      gen_finish();
      steady_end();
      settle();
      check_counters("traffic through the APB resets");
      drain_and_check("drain after the APB resets");
      check_stamps("timestamps through the APB resets", 0);
      frame_reset_checks();
    endtask

    // The host holds rec_ready low at one word of a frame (position 0 is the header) and the core is reset.
    // rec_ready stays low until the reset ends and is then high, so a word left on the port would be taken.
    task reset_inside_frame(logic [3:0] kind, int position, int reset_cycles);
      string name;
      string word;
      string label;
      real start;
      name = kind == FRAME_DRAIN ? "drain" : "timestamp";
      word = position == 0 ? "the header" : $sformatf("word %0d", position);
      label = $sformatf("core reset of %0d cycles at %s of a %s frame", reset_cycles, word, name);
      ready_percent = random_range(60, 100);
      start_traffic(kind == FRAME_DRAIN ? 5 : 30, 10, 50);
      wait_cycles(random_range(20, 200));
      if (kind == FRAME_DRAIN) begin
        reg_write(ADDR_DRAIN, 1);
        wait_cycles(random_range(0, 100));
      end
      hold_type = kind;
      hold_position = position;
      hold_reached = 0;
      hold_armed = 1;
      start = $realtime;
      while (!hold_reached && $realtime - start < 20000.0) @(negedge clk);
      if (!hold_reached) fail({"stimulus: no frame reached the word for the ", label});
      wait_cycles(random_range(0, 3));
      if (rec_valid !== 1'b1) fail({"rec_valid fell while rec_ready was low, before the ", label});
      #(real'(random_below(100)) / 100.0);
      streaming_core_reset(real'(reset_cycles) * clk_period_ns);
      hold_armed = 0;
      ready_percent = 100;
      wait_core_ready();
      stop_filler();
      trace_queue.delete();

      // records wait in the FIFO until STREAM_EN
      enable(0);
      gen_start(REGION_WORKLOAD);
      for (int n = 0; n < 6; n++) begin
        gen_random_traffic(10, 30, 0);
        put_stamp();
      end
      gen_finish();
      pack_stream(10, 50);
      settle();
      if (model.stamp_time.size() == 0) fail({"stimulus: no timestamp record waits after the ", label});
      if (rec_valid !== 1'b0) fail({"rec_valid is not low before CTRL.STREAM_EN after the ", label});
      reg_write(ADDR_CTRL, 32'h3);
      settle();
      check_stamps(label, 0);
      drain_and_check(label);
    endtask

    // every word of a drain frame and of a timestamp frame
    task frame_reset_checks();
      for (int position = 0; position <= FRAME_BUCKETS; position++)
        reset_inside_frame(FRAME_DRAIN, position, position % 2 == 0 ? CORE_RESET_MIN : random_range(100, 1500));
      for (int position = 0; position < 3; position++)
        reset_inside_frame(FRAME_TIMESTAMP, position, position % 2 == 0 ? CORE_RESET_MIN : random_range(100, 1500));
      note("record stream: 20 core resets, each with the host part-way through a frame");
    endtask

    // random traffic, register writes and a drain, then a minimum-length reset
    task random_state();
      int writes;
      int choice;
      int stamp_percent;
      int idle_percent;
      if (!ctrl_enable) begin
        enable(chance(70));
        gen_start(gen_targets[random_below(gen_targets.size())]);
      end
      ready_percent = random_range(20, 100);
      stamp_percent = random_range(0, 20);
      idle_percent = random_range(0, 30);
      start_traffic(stamp_percent, idle_percent, 50);
      writes = random_range(2, 6);
      for (int i = 0; i < writes; i++) begin
        wait_cycles(random_range(20, 300));
        choice = random_below(5);
        case (choice)
          0: reg_write(ADDR_MAP_ADDR, random32());
          1: reg_write(ADDR_CTRL, 32'h3);
          2: if (drain_next < 0 && !drain_open) reg_write(ADDR_DRAIN, 1);
          // the trace pauses, so that no record is dropped in the cycle of the clear
          3: begin
            stop_traffic();
            while (trace_queue.size() != 0) @(negedge clk);
            wait_cycles(20);
            reg_write(ADDR_STATUS, 32'h1F);
            model.clear_status(5'h1F);
            start_traffic(stamp_percent, idle_percent, 50);
          end
          default: reg_write(ADDR_MAP_ADDR, 0);
        endcase
      end
      wait_cycles(random_range(0, 200));
    endtask

    task test_reset_minimum();
      logic [31:0] value;
      apb_result_t result;
      int kind;
      boot();
      build_workload_region();
      build_mixed_region();
      load_map();
      gen_targets.delete();
      for (int j = 0; j < WORKLOAD_BLOCKS; j++) gen_targets.push_back(REGION_WORKLOAD + j);
      gen_taken_percent = 50;

      for (int iteration = 0; iteration < 6; iteration++) begin
        kind = iteration % 3;
        random_state();
        if (kind != 1) stop_traffic();
        fork
          if (kind != 1) begin
            #(real'(random_below(1000)) / 100.0);
            pulse_core_reset(CORE_RESET_MIN * clk_period_ns);
          end
          if (kind != 0) begin
            #(real'(random_below(1000)) / 100.0);
            pulse_apb_reset(APB_RESET_MIN * pclk_period_ns);
          end
          begin
            // an access in flight when the resets arrive
            apb_access(0, ADDR_MAP_ADDR, 0, value, result);
          end
        join
        if (kind != 1) begin
          if (kind == 0) core_reset_checks("minimum core reset from a random state");
          else core_reset_checks("minimum core and APB reset from a random state");
          ready_percent = 100;
          enable(chance(50));
          if (!stream_allowed) reg_write(ADDR_CTRL, 32'h3);
          gen_start(REGION_WORKLOAD);
          gen_random_traffic(300, 5, 2);
          gen_finish();
          pack_stream(10, 50);
        end else begin
          reg_expect(ADDR_CTRL, 32'h3, 32'h1, "core untouched by a minimum APB reset");
          stop_traffic();
          steady_begin();
          steady_slot(0, 0);
          gen_finish();
          steady_end();
          ready_percent = 100;
          if (!stream_allowed) reg_write(ADDR_CTRL, 32'h3);
          if (drain_next >= 0 || drain_open) wait_drain(60.0);
        end
        settle();
        check_counters($sformatf("after reset %0d", iteration));
        drain_and_check($sformatf("drain after reset %0d", iteration));
        check_stamps($sformatf("timestamps after reset %0d", iteration), 0);
      end
      decoder_reset_checks();
    endtask

    // The first byte that the decoder takes after the reset is a payload byte of a packet whose header went
    // before. CTRL.ENABLE falls with the core reset, so the decoder takes nothing until the CTRL write, and no
    // byte is sent while that write is under way, so the result does not depend on the cycle in which ENABLE
    // rises.
    task reset_inside_packet(string name, logic [7:0] header, int length, int position, int first,
                             int reset_cycles);
      string label;
      int packets;
      label = $sformatf("%s payload byte %0d of %0d first after a core reset of %0d cycles", name, position, length,
                        reset_cycles);
      if (!ctrl_enable) begin
        enable(1);
        gen_start(gen_targets[random_below(gen_targets.size())]);
      end
      ready_percent = random_range(50, 100);
      start_traffic(10, 10, 50);
      wait_cycles(random_range(50, 300));
      #(real'(random_below(100)) / 100.0);
      streaming_core_reset(real'(reset_cycles) * clk_period_ns);
      wait_core_ready();
      stop_filler();

      emit_byte(header, 0);
      for (int i = 1; i < position; i++) emit_byte(lookalike(first + i - position), 0);
      pack_stream(0, 100);
      while (trace_queue.size() != 0) @(negedge clk);
      wait_cycles(2);
      enable(1);

      // rest of the payload, then packets that the discard state drops or only counts
      for (int i = position; i <= length; i++) emit_byte(lookalike(first + i - position), 0);
      packets = random_range(1, 4);
      for (int n = 0; n < packets; n++) begin
        case (random_below(5))
          0: put_atom(chance(50), 0);
          1: put_target(gen_targets[random_below(gen_targets.size())], 0);
          2: put_cycles(random_cycles());
          3: put_stamp();
          default: put_lookalike_packet(0);
        endcase
      end
      gen_interval = 0;
      gen_interval_goal = random_range(1, 12);
      gen_sync(gen_targets[random_below(gen_targets.size())], chance(30));
      gen_random_traffic(40, 5, 2);
      gen_finish();
      pack_stream(10, 50);
      ready_percent = 100;
      settle();
      if (model.protocol_error) fail({"stimulus: the model saw a protocol error after the ", label});
      check_counters(label);
      drain_and_check(label);
      check_stamps(label, 0);
    endtask

    // every payload byte of every long packet after a minimum reset, and of the timestamp after a longer one
    task decoder_reset_checks();
      string names [4];
      logic [7:0] headers [4];
      int lengths [4];
      names = '{"cycle count", "target", "sync", "timestamp"};
      headers = '{8'hA0, 8'hB0, 8'hC0, 8'hD0};
      lengths = '{3, 2, 2, 7};
      for (int kind = 0; kind < 4; kind++)
        for (int position = 1; position <= lengths[kind]; position++)
          reset_inside_packet(names[kind], headers[kind], lengths[kind], position, 3 * kind + position,
                              CORE_RESET_MIN);
      for (int position = 1; position <= 7; position++)
        reset_inside_packet("timestamp", 8'hD0, 7, position, position + 2, random_range(100, 1500));
      note("decoder: 21 core resets in a streaming trace, each ending inside a packet");
    endtask

    // clk cycles of one plain access, from its setup edge to its last edge
    task measure_access(output int cycles);
      logic [31:0] value;
      real start;
      @(negedge pclk);
      start = $realtime;
      reg_read(ADDR_MAP_ADDR, value);
      cycles = int'(($realtime - start) / clk_period_ns) + 1;
      note($sformatf("a register read takes %0d clk cycles", cycles));
    endtask

    task test_reset_phase_core();
      logic [31:0] value;
      logic [31:0] old_value;
      apb_result_t result;
      int span;
      int operation;
      int completed;
      int refused;
      boot();
      measure_access(span);
      completed = 0;
      refused = 0;
      for (int step = 0; step < span + 12; step++) begin
        for (operation = 0; operation < 3; operation++) begin
          if (operation == 1 && step % 3 != 0) continue;
          old_value = 32'(random_range(1, 4095));
          reg_write(ADDR_MAP_ADDR, old_value);
          fork
            begin
              case (operation)
                0: apb_access(0, ADDR_MAP_ADDR, 0, value, result);
                1: apb_access(0, slice_address(step % SLICES, SLICE_CONFIG), 0, value, result);
                default: apb_access(1, ADDR_MAP_ADDR, 32'(random_range(1, 4095)), value, result);
              endcase
            end
            begin
              @(negedge pclk);
              #(real'(step) * clk_period_ns + 0.3);
              pulse_core_reset(CORE_RESET_MIN * clk_period_ns);
            end
          join
          if (result == APB_WITHDRAWN) fail($sformatf("access withdrawn by a core reset at step %0d", step));
          if (result == APB_OKAY) completed++;
          else refused++;
          if (result == APB_OKAY && operation == 0 && value[11:0] != old_value[11:0])
            fail($sformatf("read completed with %h, the register held %h (core reset at step %0d)", value,
                           old_value, step));
          if (result == APB_OKAY && operation == 1 && value[3:0] != BANKS)
            fail($sformatf("CONFIG read completed with %h (core reset at step %0d)", value, step));
          wait_core_ready();
          reg_expect(ADDR_MAP_ADDR, 0, 32'hFFF, $sformatf("MAP_ADDR after a core reset at step %0d", step));
        end
      end
      note($sformatf("core reset at %0d clk phases of an access: %0d accesses completed, %0d refused",
                     span + 12, completed, refused));
      if (completed == 0 || refused == 0) fail("the core reset steps did not reach both outcomes");
      check_reset_values("after the core reset steps");
    endtask

    task test_reset_phase_apb();
      logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] new_value;
      apb_result_t result;
      int span;
      int withdrawn;
      bit completed;
      boot();
      measure_access(span);
      withdrawn = 0;
      for (int step = 0; step < span + 12; step++) begin
        for (int write = 0; write < 2; write++) begin
          old_value = 32'(random_range(1, 4095));
          new_value = 32'(random_range(1, 4095));
          reg_write(ADDR_MAP_ADDR, old_value);
          fork
            apb_access(write[0], ADDR_MAP_ADDR, new_value, value, result);
            begin
              @(negedge pclk);
              #(real'(step) * clk_period_ns + 0.3);
              pulse_apb_reset(APB_RESET_MIN * pclk_period_ns);
            end
          join
          if (result == APB_ERROR)
            fail($sformatf("access ended with apb_slverr under an APB reset at step %0d", step));
          if (result == APB_WITHDRAWN) withdrawn++;
          if (result == APB_OKAY && !write[0] && value[11:0] != old_value[11:0])
            fail($sformatf("read under an APB reset returned %h, expected %h", value, old_value));
          completed = result == APB_OKAY;

          // the first access after the release
          apb_access(0, ADDR_MAP_ADDR, 0, value, result);
          if (result != APB_OKAY)
            fail($sformatf("first access after an APB reset at step %0d ended %s", step, result.name()));
          else if (write[0] && completed && value[11:0] != new_value[11:0])
            fail($sformatf("MAP_ADDR %h after a completed write of %h", value, new_value));
          else if (write[0] && value[11:0] != old_value[11:0] && value[11:0] != new_value[11:0])
            fail($sformatf("MAP_ADDR %h after a withdrawn write of %h over %h", value, new_value, old_value));
          else if (!write[0] && value[11:0] != old_value[11:0])
            fail($sformatf("MAP_ADDR %h after a read under an APB reset, expected %h", value, old_value));
          reg_write(ADDR_MAP_ADDR, new_value ^ 32'hA5A);
          reg_expect(ADDR_MAP_ADDR, new_value ^ 32'hA5A, 32'hFFF, "access after an APB reset");
        end
      end
      note($sformatf("APB reset at %0d clk phases of an access: %0d withdrawn", span + 12, withdrawn));
      if (withdrawn == 0) fail("no access was withdrawn by the APB reset steps");

      // both resets together at their minimum length
      for (int step = 0; step < span + 12; step += 2) begin
        old_value = 32'(random_range(1, 4095));
        reg_write(ADDR_MAP_ADDR, old_value);
        fork
          apb_access(0, ADDR_MAP_ADDR, 0, value, result);
          begin
            @(negedge pclk);
            #(real'(step) * clk_period_ns + 0.7);
            fork
              pulse_apb_reset(APB_RESET_MIN * pclk_period_ns);
              pulse_core_reset(CORE_RESET_MIN * clk_period_ns);
            join
          end
        join
        if (result == APB_OKAY && value[11:0] != old_value[11:0])
          fail($sformatf("read under both resets returned %h, expected %h", value, old_value));
        wait_core_ready();
        reg_expect(ADDR_MAP_ADDR, 0, 32'hFFF, $sformatf("MAP_ADDR after both resets at step %0d", step));
      end
      check_reset_values("after both resets together");
    endtask

    // overflow, walk and protocol errors; each ends in discard and a recovering sync
    task recover(int index);
      put_gap(80);
      put_atom(1, 0);
      put_gap(10);
      gen_sync(index, 0);
      gen_interval = 0;
      gen_random_traffic(20, 5, 0);
      gen_finish();
      pack_stream(10, 40);
      settle();
    endtask

    // whole words with every byte valid, so that each packet lands in a known slot
    function void push_words(logic [7:0] bytes [$]);
      logic [63:0] data;
      while (bytes.size() % 8 != 0) bytes.push_back(8'h80);
      for (int w = 0; w < bytes.size() / 8; w++) begin
        for (int i = 0; i < 8; i++) data[8*i +: 8] = bytes[8*w + i];
        trace_queue.push_back('{data: data, bytes: 8'hFF, valid: 1});
      end
    endfunction

    // A sync into the slow region and 16 marked atoms fill the value queue long before the walker takes a
    // value. Then a 17th marked atom finds no value room, or plain atoms run out the event room in words that
    // start with an atom pending and no value room. The walk count gives the events accepted.
    task slow_walker_overflow(bit value_full);
      logic [7:0] bytes [$];
      logic [31:0] blocks;
      string label;
      int value;
      int walked;
      int accepted;
      label = value_full ? "marked atom with the value queue full" : "event queue full behind a full value queue";
      reg_write(ADDR_BLOCKS, 0);
      model.block_count = 0;
      defer_model = 1;
      bytes = '{8'hC0, 8'(REGION_SLOW & 'h7F), 8'(REGION_SLOW >> 7)};
      for (int n = 0; n < (value_full ? 17 : 16); n++) begin
        value = random_cycles();
        bytes.push_back(8'h90 | 8'(random_below(2)));
        bytes.push_back(8'hA0);
        for (int i = 0; i < 3; i++) bytes.push_back({1'b0, 7'(value >> (7 * i))});
      end
      if (!value_full) begin
        while (bytes.size() % 8 != 0) bytes.push_back(8'h80);
        for (int i = 0; i < 40; i++) bytes.push_back(8'h90);
      end
      push_words(bytes);
      settle();
      wait_cycles(40 * (SLOW_FALLS + 1));
      reg_read(ADDR_BLOCKS, blocks);
      walked = int'(blocks) - SLOW_FALLS;
      accepted = walked / (SLOW_FALLS + 1) + 1;
      note($sformatf("%s: %0d blocks walked, %0d events accepted", label, blocks, accepted));
      if (walked < 0 || walked % (SLOW_FALLS + 1) != 0)
        fail($sformatf("%s: %0d blocks walked, not a whole number of passes through the slow region", label, blocks));
      else if (value_full && accepted != 17)
        fail($sformatf("%s: %0d events accepted, expected the sync and 16 marked atoms", label, accepted));
      else if (!value_full && (accepted < 32 || accepted > 33))
        fail($sformatf("%s: %0d events accepted by a 32-entry event queue", label, accepted));
      model.arm_overflow(accepted);
      feed_deferred();
      defer_model = 0;
      if (!model.event_overflow) fail({"stimulus: the model saw no overflow for the ", label});
      recover(REGION_CHAIN);
      expect_flags(label, model.interval_limit ? 5'b00101 : 5'b00001);
    endtask

    task expect_flags(string label, logic [4:0] flags);
      if (model.status_flags() != flags)
        fail($sformatf("stimulus: %s leaves the model with status %b, expected %b", label, model.status_flags(),
                       flags));
      check_counters(label);
      clear_status();
    endtask

    task test_overflow();
      logic [31:0] blocks;
      int accepted;
      logic [63:0] data;

      boot();
      build_chain_region();
      build_mixed_region();
      build_slow_region();
      load_map();
      gen_targets = '{REGION_CHAIN};
      gen_taken_percent = 10;
      enable(1);
      ready_percent = 100;

      // a marked sync after reset: the recovering sync's value is unattributed
      put_pad();
      gen_interval = 0;
      gen_sync(REGION_CHAIN, 0);
      put_cycles(random_range(1, (1 << SHARE_W) - 1));
      gen_random_traffic(30, 5, 0);
      gen_finish();
      pack_stream(10, 40);
      settle();
      if (model.unattributed == 0) fail("stimulus: the marked sync after reset carried no cycles");
      check_counters("marked sync after reset");

      // overflow: a sync, then 80 atoms at eight a cycle
      reg_write(ADDR_BLOCKS, 0);
      model.block_count = 0;
      defer_model = 1;
      data = {{5{8'h80}}, 8'(REGION_CHAIN >> 7), 8'(REGION_CHAIN & 'h7F), 8'hC0};
      trace_queue.push_back('{data: data, bytes: 8'hFF, valid: 1});
      for (int w = 0; w < 10; w++) trace_queue.push_back('{data: {8{8'h90}}, bytes: 8'hFF, valid: 1});
      // cycles in discard are unattributed
      data = {8'h80, 8'h80, 8'h80, 8'h80, 8'h05, 8'h33, 8'h21, 8'hA0};
      trace_queue.push_back('{data: data, bytes: 8'hFF, valid: 1});
      push_idle(100);
      settle();
      reg_read(ADDR_BLOCKS, blocks);
      accepted = int'(blocks) + 1;
      note($sformatf("overflow: %0d of 81 events accepted before the overflow", accepted));
      if (accepted < 32 || accepted > 48)
        fail($sformatf("%0d events were accepted by a 32-entry event queue before it overflowed", accepted));
      model.arm_overflow(accepted);
      feed_deferred();
      defer_model = 0;
      if (!model.event_overflow) fail("stimulus: the model saw no overflow");
      recover(REGION_CHAIN);
      expect_flags("overflow and recovery", model.interval_limit ? 5'b00101 : 5'b00001);
      slow_walker_overflow(1);
      slow_walker_overflow(0);

      // walk errors: an atom at an indirect block, then a target at a conditional block
      mixed_targets();
      put_pad();
      gen_sync(REGION_MIXED, 0);
      for (int n = 0; n < 20 && kind_at(gen_position) != KIND_INDIRECT; n++) gen_step();
      if (kind_at(gen_position) != KIND_INDIRECT) gen_sync(REGION_MIXED + 3, 0);
      put_atom(1, 1);
      put_cycles(random_cycles());
      gen_interval = 0;
      put_gap(60);
      put_atom(0, 0);
      put_target(REGION_MIXED, 0);
      recover(REGION_MIXED + 4);
      expect_flags("atom at an indirect block", 5'b10000);

      gen_sync(REGION_MIXED, 0);
      put_target(REGION_MIXED + 4, 1);
      put_atom(0, 0);
      recover(REGION_MIXED + 1);
      expect_flags("target at a conditional block", 5'b10000);

      // protocol errors, each after a complete cycle-count packet
      gen_sync(REGION_MIXED, 0);
      gen_finish();
      emit_byte(8'hE5, 0);
      recover(REGION_MIXED);
      expect_flags("unknown header", 5'b00010);

      gen_finish();
      emit_byte(8'h35, 0);
      recover(REGION_MIXED);
      expect_flags("stray payload byte", 5'b00010);

      // a cut-short cycle count gives its marked atom zero cycles
      gen_step();
      emit_byte(8'hA0, 0);
      emit_byte(8'h7F, 0);
      put_pad();
      recover(REGION_MIXED);
      expect_flags("cycle count cut short", 5'b00010);

      // a cycle count with no event to close, cut short in its own word, owes the value queue nothing
      gen_finish();
      pack_stream(0, 100);
      push_words('{8'hA0, 8'h05, 8'h80});
      recover(REGION_MIXED);
      expect_flags("cycle count without an event cut short", 5'b00010);

      for (int n = 0; n < 20 && kind_at(gen_position) != KIND_INDIRECT; n++) gen_step();
      if (kind_at(gen_position) != KIND_INDIRECT) gen_sync(REGION_MIXED + 3, 0);
      emit_byte(8'hB0, 0);
      emit_byte(8'h01, 0);
      put_pad();
      recover(REGION_MIXED);
      expect_flags("target cut short", 5'b00010);

      gen_finish();
      emit_byte(8'hD0, 0);
      for (int i = 0; i < 3; i++) emit_byte(8'h11, 0);
      put_pad();
      recover(REGION_MIXED + 1);
      expect_flags("timestamp cut short", 5'b00010);

      gen_step();
      emit_byte(8'hC0, 0);
      emit_byte(8'h01, 0);
      put_pad();
      recover(REGION_MIXED);
      expect_flags("sync cut short", 5'b00010);

      drain_and_check("errors drain");
      check_stamps("errors timestamps", 0);
    endtask

    // With the host stalled from an empty record FIFO the stream holds the same number of records each time, so
    // one record more than that is dropped alone. The records come 12 or more cycles apart, slower than the one
    // record in 8 cycles that the timestamp queue sends, so that only the full FIFO makes it drop.
    task drop_one_record(string label, int kept, int total_drops);
      logic [31:0] drops;
      ready_percent = 0;
      for (int n = 0; n <= kept; n++) begin
        put_stamp();
        put_gap(random_range(12, 20));
      end
      pack_stream(0, 50);
      settle();
      wait_cycles(200);
      ready_percent = 100;
      settle();
      check_stamps(label, total_drops);
      reg_read(ADDR_DROPS, drops);
      if (drops[15:0] != 16'(total_drops))
        fail($sformatf("stimulus: %s: TIMESTAMP_DROPS %0d, expected %0d", label, drops[15:0], total_drops));
    endtask

    task test_intervals();
      logic [31:0] value;
      int records;
      int kept;
      boot();
      build_chain_region();
      build_mixed_region();
      build_workload_region();
      load_map();
      gen_targets = '{REGION_CHAIN};
      gen_taken_percent = 0;
      enable(1);
      ready_percent = 100;

      // 32 blocks closed by their own cycle count are exact
      put_pad();
      gen_sync(REGION_CHAIN, 0);
      gen_interval = 0;
      for (int n = 0; n < INTERVAL_MAX; n++) gen_step();
      gen_close();
      pack_stream(0, 50);
      settle();
      expect_flags("interval of 32 blocks", 5'b00000);

      // a 33rd block closes the first 32 with zero cycles
      for (int n = 0; n < INTERVAL_MAX + 1; n++) gen_step();
      put_cycles((1 << SHARE_W) - 1);
      gen_interval = 0;
      pack_stream(0, 50);
      settle();
      expect_flags("interval of 33 blocks", 5'b00100);

      // cycle counts with no branch between are unattributed
      gen_step();
      put_cycles(random_cycles());
      put_cycles((1 << SHARE_W) - 1);
      put_cycles((1 << SHARE_W) - 1);
      put_stamp();
      put_cycles((1 << SHARE_W) - 1);
      put_pad();
      put_cycles(5);
      pack_stream(0, 50);
      settle();
      expect_flags("cycle counts without a branch", 5'b00000);

      // a rise of ENABLE aligns the decoder and restarts the cycle sum
      disable_engine();
      sample_settled(clear_cycle);
      model.enable_fall();
      check_settled("ENABLE cleared after the traffic");
      reg_expect(ADDR_CTRL, 32'h2, 32'h3, "STREAM_EN stays set when ENABLE falls");
      reg_write(ADDR_MAP_ADDR, REGION_CHAIN + 5);
      reg_expect(ADDR_MAP_LO, model.map_record[REGION_CHAIN + 5][31:0], 32'hFFFFFFFF, "map read with ENABLE low");
      ctrl_enable = 0;
      enable(1);
      reg_expect_error(0, ADDR_MAP_LO, "map read with ENABLE set");
      reg_expect_error(1, ADDR_MAP_LO, "map write with ENABLE set");
      reg_expect_error(0, ADDR_MAP_HI, "map read with ENABLE set");
      reg_expect_error(1, ADDR_MAP_HI, "map write with ENABLE set");
      emit_byte(8'h12, 0);
      emit_byte(8'h34, 0);
      put_pad();
      put_stamp();
      put_cycles(1000);
      put_stamp();
      gen_sync(REGION_CHAIN, 0);
      gen_interval = 0;
      gen_random_traffic(40, 10, 0);
      gen_finish();
      pack_stream(10, 50);
      settle();
      expect_flags("stray bytes while aligning", 5'b00000);

      // packets split over words and idle cycles
      mixed_targets();
      gen_sync(REGION_MIXED, 0);
      for (int n = 0; n < 30; n++) begin
        gen_random_traffic(20, 10, 4);
        put_gap(random_range(1, 60));
        gen_step();
        put_gap(random_range(1, 30));
        gen_close();
        pack_stream(40, 40);
      end
      gen_finish();
      pack_stream(40, 40);
      settle();
      expect_flags("split packets and idle cycles", model.status_flags());

      // timestamp queue full while the host is stalled
      settle();
      ready_percent = 0;
      records = model.stamp_time.size();
      for (int n = 0; n < 100; n++) begin
        put_stamp();
        put_gap(random_range(2, 8));
      end
      pack_stream(0, 50);
      settle();
      wait_cycles(200);
      ready_percent = 100;
      settle();
      check_stamps("timestamp queue full", 1);
      reg_read(ADDR_DROPS, value);
      kept = 100 - int'(value[15:0]);
      if (kept < FIFO_WORDS / 3 + TIMESTAMP_QUEUE)
        fail($sformatf("%0d of 100 records kept, a 128-word FIFO and a 4-entry queue hold %0d", kept,
                       FIFO_WORDS / 3 + TIMESTAMP_QUEUE));
      reg_write(ADDR_DROPS, 0);
      reg_expect(ADDR_DROPS, 0, 32'hFFFF, "TIMESTAMP_DROPS after a write");
      stamps_skipped = 0;
      stamp_cursor = model.stamp_time.size();
      reg_write(ADDR_STATUS, 32'h8);
      model.clear_status(5'h08);
      reg_expect(ADDR_STATUS, 0, 32'h8, "TIMESTAMP_DROP after a write of 1");

      // the flag sets again at the first drop after its clear, and a clear of the flag alone leaves the count
      drop_one_record("one record dropped after both clears", kept, 1);
      reg_write(ADDR_STATUS, 32'h8);
      model.clear_status(5'h08);
      check_stamps("TIMESTAMP_DROP cleared alone", 0);
      drop_one_record("one record dropped after the flag alone was cleared", kept, 2);

      workload_targets();
      gen_sync(REGION_WORKLOAD, 0);
      gen_random_traffic(300, 3, 2);
      gen_finish();
      pack_stream(20, 50);
      settle();
      check_counters("intervals");
      drain_and_check("intervals drain");
      check_stamps("intervals timestamps", 0);
    endtask

    // four updates a cycle into one slice, right after a reset and during a long drain
    task slice_bursts(int bursts);
      for (int b = 0; b < bursts; b++) begin
        gen_steady_traffic(28, 0, 0, 0, 0);
        push_idle(random_range(20, 40));
      end
    endtask

    // one event every gap cycles, each walking the whole chain that the walk is in
    task feed_held(int gap);
      traffic_busy = 1;
      while (traffic_run) begin
        if (trace_queue.size() == 0) begin
          steady_begin();
          steady_slot(0, 0);
          gen_step();
          steady_end();
          push_idle(gap);
        end
        @(negedge clk);
      end
      traffic_busy = 0;
    endtask

    // The walk rate while a drain holds the banks of the held slice and bursts fill its queue. Events come
    // slower than the chain needs them at one block a cycle, so the walker is never short of events, and too
    // few to fill the event queue at a quarter of that rate. Intervals end at their 32-block limit.
    task held_slice();
      real start_ns;
      real end_ns;
      logic [31:0] start_count;
      logic [31:0] end_count;
      real rate;

      ready_percent = 100;
      steady_begin();
      steady_slot(0, 0);
      gen_sync(REGION_HELD, 0);
      steady_end();
      start_drain();
      while (drain_next >= 0 && drain_next < HELD_SLICE * SLICE_BUCKETS - 4 * FRAME_BUCKETS) @(negedge clk);
      for (int n = 0; n < 4; n++) begin
        steady_begin();
        steady_slot(0, 0);
        gen_step();
        steady_end();
      end
      traffic_run = 1;
      fork
        feed_held((HELD_FALLS + 1) * 4 / 5);
      join_none
      while (drain_next >= 0 && drain_next < HELD_SLICE * SLICE_BUCKETS) @(negedge clk);
      reg_read(ADDR_BLOCKS, start_count);
      start_ns = $realtime;
      #(real'(HELD_WINDOW) * clk_period_ns);
      reg_read(ADDR_BLOCKS, end_count);
      end_ns = $realtime;
      if (drain_next < 0 || drain_next > (HELD_SLICE + 1) * SLICE_BUCKETS - FIFO_WORDS - 2 * FRAME_BUCKETS)
        fail($sformatf("stimulus: the drain left the held slice inside the window (next bucket %0d)", drain_next));
      rate = real'(end_count - start_count) / ((end_ns - start_ns) / clk_period_ns);
      figure("held_blocks_per_cycle", rate);
      note($sformatf("held slice %0d: %0d blocks in %0.0f cycles", HELD_SLICE, end_count - start_count,
                     (end_ns - start_ns) / clk_period_ns));
      stop_traffic();
      wait_drain(60.0);

      // the events still queued walk a chain each
      steady_begin();
      steady_slot(0, 0);
      gen_finish();
      steady_end();
      settle();
      for (int i = 0; i < 40 && end_count != model.block_count; i++) reg_read(ADDR_BLOCKS, end_count);
      check_counters("held slice");
      drain_and_check("held slice, two drains against the reference");
      if (model.event_overflow) fail("stimulus: the held-slice events overflowed the event queue");
    endtask

    // The walk rate while the contended slice is short of credits and most groups go to the other slices. The
    // singles leave a few entries waiting for bank 0 behind the drain and the quads queue behind them, so their
    // credits come back one a cycle and the last quad leaves the slice fewer than four. Groups for the other
    // slices follow. Events come as in the held-slice case.
    task contended_slice();
      real start_ns;
      real end_ns;
      logic [31:0] start_count;
      logic [31:0] end_count;
      real rate;

      ready_percent = 100;
      steady_begin();
      steady_slot(0, 0);
      gen_sync(REGION_CONTENTION, 0);
      steady_end();
      start_drain();
      while (drain_next >= 0 && drain_next < CONTENTION_SLICE * SLICE_BUCKETS - 4 * FRAME_BUCKETS) @(negedge clk);
      for (int n = 0; n < 4; n++) begin
        steady_begin();
        steady_slot(0, 0);
        gen_step();
        steady_end();
      end
      traffic_run = 1;
      fork
        feed_held((CONTENTION_FALLS + 1) * 4 / 5);
      join_none
      while (drain_next >= 0 && drain_next < CONTENTION_SLICE * SLICE_BUCKETS) @(negedge clk);
      reg_read(ADDR_BLOCKS, start_count);
      start_ns = $realtime;
      #(real'(CONTENTION_WINDOW) * clk_period_ns);
      reg_read(ADDR_BLOCKS, end_count);
      end_ns = $realtime;
      if (drain_next < 0 || drain_next > (CONTENTION_SLICE + 1) * SLICE_BUCKETS - FIFO_WORDS - 2 * FRAME_BUCKETS)
        fail($sformatf("stimulus: the drain left the contended slice inside the window (next bucket %0d)",
                       drain_next));
      rate = real'(end_count - start_count) / ((end_ns - start_ns) / clk_period_ns);
      figure("contention_blocks_per_cycle", rate);
      note($sformatf("contended slice %0d: %0d blocks in %0.0f cycles", CONTENTION_SLICE, end_count - start_count,
                     (end_ns - start_ns) / clk_period_ns));
      stop_traffic();
      wait_drain(60.0);

      // the events still queued walk a chain each
      steady_begin();
      steady_slot(0, 0);
      gen_finish();
      steady_end();
      settle();
      for (int i = 0; i < 40 && end_count != model.block_count; i++) reg_read(ADDR_BLOCKS, end_count);
      check_counters("contended slice");
      drain_and_check("contended slice, two drains against the reference");
      if (model.event_overflow) fail("stimulus: the contended-slice events overflowed the event queue");
    endtask

    task test_credits();
      boot();
      build_slice_region();
      build_held_region();
      build_contention_region();
      load_map();
      gen_targets = '{REGION_SLICE};
      gen_taken_percent = 40;
      ready_percent = 100;

      fork
        pulse_core_reset(CORE_RESET_MIN * clk_period_ns);
      join
      wait_core_ready();
      enable(1);
      gen_steady_traffic(28, 0, 0, 1, REGION_SLICE);
      slice_bursts(20);
      settle();
      check_counters("one slice right after a reset");

      ready_percent = 40;
      start_drain();
      while (drain_next >= 0 || drain_open) begin
        if (trace_queue.size() < 100) slice_bursts(2);
        @(negedge clk);
      end
      wait_drain(10.0);
      steady_begin();
      steady_slot(0, 0);
      gen_finish();
      steady_end();
      ready_percent = 100;
      settle();
      check_counters("one slice during a long drain");
      drain_and_check("two drains against the reference");
      held_slice();
      contended_slice();
    endtask

    // packets placed in whole words, padded

    function void add_packet(logic [7:0] header, longint value, int count);
      packet_bytes.push_back(header);
      for (int i = 0; i < count; i++) packet_bytes.push_back({1'b0, 7'(value >> (7 * i))});
    endfunction

    function void push_packets();
      push_words(packet_bytes);
      packet_bytes.delete();
    endfunction

    function longint drained_instruction_total();
      longint total;
      total = 0;
      foreach (drain_total[b]) total += longint'(drain_total[b][23:0]);
      return total;
    endfunction

    function longint drained_cycle_total();
      longint total;
      total = 0;
      foreach (drain_total[b]) total += longint'(drain_total[b][63:24]);
      return total;
    endfunction

    // fall-through blocks ahead of a loop of conditional blocks, each taken to the next, closed by a jump back
    function void build_late_region();
      int offset;
      int first;
      first = REGION_LATE + LATE_FALLS;
      for (int j = 0; j < LATE_FALLS; j++) begin
        offset = random_below(16);
        add_record(REGION_LATE + j, KIND_FALL, random_range(1, 64 - offset), offset, random_below(BUCKETS), 0);
      end
      for (int j = 0; j < LATE_LOOP; j++) begin
        offset = random_below(16);
        add_record(first + j, j == LATE_LOOP - 1 ? KIND_JUMP : KIND_COND, random_range(1, 64 - offset), offset,
                   random_below(BUCKETS), j == LATE_LOOP - 1 ? first : first + j + 1);
      end
      add_region(REGION_LATE, LATE_FALLS + LATE_LOOP);
    endfunction

    // The walker reaches the target at the loop's first block about 400 cycles after the start, long after the
    // decoder has taken the sync into the loop, where the walk restarts. The atoms of cycle 1000 must then be
    // walked.
    task test_late_walk_error();
      longint start;
      logic [31:0] status;
      int loop;
      loop = REGION_LATE + LATE_FALLS;
      boot();
      build_late_region();
      load_map();
      enable(1);
      ready_percent = 100;

      start = cycle;
      add_packet(8'hC0, REGION_LATE, 2);
      add_packet(8'hB0, loop, 2);
      add_packet(8'hA0, 5000, 3);
      push_packets();
      push_idle(148);
      add_packet(8'h80, 0, 0);
      push_packets();
      push_idle(9);
      add_packet(8'hC0, loop + 2, 2);
      push_packets();
      for (int n = 0; n < 6; n++) add_packet(8'h91, 0, 0);
      push_packets();
      add_packet(8'hA0, 6000, 3);
      push_packets();
      push_idle(837);
      for (int n = 0; n < 10; n++) begin
        add_packet(8'h91, 0, 0);
        push_packets();
        push_idle(1);
      end
      add_packet(8'hA0, 7000, 3);
      push_packets();
      push_idle(1);
      stamp_clock = stamp_clock + TIMESTAMP_W'(random_range(1, 5000));
      add_packet(8'hD0, longint'(stamp_clock), 7);
      push_packets();

      // the decoder takes the sync into the loop before the walker reaches the target
      while (cycle < start + 165) @(negedge clk);
      reg_read(ADDR_STATUS, status);
      if (status[4]) fail("stimulus: the walk error came before the decoder took the sync at cycle 160");

      while (cycle < start + 600) @(negedge clk);
      reg_expect(ADDR_BLOCKS, LATE_FALLS + 6, 32'hFFFFFFFF, "late walk error: BLOCK_COUNT after the restart");
      reg_expect(ADDR_STATUS, 32'h10, 32'h10, "late walk error: STATUS.WALK_ERROR");
      if (cycle >= start + 1000) fail("stimulus: the reads after the restart ran into the atoms of cycle 1000");
      if (model.block_count != LATE_FALLS + 6)
        fail($sformatf("stimulus: the model walked %0d blocks by cycle 600", model.block_count));
      note($sformatf("late walk error: WALK_ERROR clear at cycle 165, set at cycle 600 with BLOCK_COUNT %0d",
                     LATE_FALLS + 6));

      settle();
      check_counters("late walk error");
      start_drain();
      wait_drain(60.0);
      if (drained_cycle_total() != 13000)
        fail($sformatf("late walk error: %0d cycles drained, expected 6000 and 7000", drained_cycle_total()));
      check_drained("late walk error drain");
      check_stamps("late walk error timestamp", 0);
    endtask

    // 64 instructions from slot 0 make four updates a block, and the first buckets go round the slices
    function void build_spread_region();
      for (int j = 0; j < SPREAD_FALLS; j++)
        add_record(REGION_SPREAD + j, KIND_FALL, 64, 0, bucket_of(j % SLICES, random_below(WORDS), random_below(BANKS)),
                   0);
      add_record(REGION_SPREAD + SPREAD_FALLS, KIND_JUMP, 64, 0, bucket_of(0, random_below(WORDS), random_below(BANKS)),
                 REGION_SPREAD);
      add_region(REGION_SPREAD, SPREAD_FALLS + 1);
    endfunction

    // conditional blocks, each ahead of a run of fall-through blocks, and a jump back after the last run. Every
    // branch goes to the start of a run, so that each event walks a run. There is no indirect block, because
    // the generator's target event names the block after the run that it follows.
    function void build_cut_region();
      int index;
      int offset;
      int next;
      cut_runs.delete();
      index = REGION_CUT;
      for (int i = 0; i < CUT_DECISIONS; i++) begin
        cut_runs.push_back(index + 1);
        index += 1 + random_range(6, 12);
      end
      for (int i = 0; i < CUT_DECISIONS; i++) begin
        offset = random_below(16);
        add_record(cut_runs[i] - 1, KIND_COND, random_range(1, 64 - offset), offset, random_below(BUCKETS),
                   cut_runs[random_below(CUT_DECISIONS)]);
        next = i + 1 < CUT_DECISIONS ? cut_runs[i + 1] - 1 : index;
        for (int j = cut_runs[i]; j < next; j++) begin
          offset = random_below(16);
          add_record(j, KIND_FALL, random_range(1, 64 - offset), offset, random_below(BUCKETS), 0);
        end
      end
      add_record(index, KIND_JUMP, 16, 0, random_below(BUCKETS), cut_runs[0]);
      add_region(REGION_CUT, index + 1 - REGION_CUT);
    endfunction

    function bit model_meets(logic [47:0] unattributed, logic [31:0] status, logic [31:0] updates [SLICES]);
      if (unattributed != model.unattributed || (status & 32'h17) != (32'(model.status_flags()) & 32'h17)) return 0;
      for (int s = 0; s < SLICES; s++)
        if (updates[s] != model.slice_updates[s]) return 0;
      return 1;
    endfunction

    // the bench counts from the pclk edge that ends the write
    task disable_engine();
      reg_write(ADDR_CTRL, 32'h0);
      ctrl_enable = 0;
      clear_cycle = cycle;
    endtask

    task sample_settled(longint from);
      while (cycle < from) @(negedge clk);
      settle_first = cycle;
      for (int s = 0; s < SLICES; s++) reg_read(slice_address(s, SLICE_UPDATES), settle_updates[s]);
    endtask

    // once the model has followed the clear, the early reads must already hold every update of the closed
    // intervals
    function void check_settled(string label);
      for (int s = 0; s < SLICES; s++)
        if (settle_updates[s] !== model.slice_updates[s])
          fail($sformatf("%s: slice %0d UPDATES %0d read from %0d cycles after the clear, expected %0d", label, s,
                         settle_updates[s], settle_first - clear_cycle, model.slice_updates[s]));
      note($sformatf("%s: UPDATES settled when read from %0d cycles after the clear", label,
                     settle_first - clear_cycle));
    endfunction

    // Where the walker stood when the clear reached it is timing. The model walks to the design's BLOCK_COUNT,
    // then takes the events that walk no block (syncs, walk errors, dropped events) one at a time until its
    // counters meet the design's. Any step that changes the buckets closes blocks and so raises UPDATES.
    task follow_disable(string label);
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] status;
      logic [31:0] updates [SLICES];
      reg_read(ADDR_BLOCKS, cut_blocks);
      reg_read(ADDR_UNATTR_LO, low);
      reg_read(ADDR_UNATTR_HI, high);
      reg_read(ADDR_STATUS, status);
      for (int s = 0; s < SLICES; s++) reg_read(slice_address(s, SLICE_UPDATES), updates[s]);
      model.walk_to(cut_blocks);
      model_fault();
      cut_steps = 0;
      while (!model_meets({high[15:0], low}, status, updates) && model.take_unwalked()) cut_steps++;
      model_fault();
      cut_inside = model.walk_pending();
      model.enable_fall();
      note($sformatf("%s: the walker stopped after %0d blocks and %0d events that walk none%s", label, cut_blocks,
                     cut_steps, cut_inside ? ", before the end of the walk" : ""));
    endtask

    // a sync and one taken atom walk the fall-through blocks, whose intervals close at the 32-block limit, and
    // the clear comes while the spreader issues one of them
    task spread_start(int start);
      string label;
      longint expected;
      label = $sformatf("disable %0d in a walk of 64-instruction blocks", start);
      reg_write(ADDR_BLOCKS, 0);
      model.block_count = 0;
      enable(1);
      model.hold_walk();
      add_packet(8'hC0, REGION_SPREAD, 2);
      add_packet(8'h91, 0, 0);
      push_packets();
      wait_cycles(1 + random_range(60, 300));
      disable_engine();
      sample_settled(clear_cycle);
      wait_cycles(SPREAD_QUIET);
      follow_disable(label);
      check_settled(label);
      if (cut_blocks < INTERVAL_MAX || cut_blocks >= SPREAD_FALLS)
        fail($sformatf("stimulus: %s: the clear came after %0d blocks", label, cut_blocks));
      expected = longint'(cut_blocks / INTERVAL_MAX) * INTERVAL_MAX * 64;
      check_counters(label);
      start_drain();
      wait_drain(60.0);
      if (drained_instruction_total() != expected)
        fail($sformatf("%s: %0d instructions drained after %0d blocks, expected %0d", label, drained_instruction_total(),
                       cut_blocks, expected));
      note($sformatf("%s: %0d instructions drained after %0d blocks", label, drained_instruction_total(), cut_blocks));
      check_drained(label);
    endtask

    // A sync leaves the walker a run of fall-through blocks before the jump block at their end. There it takes a
    // chain of syncs to that block, some marked and some after a walk error, one a cycle without walking a block,
    // and the clear is aimed at the chain.
    task chain_start(int start);
      string label;
      int run;
      int marks;
      int choice;
      label = $sformatf("disable %0d in a chain of syncs", start);
      clear_status();
      reg_write(ADDR_BLOCKS, 0);
      model.block_count = 0;
      enable(1);
      model.hold_walk();
      run = random_range(60, 120);
      add_packet(8'hC0, REGION_SPREAD + SPREAD_FALLS - run, 2);
      push_packets();
      marks = 0;
      for (int n = 0; n < CHAIN_EVENTS; n++) begin
        choice = random_below(10);
        if (choice == 0) add_packet(8'hB0, REGION_SPREAD, 2);
        else add_packet(8'hC0, REGION_SPREAD + SPREAD_FALLS, 2);
        if (choice >= 5 && marks < CUT_MARKS) begin
          add_packet(8'hA0, random_range(1, (1 << SHARE_W) - 1), 3);
          marks++;
        end
        push_packets();
      end
      wait_cycles(run - CHAIN_AIM + random_range(0, CHAIN_EVENTS));
      disable_engine();
      sample_settled(clear_cycle);
      wait_cycles(SPREAD_QUIET);
      follow_disable(label);
      check_settled(label);
      if (cut_steps != 0) chain_hits++;
      check_counters(label);
      drain_and_check(label);
    endtask

    // Events at one a word, each walking a decision block and its run, leave the walker about CUT_BURST x 10
    // blocks behind the decoder, with at most CUT_MARKS values queued.
    function void cut_burst();
      int marks;
      bit marked;
      longint walked;
      walked = gen_walked;
      marks = 0;
      steady_begin();
      for (int n = 0; n < CUT_BURST; n++) begin
        steady_slot(n, 10);
        if (chance(10)) begin
          marked = marks < CUT_MARKS && chance(40);
          gen_sync(gen_targets[random_below(gen_targets.size())], marked);
          if (marked) marks++;
        end
        gen_step();
        if (marks < CUT_MARKS && chance(50)) begin
          gen_close();
          marks++;
        end
      end
      gen_close();
      steady_end();
      cut_lag = int'(gen_walked - walked) - CUT_BURST;
    endfunction

    task cut_start(int start);
      string label;
      label = $sformatf("disable %0d in random traffic", start);
      reg_write(ADDR_BLOCKS, 0);
      model.block_count = 0;
      enable(1);
      model.hold_walk();
      gen_start(gen_targets[random_below(gen_targets.size())]);
      gen_random_traffic(30, 10, 4);
      pack_stream(10, 50);
      while (trace_queue.size() != 0) @(negedge clk);
      wait_cycles(60);
      cut_burst();
      while (trace_queue.size() != 0) @(negedge clk);
      wait_cycles(random_range(10, cut_lag > 90 ? cut_lag - 80 : 10));
      disable_engine();
      sample_settled(clear_cycle);
      wait_cycles(SPREAD_QUIET);
      follow_disable(label);
      check_settled(label);
      if (cut_inside) cut_inside_count++;
      check_counters(label);
      drain_and_check(label);
      check_stamps(label, 0);
    endtask

    task test_disable_spread();
      boot();
      build_spread_region();
      build_cut_region();
      load_map();
      ready_percent = 100;
      for (int n = 0; n < SPREAD_STARTS; n++) spread_start(n);

      chain_hits = 0;
      for (int n = 0; n < CHAIN_STARTS; n++) chain_start(n);
      note($sformatf("%0d of %0d clears met the chain of syncs", chain_hits, CHAIN_STARTS));

      gen_targets = cut_runs;
      gen_taken_percent = 50;
      cut_inside_count = 0;
      for (int n = 0; n < CUT_STARTS; n++) cut_start(n);
      if (cut_inside_count == 0) fail("stimulus: every clear in random traffic came after the end of the walk");
    endtask

    function int stall_region(int slice);
      return REGION_STALL + slice * STALL_COPY;
    endfunction

    // fall-through blocks of four buckets from bank 0, closed by a jump back, then a ring of jump blocks of the
    // same size, where each atom walks one block
    function void build_stall_region(int slice);
      int first;
      first = stall_region(slice);
      for (int j = 0; j <= STALL_FALLS; j++)
        add_record(first + j, j == STALL_FALLS ? KIND_JUMP : KIND_FALL, 64, 0, bucket_of(slice, random_below(WORDS), 0),
                   first);
      for (int j = 0; j < CLOSE_BLOCKS; j++)
        add_record(first + STALL_FALLS + 1 + j, KIND_JUMP, 64, 0, bucket_of(slice, random_below(WORDS), 0),
                   first + STALL_FALLS + 1 + (j + 1) % CLOSE_BLOCKS);
      add_region(first, STALL_FALLS + 1 + CLOSE_BLOCKS);
    endfunction

    // Laps of the fall-through run, or marked atoms that each close a one-block interval. The atoms come one a
    // word until the slice is short of credits, then BANKS in every BANKS + 1 words, a little faster than the
    // held slice lets the walker go, so that the walker neither waits for events nor fills the value queue.
    function void stalled_walk(int slice, bit closing);
      add_packet(8'hC0, stall_region(slice) + (closing ? STALL_FALLS + 1 : 0), 2);
      if (!closing)
        for (int n = 0; n < STALL_LAPS; n++) add_packet(8'h91, 0, 0);
      push_packets();
      if (!closing) return;
      for (int n = 0; n < CLOSE_FAST + CLOSE_SLOW; n++) begin
        add_packet(8'h91, 0, 0);
        add_packet(8'hA0, random_range(1, (1 << SHARE_W) - 1), 3);
        push_packets();
        if (n >= CLOSE_FAST && (n - CLOSE_FAST) % BANKS == BANKS - 1) push_idle(1);
      end
    endfunction

    task aim_stalled_clear(string label, int slice, bit closing);
      model.hold_walk();
      stalled_walk(slice, closing);
      wait_cycles(closing ? random_range(CLOSE_FAST, CLOSE_FAST + 40) : random_range(90, 200));
      if (drain_next < slice * SLICE_BUCKETS || drain_next > (slice + 1) * SLICE_BUCKETS - 8 * FRAME_BUCKETS)
        fail($sformatf("stimulus: %s: the drain is not inside slice %0d (next bucket %0d)", label, slice, drain_next));
      disable_engine();
    endtask

    // Past its sync every event of these walks walks a block, so BLOCK_COUNT alone tells the model where the
    // clear stopped the walker. ENABLE is set again while the drain still holds the slice, and the next walk is
    // the traffic behind it.
    task stalled_clear(string label, int slice, bit closing);
      logic [31:0] blocks;
      aim_stalled_clear(label, slice, closing);
      while (trace_queue.size() != 0) @(negedge clk);
      reg_write(ADDR_CTRL, 32'h1);
      ctrl_enable = 1;
      reg_read(ADDR_BLOCKS, blocks);
      model.walk_to(blocks);
      model_fault();
      model.enable_fall();
      model.enable_rise();
      note($sformatf("%s: BLOCK_COUNT %0d at the clear", label, blocks));
    endtask

    // no traffic behind the last clear, and the slice can hold the walker until the drain leaves it
    task last_stalled_clear(string label, int slice);
      aim_stalled_clear(label, slice, 1);
      while (drain_next >= 0 && drain_next < (slice + 1) * SLICE_BUCKETS) @(negedge clk);
      sample_settled(cycle + QUEUE_DEPTH + SETTLE_CYCLES);
      wait_drain(60.0);
      follow_disable(label);
      check_settled(label);
      check_counters("stalled clears");
      drain_and_check("stalled clears, drains against the reference");
      if (model.event_overflow) fail("stimulus: the stalled walks overflowed the event queue");
    endtask

    // A drain takes one cycle in BANKS from each bank of the slice that it passes, while the walks give banks 0
    // to 3 of that slice an update a cycle each. The slice runs out of credits and holds the walker in about
    // one cycle in BANKS, and every clear comes while it does so.
    task test_disable_stalled();
      string label;
      string walk;
      bit closing;
      int clears;
      boot();
      for (int s = 0; s < SLICES; s++) build_stall_region(s);
      load_map();
      ready_percent = 100;
      reg_write(ADDR_BLOCKS, 0);
      model.block_count = 0;
      enable(1);
      clears = 0;
      for (int drain = 0; drain < STALL_DRAINS; drain++) begin
        start_drain();
        for (int slice = 0; slice < SLICES; slice++) begin
          while (drain_next >= 0 && drain_next < slice * SLICE_BUCKETS - 2 * FRAME_BUCKETS) @(negedge clk);
          if (drain == STALL_DRAINS - 1 && slice == SLICES - 1) begin
            last_stalled_clear($sformatf("stalled clear %0d in a walk of one-block intervals", clears), slice);
            break;
          end

          // a fall-through walk first in every other pass of a slice, then one-block intervals while room is left
          closing = (drain + slice) % 2 == 1;
          do begin
            walk = closing ? "walk of one-block intervals" : "fall-through walk";
            label = $sformatf("stalled clear %0d in a %s", clears, walk);
            stalled_clear(label, slice, closing);
            closing = 1;
            clears++;
          end while (drain_next >= 0 && drain_next < (slice + 1) * SLICE_BUCKETS - 16 * FRAME_BUCKETS);
        end
        if (drain < STALL_DRAINS - 1) begin
          wait_drain(60.0);
          check_counters($sformatf("stalled clears to drain %0d", drain));
        end
      end
    endtask

  endclass

  bench runs;

  initial begin
    errors = 0;
    finished = 0;
    cycle = 0;
    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    trace_data = '0;
    trace_bvalid = '0;
    trace_valid = 0;
    rec_ready = 0;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = '0;
    apb_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    feed_model = 0;
    defer_model = 0;
    steady = 0;
    pack_tokens = 1600;
    build_data = '0;
    build_fill = 0;
    build_words = 0;
    gen_position = 0;
    gen_interval = 0;
    gen_interval_goal = 1;
    gen_trailing = 0;
    gen_taken_percent = 50;
    stamp_clock = '0;
    traffic_run = 0;
    traffic_busy = 0;
    filler_run = 0;
    filler_busy = 0;
    apb_reset_count = 0;
    apb_reset_time = 0.0;
    apb_quiet = 0;
    core_release_time = 0.0;
    ctrl_enable = 0;
    stream_allowed = 0;
    drain_open = 0;
    ready_percent = 100;
    grace_until = 0;
    previous_stall = 0;
    previous_data = '0;
    frame_left = 0;
    frame_index = 0;
    frame_type = '0;
    frame_first = 0;
    drain_next = -1;
    drain_words = 0;
    stamp_cursor = 0;
    stamps_received = 0;
    stamps_skipped = 0;
    hold_armed = 0;
    hold_reached = 0;
    hold_type = '0;
    hold_position = 0;
    model = new();
    runs = new();
    foreach (drain_total[b]) drain_total[b] = '0;

    clk_period_ns = 1.0;
    pclk_period_ns = 10.0;
    pclk_phase_ns = 3.7;
    seed = 1;
    watchdog_cycles = 150000;
    test_start = 0;
    gen_walked = 0;
    test_name = "";
    begin
      int picoseconds;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      if ($value$plusargs("pclk_ps=%d", picoseconds)) pclk_period_ns = real'(picoseconds) / 1000.0;
      if ($value$plusargs("pclk_phase_ps=%d", picoseconds)) pclk_phase_ns = real'(picoseconds) / 1000.0;
      void'($value$plusargs("period_ns=%f", clk_period_ns));
    end

    // a run is one test or several, separated by commas, each from its own power-on
    begin
      string name;
      name = "";
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_list.push_back(name);
          name = "";
        end else begin
          name = {name, test_name.substr(i, i)};
        end
      end
    end
    rng_state = 32'h9E3779B9 ^ 32'(seed * 32'h85EBCA6B);
    if (rng_state == 0) rng_state = 1;
    $display("run %s: seed %0d, clk %0.3f ns, pclk %0.3f ns from %0.3f ns", test_name, seed, clk_period_ns,
             pclk_period_ns, pclk_phase_ns);

    run_clocks();

    // each test has its own watchdog, which looks at the deadline of the test under way every 1000 cycles
    fork
      begin
        longint left;
        forever begin
          left = test_start + longint'(watchdog_cycles) - cycle;
          if (left <= 0) break;
          #(real'(left < 1000 ? left : 1000) * clk_period_ns);
        end
        fail($sformatf("watchdog: the test did not end within %0d cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    foreach (test_list[t]) begin
      // the reset runs add a reset at every payload byte or every frame word
      watchdog_cycles = test_list[t] == "reset_minimum" || test_list[t] == "reset_alone" ? 300000 : 150000;
      test_start = cycle;
      region_first.delete();
      region_count.delete();
      if (t != 0) $display("test %s from cycle %0d", test_list[t], cycle);
      case (test_list[t])
        "workload": runs.test_workload();
        "same_bucket": runs.test_same_bucket();
        "drain_backpressure": runs.test_drain_backpressure();
        "reset_alone": runs.test_reset_alone();
        "reset_minimum": runs.test_reset_minimum();
        "reset_phase_core": runs.test_reset_phase_core();
        "reset_phase_apb": runs.test_reset_phase_apb();
        "overflow": runs.test_overflow();
        "intervals": runs.test_intervals();
        "credits": runs.test_credits();
        "late_walk_error": runs.test_late_walk_error();
        "disable_spread": runs.test_disable_spread();
        "disable_stalled": runs.test_disable_stalled();
        default: fail($sformatf("unknown test '%s'", test_list[t]));
      endcase
    end
    wait_cycles(20);
    finish_run();
  end

endmodule

