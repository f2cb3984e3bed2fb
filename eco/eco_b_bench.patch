--- a/tb/tre_tb.sv
+++ b/tb/tre_tb.sv
@@ -1651,6 +1651,9 @@
       figure("steady_end_ns", end_ns);
       figure("blocks_per_cycle", rate);
       note($sformatf("workload: %0d blocks in %0.0f cycles", end_count - start_count, window));
+      if (real'(end_count - start_count) < window - 0.5)
+        fail($sformatf("workload: %0d blocks in %0.0f cycles, below one block a cycle", end_count - start_count,
+                       window));
 
       steady_begin();
       steady_slot(0, 0);
@@ -2725,6 +2728,15 @@
       traffic_busy = 0;
     endtask
 
+    // Only groups that reach the held slice wait for its credits. Its bank 0 takes an update in all but one
+    // cycle of every BANKS while the drain passes, and HELD_BURST of every HELD_PERIOD blocks go there, so
+    // the walker keeps at least this rate however long the bank stays behind.
+    function real held_bound();
+      real rate;
+      rate = real'(BANKS - 1) / real'(BANKS) * real'(HELD_PERIOD) / real'(HELD_BURST);
+      return rate < 1.0 ? rate : 1.0;
+    endfunction
+
     // The walk rate while a drain holds the banks of the held slice and bursts fill its queue. Events come
     // slower than the chain needs them at one block a cycle, so the walker is never short of events, and too
     // few to fill the event queue at a quarter of that rate. Intervals end at their 32-block limit.
@@ -2764,6 +2776,8 @@
       figure("held_blocks_per_cycle", rate);
       note($sformatf("held slice %0d: %0d blocks in %0.0f cycles", HELD_SLICE, end_count - start_count,
                      (end_ns - start_ns) / clk_period_ns));
+      if (rate < held_bound())
+        fail($sformatf("held slice: %0.4f blocks a cycle, below %0.4f", rate, held_bound()));
       stop_traffic();
       wait_drain(60.0);
 
@@ -2820,6 +2834,11 @@
       figure("contention_blocks_per_cycle", rate);
       note($sformatf("contended slice %0d: %0d blocks in %0.0f cycles", CONTENTION_SLICE, end_count - start_count,
                      (end_ns - start_ns) / clk_period_ns));
+      // Only the quads need four credits of the contended slice, and the last of them still finds four, so no
+      // group waits and the walker keeps one block a cycle.
+      if (real'(end_count - start_count) < (end_ns - start_ns) / clk_period_ns - 0.5)
+        fail($sformatf("contended slice: %0d blocks in %0.0f cycles, below one block a cycle", end_count - start_count,
+                       (end_ns - start_ns) / clk_period_ns));
       stop_traffic();
       wait_drain(60.0);
 
