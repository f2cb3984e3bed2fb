module tre_spreader
  import tre_pkg::*;
(
  input  logic                              clk,
  input  logic                              clear,
  input  logic                              drop,

  input  logic                              step_block,
  input  logic [BUCKET_W-1:0]               step_bucket,
  input  logic [3:0]                        step_offset,
  input  logic [5:0]                        step_length,
  input  logic                              step_close,
  input  logic [SHARE_W-1:0]                step_cycles,
  input  logic [11:0]                       step_instructions,
  input  logic [5:0]                        step_blocks,
  output logic                              room,

  output logic                              group_valid,
  output logic [LANES-1:0]                  group_slot_valid,
  output logic [LANES-1:0][SLICE_W-1:0]     group_slice,
  output logic [LANES-1:0][BANK_W-1:0]      group_bank,
  output logic [LANES-1:0][WORD_W-1:0]      group_word,
  output logic [LANES-1:0][SHARE_W-1:0]     group_cycles,
  output logic [LANES-1:0][COUNT_W-1:0]     group_count
);

  localparam int STAGE_STEPS = 2;
  localparam int DIVIDER_STAGES = (SHARE_W + STAGE_STEPS - 1) / STAGE_STEPS;

  // a 32-block interval waits for its close, then for the divider and the
  // result queue, while the next interval keeps arriving
  localparam int BUFFER_DEPTH = INTERVAL_MAX + DIVIDER_STAGES + 9;
  localparam int RESULT_DEPTH = 16;
  localparam int ROOM_MARGIN = 3;

  localparam int ENTRY_W = BUCKET_W + 4 + 6;
  localparam int RESULT_W = SHARE_W + 12 + 6;

  // interval buffer
  logic [ENTRY_W-1:0] buffer [BUFFER_DEPTH];
  logic [5:0]         buffer_write;
  logic [5:0]         buffer_read;
  logic [5:0]         buffer_used;
  logic [5:0]         closed_write;
  logic [5:0]         open_blocks;
  logic               fire;

  always_ff @(posedge clk) begin
    if (step_block) begin
      buffer[buffer_write] <= {step_bucket, step_offset, step_length};
    end
  end

  // a drop takes the blocks of the open interval back out of the buffer,
  // after the step of this edge, which may close it
  logic [5:0] write_next;
  logic [5:0] closed_next;
  logic [5:0] open_next;
  logic [5:0] used_next;

  always_comb begin
    write_next = buffer_write;
    if (step_block) begin
      write_next = buffer_write == 6'(BUFFER_DEPTH - 1) ? 6'd0 : buffer_write + 6'd1;
    end
    closed_next = step_close ? write_next : closed_write;
    open_next = step_close ? 6'd0 : open_blocks + 6'(step_block);
    used_next = buffer_used + 6'(step_block) - 6'(fire);
    if (drop) begin
      write_next = closed_next;
      used_next = used_next - open_next;
      open_next = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_used <= '0;
      closed_write <= '0;
      open_blocks <= '0;
    end else begin
      buffer_write <= write_next;
      if (fire) begin
        buffer_read <= buffer_read == 6'(BUFFER_DEPTH - 1) ? 6'd0 : buffer_read + 6'd1;
      end
      buffer_used <= used_next;
      closed_write <= closed_next;
      open_blocks <= open_next;
    end
  end

  // divider and result queue
  logic               divided;
  logic [SHARE_W-1:0] quotient;
  logic [11:0]        remainder;
  logic [5:0]         interval_blocks;

  tre_divider #(
    .DIVIDEND_W(SHARE_W),
    .DIVISOR_W(12),
    .TAG_W(6),
    .STAGE_STEPS(STAGE_STEPS)
  ) u_divider (
    .clk(clk),
    .clear(clear),
    .in_valid(step_close),
    .dividend(step_cycles),
    .divisor(step_instructions),
    .in_tag(step_blocks),
    .out_valid(divided),
    .quotient(quotient),
    .remainder(remainder),
    .out_tag(interval_blocks)
  );

  logic [RESULT_W-1:0] results [RESULT_DEPTH];
  logic [3:0]          result_write;
  logic [3:0]          result_read;
  logic [4:0]          result_used;
  logic [4:0]          intervals;
  logic                result_pop;

  always_ff @(posedge clk) begin
    if (divided) begin
      results[result_write] <= {quotient, remainder, interval_blocks};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      result_write <= '0;
      result_read <= '0;
      result_used <= '0;
      intervals <= '0;
    end else begin
      result_write <= result_write + 4'(divided);
      result_read <= result_read + 4'(result_pop);
      result_used <= result_used + 5'(divided) - 5'(result_pop);
      intervals <= intervals + 5'(step_close) - 5'(result_pop);
    end
  end

  // walker admission, counting what is still on its way
  always_ff @(posedge clk) begin
    if (clear) begin
      room <= 1'b0;
    end else begin
      room <= 7'(BUFFER_DEPTH) - 7'(used_next) >= 7'(ROOM_MARGIN)
              && intervals + 5'(step_close) - 5'(result_pop) <= 5'(RESULT_DEPTH - ROOM_MARGIN);
    end
  end

  // block issue, one a cycle in walk order
  logic [BUCKET_W-1:0] head_bucket;
  logic [3:0]          head_offset;
  logic [5:0]          head_length;
  logic [SHARE_W-1:0]  head_quotient;
  logic [11:0]         head_remainder;
  logic [5:0]          head_blocks;
  logic [5:0]          done_q;
  logic [11:0]         position_q;
  logic                last;

  assign {head_bucket, head_offset, head_length} = buffer[buffer_read];
  assign {head_quotient, head_remainder, head_blocks} = results[result_read];
  assign fire = buffer_used != 6'd0 && result_used != 5'd0;
  assign last = done_q + 6'd1 == head_blocks;
  assign result_pop = fire && last;

  always_ff @(posedge clk) begin
    if (clear) begin
      done_q <= '0;
      position_q <= '0;
    end else if (fire) begin
      done_q <= last ? 6'd0 : done_q + 6'd1;
      position_q <= last ? 12'd0 : position_q + 12'(head_length) + 12'd1;
    end
  end

  logic                issue_valid;
  logic [BUCKET_W-1:0] issue_bucket;
  logic [3:0]          issue_offset;
  logic [6:0]          issue_end;
  logic [11:0]         issue_position;
  logic [SHARE_W-1:0]  issue_quotient;
  logic [11:0]         issue_remainder;

  always_ff @(posedge clk) begin
    if (clear) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= fire;
    end
    issue_bucket <= head_bucket;
    issue_offset <= head_offset;
    issue_end <= 7'(head_offset) + 7'(head_length) + 7'd1;
    issue_position <= position_q;
    issue_quotient <= head_quotient;
    issue_remainder <= head_remainder;
  end

  // bucket parts of the block
  function automatic logic [BUCKET_W-1:0] bucket_after(input logic [BUCKET_W-1:0] bucket);
    logic [SLICE_W-1:0] slice;
    logic [WORD_W-1:0]  word;
    logic [BANK_W-1:0]  bank;

    {slice, word, bank} = bucket;
    if (bank == BANK_W'(BANKS - 1)) begin
      bank = '0;
      if (word == WORD_W'(WORDS - 1)) begin
        word = '0;
        slice = slice + SLICE_W'(1);
      end else begin
        word = word + WORD_W'(1);
      end
    end else begin
      bank = bank + BANK_W'(1);
    end
    return {slice, word, bank};
  endfunction

  logic [LANES-1:0]                part_valid;
  logic [LANES-1:0][BUCKET_W-1:0]  part_bucket;
  logic [LANES-1:0][COUNT_W-1:0]   part_count;
  logic [LANES-1:0][11:0]          part_position;
  logic                            part_group;
  logic [SHARE_W-1:0]              part_quotient;
  logic [11:0]                     part_remainder;

  always_ff @(posedge clk) begin
    logic [BUCKET_W-1:0] bucket;

    if (clear) begin
      part_group <= 1'b0;
    end else begin
      part_group <= issue_valid;
    end
    bucket = issue_bucket;
    for (int j = 0; j < LANES; j++) begin
      logic [6:0] low;
      logic [6:0] high;

      low = j == 0 ? 7'(issue_offset) : 7'(16 * j);
      high = issue_end < 7'(16 * (j + 1)) ? issue_end : 7'(16 * (j + 1));
      part_valid[j] <= issue_valid && issue_end > 7'(16 * j);
      part_bucket[j] <= bucket;
      part_count[j] <= COUNT_W'(high - low);
      part_position[j] <= issue_position + 12'(low) - 12'(issue_offset);
      bucket = bucket_after(bucket);
    end
    part_quotient <= issue_quotient;
    part_remainder <= issue_remainder;
  end

  // shares: q x n plus the part of the remainder that falls on the bucket
  logic [LANES-1:0]               share_valid;
  logic [LANES-1:0][BUCKET_W-1:0] share_bucket;
  logic [LANES-1:0][COUNT_W-1:0]  share_count;
  logic [LANES-1:0][SHARE_W-1:0]  share_base;
  logic [LANES-1:0][COUNT_W-1:0]  share_extra;
  logic                           share_group;

  always_ff @(posedge clk) begin
    if (clear) begin
      share_group <= 1'b0;
    end else begin
      share_group <= part_group;
    end
    for (int j = 0; j < LANES; j++) begin
      logic [12:0] ahead;

      ahead = {1'b0, part_remainder} - {1'b0, part_position[j]};
      share_valid[j] <= part_valid[j];
      share_bucket[j] <= part_bucket[j];
      share_count[j] <= part_count[j];
      share_base[j] <= SHARE_W'(part_quotient * part_count[j]);
      if (ahead[12] || ahead == 13'd0) begin
        share_extra[j] <= '0;
      end else if (ahead >= 13'(part_count[j])) begin
        share_extra[j] <= part_count[j];
      end else begin
        share_extra[j] <= COUNT_W'(ahead);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      group_valid <= 1'b0;
      group_slot_valid <= '0;
    end else begin
      group_valid <= share_group;
      group_slot_valid <= share_valid;
    end
    for (int j = 0; j < LANES; j++) begin
      {group_slice[j], group_word[j], group_bank[j]} <= share_bucket[j];
      group_cycles[j] <= share_base[j] + SHARE_W'(share_extra[j]);
      group_count[j] <= share_count[j];
    end
  end

endmodule
