package tre_ref_pkg;

  import tre_pkg::*;

  localparam int MAP_SIZE = 1 << BLOCK_W;

  typedef enum int {
    DECODE_ALIGN,
    DECODE_DISCARD,
    DECODE_RUN
  } decode_state_t;

  typedef enum int {
    PACKET_NONE,
    PACKET_CYCLES,
    PACKET_TARGET,
    PACKET_SYNC,
    PACKET_TIMESTAMP
  } packet_t;

  typedef enum int {
    EVENT_ATOM,
    EVENT_TARGET,
    EVENT_SYNC
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    bit taken;
    int index;
    bit recovering;
    bit marked;
    bit valued;
    longint value;
  } branch_event_t;

  typedef struct {
    int first_bucket;
    int offset;
    int length;
  } walked_block_t;

  // record fields
  function automatic logic [RECORD_W-1:0] make_record(logic [1:0] kind, int length, int offset,
                                                      int bucket, int target);
    logic [RECORD_W-1:0] record;
    int slice;
    int word;
    int bank;
    slice = bucket / SLICE_BUCKETS;
    word = (bucket % SLICE_BUCKETS) / BANKS;
    bank = bucket % BANKS;
    record = '0;
    record[1:0] = kind;
    record[7:2] = 6'(length - 1);
    record[11:8] = 4'(offset);
    record[24:23] = 2'(slice);
    record[22:16] = 7'(word);
    record[15:12] = 4'(bank);
    record[36:25] = 12'(target);
    return record;
  endfunction

  function automatic logic [1:0] record_kind(logic [RECORD_W-1:0] record);
    return record[1:0];
  endfunction

  function automatic int record_length(logic [RECORD_W-1:0] record);
    return int'(record[7:2]) + 1;
  endfunction

  function automatic int record_offset(logic [RECORD_W-1:0] record);
    return int'(record[11:8]);
  endfunction

  function automatic int record_bucket(logic [RECORD_W-1:0] record);
    return int'(record[24:23]) * SLICE_BUCKETS + int'(record[22:16]) * BANKS + int'(record[15:12]);
  endfunction

  function automatic int record_target(logic [RECORD_W-1:0] record);
    return int'(record[36:25]);
  endfunction

  function automatic logic [63:0] bucket_word(logic [SUM_W-1:0] sum, logic [EXEC_W-1:0] count);
    return {sum, count};
  endfunction

  class tre_ref;

    logic [RECORD_W-1:0] map_record [MAP_SIZE];
    bit map_written [MAP_SIZE];

    logic [SUM_W-1:0] bucket_sum [BUCKETS];
    logic [EXEC_W-1:0] bucket_count [BUCKETS];
    logic [31:0] slice_updates [SLICES];

    logic [UNATTR_W-1:0] unattributed;
    logic [31:0] block_count;
    bit event_overflow;
    bit protocol_error;
    bit interval_limit;
    bit walk_error;

    // records dropped since the last clear of STATUS.TIMESTAMP_DROP, the first of them by its place in the stream
    int drop_flag_first;
    int drop_flag_records;

    logic [TIMESTAMP_W-1:0] cycle_sum;
    logic [TIMESTAMP_W-1:0] stamp_time [$];
    logic [TIMESTAMP_W-1:0] stamp_sum [$];

    decode_state_t decode_state;
    bit pending_valid;
    branch_event_t pending;
    packet_t packet;
    int payload_left;
    int payload_shift;
    logic [63:0] payload;
    bit cycles_to_event;
    int overflow_after;
    branch_event_t event_queue [$];

    bit walker_idle;
    bit walker_dropping;
    int position;
    walked_block_t interval [$];

    // where a disable stops the walker is timing, so the walk can wait and then run to the design's count
    bit walk_held;
    bit walk_bounded;
    logic [31:0] walk_bound;

    string fault;

    function new();
      foreach (map_written[i]) begin
        map_written[i] = 0;
        map_record[i] = '0;
      end
      fault = "";
      core_reset();
    endfunction

    function void set_record(int index, logic [RECORD_W-1:0] record);
      map_record[index] = record;
      map_written[index] = 1;
    endfunction

    // a core reset keeps the map
    function void core_reset();
      drop_flag_first = 0;
      drop_flag_records = 0;
      clear_buckets();
      clear_updates();
      unattributed = '0;
      block_count = '0;
      event_overflow = 0;
      protocol_error = 0;
      interval_limit = 0;
      walk_error = 0;
      cycle_sum = '0;
      stamp_time.delete();
      stamp_sum.delete();
      decode_state = DECODE_ALIGN;
      pending_valid = 0;
      packet = PACKET_NONE;
      payload_left = 0;
      payload_shift = 0;
      payload = '0;
      cycles_to_event = 0;
      overflow_after = -1;
      event_queue.delete();
      walker_idle = 1;
      walker_dropping = 0;
      position = 0;
      interval.delete();
      walk_held = 0;
      walk_bounded = 0;
      walk_bound = '0;
    endfunction

    // rise of CTRL.ENABLE
    function void enable_rise();
      decode_state = DECODE_ALIGN;
      pending_valid = 0;
      packet = PACKET_NONE;
      cycles_to_event = 0;
      cycle_sum = '0;
    endfunction

    // fall of CTRL.ENABLE: the front end empties and the open interval is dropped, its blocks still counted
    function void enable_fall();
      decode_state = DECODE_ALIGN;
      pending_valid = 0;
      packet = PACKET_NONE;
      cycles_to_event = 0;
      overflow_after = -1;
      event_queue.delete();
      walker_idle = 1;
      walker_dropping = 0;
      interval.delete();
      walk_held = 0;
      walk_bounded = 0;
    endfunction

    function void clear_buckets();
      foreach (bucket_sum[b]) begin
        bucket_sum[b] = '0;
        bucket_count[b] = '0;
      end
    endfunction

    function void clear_updates();
      foreach (slice_updates[s]) slice_updates[s] = '0;
    endfunction

    function logic [63:0] bucket(int b);
      return bucket_word(bucket_sum[b], bucket_count[b]);
    endfunction

    // STATUS bits that the stream decides
    function logic [4:0] status_flags();
      return {walk_error, 1'b0, interval_limit, protocol_error, event_overflow};
    endfunction

    function void clear_status(logic [4:0] mask);
      if (mask[3]) begin
        drop_flag_first = stamp_time.size();
        drop_flag_records = 0;
      end
      if (mask[0]) event_overflow = 0;
      if (mask[1]) protocol_error = 0;
      if (mask[2]) interval_limit = 0;
      if (mask[4]) walk_error = 0;
    endfunction

    // the record at this place in the stream was dropped
    function void stamp_dropped(int index);
      if (index >= drop_flag_first) drop_flag_records++;
    endfunction

    // the next event written is accepted this many times more, then one is dropped
    function void arm_overflow(int accepted);
      overflow_after = accepted;
    endfunction

    // decoder

    function void take_word(logic [63:0] data, logic [7:0] valid);
      for (int i = 0; i < 8; i++) begin
        if (valid[i]) take_byte(data[8*i +: 8]);
      end
    endfunction

    // the header byte that ends alignment is decoded
    function void take_byte(logic [7:0] value);
      if (decode_state == DECODE_ALIGN) begin
        if (!value[7]) return;
        decode_state = DECODE_DISCARD;
      end
      if (value[7]) take_header(value);
      else take_payload(value[6:0]);
    endfunction

    // an event still waiting for the next header would be written in discard, so it is dropped
    function void enter_discard();
      decode_state = DECODE_DISCARD;
      pending_valid = 0;
    endfunction

    function void open_packet(packet_t kind, int bytes);
      packet = kind;
      payload_left = bytes;
      payload_shift = 0;
      payload = '0;
    endfunction

    function void take_header(logic [7:0] header);
      // a header inside a packet cuts it short, and is then decoded in discard
      if (packet != PACKET_NONE) begin
        protocol_error = 1;
        if (packet == PACKET_CYCLES) finish_cycles(0);
        packet = PACKET_NONE;
        enter_discard();
      end

      case (header)
        8'h80: begin
        end
        8'h90, 8'h91: begin
          void'(release_pending(0));
          if (decode_state == DECODE_RUN) begin
            pending = '{kind: EVENT_ATOM, taken: header[0], index: 0, recovering: 0,
                        marked: 0, valued: 0, value: 0};
            pending_valid = 1;
          end
        end
        8'hA0: begin
          cycles_to_event = release_pending(1);
          open_packet(PACKET_CYCLES, 3);
        end
        8'hB0: begin
          void'(release_pending(0));
          open_packet(PACKET_TARGET, 2);
        end
        8'hC0: begin
          void'(release_pending(0));
          open_packet(PACKET_SYNC, 2);
        end
        8'hD0: begin
          open_packet(PACKET_TIMESTAMP, 7);
        end
        default: begin
          protocol_error = 1;
          enter_discard();
        end
      endcase
    endfunction

    function void take_payload(logic [6:0] value);
      if (packet == PACKET_NONE) begin
        protocol_error = 1;
        enter_discard();
        return;
      end
      payload = payload | (64'(value) << payload_shift);
      payload_shift += 7;
      payload_left--;
      if (payload_left == 0) finish_packet();
    endfunction

    function void finish_packet();
      packet_t kind;
      kind = packet;
      packet = PACKET_NONE;
      case (kind)
        PACKET_CYCLES: finish_cycles(longint'(payload[19:0]));
        PACKET_TARGET: begin
          if (decode_state == DECODE_RUN) begin
            pending = '{kind: EVENT_TARGET, taken: 0, index: int'(payload[11:0]), recovering: 0,
                        marked: 0, valued: 0, value: 0};
            pending_valid = 1;
          end
        end
        PACKET_SYNC: begin
          pending = '{kind: EVENT_SYNC, taken: 0, index: int'(payload[11:0]),
                      recovering: decode_state != DECODE_RUN, marked: 0, valued: 0, value: 0};
          pending_valid = 1;
          decode_state = DECODE_RUN;
        end
        PACKET_TIMESTAMP: begin
          stamp_time.push_back(payload[47:0]);
          stamp_sum.push_back(cycle_sum);
        end
        default: begin
        end
      endcase
    endfunction

    // the running sum counts every packet outside align, discard included
    function void finish_cycles(longint value);
      cycle_sum = cycle_sum + TIMESTAMP_W'(value);
      if (cycles_to_event) begin
        cycles_to_event = 0;
        event_queue[event_queue.size() - 1].value = value;
        event_queue[event_queue.size() - 1].valued = 1;
        run_walker();
      end else begin
        unattributed = unattributed + UNATTR_W'(value);
      end
    endfunction

    // returns 1 when the value of the coming cycle-count packet belongs to the released event
    function bit release_pending(bit marked);
      branch_event_t released;
      if (!pending_valid) return 0;
      pending_valid = 0;
      if (decode_state != DECODE_RUN) return 0;
      released = pending;
      released.marked = marked;
      released.valued = 0;
      if (overflow_after == 0) begin
        overflow_after = -1;
        event_overflow = 1;
        enter_discard();
        return 0;
      end
      if (overflow_after > 0) overflow_after--;
      event_queue.push_back(released);
      run_walker();
      return marked;
    endfunction

    // walker

    function bit walk_stopped();
      return walk_held || (walk_bounded && block_count == walk_bound);
    endfunction

    function void hold_walk();
      walk_held = 1;
    endfunction

    function void walk_to(logic [31:0] count);
      walk_held = 0;
      walk_bounded = 1;
      walk_bound = count;
      if (!walker_idle && !walker_dropping) follow_fall_through();
      run_walker();
    endfunction

    // blocks still to walk: a queued event, or a run of fall-through blocks under way
    function bit walk_pending();
      if (event_queue.size() != 0) return 1;
      if (walker_idle || walker_dropping || !map_written[position]) return 0;
      return record_kind(map_record[position]) == KIND_FALL;
    endfunction

    // takes the head event when the walker would take it without walking a block: a sync, a walk error or
    // an event dropped while idle or dropping
    function bit take_unwalked();
      branch_event_t head;
      logic [1:0] kind;
      if (event_queue.size() == 0 || fault != "") return 0;
      head = event_queue[0];
      if (head.marked && !head.valued) return 0;
      if (!walker_idle && !walker_dropping && head.kind != EVENT_SYNC) begin
        if (!map_written[position]) return 0;
        kind = record_kind(map_record[position]);
        if (kind == KIND_FALL || (head.kind == EVENT_ATOM) != (kind == KIND_INDIRECT)) return 0;
      end
      void'(event_queue.pop_front());
      consume(head);
      return 1;
    endfunction

    function void run_walker();
      branch_event_t head;
      while (event_queue.size() != 0) begin
        if (walk_stopped()) return;
        if (event_queue[0].marked && !event_queue[0].valued) return;
        head = event_queue.pop_front();
        consume(head);
      end
    endfunction

    function void consume(branch_event_t head);
      logic [1:0] kind;
      int next;

      if (walker_idle || walker_dropping) begin
        if (head.kind == EVENT_SYNC) restart(head, 1);
        else if (head.marked) unattributed = unattributed + UNATTR_W'(head.value);
        return;
      end

      if (head.kind == EVENT_SYNC) begin
        restart(head, head.recovering);
        return;
      end

      if (!map_written[position]) begin
        fault = $sformatf("walk reached unwritten map record %0d", position);
        return;
      end
      kind = record_kind(map_record[position]);
      // the walker alone drops events up to the next sync, and the decoder is not told
      if ((head.kind == EVENT_ATOM) == (kind == KIND_INDIRECT)) begin
        walk_error = 1;
        walker_dropping = 1;
        if (head.marked) unattributed = unattributed + UNATTR_W'(head.value);
        return;
      end

      case (kind)
        KIND_COND: next = head.taken ? record_target(map_record[position]) : (position + 1) % MAP_SIZE;
        KIND_JUMP: next = record_target(map_record[position]);
        default: next = head.index;
      endcase
      walk(position, head.marked, head.value);
      position = next;
      follow_fall_through();
    endfunction

    function void restart(branch_event_t head, bit recovering);
      if (recovering) begin
        close_interval(0, 0);
        if (head.marked) unattributed = unattributed + UNATTR_W'(head.value);
      end else if (head.marked) begin
        close_interval(head.value, 1);
      end
      walker_idle = 0;
      walker_dropping = 0;
      position = head.index;
      follow_fall_through();
    endfunction

    // fall-through blocks need no event, so they are walked at once, and a sync at the queue
    // head is taken at the next block that needs an event
    function void follow_fall_through();
      int steps;
      steps = 0;
      while (fault == "" && !walk_stopped()) begin
        if (!map_written[position]) begin
          fault = $sformatf("walk reached unwritten map record %0d", position);
          return;
        end
        if (record_kind(map_record[position]) != KIND_FALL) return;
        walk(position, 0, 0);
        position = (position + 1) % MAP_SIZE;
        steps++;
        if (steps > MAP_SIZE) fault = "fall-through loop in the map";
      end
    endfunction

    function void walk(int index, bit marked, longint value);
      logic [RECORD_W-1:0] record;
      record = map_record[index];
      block_count = block_count + 1;
      interval.push_back('{first_bucket: record_bucket(record), offset: record_offset(record),
                           length: record_length(record)});
      if (marked) begin
        close_interval(value, 1);
      end else if (interval.size() == INTERVAL_MAX) begin
        close_interval(0, 0);
        interval_limit = 1;
      end
    endfunction

    // spreader
    function void close_interval(longint cycles, bit valued);
      longint instructions;
      longint quotient;
      longint remainder;
      longint position_in_interval;
      longint share;
      longint extra;
      int slot;
      int left;
      int count;
      int b;

      if (interval.size() == 0) begin
        if (valued) unattributed = unattributed + UNATTR_W'(cycles);
        return;
      end

      instructions = 0;
      foreach (interval[i]) instructions += interval[i].length;
      quotient = cycles / instructions;
      remainder = cycles % instructions;
      position_in_interval = 0;

      foreach (interval[i]) begin
        slot = interval[i].offset;
        left = interval[i].length;
        b = interval[i].first_bucket;
        while (left > 0) begin
          count = (16 - slot < left) ? 16 - slot : left;
          extra = remainder - position_in_interval;
          if (extra < 0) extra = 0;
          if (extra > count) extra = count;
          share = quotient * count + extra;
          bucket_sum[b] = bucket_sum[b] + SUM_W'(share);
          bucket_count[b] = bucket_count[b] + EXEC_W'(count);
          slice_updates[b / SLICE_BUCKETS] = slice_updates[b / SLICE_BUCKETS] + 1;
          position_in_interval += count;
          left -= count;
          slot = 0;
          b = (b + 1) % BUCKETS;
        end
      end
      interval.delete();
    endfunction

  endclass

endpackage
