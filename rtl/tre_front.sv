module tre_front
  import tre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [63:0]            trace_data,
  input  logic [7:0]             trace_bvalid,
  input  logic                   trace_valid,
  input  logic                   enable,
  input  logic                   stall,
  input  logic                   map_req,
  input  logic                   map_write,
  input  logic [11:0]            map_addr,
  input  logic [38:0]            map_wdata,
  output logic                   map_rvalid,
  output logic [38:0]            map_rdata,
  output logic                   grp_valid,
  output logic [3:0]             grp_slot_valid,
  output logic [3:0][1:0]        grp_slice,
  output logic [3:0][3:0]        grp_bank,
  output logic [3:0][6:0]        grp_word,
  output logic [3:0][19:0]       grp_cycles,
  output logic [3:0][4:0]        grp_count,
  output logic                   ts_valid,
  output logic [47:0]            ts_time,
  output logic [47:0]            ts_sum,
  output logic                   evt_overflow,
  output logic                   evt_protocol,
  output logic                   evt_interval_limit,
  output logic                   evt_walk_error,
  output logic [47:0]            unattributed,
  output logic [31:0]            block_count,
  input  logic                   block_count_clear
);

  // the front end is held clear in reset and while the engine is disabled,
  // so the decoder aligns and the walker is idle when ENABLE is set. The
  // spreader is cleared only in reset, so that intervals closed before a
  // disable are still issued whole.
  logic clear;
  logic core_reset;

  always_ff @(posedge clk) begin
    clear <= !rst_n || !enable;
    core_reset <= !rst_n;
  end

  // trace port registers
  logic        word_valid;
  logic [63:0] word_data;
  logic [7:0]  word_bvalid;

  always_ff @(posedge clk) begin
    if (clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= trace_valid;
    end
    word_data <= trace_data;
    word_bvalid <= trace_bvalid;
  end

  // decoder and queues
  logic                   event_pop;
  logic                   value_pop;
  logic [7:0]             event_write;
  logic [7:0][15:0]       event_data;
  logic [2:0]             value_write;
  logic [2:0][SHARE_W-1:0] value_data;
  logic [SHARE_W:0]       decoder_unattributed;
  logic                   head_valid;
  logic [15:0]            head_event;
  logic                   value_ready;
  logic [SHARE_W-1:0]     value;

  tre_decoder u_decoder (
    .clk(clk),
    .clear(clear),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_bvalid(word_bvalid),
    .event_freed(event_pop),
    .value_freed(value_pop),
    .event_write(event_write),
    .event_data(event_data),
    .value_write(value_write),
    .value_data(value_data),
    .unattributed_add(decoder_unattributed),
    .ts_valid(ts_valid),
    .ts_time(ts_time),
    .ts_sum(ts_sum),
    .protocol_error(evt_protocol),
    .overflow(evt_overflow)
  );

  tre_event_queue u_event_queue (
    .clk(clk),
    .clear(clear),
    .write_valid(event_write),
    .write_data(event_data),
    .head_valid(head_valid),
    .head_data(head_event),
    .pop(event_pop)
  );

  tre_decoder_value_queue u_value_queue (
    .clk(clk),
    .clear(clear),
    .write_valid(value_write),
    .write_data(value_data),
    .ready(value_ready),
    .head_data(value),
    .pop(value_pop)
  );

  // walker clock, open in reset so that its flops see the reset. While
  // stalled it stays stopped, in a disable too, because the spreader's
  // groups must wait for credits.
  logic walker_clk;
  logic walker_tick;

  assign walker_tick = !stall || core_reset;

  tre_clock_gate u_walker_gate (
    .clk(clk),
    .enable(walker_tick),
    .test_enable(scan_en),
    .gated_clk(walker_clk)
  );

  // a disable that the stopped clock did not see is kept for the walker's
  // next edge, and holds it off the event queue until then
  logic clear_missed;
  logic walker_clear;

  always_ff @(posedge clk) begin
    clear_missed <= (clear || clear_missed) && !walker_tick;
  end

  assign walker_clear = clear || clear_missed;

  // map port: the walker owns it while enabled, APB otherwise
  logic                map_read_q;
  logic                map_write_q;
  logic [BLOCK_W-1:0]  map_addr_q;
  logic [RECORD_W-1:0] map_wdata_q;
  logic                map_read_done;
  logic [RECORD_W-1:0] record;
  logic [BLOCK_W-1:0]  next_index;

  always_ff @(posedge clk) begin
    if (!rst_n || enable) begin
      map_read_q <= 1'b0;
      map_write_q <= 1'b0;
      map_read_done <= 1'b0;
      map_rvalid <= 1'b0;
    end else begin
      map_read_q <= map_req && !map_write;
      map_write_q <= map_req && map_write;
      map_read_done <= map_read_q;
      map_rvalid <= map_read_done;
    end
    map_addr_q <= map_addr;
    map_wdata_q <= map_wdata;
    if (map_read_done) begin
      map_rdata <= record;
    end
  end

  tre_map_ram u_map (
    .clk(clk),
    .rst_n(rst_n),
    .read(enable ? !clear : map_read_q),
    .write(!enable && map_write_q),
    .address(enable ? next_index : map_addr_q),
    .write_data(map_wdata_q),
    .read_data(record)
  );

  // walker and spreader, both on the walker clock
  logic                room;
  logic                step_block;
  logic [BUCKET_W-1:0] step_bucket;
  logic [3:0]          step_offset;
  logic [5:0]          step_length;
  logic                step_close;
  logic [SHARE_W-1:0]  step_cycles;
  logic [11:0]         step_instructions;
  logic [5:0]          step_blocks;
  logic                walked;
  logic                walker_unattributed_valid;
  logic [SHARE_W-1:0]  walker_unattributed_value;
  logic                walker_error;
  logic                walker_limit;
  logic                group_valid;

  tre_walker u_walker (
    .clk(walker_clk),
    .clear(walker_clear),
    .stall(stall),
    .record(record),
    .next_index(next_index),
    .head_valid(head_valid),
    .head_event(head_event),
    .event_pop(event_pop),
    .value_ready(value_ready),
    .value(value),
    .value_pop(value_pop),
    .room(room && !walker_clear),
    .step_block(step_block),
    .step_bucket(step_bucket),
    .step_offset(step_offset),
    .step_length(step_length),
    .step_close(step_close),
    .step_cycles(step_cycles),
    .step_instructions(step_instructions),
    .step_blocks(step_blocks),
    .walked(walked),
    .unattributed_valid(walker_unattributed_valid),
    .unattributed_value(walker_unattributed_value),
    .walk_error(walker_error),
    .interval_limit(walker_limit)
  );

  tre_spreader u_spreader (
    .clk(walker_clk),
    .clear(core_reset),
    .drop(walker_clear),
    .step_block(step_block),
    .step_bucket(step_bucket),
    .step_offset(step_offset),
    .step_length(step_length),
    .step_close(step_close),
    .step_cycles(step_cycles),
    .step_instructions(step_instructions),
    .step_blocks(step_blocks),
    .room(room),
    .group_valid(group_valid),
    .group_slot_valid(grp_slot_valid),
    .group_slice(grp_slice),
    .group_bank(grp_bank),
    .group_word(grp_word),
    .group_cycles(grp_cycles),
    .group_count(grp_count)
  );

  assign grp_valid = group_valid && !stall;

  // walker pulses and counters, on the free-running clock
  logic               walked_q;
  logic               walk_error;
  logic [SHARE_W-1:0] walker_unattributed_q;
  logic [SHARE_W+1:0] unattributed_add;

  always_ff @(posedge clk) begin
    if (clear) begin
      walked_q <= 1'b0;
      walker_unattributed_q <= '0;
      walk_error <= 1'b0;
      evt_interval_limit <= 1'b0;
    end else begin
      walked_q <= walked;
      walker_unattributed_q <= walker_unattributed_valid ? walker_unattributed_value : '0;
      walk_error <= walker_error;
      evt_interval_limit <= walker_limit;
    end
  end

  assign evt_walk_error = walk_error;

  // unattributed cycles in two halves; the register shows the low half a
  // cycle late, together with the high half that took its carry
  localparam int HALF_W = UNATTR_W / 2;

  logic [HALF_W-1:0] unattributed_low;
  logic              unattributed_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unattributed_add <= '0;
      unattributed_low <= '0;
      unattributed_carry <= 1'b0;
      unattributed <= '0;
      block_count <= '0;
    end else begin
      unattributed_add <= (SHARE_W + 2)'(decoder_unattributed) + (SHARE_W + 2)'(walker_unattributed_q);
      {unattributed_carry, unattributed_low} <= {1'b0, unattributed_low} + (HALF_W + 1)'(unattributed_add);
      unattributed <= {unattributed[UNATTR_W-1:HALF_W] + HALF_W'(unattributed_carry), unattributed_low};
      block_count <= block_count_clear ? 32'd0 : block_count + 32'(walked_q);
    end
  end

endmodule
