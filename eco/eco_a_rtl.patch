--- a/rtl/tre_bank.sv
+++ b/rtl/tre_bank.sv
@@ -10,9 +10,11 @@
   input  logic [COUNT_W-1:0]       arrive_count,
   input  logic                     drain_request,
   input  logic [WORD_W-1:0]        drain_word,
+  input  logic                     flag_clear,
   output logic [1:0]               slot_release,
   output logic                     merged,
-  output logic [SUM_W+EXEC_W-1:0]  drain_data
+  output logic [SUM_W+EXEC_W-1:0]  drain_data,
+  output logic                     carry_flag
 );
 
   // combined fields hold five updates, the most that gather while bucket-order drains hold the bank
@@ -175,11 +177,23 @@
   logic [DATA_W-1:0]   base;
   logic [SUM_W-1:0]    sum_cycles;
   logic [EXEC_W-1:0]   sum_count;
+  logic [TOTAL_W:0]    count_low;
+  logic                count_carry;
+  logic                cycle_carry;
+  logic [EXEC_W-1:0]   saturated_count;
 
   assign base = (ex_data & {DATA_W{select_ex}}) | (wb_data & {DATA_W{select_wb}}) | (read_data & {DATA_W{select_memory}});
   assign sum_cycles = base[DATA_W-1:EXEC_W] + SUM_W'(rd_cycles);
   assign sum_count = base[EXEC_W-1:0] + EXEC_W'(rd_count);
 
+  // count carry found beside the adder, so saturation adds one OR after the sum bits
+  assign count_low = {1'b0, base[TOTAL_W-1:0]} + {1'b0, rd_count};
+  assign count_carry = count_low[TOTAL_W] && &base[EXEC_W-1:TOTAL_W];
+  assign saturated_count = sum_count | {EXEC_W{count_carry}};
+
+  // the cycle addend is narrower than the sum, so the sum carries out exactly where its top bit falls from 1 to 0
+  assign cycle_carry = base[DATA_W-1] && !sum_cycles[SUM_W-1];
+
   // a drain or clear writes zero, so forwarding never sees the drained value
   always_ff @(posedge bank_clk) begin
     if (reset) begin
@@ -191,7 +205,24 @@
 
   always_ff @(posedge bank_clk) begin
     ex_word <= rd_word;
-    ex_data <= rd_kill ? '0 : {sum_cycles, sum_count};
+    ex_data <= rd_kill ? '0 : {sum_cycles, saturated_count};
+  end
+
+  // cycle-sum carry flag
+  // a register write clears the flag while the bank idles, so both flops run on the free-running clock
+  logic cycle_carry_q;
+
+  // no reset, because rd_valid is low in reset and clears this an edge later
+  always_ff @(posedge clk) begin
+    cycle_carry_q <= rd_valid && !rd_kill && cycle_carry;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      carry_flag <= 1'b0;
+    end else begin
+      carry_flag <= cycle_carry_q || (carry_flag && !flag_clear);
+    end
   end
 
   assign drain_data = base & {DATA_W{rd_drain}};
--- a/rtl/tre_slice_regs.sv
+++ b/rtl/tre_slice_regs.sv
@@ -7,12 +7,15 @@
   input  logic                              reg_write,
   input  logic [1:0]                        reg_addr,
   input  logic                              clear_overflow,
+  input  logic [BANKS-1:0]                  flag_wdata,
   input  logic                              drain_req,
   input  logic                              overflow,
   input  logic                              sweep_busy,
   input  logic [2:0]                        accepted,
   input  logic [BANKS-1:0]                  merged,
   input  logic [BANKS-1:0][SUM_W+EXEC_W-1:0] drain_data,
+  input  logic [BANKS-1:0]                  carry_flags,
+  output logic [BANKS-1:0]                  flag_clear,
   output logic                              rsp_valid,
   output logic [SUM_W+EXEC_W-1:0]           rsp_data
 );
@@ -33,6 +36,7 @@
   assign write_status = reg_sel && reg_write && reg_addr == 2'd0;
   assign write_updates = reg_sel && reg_write && reg_addr == 2'd1;
   assign write_merges = reg_sel && reg_write && reg_addr == 2'd2;
+  assign flag_clear = flag_wdata & {BANKS{write_status}};
 
   always_comb begin
     merge_total = '0;
@@ -92,7 +96,7 @@
 
   always_comb begin
     case (address_stage2)
-      2'd0: read_value = {30'd0, sweep_busy, overflow_flag};
+      2'd0: read_value = 32'({carry_flags, sweep_busy, overflow_flag});
       2'd1: read_value = updates;
       2'd2: read_value = merges;
       default: read_value = 32'(BANKS);
--- a/rtl/tre_slice.sv
+++ b/rtl/tre_slice.sv
@@ -28,7 +28,7 @@
   // scan is stitched by the flow
   logic unused_inputs;
 
-  assign unused_inputs = ^{scan_in, reg_wdata[15:1]};
+  assign unused_inputs = ^{scan_in, reg_wdata[15:BANKS+2], reg_wdata[1]};
   assign scan_out = '0;
 
   // reset tree
@@ -53,6 +53,7 @@
   logic                            reg_write_in;
   logic [1:0]                      reg_addr_in;
   logic                            reg_wdata_in;
+  logic [BANKS-1:0]                flag_wdata_in;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -76,6 +77,7 @@
     reg_write_in <= reg_write;
     reg_addr_in <= reg_addr;
     reg_wdata_in <= reg_wdata[0];
+    flag_wdata_in <= reg_wdata[BANKS+1:2];
   end
 
   // input queue
@@ -140,6 +142,8 @@
   // bank pipelines
   logic [BANKS-1:0]                merged;
   logic [BANKS-1:0][DATA_W-1:0]    drain_data;
+  logic [BANKS-1:0]                flag_clear;
+  logic [BANKS-1:0]                carry_flags;
 
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
     tre_bank u_bank (
@@ -152,9 +156,11 @@
       .arrive_count  (arrive_count[b]),
       .drain_request (drain_valid && drain_bank_in == BANK_W'(b)),
       .drain_word    (drain_word_in),
+      .flag_clear    (flag_clear[b]),
       .slot_release  (slot_release[b]),
       .merged        (merged[b]),
-      .drain_data    (drain_data[b])
+      .drain_data    (drain_data[b]),
+      .carry_flag    (carry_flags[b])
     );
   end
 
@@ -177,12 +183,15 @@
     .reg_write      (reg_write_in),
     .reg_addr       (reg_addr_in),
     .clear_overflow (reg_wdata_in),
+    .flag_wdata     (flag_wdata_in),
     .drain_req      (drain_valid),
     .overflow       (overflow),
     .sweep_busy     (sweep_busy),
     .accepted       (accepted),
     .merged         (merged),
     .drain_data     (drain_data),
+    .carry_flags    (carry_flags),
+    .flag_clear     (flag_clear),
     .rsp_valid      (rsp_valid),
     .rsp_data       (rsp_data)
   );
