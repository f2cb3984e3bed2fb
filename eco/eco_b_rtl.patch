--- a/rtl/tre_spreader.sv
+++ b/rtl/tre_spreader.sv
@@ -21,7 +21,11 @@
   output logic [LANES-1:0][BANK_W-1:0]      group_bank,
   output logic [LANES-1:0][WORD_W-1:0]      group_word,
   output logic [LANES-1:0][SHARE_W-1:0]     group_cycles,
-  output logic [LANES-1:0][COUNT_W-1:0]     group_count
+  output logic [LANES-1:0][COUNT_W-1:0]     group_count,
+
+  output logic                              entering_valid,
+  output logic [LANES-1:0]                  entering_slot_valid,
+  output logic [LANES-1:0][SLICE_W-1:0]     entering_slice
 );
 
   localparam int STAGE_STEPS = 2;
@@ -302,4 +306,12 @@
     end
   end
 
+  // group register inputs, for the stall rule
+  assign entering_valid = !clear && share_group;
+  assign entering_slot_valid = share_valid & {LANES{!clear}};
+
+  for (genvar j = 0; j < LANES; j++) begin : g_entering
+    assign entering_slice[j] = share_bucket[j][BUCKET_W-1 -: SLICE_W];
+  end
+
 endmodule
--- a/rtl/tre_front.sv
+++ b/rtl/tre_front.sv
@@ -22,6 +22,9 @@
   output logic [3:0][6:0]        grp_word,
   output logic [3:0][19:0]       grp_cycles,
   output logic [3:0][4:0]        grp_count,
+  output logic                   grp_next_valid,
+  output logic [3:0]             grp_next_slot_valid,
+  output logic [3:0][1:0]        grp_next_slice,
   output logic                   ts_valid,
   output logic [47:0]            ts_time,
   output logic [47:0]            ts_sum,
@@ -194,6 +197,9 @@
   logic                walker_error;
   logic                walker_limit;
   logic                group_valid;
+  logic                entering_valid;
+  logic [3:0]          entering_slot_valid;
+  logic [3:0][1:0]     entering_slice;
 
   tre_walker u_walker (
     .clk(walker_clk),
@@ -242,11 +248,19 @@
     .group_bank(grp_bank),
     .group_word(grp_word),
     .group_cycles(grp_cycles),
-    .group_count(grp_count)
+    .group_count(grp_count),
+    .entering_valid(entering_valid),
+    .entering_slot_valid(entering_slot_valid),
+    .entering_slice(entering_slice)
   );
 
   assign grp_valid = group_valid && !stall;
 
+  // group register after this edge: held while the walker clock is stopped
+  assign grp_next_valid = stall && !core_reset ? group_valid : entering_valid;
+  assign grp_next_slot_valid = stall && !core_reset ? grp_slot_valid : entering_slot_valid;
+  assign grp_next_slice = stall && !core_reset ? grp_slice : entering_slice;
+
   // walker pulses and counters, on the free-running clock
   logic               walked_q;
   logic               walk_error;
--- a/rtl/tre_distributor.sv
+++ b/rtl/tre_distributor.sv
@@ -11,6 +11,9 @@
   input  logic [LANES-1:0][WORD_W-1:0]             grp_word,
   input  logic [LANES-1:0][SHARE_W-1:0]            grp_cycles,
   input  logic [LANES-1:0][COUNT_W-1:0]            grp_count,
+  input  logic                                     grp_next_valid,
+  input  logic [LANES-1:0]                         grp_next_slot_valid,
+  input  logic [LANES-1:0][SLICE_W-1:0]            grp_next_slice,
 
   output logic [SLICES-1:0][LANES-1:0]             upd_valid,
   output logic [SLICES-1:0][LANES-1:0][BANK_W-1:0] upd_bank,
@@ -24,6 +27,8 @@
 );
 
   logic [SLICES-1:0][LANES-1:0]    lane_take;
+  logic [SLICES-1:0][LANES-1:0]    next_take;
+  logic [SLICES-1:0][2:0]          need_next;
   logic [SLICES-1:0][2:0]          credit_taken;
   logic [SLICES-1:0][2:0]          credit_back;
   logic [SLICES-1:0][CREDIT_W-1:0] credit_count;
@@ -57,10 +62,17 @@
       end
     end
 
+    // credits that the group presented next takes from this slice
+    for (genvar j = 0; j < LANES; j++) begin : g_need
+      assign next_take[s][j] = grp_next_valid && grp_next_slot_valid[j] && grp_next_slice[j] == SLICE_W'(s);
+    end
+
+    assign need_next[s] = 3'(next_take[s][0]) + 3'(next_take[s][1]) + 3'(next_take[s][2]) + 3'(next_take[s][3]);
+
     // credit counter, returns registered at the top
     assign credit_taken[s] = 3'(lane_take[s][0]) + 3'(lane_take[s][1]) + 3'(lane_take[s][2]) + 3'(lane_take[s][3]);
     assign credit_next[s] = credit_count[s] - CREDIT_W'(credit_taken[s]) + CREDIT_W'(credit_back[s]);
-    assign short_next[s] = credit_next[s] < CREDIT_W'(LANES);
+    assign short_next[s] = credit_next[s] < CREDIT_W'(need_next[s]);
     assign initial_done_next[s] = initial_done[s] || credit_next[s] == CREDIT_W'(QUEUE_DEPTH);
 
     always_ff @(posedge clk) begin
@@ -79,7 +91,7 @@
   // core ready after every slice has returned its initial credits
   assign core_ready_next = &initial_done_next;
 
-  // stall from the next counter values, so that no group is sent against spent credits
+  // stall from the next counter values and the next group's need, so that no group is sent against spent credits
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       core_ready <= 1'b0;
--- a/rtl/tre_top.sv
+++ b/rtl/tre_top.sv
@@ -54,6 +54,9 @@
   logic [LANES-1:0][WORD_W-1:0]       grp_word;
   logic [LANES-1:0][SHARE_W-1:0]      grp_cycles;
   logic [LANES-1:0][COUNT_W-1:0]      grp_count;
+  logic                               grp_next_valid;
+  logic [LANES-1:0]                   grp_next_slot_valid;
+  logic [LANES-1:0][SLICE_W-1:0]      grp_next_slice;
   logic                               ts_valid;
   logic [TIMESTAMP_W-1:0]             ts_time;
   logic [TIMESTAMP_W-1:0]             ts_sum;
@@ -161,6 +164,9 @@
     .grp_word(grp_word),
     .grp_cycles(grp_cycles),
     .grp_count(grp_count),
+    .grp_next_valid(grp_next_valid),
+    .grp_next_slot_valid(grp_next_slot_valid),
+    .grp_next_slice(grp_next_slice),
     .ts_valid(ts_valid),
     .ts_time(ts_time),
     .ts_sum(ts_sum),
@@ -183,6 +189,9 @@
     .grp_word(grp_word),
     .grp_cycles(grp_cycles),
     .grp_count(grp_count),
+    .grp_next_valid(grp_next_valid),
+    .grp_next_slot_valid(grp_next_slot_valid),
+    .grp_next_slice(grp_next_slice),
     .upd_valid(upd_valid),
     .upd_bank(upd_bank),
     .upd_word(upd_word),
