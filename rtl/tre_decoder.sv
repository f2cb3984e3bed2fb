module tre_decoder
  import tre_pkg::*;
(
  input  logic                     clk,
  input  logic                     clear,

  input  logic                     word_valid,
  input  logic [63:0]              word_data,
  input  logic [7:0]               word_bvalid,

  input  logic                     event_freed,
  input  logic                     value_freed,

  output logic [7:0]               event_write,
  output logic [7:0][15:0]         event_data,
  output logic [2:0]               value_write,
  output logic [2:0][SHARE_W-1:0]  value_data,
  output logic [SHARE_W:0]         unattributed_add,

  output logic                     ts_valid,
  output logic [TIMESTAMP_W-1:0]   ts_time,
  output logic [TIMESTAMP_W-1:0]   ts_sum,

  output logic                     protocol_error,
  output logic                     overflow
);

  // packet types
  localparam logic [2:0] PACKET_PAD = 3'd0;
  localparam logic [2:0] PACKET_ATOM = 3'd1;
  localparam logic [2:0] PACKET_COUNT = 3'd2;
  localparam logic [2:0] PACKET_TARGET = 3'd3;
  localparam logic [2:0] PACKET_SYNC = 3'd4;
  localparam logic [2:0] PACKET_TIME = 3'd5;
  localparam logic [2:0] PACKET_BAD = 3'd6;

  // event kinds, as the walker reads them
  localparam logic [1:0] EVENT_NOT_TAKEN = 2'd0;
  localparam logic [1:0] EVENT_TAKEN = 2'd1;
  localparam logic [1:0] EVENT_TARGET = 2'd2;
  localparam logic [1:0] EVENT_SYNC = 2'd3;

  localparam int EVENT_DEPTH = 32;
  localparam int VALUE_DEPTH = 16;

  // byte compaction: the valid bytes of a word move to slots 0 upwards
  logic [7:0]      packed_valid;
  logic [7:0][7:0] packed_data;

  always_ff @(posedge clk) begin
    logic [3:0] position;

    position = 4'd0;
    for (int i = 0; i < 8; i++) begin
      packed_data[i] <= '0;
    end
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        if (word_bvalid[k] && position == 4'(i)) begin
          packed_data[i] <= word_data[8*k +: 8];
        end
      end
      position = position + 4'(word_bvalid[k]);
    end
    for (int i = 0; i < 8; i++) begin
      if (clear) begin
        packed_valid[i] <= 1'b0;
      end else begin
        packed_valid[i] <= word_valid && position > 4'(i);
      end
    end
  end

  // framing, all slots at once from the packet open at the word start
  function automatic logic [2:0] header_type(input logic [7:0] data);
    case (data)
      8'h80: return PACKET_PAD;
      8'h90: return PACKET_ATOM;
      8'h91: return PACKET_ATOM;
      8'hA0: return PACKET_COUNT;
      8'hB0: return PACKET_TARGET;
      8'hC0: return PACKET_SYNC;
      8'hD0: return PACKET_TIME;
      default: return PACKET_BAD;
    endcase
  endfunction

  function automatic logic [2:0] header_left(input logic [2:0] packet);
    case (packet)
      PACKET_COUNT: return 3'd3;
      PACKET_TARGET: return 3'd2;
      PACKET_SYNC: return 3'd2;
      PACKET_TIME: return 3'd7;
      default: return 3'd0;
    endcase
  endfunction

  logic [2:0] open_left_q;
  logic [2:0] open_type_q;
  logic [2:0] open_order_q;
  logic       aligned_q;
  logic [2:0] open_left;
  logic [2:0] open_type;
  logic [2:0] open_order;

  logic [7:0]       frame_live;
  logic [7:0]       frame_header;
  logic [7:0][2:0]  frame_type;
  logic [7:0]       frame_taken;
  logic [7:0][2:0]  frame_order;
  logic [7:0]       frame_last;
  logic [7:0]       frame_error;
  logic [7:0]       frame_cut_count;
  logic [7:0][6:0]  frame_payload;
  logic [7:0]       frame_after_header;
  logic [7:0][2:0]  frame_previous;
  logic             frame_open_count;
  logic             frame_any_header;
  logic [2:0]       frame_last_header;

  always_comb begin
    logic [7:0]      header;
    logic [7:0][2:0] types;
    logic [7:0][2:0] lefts;
    logic            seen;
    logic [2:0]      last_header;
    logic [2:0]      next_left;
    logic [2:0]      next_type;
    logic [2:0]      next_order;
    logic [3:0]      count;

    for (int i = 0; i < 8; i++) begin
      logic [7:0] byte_data;

      byte_data = packed_data[i];
      header[i] = packed_valid[i] && byte_data[7];
      types[i] = header_type(packed_data[i]);
      lefts[i] = header_left(types[i]);
    end

    for (int i = 0; i < 8; i++) begin
      logic       found;
      logic [2:0] nearest;
      logic [7:0] byte_data;

      // nearest header below slot i
      found = 1'b0;
      nearest = 3'd0;
      for (int j = 0; j < i; j++) begin
        if (header[j]) begin
          found = 1'b1;
          nearest = 3'(j);
        end
      end

      frame_header[i] = header[i];
      byte_data = packed_data[i];
      frame_taken[i] = byte_data[0];
      frame_payload[i] = byte_data[6:0];
      frame_after_header[i] = found;
      frame_previous[i] = nearest;
      frame_live[i] = packed_valid[i] && (aligned_q || found || header[i]);
      frame_order[i] = 3'd0;
      frame_last[i] = 1'b0;
      frame_error[i] = 1'b0;
      frame_cut_count[i] = 1'b0;
      frame_type[i] = found ? types[nearest] : open_type_q;

      if (header[i]) begin
        logic open;

        open = 1'b0;
        // a header cuts the packet still open before it
        if (found) begin
          open = {1'b0, lefts[nearest]} >= 4'(i) - 4'(nearest);
          frame_cut_count[i] = open && types[nearest] == PACKET_COUNT;
        end else begin
          open = {1'b0, open_left_q} > 4'(i);
          frame_cut_count[i] = open && open_type_q == PACKET_COUNT;
        end
        frame_type[i] = types[i];
        frame_error[i] = open || types[i] == PACKET_BAD;
      end else if (found) begin
        logic [3:0] distance;

        distance = 4'(i) - 4'(nearest);
        frame_error[i] = distance > {1'b0, lefts[nearest]};
        frame_order[i] = distance[2:0];
        frame_last[i] = distance == {1'b0, lefts[nearest]};
      end else begin
        frame_error[i] = {1'b0, open_left_q} <= 4'(i);
        frame_order[i] = open_order_q + 3'(i + 1);
        frame_last[i] = {1'b0, open_left_q} == 4'(i + 1);
      end
      frame_error[i] = frame_error[i] && frame_live[i];
      frame_cut_count[i] = frame_cut_count[i] && frame_live[i];
    end

    // framing state after the word
    count = 4'd0;
    seen = 1'b0;
    last_header = 3'd0;
    for (int i = 0; i < 8; i++) begin
      count = count + 4'(packed_valid[i]);
      if (header[i]) begin
        seen = 1'b1;
        last_header = 3'(i);
      end
    end
    if (seen) begin
      logic [3:0] used;

      used = count - 4'(last_header) - 4'd1;
      next_type = types[last_header];
      next_left = {1'b0, lefts[last_header]} > used ? lefts[last_header] - used[2:0] : 3'd0;
      next_order = used[2:0];
    end else begin
      next_type = open_type_q;
      next_left = {1'b0, open_left_q} > count ? open_left_q - count[2:0] : 3'd0;
      next_order = open_order_q + count[2:0];
    end
    frame_open_count = next_type == PACKET_COUNT && next_left != 3'd0;
    frame_any_header = seen;
    frame_last_header = last_header;
    open_left = next_left;
    open_type = next_type;
    open_order = next_order;
  end

  logic [7:0]       byte_live;
  logic [7:0]       byte_header;
  logic [7:0][2:0]  byte_type;
  logic [7:0]       byte_taken;
  logic [7:0][2:0]  byte_order;
  logic [7:0]       byte_last;
  logic [7:0]       byte_error;
  logic [7:0]       byte_cut_count;
  logic [7:0][6:0]  byte_payload;
  logic [7:0]       byte_after_header;
  logic [7:0][2:0]  byte_previous;
  logic             byte_open_count;
  logic             byte_any_header;
  logic [2:0]       byte_last_header;

  always_ff @(posedge clk) begin
    if (clear) begin
      open_left_q <= 3'd0;
      open_type_q <= PACKET_PAD;
      open_order_q <= 3'd0;
      aligned_q <= 1'b0;
      byte_live <= '0;
    end else begin
      open_left_q <= open_left;
      open_type_q <= open_type;
      open_order_q <= open_order;
      aligned_q <= aligned_q || frame_any_header;
      byte_live <= frame_live;
    end
    byte_header <= frame_header & frame_live;
    byte_type <= frame_type;
    byte_taken <= frame_taken;
    byte_order <= frame_order;
    byte_last <= frame_last;
    byte_error <= frame_error;
    byte_cut_count <= frame_cut_count;
    byte_payload <= frame_payload;
    byte_after_header <= frame_after_header;
    byte_previous <= frame_previous;
    byte_open_count <= frame_open_count;
    byte_any_header <= frame_any_header;
    byte_last_header <= frame_last_header;
  end

  // payload assembly: a packet ending at slot e has its byte of order g
  // at slot e - (length - g), or in an earlier word
  logic [6:0][6:0]         assembly_q;
  logic [BLOCK_W-1:0]      index_q;
  logic [6:0][6:0]         assembly;
  logic [BLOCK_W-1:0]      index;
  logic [7:0][BLOCK_W-1:0] index_at;
  logic [7:0]              count_end;
  logic [7:0]              count_second;
  logic [1:0]              count_found;
  logic [1:0][SHARE_W-1:0] count_found_value;
  logic                    ts_found;
  logic [TIMESTAMP_W-1:0]  ts_found_time;

  function automatic logic [6:0] group_at(input logic [7:0][6:0] payload, input logic [6:0][6:0] held,
                                          input int slot, input int group);
    return slot >= 0 ? payload[slot] : held[group];
  endfunction

  always_comb begin
    logic [7:0] payload_ok;

    assembly = assembly_q;
    index = index_q;
    count_found = '0;
    count_found_value = '0;
    ts_found = 1'b0;
    ts_found_time = '0;
    for (int k = 0; k < 8; k++) begin
      payload_ok[k] = byte_live[k] && !byte_header[k] && !byte_error[k];
    end

    for (int g = 0; g < 7; g++) begin
      for (int k = 0; k < 8; k++) begin
        if (payload_ok[k] && byte_order[k] == 3'(g + 1)) begin
          assembly[g] = byte_payload[k];
        end
      end
    end

    for (int k = 0; k < 8; k++) begin
      logic [20:0]            count_value;
      logic [BLOCK_W-1:0]     index_value;
      logic [TIMESTAMP_W-1:0] time_value;
      logic                   ending;

      index_at[k] = index;
      ending = payload_ok[k] && byte_last[k];
      count_value = {group_at(byte_payload, assembly_q, k, 2), group_at(byte_payload, assembly_q, k - 1, 1),
                     group_at(byte_payload, assembly_q, k - 2, 0)};
      index_value = 12'({group_at(byte_payload, assembly_q, k, 1), group_at(byte_payload, assembly_q, k - 1, 0)});
      time_value = 48'({group_at(byte_payload, assembly_q, k, 6), group_at(byte_payload, assembly_q, k - 1, 5),
                        group_at(byte_payload, assembly_q, k - 2, 4), group_at(byte_payload, assembly_q, k - 3, 3),
                        group_at(byte_payload, assembly_q, k - 4, 2), group_at(byte_payload, assembly_q, k - 5, 1),
                        group_at(byte_payload, assembly_q, k - 6, 0)});
      count_end[k] = ending && byte_type[k] == PACKET_COUNT;
      count_second[k] = count_found[0];
      if (count_end[k] && count_found[0]) begin
        count_found[1] = 1'b1;
        count_found_value[1] = count_value[SHARE_W-1:0];
      end
      if (count_end[k] && !count_found[0]) begin
        count_found[0] = 1'b1;
        count_found_value[0] = count_value[SHARE_W-1:0];
      end
      if (ending && (byte_type[k] == PACKET_TARGET || byte_type[k] == PACKET_SYNC)) begin
        index = index_value;
      end
      if (ending && byte_type[k] == PACKET_TIME) begin
        ts_found = 1'b1;
        ts_found_time = time_value;
      end
    end
  end

  // slot classes for admission
  logic [7:0]      is_release;
  logic [7:0]      is_count;
  logic [7:0]      is_sync;
  logic [7:0]      is_branch;
  logic [7:0][1:0] source_kind;
  logic [7:0]      first_release;
  logic            any_release;
  logic [1:0]      last_kind;
  logic            last_sync_clean;

  always_comb begin
    logic       seen;
    logic [1:0] kind;

    for (int k = 0; k < 8; k++) begin
      is_release[k] = byte_header[k] && (byte_type[k] == PACKET_ATOM || byte_type[k] == PACKET_COUNT ||
                                         byte_type[k] == PACKET_TARGET || byte_type[k] == PACKET_SYNC);
      is_count[k] = byte_header[k] && byte_type[k] == PACKET_COUNT;
      is_sync[k] = byte_header[k] && byte_type[k] == PACKET_SYNC;
      is_branch[k] = byte_header[k] && (byte_type[k] == PACKET_ATOM || byte_type[k] == PACKET_TARGET);
    end

    // kind of the branch event that a release at slot k writes
    seen = 1'b0;
    kind = EVENT_NOT_TAKEN;
    last_sync_clean = 1'b0;
    for (int k = 0; k < 8; k++) begin
      source_kind[k] = kind;
      first_release[k] = is_release[k] && !seen;
      if (byte_error[k]) begin
        last_sync_clean = 1'b0;
      end
      if (is_release[k]) begin
        seen = 1'b1;
        last_sync_clean = is_sync[k];
        case (byte_type[k])
          PACKET_ATOM: kind = byte_taken[k] ? EVENT_TAKEN : EVENT_NOT_TAKEN;
          PACKET_TARGET: kind = EVENT_TARGET;
          default: kind = EVENT_SYNC;
        endcase
      end
    end
    any_release = seen;
    last_kind = kind;
  end

  // admission without an event limit, for each start state: decoder state
  // (discard, run, run with a pending event) times value room (0, 1, 2 or
  // more); the event limit is applied afterwards, because once an event
  // finds the queue full every later event of the word does too
  typedef struct packed {
    logic run;
    logic pending;
    logic recover;
    logic value_one;
    logic value_two;
    logic value_fail;
    logic admit;
    logic admit_recover;
  } scan_t;

  function automatic scan_t scan_step(input scan_t state, input logic live, input logic error,
                                      input logic release_slot, input logic count,
                                      input logic sync, input logic branch);
    scan_t next;

    next = state;
    next.admit = 1'b0;
    next.admit_recover = 1'b0;
    if (live) begin
      if (error) begin
        next.run = 1'b0;
        next.pending = 1'b0;
      end
      if (release_slot) begin
        if (next.pending) begin
          if (count && !next.value_one) begin
            next.value_fail = 1'b1;
            next.run = 1'b0;
          end else begin
            next.admit = 1'b1;
            next.admit_recover = next.recover;
            if (count) begin
              next.value_one = next.value_two;
              next.value_two = 1'b0;
            end
          end
        end
        next.pending = 1'b0;
      end
      if (branch && next.run) begin
        next.pending = 1'b1;
        next.recover = 1'b0;
      end
      if (sync) begin
        next.pending = 1'b1;
        next.recover = !next.run;
        next.run = 1'b1;
      end
    end
    return next;
  endfunction

  localparam int VARIANTS = 9;

  function automatic scan_t scan_start(input int variant);
    scan_t state;

    state = '0;
    state.run = variant / 3 != 0;
    state.pending = variant / 3 == 2;
    state.value_one = variant % 3 != 0;
    state.value_two = variant % 3 == 2;
    return state;
  endfunction

  // first half of the word
  scan_t [VARIANTS-1:0]      half_state;
  logic [VARIANTS-1:0][3:0]  half_admit;
  logic [VARIANTS-1:0][3:0]  half_recover;

  always_ff @(posedge clk) begin
    for (int v = 0; v < VARIANTS; v++) begin
      scan_t      state;
      logic [3:0] admit;
      logic [3:0] recover;

      state = scan_start(v);
      for (int k = 0; k < 4; k++) begin
        state = scan_step(state, byte_live[k], byte_error[k], is_release[k], is_count[k], is_sync[k], is_branch[k]);
        admit[k] = state.admit;
        recover[k] = state.admit_recover;
      end
      half_admit[v] <= admit;
      half_recover[v] <= recover;
      half_state[v] <= state;
    end
  end

  // word data carried along the scan
  logic                    scan_valid;
  logic [7:0]              scan_live;
  logic [7:0]              scan_error;
  logic [7:0]              scan_release;
  logic [7:0]              scan_count;
  logic [7:0]              scan_sync;
  logic [7:0]              scan_branch;
  logic [7:0][1:0]         scan_kind;
  logic [7:0]              scan_first;
  logic                    scan_any_release;
  logic [1:0]              scan_last_kind;
  logic                    scan_last_sync_clean;
  logic [7:0][BLOCK_W-1:0] scan_index;
  logic [7:0]              scan_cut_count;
  logic [7:0]              scan_count_end;
  logic [7:0]              scan_count_second;
  logic [7:0]              scan_after_header;
  logic [7:0][2:0]         scan_previous;
  logic                    scan_open_count;
  logic                    scan_any_header;
  logic [2:0]              scan_last_header;
  logic [1:0][SHARE_W-1:0] scan_count_value;
  logic                    scan_protocol;

  // the count values are cleared too, because the cycle sum adds them
  // without a valid bit
  always_ff @(posedge clk) begin
    if (clear) begin
      scan_valid <= 1'b0;
      scan_live <= '0;
      index_q <= '0;
      scan_protocol <= 1'b0;
      scan_count_value <= '0;
    end else begin
      scan_valid <= byte_live != '0;
      scan_live <= byte_live;
      index_q <= index;
      scan_protocol <= byte_error != '0;
      scan_count_value <= count_found_value;
    end
    assembly_q <= assembly;
    scan_error <= byte_error;
    scan_release <= is_release;
    scan_count <= is_count;
    scan_sync <= is_sync;
    scan_branch <= is_branch;
    scan_kind <= source_kind;
    scan_first <= first_release;
    scan_any_release <= any_release;
    scan_last_kind <= last_kind;
    scan_last_sync_clean <= last_sync_clean;
    scan_index <= index_at;
    scan_cut_count <= byte_cut_count;
    scan_count_end <= count_end;
    scan_count_second <= count_second;
    scan_after_header <= byte_after_header;
    scan_previous <= byte_previous;
    scan_open_count <= byte_open_count;
    scan_any_header <= byte_any_header;
    scan_last_header <= byte_last_header;
  end

  // second half, and the totals of each start state. The marked events are
  // kept as the number of events ahead of each, at most two because the scan
  // fails a third on its value room.
  scan_t [VARIANTS-1:0]           full_state;
  logic [VARIANTS-1:0][7:0]       full_admit;
  logic [VARIANTS-1:0][7:0]       full_recover;
  logic [VARIANTS-1:0][3:0]       full_total;
  logic [VARIANTS-1:0][1:0]       full_marked;
  logic [VARIANTS-1:0][1:0][2:0]  full_marked_ahead;

  always_ff @(posedge clk) begin
    for (int v = 0; v < VARIANTS; v++) begin
      scan_t           state;
      logic [7:0]      admit;
      logic [7:0]      recover;
      logic [3:0]      total;
      logic [1:0]      marked;
      logic [1:0][2:0] marked_ahead;

      state = half_state[v];
      admit[3:0] = half_admit[v];
      for (int k = 4; k < 8; k++) begin
        state = scan_step(state, scan_live[k], scan_error[k], scan_release[k], scan_count[k], scan_sync[k], scan_branch[k]);
        admit[k] = state.admit;
        recover[k] = state.admit_recover;
      end
      recover[3:0] = half_recover[v];
      full_recover[v] <= recover;
      total = 4'd0;
      marked = 2'b00;
      marked_ahead = '0;
      for (int k = 0; k < 8; k++) begin
        if (admit[k] && scan_count[k]) begin
          if (marked[0]) begin
            marked[1] = 1'b1;
            marked_ahead[1] = total[2:0];
          end else begin
            marked[0] = 1'b1;
            marked_ahead[0] = total[2:0];
          end
        end
        total = total + 4'(admit[k]);
      end
      full_admit[v] <= admit;
      full_total[v] <= total;
      full_marked[v] <= marked;
      full_marked_ahead[v] <= marked_ahead;
      full_state[v] <= state;
    end
  end

  logic                    room_valid;
  logic [7:0]              room_count;
  logic [7:0][1:0]         room_kind;
  logic [7:0]              room_first;
  logic                    room_any_release;
  logic [1:0]              room_last_kind;
  logic                    room_last_sync_clean;
  logic [7:0][BLOCK_W-1:0] room_index;
  logic [7:0]              room_cut_count;
  logic [7:0]              room_count_end;
  logic [7:0]              room_count_second;
  logic [7:0]              room_after_header;
  logic [7:0][2:0]         room_previous;
  logic                    room_open_count;
  logic                    room_any_header;
  logic [2:0]              room_last_header;
  logic [1:0][SHARE_W-1:0] room_count_value;
  logic                    room_protocol;

  always_ff @(posedge clk) begin
    if (clear) begin
      room_valid <= 1'b0;
      room_protocol <= 1'b0;
    end else begin
      room_valid <= scan_valid;
      room_protocol <= scan_protocol;
    end
    room_count <= scan_count;
    room_kind <= scan_kind;
    room_first <= scan_first;
    room_any_release <= scan_any_release;
    room_last_kind <= scan_last_kind;
    room_last_sync_clean <= scan_last_sync_clean;
    room_index <= scan_index;
    room_cut_count <= scan_cut_count;
    room_count_end <= scan_count_end;
    room_count_second <= scan_count_second;
    room_after_header <= scan_after_header;
    room_previous <= scan_previous;
    room_open_count <= scan_open_count;
    room_any_header <= scan_any_header;
    room_last_header <= scan_last_header;
    room_count_value <= scan_count_value;
  end

  // admission against the queue room. The room counts every event admitted
  // here, so events on their way to the queue are counted as taken, and a
  // freed entry is seen one cycle after the walker takes it.
  (* fsm_encoding = "none" *) logic run_q;
  logic                         pending_q;
  logic [1:0]                   pending_kind_q;
  logic                         pending_recover_q;
  logic [EVENT_DEPTH:0]         event_room_q;
  logic [VALUE_DEPTH:0]         value_room_q;

  // exhaustion and the marked events that find room, for every start state
  // ahead of its selection
  logic [VARIANTS-1:0]      variant_exhausted;
  logic [VARIANTS-1:0][1:0] variant_marked;

  always_comb begin
    for (int v = 0; v < VARIANTS; v++) begin
      logic [3:0]      total;
      logic [1:0]      marked;
      logic [1:0][2:0] marked_ahead;

      total = full_total[v];
      marked = full_marked[v];
      marked_ahead = full_marked_ahead[v];
      variant_exhausted[v] = !event_room_q[total];
      variant_marked[v] = 2'(marked[0] && event_room_q[4'(marked_ahead[0]) + 4'd1]) +
                          2'(marked[1] && event_room_q[4'(marked_ahead[1]) + 4'd1]);
    end
  end

  logic [7:0]       admit;
  logic [7:0][15:0] admit_data;
  logic             room_overflow;
  logic             run;
  logic             pending;
  logic [1:0]       pending_kind;
  logic             pending_recover;
  logic [EVENT_DEPTH:0] event_room;
  logic [VALUE_DEPTH:0] value_room;

  always_comb begin
    int         variant;
    scan_t      state;
    logic [7:0] candidate;
    logic [7:0] recover;
    logic [3:0] total;
    logic [3:0] ahead;
    logic       exhausted;
    logic [1:0] marked;

    if (!room_valid || !run_q) begin
      variant = 0;
    end else if (!pending_q) begin
      variant = 3;
    end else begin
      variant = 6;
    end
    variant = variant + (value_room_q[2] ? 2 : value_room_q[1] ? 1 : 0);
    state = full_state[variant];
    candidate = room_valid ? full_admit[variant] : '0;
    recover = full_recover[variant];
    total = room_valid ? full_total[variant] : 4'd0;

    // the first events in order take the room left
    ahead = 4'd0;
    for (int k = 0; k < 8; k++) begin
      admit[k] = candidate[k] && event_room_q[ahead + 4'd1];
      admit_data[k] = {room_first[k] ? pending_recover_q : recover[k], room_count[k],
                       room_first[k] ? pending_kind_q : room_kind[k], room_index[k]};
      ahead = ahead + 4'(candidate[k]);
    end
    marked = room_valid ? variant_marked[variant] : 2'd0;
    exhausted = room_valid && variant_exhausted[variant];
    room_overflow = room_valid && (exhausted || state.value_fail);

    // once the room is exhausted, only a last clean sync leaves the
    // decoder running with a recovering sync pending
    if (!room_valid) begin
      run = run_q;
      pending = pending_q;
      pending_kind = pending_kind_q;
      pending_recover = pending_recover_q;
    end else if (exhausted) begin
      run = room_last_sync_clean;
      pending = room_last_sync_clean;
      pending_kind = EVENT_SYNC;
      pending_recover = 1'b1;
    end else begin
      run = state.run;
      pending = state.pending;
      pending_kind = room_any_release ? room_last_kind : pending_kind_q;
      pending_recover = room_any_release ? state.recover : pending_recover_q;
    end

    event_room = event_room_q >> total;
    event_room[0] = 1'b1;
    if (event_freed) begin
      event_room = {event_room[EVENT_DEPTH-1:0], 1'b1};
    end
    value_room = value_room_q >> marked;
    value_room[0] = 1'b1;
    if (value_freed) begin
      value_room = {value_room[VALUE_DEPTH-1:0], 1'b1};
    end
  end

  logic                    value_valid;
  logic [7:0]              value_count_end;
  logic [7:0]              value_cut_count;
  logic [7:0]              value_count_second;
  logic [7:0]              value_after_header;
  logic [7:0][2:0]         value_previous;
  logic                    value_open_count;
  logic                    value_any_header;
  logic [2:0]              value_last_header;
  logic [1:0][SHARE_W-1:0] value_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      run_q <= 1'b0;
      pending_q <= 1'b0;
      event_room_q <= '1;
      value_room_q <= '1;
      event_write <= '0;
      overflow <= 1'b0;
      protocol_error <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      run_q <= run;
      pending_q <= pending;
      event_room_q <= event_room;
      value_room_q <= value_room;
      event_write <= admit;
      overflow <= room_overflow;
      protocol_error <= room_protocol;
      value_valid <= room_valid;
    end
    pending_kind_q <= pending_kind;
    pending_recover_q <= pending_recover;
    event_data <= admit_data;
    value_count_end <= room_count_end;
    value_cut_count <= room_cut_count;
    value_count_second <= room_count_second;
    value_after_header <= room_after_header;
    value_previous <= room_previous;
    value_open_count <= room_open_count;
    value_any_header <= room_any_header;
    value_last_header <= room_last_header;
    value_count <= room_count_value;
  end

  // cycle values: a value is owed to the queue when the marked release at
  // its packet's header was admitted
  logic                    owed_q;
  logic                    owed;
  logic [2:0]              next_value_write;
  logic [2:0][1:0]         next_value_select;
  logic [1:0]              next_count_unattributed;

  always_comb begin
    logic [1:0] lane;

    next_value_write = '0;
    next_value_select = '0;
    next_count_unattributed = '0;
    lane = 2'd0;
    for (int k = 0; k < 8; k++) begin
      logic owed_here;

      if (value_count_end[k]) begin
        owed_here = k >= 3 ? event_write[k >= 3 ? k - 3 : 0] : owed_q;
      end else begin
        owed_here = value_after_header[k] ? event_write[value_previous[k]] : owed_q;
      end
      if ((value_count_end[k] || value_cut_count[k]) && owed_here) begin
        next_value_write[lane] = 1'b1;
        next_value_select[lane] = value_cut_count[k] ? 2'd0 : value_count_second[k] ? 2'd2 : 2'd1;
        lane = lane + 2'd1;
      end
      if (value_count_end[k] && !owed_here) begin
        next_count_unattributed[value_count_second[k]] = 1'b1;
      end
    end
    if (!value_open_count) begin
      owed = 1'b0;
    end else if (value_any_header) begin
      owed = event_write[value_last_header];
    end else begin
      owed = owed_q;
    end
  end

  logic [1:0]              count_unattributed;
  logic [2:0][1:0]         value_select;
  logic [1:0][SHARE_W-1:0] count_value;

  always_ff @(posedge clk) begin
    if (clear) begin
      owed_q <= 1'b0;
      value_write <= '0;
      count_unattributed <= '0;
    end else if (value_valid) begin
      owed_q <= owed;
      value_write <= next_value_write;
      count_unattributed <= next_count_unattributed;
    end else begin
      value_write <= '0;
      count_unattributed <= '0;
    end
    value_select <= next_value_select;
    count_value <= value_count;
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      case (value_select[i])
        2'd1: value_data[i] = count_value[0];
        2'd2: value_data[i] = count_value[1];
        default: value_data[i] = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      unattributed_add <= '0;
    end else begin
      unattributed_add <= (SHARE_W + 1)'(count_unattributed[0] ? count_value[0] : '0) +
                          (SHARE_W + 1)'(count_unattributed[1] ? count_value[1] : '0);
    end
  end

  // running cycle sum in two parts. The low part is as wide as a value and
  // adds both values of a word straight from their registers. The high part
  // takes the low part's carry a cycle later, and a record pairs its low part
  // with that high part.
  localparam int HIGH_W = TIMESTAMP_W - SHARE_W;

  logic                   sum_ts;
  logic [TIMESTAMP_W-1:0] sum_ts_time;
  logic [SHARE_W-1:0]     sum_low;
  logic [1:0]             sum_carry;
  logic [HIGH_W-1:0]      sum_high;
  logic                   record_valid;
  logic [TIMESTAMP_W-1:0] record_time;
  logic [SHARE_W-1:0]     record_low;

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_ts <= 1'b0;
      sum_low <= '0;
      sum_carry <= '0;
      sum_high <= '0;
      record_valid <= 1'b0;
      ts_valid <= 1'b0;
    end else begin
      sum_ts <= ts_found;
      {sum_carry, sum_low} <= (SHARE_W + 2)'(sum_low) + (SHARE_W + 2)'(scan_count_value[0]) +
                              (SHARE_W + 2)'(scan_count_value[1]);
      sum_high <= sum_high + HIGH_W'(sum_carry);
      record_valid <= sum_ts;
      ts_valid <= record_valid;
    end
    sum_ts_time <= ts_found_time;
    record_time <= sum_ts_time;
    record_low <= sum_low;
    ts_time <= record_time;
    ts_sum <= {sum_high, record_low};
  end

endmodule
