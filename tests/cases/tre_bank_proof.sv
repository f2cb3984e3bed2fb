// formalff turns the flops behind this gate into enabled flops on clk. it
// only knows the gate by its latch and a bitwise and
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule

// only the watched word is stored. every other read, and a read of the word
// written at the same edge, returns any value
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // the address is a register that keeps its initial value, because the
  // checks read it from above and an anyconst would be copied there
  logic [6:0] watch;
  (* anyseq *) logic [63:0] other;
  logic [63:0] word;

  always @(posedge wclk) begin
    watch <= watch;
    if (wen_in && waddr_in == watch) begin
      word <= (wdata_in & wmask_in) | (word & ~wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (raddr_in == watch && !(wen_in && waddr_in == raddr_in)) begin
        rdata_out <= word;
      end else begin
        rdata_out <= other;
      end
    end
  end

endmodule

module tre_bank_proof
  import tre_pkg::*;
(
  input logic clk
);

  localparam int DATA_W = SUM_W + EXEC_W;

  // inputs change only at the clock edge
  (* anyseq *) logic                any_reset;
  (* anyseq *) logic                any_arrive_valid;
  (* anyseq *) logic [WORD_W-1:0]   any_arrive_word;
  (* anyseq *) logic [SHARE_W-1:0]  any_arrive_cycles;
  (* anyseq *) logic [COUNT_W-1:0]  any_arrive_count;
  (* anyseq *) logic                any_drain_request;
  (* anyseq *) logic [WORD_W-1:0]   any_drain_word;
  (* anyseq *) logic                any_flag_clear;

  logic                reset_tree;
  logic                reset_tree_last;
  logic                arrive_valid;
  logic [WORD_W-1:0]   arrive_word;
  logic [SHARE_W-1:0]  arrive_cycles;
  logic [COUNT_W-1:0]  arrive_count;
  logic                drain_request;
  logic [WORD_W-1:0]   drain_word;
  logic                flag_clear;

  always @(posedge clk) begin
    reset_tree_last <= reset_tree;
`ifdef CARRY_FLAG
    // a reset lasts at least two cycles, as every core reset does
    reset_tree <= any_reset || (reset_tree && !reset_tree_last);
`else
    reset_tree <= any_reset;
`endif
    arrive_valid <= any_arrive_valid;
    arrive_word <= any_arrive_word;
    arrive_cycles <= any_arrive_cycles;
    arrive_count <= any_arrive_count;
    drain_request <= any_drain_request;
    drain_word <= any_drain_word;
    flag_clear <= any_flag_clear;
  end

  logic [1:0]          slot_release;
  logic                merged;
  logic [DATA_W-1:0]   drain_data;
  logic                carry_flag;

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

  // expected result of an update
  function automatic logic [DATA_W-1:0] add_update(logic [DATA_W-1:0] old, logic [22:0] cycles, logic [6:0] count);
    logic [SUM_W:0]  cycle_sum;
    logic [EXEC_W:0] count_sum;

    cycle_sum = {1'b0, old[DATA_W-1:EXEC_W]} + (SUM_W + 1)'(cycles);
    count_sum = {1'b0, old[EXEC_W-1:0]} + (EXEC_W + 1)'(count);
`ifdef SATURATE
    if (count_sum[EXEC_W]) begin
      count_sum = {1'b0, {EXEC_W{1'b1}}};
    end
`endif
    return {cycle_sum[SUM_W-1:0], count_sum[EXEC_W-1:0]};
  endfunction

  // operation kind and fields, followed from the issue through RD and EX
  typedef enum logic [1:0] { UPDATE, DRAIN, CLEAR } kind_t;

  kind_t               issue_kind;
  kind_t               rd_kind;
  kind_t               ex_kind;
  logic [WORD_W-1:0]   rd_word;
  logic [WORD_W-1:0]   ex_word;
  logic [22:0]         rd_cycles;
  logic [22:0]         ex_cycles;
  logic [6:0]          rd_count;
  logic [6:0]          ex_count;
  logic [1:0]          edges = '0;

  always_comb begin
    if (u_bank.issue_drain) begin
      issue_kind = DRAIN;
    end else if (u_bank.issue_clear) begin
      issue_kind = CLEAR;
    end else begin
      issue_kind = UPDATE;
    end
  end

  always @(posedge u_bank.bank_clk) begin
    rd_kind <= issue_kind;
    rd_word <= u_bank.issue_word;
    rd_cycles <= u_bank.head_cycles;
    rd_count <= u_bank.head_count;
    ex_kind <= rd_kind;
    ex_word <= rd_word;
    ex_cycles <= rd_cycles;
    ex_count <= rd_count;
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  // checks start once the pipeline has been loaded three times from an
  // arbitrary state. the memory stays arbitrary
  logic                settled;
  logic [WORD_W-1:0]   watch;
  logic [DATA_W-1:0]   stored;
  logic                ex_watched;
  logic                rd_watched;
  logic [DATA_W-1:0]   ex_expected;
  logic [DATA_W-1:0]   newest;

  assign settled = edges == 2'd3;
  assign watch = u_bank.u_regfile.u_macro.watch;
  assign stored = u_bank.u_regfile.u_macro.word;
  assign ex_watched = u_bank.ex_valid && ex_word == watch;
  assign rd_watched = u_bank.rd_valid && rd_word == watch;
  assign ex_expected = ex_kind == UPDATE ? add_update(stored, ex_cycles, ex_count) : '0;
  assign newest = ex_watched ? ex_expected : stored;

  always_comb begin
    if (settled) begin
      // operations keep their word through RD and EX
      if (u_bank.rd_valid) begin
        assert (u_bank.rd_word == rd_word);
        assert (u_bank.rd_drain == (rd_kind == DRAIN));
      end
      if (u_bank.ex_valid) begin
        assert (u_bank.ex_word == ex_word);
      end

      // the word written is the stored word plus the update, or zero
      if (ex_watched) begin
        assert (u_bank.ex_data == ex_expected);
      end

      // forwarding gives the newest value, and a drain returns it
      if (rd_watched && rd_kind != CLEAR) begin
        assert (u_bank.base == newest);
      end
      if (rd_watched && rd_kind == DRAIN) begin
        assert (drain_data == newest);
      end
    end
  end

  // covers
  logic rd_update;

  assign rd_update = rd_watched && rd_kind == UPDATE;

  always_comb begin
    if (settled) begin
      cover (rd_update && ex_watched && ex_kind == UPDATE);
      cover (rd_update && u_bank.select_wb && !ex_watched);
      cover (rd_update && ex_watched && ex_kind == DRAIN);
      cover (rd_watched && rd_kind == DRAIN && ex_watched && ex_kind == UPDATE);
      cover (ex_watched && ex_kind == UPDATE && stored[DATA_W-1] && !u_bank.ex_data[DATA_W-1]);
    end
  end

`ifdef CARRY_FLAG
  // carry flag: set two edges after an update whose cycle addition carries,
  // held until a clear without a carry, and dropped by reset
  logic               carry;
  logic               carry_last;
  logic               flag_last;
  logic               flag_clear_last;
  logic               reset_last;
  logic [1:0]         flag_edges = '0;
  logic [SUM_W:0]     cycle_sum;

  assign cycle_sum = {1'b0, u_bank.base[DATA_W-1:EXEC_W]} + (SUM_W + 1)'(rd_cycles);

  always @(posedge clk) begin
    carry <= u_bank.rd_valid && !u_bank.reset && rd_kind == UPDATE && cycle_sum[SUM_W];
    carry_last <= carry;
    flag_last <= carry_flag;
    flag_clear_last <= flag_clear;
    reset_last <= u_bank.reset;
    if (!settled) begin
      flag_edges <= '0;
    end else if (flag_edges != 2'd2) begin
      flag_edges <= flag_edges + 2'd1;
    end
  end

  always_comb begin
    if (settled && flag_edges == 2'd2) begin
      if (reset_last) begin
        assert (!carry_flag);
      end else begin
        assert (carry_flag == (carry_last || (flag_last && !flag_clear_last)));
      end
    end
  end

  always_comb begin
    if (settled) begin
      cover (ex_watched && ex_kind == UPDATE && &stored[EXEC_W-1:0]);
      cover (flag_edges == 2'd2 && carry_last && flag_last && flag_clear_last);
    end
  end
`endif

endmodule
