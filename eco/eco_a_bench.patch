--- a/tb/tre_ref.sv
+++ b/tb/tre_ref.sv
@@ -93,6 +93,7 @@
     logic [SUM_W-1:0] bucket_sum [BUCKETS];
     logic [EXEC_W-1:0] bucket_count [BUCKETS];
     logic [31:0] slice_updates [SLICES];
+    bit carry_flag [SLICES][BANKS];
 
     logic [UNATTR_W-1:0] unattributed;
     logic [31:0] block_count;
@@ -143,6 +144,7 @@
       drop_flag_cleared = 0;
       clear_buckets();
       clear_updates();
+      foreach (carry_flag[s, k]) carry_flag[s][k] = 0;
       unattributed = '0;
       block_count = '0;
       event_overflow = 0;
@@ -191,6 +193,18 @@
       return bucket_word(bucket_sum[b], bucket_count[b]);
     endfunction
 
+    // slice STATUS: the carry flags in bits 7:2
+    function logic [15:0] slice_status(int slice);
+      logic [15:0] value;
+      value = '0;
+      for (int k = 0; k < BANKS; k++) value[2 + k] = carry_flag[slice][k];
+      return value;
+    endfunction
+
+    function void clear_carry(int slice, logic [15:0] mask);
+      for (int k = 0; k < BANKS; k++) if (mask[2 + k]) carry_flag[slice][k] = 0;
+    endfunction
+
     // STATUS bits that the stream decides
     function logic [4:0] status_flags();
       return {walk_error, 1'b0, interval_limit, protocol_error, event_overflow};
@@ -450,6 +464,16 @@
       end
     endfunction
 
+    // the cycle sum wraps and flags its carry, the count holds at its maximum
+    function void add_share(int b, longint share, int count);
+      logic [SUM_W:0] sum;
+      sum = {1'b0, bucket_sum[b]} + (SUM_W + 1)'(share);
+      if (sum[SUM_W]) carry_flag[b / SLICE_BUCKETS][b % BANKS] = 1;
+      bucket_sum[b] = sum[SUM_W-1:0];
+      if (longint'(bucket_count[b]) + longint'(count) > longint'({EXEC_W{1'b1}})) bucket_count[b] = '1;
+      else bucket_count[b] = bucket_count[b] + EXEC_W'(count);
+    endfunction
+
     // spreader
     function void close_interval(longint cycles, bit valued);
       longint instructions;
@@ -484,8 +508,7 @@
           if (extra < 0) extra = 0;
           if (extra > count) extra = count;
           share = quotient * count + extra;
-          bucket_sum[b] = bucket_sum[b] + SUM_W'(share);
-          bucket_count[b] = bucket_count[b] + EXEC_W'(count);
+          add_share(b, share, count);
           slice_updates[b / SLICE_BUCKETS] = slice_updates[b / SLICE_BUCKETS] + 1;
           position_in_interval += count;
           left -= count;
--- a/tb/tre_slice_tb.sv
+++ b/tb/tre_slice_tb.sv
@@ -1,5 +1,27 @@
 `timescale 1ns / 1ps
 
+// the bucket SRAMs, reached through tre_slice_sram, which is bound to the SRAM model
+package tre_slice_sram_pkg;
+
+  typedef struct {
+    int bank;
+    int word;
+    logic [63:0] value;
+  } preload_t;
+
+  string bank_paths [int];
+  string bad_paths [$];
+
+  // words to write, taken by the instance of their bank at each event
+  preload_t preloads [$];
+  event preload_now;
+  int preloads_done = 0;
+
+  // time of the last write of each word, by bank * 128 + word
+  real written_at [int];
+
+endpackage
+
 module tre_slice_tb;
 
   import tre_pkg::*;
@@ -13,6 +35,11 @@
   localparam int REG_CONFIG = 3;
   localparam logic [31:0] STATUS_OVERFLOW = 32'h1;
   localparam logic [31:0] STATUS_SWEEP = 32'h2;
+  localparam logic [31:0] STATUS_CARRY = 32'hFC;
+
+  // bucket words just short of both limits
+  localparam logic [SUM_W-1:0] SUM_NEAR = {{(SUM_W - 21){1'b1}}, 21'b0};
+  localparam logic [EXEC_W-1:0] COUNT_NEAR = 24'hFFFFF0;
 
   localparam int RESET_CYCLES = 8;
   localparam int SWEEP_CYCLES = WORDS;
@@ -231,6 +258,7 @@
       logic [EXEC_W-1:0] executions;
       sum = value[DATA_W-1:EXEC_W] + SUM_W'(cycles);
       executions = value[EXEC_W-1:0] + EXEC_W'(count);
+      if (executions < value[EXEC_W-1:0]) executions = '1;
       return {sum, executions};
     endfunction
 
@@ -1110,6 +1138,212 @@
       read_expect(REG_STATUS, '0);
       check_counters(0, 0);
       note("reset clears the overflow flag and the counters");
+      carry_flags();
+    endtask
+
+    // carry flags
+
+    function bit sum_carries(logic [DATA_W-1:0] value, logic [SHARE_W-1:0] cycles);
+      logic [SUM_W:0] sum;
+      sum = {1'b0, value[DATA_W-1:EXEC_W]} + (SUM_W + 1)'(cycles);
+      return sum[SUM_W];
+    endfunction
+
+    // The flags that the pending updates set, in the order that the banks take them. The result is kept in
+    // the class, because Verilator 5.046 returns the constant that a variable held before the loop that
+    // wrote it.
+    logic [31:0] carries_found;
+
+    function void find_carries();
+      logic [DATA_W-1:0] value [int];
+      carries_found = '0;
+      foreach (pending[i]) begin
+        int index;
+        index = pending[i].index;
+        if (!value.exists(index)) value[index] = settled[index];
+        if (sum_carries(value[index], pending[i].cycles)) carries_found[2 + index / WORDS] = 1;
+        value[index] = add_update(value[index], pending[i].cycles, pending[i].count);
+      end
+    endfunction
+
+    // bank memories are written only while the bank is idle, between clock edges
+    task preload(int bank, int word, logic [DATA_W-1:0] value);
+      int done;
+      done = tre_slice_sram_pkg::preloads_done;
+      tre_slice_sram_pkg::preloads.push_back('{bank: bank, word: word, value: value});
+      ->tre_slice_sram_pkg::preload_now;
+      #(clk_period_ns / 16.0);
+      tre_slice_sram_pkg::preloads.delete();
+      if (tre_slice_sram_pkg::preloads_done != done + 1)
+        fail($sformatf("bench: the preload of bank %0d word %0d reached %0d SRAMs", bank, word,
+                       tre_slice_sram_pkg::preloads_done - done));
+      settled[bucket(bank, word)] = value;
+      touched[bucket(bank, word)] = 1;
+    endtask
+
+    function bit sram_paths_found();
+      if (tre_slice_sram_pkg::bank_paths.size() == BANKS && tre_slice_sram_pkg::bad_paths.size() == 0) return 1;
+      fail($sformatf("bench: %0d bank SRAMs found, expected %0d", tre_slice_sram_pkg::bank_paths.size(), BANKS));
+      foreach (tre_slice_sram_pkg::bad_paths[i]) fail({"bench: SRAM path without a bank: ", tre_slice_sram_pkg::bad_paths[i]});
+      return 0;
+    endfunction
+
+    // Near-full shares from words just short of both limits, with updates one and two cycles apart in every
+    // bank, so that the cycle sum carries through forwarding and the count saturates. Banks 0 to 3 share the
+    // lanes first, then banks 4 and 5.
+    task carry_every_bank(int first_word);
+      int steps [4] = '{0, 1, 3, 5};
+      for (int half = 0; half < 2; half++) begin
+        for (int bank = 4 * half; bank < 4 * half + 4 && bank < BANKS; bank++)
+          preload(bank, (first_word + bank) % WORDS, {SUM_NEAR, COUNT_NEAR});
+        for (int step = 0; step < 6; step++) begin
+          next_slot();
+          for (int bank = 4 * half; bank < 4 * half + 4 && bank < BANKS; bank++)
+            if (step inside {steps}) put_update(bank, (first_word + bank) % WORDS, random_share(1), random_count(1));
+        end
+      end
+    endtask
+
+    task clear_flags(logic [15:0] mask, logic [31:0] expected);
+      write_register(REG_STATUS, mask);
+      read_expect(REG_STATUS, expected);
+    endtask
+
+    // The clearing write is moved across the carry one cycle at a time. The flag is taken to rise at the edge
+    // that writes the carrying sum to the SRAM (two edges after the EX edge), and a register write to act at
+    // the edge after its pin register. A write whose clear meets the carry at that edge leaves the flag set,
+    // and one a cycle later clears it.
+    task carry_in_clearing_cycle(int bank);
+      int word;
+      int write_edge;
+      int offset_low;
+      int offset_high;
+      int set_below;
+      int ticket [int];
+      real sampled;
+      logic [31:0] value;
+
+      word = 3 + bank;
+      write_edge = -1;
+      set_below = -100;
+      for (int offset = -2; offset <= 12; offset++) begin
+        quiesce();
+        clear_flags(16'hFFFF, '0);
+        preload(bank, word, {{SUM_W{1'b1}}, 24'h000100});
+        next_slot();
+        put_update(bank, word, 1, 1);
+        sampled = $realtime + clk_period_ns / 2.0;
+        if (offset < 0) begin
+          // without a clear, reads every cycle after the update find where the flag rises
+          ticket.delete();
+          for (int i = 1; i <= 12; i++) begin
+            next_slot();
+            ticket[i] = put_read(REG_STATUS, '0, '1);
+          end
+          idle(RESPONSE_SLOTS + 1);
+          if (!tre_slice_sram_pkg::written_at.exists(bank * WORDS + word)) begin
+            fail("bench: the carrying update was never written to its SRAM");
+            return;
+          end
+          write_edge = int'((tre_slice_sram_pkg::written_at[bank * WORDS + word] - sampled) / clk_period_ns);
+          foreach (ticket[i]) begin
+            value = read_data.exists(ticket[i]) ? read_data[ticket[i]] : 'x;
+            // a read that reaches the pins three cycles or more after the write reads the flag
+            if (i >= write_edge + 3 && value !== (32'h4 << bank))
+              fail($sformatf("STATUS %h in a read %0d cycles after the carrying update, %0d after its write", value, i,
+                             i - write_edge));
+          end
+          drain_touched();
+          continue;
+        end
+        for (int i = 0; i <= 12; i++) begin
+          if (i == offset) put_write(REG_STATUS, 16'h4 << bank);
+          if (i < 12) next_slot();
+        end
+        idle(4);
+        read_value(REG_STATUS, value);
+        if (value === (32'h4 << bank)) begin
+          if (set_below != offset - 1 && offset != 0)
+            fail($sformatf("carry flag set after a clear %0d cycles behind the update, but not after one at %0d", offset,
+                           offset - 1));
+          set_below = offset;
+        end else if (value !== '0) begin
+          fail($sformatf("STATUS %h after a clear %0d cycles behind a carry", value, offset));
+        end
+        drain_touched();
+      end
+      note($sformatf("bank %0d: carry written %0d edges after the update was sampled, flag kept by clears up to %0d cycles behind it",
+                     bank, write_edge, set_below));
+      if (write_edge < 0 || set_below != write_edge - 1)
+        fail($sformatf("a clear meeting the carry at its edge (%0d cycles behind the update) must leave the flag set, and one a cycle later clear it; the last clear that kept it was %0d",
+                       write_edge - 1, set_below));
+    endtask
+
+    task carry_flags();
+      if (!sram_paths_found()) return;
+      reset_slice(RESET_CYCLES, 0);
+      wait_credits();
+      read_expect(REG_STATUS, '0);
+
+      // a carry in every bank, with exact words by drain
+      carry_every_bank(random_below(WORDS));
+      find_carries();
+      if (carries_found != STATUS_CARRY)
+        fail($sformatf("stimulus: carries expected in banks %b only", carries_found[7:2]));
+      quiesce();
+      read_expect(REG_STATUS, STATUS_CARRY);
+      drain_touched();
+      read_expect(REG_STATUS, STATUS_CARRY);
+      note("cycle-sum carries in every bank, counts held at their maximum");
+
+      // each flag cleared alone, and writes of 0 to a flag leave it
+      for (int bank = 0; bank < BANKS; bank++) begin
+        clear_flags(16'hFF00 | (16'h4 << bank), STATUS_CARRY & ~(32'h4 << bank));
+        carry_every_bank(random_below(WORDS));
+        quiesce();
+        drain_touched();
+        read_expect(REG_STATUS, STATUS_CARRY);
+      end
+      clear_flags(16'hFF03, STATUS_CARRY);
+      clear_flags(16'hFFFF, '0);
+      note("each carry flag cleared alone while the others stay set");
+
+      // drains never set a flag, and a count that saturates alone leaves it clear
+      for (int bank = 0; bank < BANKS; bank++) preload(bank, 100 + bank, '1);
+      drain_touched();
+      for (int bank = 0; bank < BANKS; bank++) begin
+        preload(bank, 90 + bank, {SUM_W'(1000), 24'hFFFFF8});
+        next_slot();
+        put_update(bank, 90 + bank, random_share(1), 16);
+        next_slot();
+        put_update(bank, 90 + bank, random_share(1), 16);
+      end
+      quiesce();
+      read_expect(REG_STATUS, '0);
+      drain_touched();
+      read_expect(REG_STATUS, '0);
+      note("drains and count saturation leave the flags clear");
+
+      carry_in_clearing_cycle(random_below(BANKS));
+
+      // reset clears the flags, and the sweep over words at both limits sets none
+      carry_every_bank(random_below(WORDS));
+      quiesce();
+      read_expect(REG_STATUS, STATUS_CARRY);
+      for (int bank = 0; bank < BANKS; bank++)
+        for (int word = 0; word < WORDS; word += 9) preload(bank, word, '1);
+      reset_slice(RESET_CYCLES, 0);
+      idle(8);
+      for (int i = 0; i < 10; i++) begin
+        idle(6);
+        next_slot();
+        void'(put_read(REG_STATUS, STATUS_SWEEP, STATUS_SWEEP));
+      end
+      wait_credits();
+      read_expect(REG_STATUS, '0);
+      drain_everything();
+      read_expect(REG_STATUS, '0);
+      note("a reset clears the carry flags, and the clear sweep sets none");
     endtask
 
   endclass
@@ -1198,3 +1432,53 @@
   end
 
 endmodule
+
+// Bound to the SRAM model, whose instances keep their names in the RTL and in the netlists, where the bank
+// logic around them does not. The bank comes from the generate index in the instance path.
+module tre_slice_sram (
+  input logic        wclk,
+  input logic        wen_in,
+  input logic [6:0]  waddr_in
+);
+
+  int bank = -1;
+
+  initial begin
+    string path;
+    int position;
+    path = $sformatf("%m");
+    position = -1;
+    for (int i = 0; i + 5 < path.len(); i++)
+      if (path.substr(i, i + 4) == "bank[" && path[i + 5] >= "0" && path[i + 5] <= "9") position = i + 5;
+    if (position >= 0) begin
+      bank = 0;
+      while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
+        bank = 10 * bank + int'(path[position] - "0");
+        position++;
+      end
+    end
+    if (bank < 0 || tre_slice_sram_pkg::bank_paths.exists(bank)) tre_slice_sram_pkg::bad_paths.push_back(path);
+    else tre_slice_sram_pkg::bank_paths[bank] = path;
+  end
+
+  always @(tre_slice_sram_pkg::preload_now) begin
+    foreach (tre_slice_sram_pkg::preloads[i]) begin
+      if (tre_slice_sram_pkg::preloads[i].bank == bank) begin
+        fakeregfile_128x64.memory[tre_slice_sram_pkg::preloads[i].word] = tre_slice_sram_pkg::preloads[i].value;
+        tre_slice_sram_pkg::preloads_done++;
+      end
+    end
+  end
+
+  always @(posedge wclk) begin
+    if (bank >= 0 && wen_in === 1'b1 && !$isunknown(waddr_in))
+      tre_slice_sram_pkg::written_at[bank * 128 + int'(waddr_in)] = $realtime;
+  end
+
+endmodule
+
+bind fakeregfile_128x64 tre_slice_sram u_slice_sram (
+  .wclk     (wclk),
+  .wen_in   (wen_in),
+  .waddr_in (waddr_in)
+);
--- a/tb/tre_tb.sv
+++ b/tb/tre_tb.sv
@@ -1234,7 +1234,8 @@
         fail($sformatf("%s: unattributed cycles %0d, expected %0d", label, unattributed, model.unattributed));
       reg_expect(ADDR_STATUS, 32'(model.status_flags()), 32'h17, {label, ": STATUS"});
       for (int s = 0; s < SLICES; s++) begin
-        reg_expect(slice_address(s, SLICE_STATUS), 0, 32'hFFFF, $sformatf("%s: slice %0d STATUS", label, s));
+        reg_expect(slice_address(s, SLICE_STATUS), 32'(model.slice_status(s)), 32'hFFFF,
+                   $sformatf("%s: slice %0d STATUS", label, s));
         reg_read(slice_address(s, SLICE_UPDATES), updates[s]);
         if (updates[s] !== model.slice_updates[s])
           fail($sformatf("%s: slice %0d UPDATES %0d, expected %0d", label, s, updates[s], model.slice_updates[s]));
@@ -1353,6 +1354,7 @@
       reg_expect(ADDR_MAP_ADDR, 32'h123, 32'hFFF, "MAP_ADDR width");
       for (int s = 0; s < SLICES; s++) begin
         reg_write(slice_address(s, SLICE_STATUS), 32'hFFFF);
+        model.clear_carry(s, 16'hFFFF);
         reg_expect(slice_address(s, SLICE_STATUS), 0, 32'hFFFF, "slice STATUS after a write of ones");
       end
       note("register map: unmapped and unaligned addresses answer apb_slverr, read-only writes are ignored");
