--- a/tb/tre_ref.sv
+++ b/tb/tre_ref.sv
@@ -93,6 +93,7 @@
     logic [SUM_W-1:0] bucket_sum [BUCKETS];
     logic [EXEC_W-1:0] bucket_count [BUCKETS];
     logic [31:0] slice_updates [SLICES];
+    bit carry_flag [SLICES][BANKS];
 
     logic [UNATTR_W-1:0] unattributed;
     logic [31:0] block_count;
@@ -152,6 +153,7 @@
       drop_flag_records = 0;
       clear_buckets();
       clear_updates();
+      foreach (carry_flag[s, k]) carry_flag[s][k] = 0;
       unattributed = '0;
       block_count = '0;
       event_overflow = 0;
@@ -218,6 +220,18 @@
       return bucket_word(bucket_sum[b], bucket_count[b]);
     endfunction
 
+    // slice STATUS: the carry flag of bank k in bit 2 + k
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
@@ -527,6 +541,16 @@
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
@@ -561,8 +585,7 @@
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
@@ -13,6 +13,12 @@
   localparam int REG_CONFIG = 3;
   localparam logic [31:0] STATUS_OVERFLOW = 32'h1;
   localparam logic [31:0] STATUS_SWEEP = 32'h2;
+  localparam logic [31:0] STATUS_CARRY = ((32'h1 << BANKS) - 1) << 2;
+  localparam logic [15:0] STATUS_RESERVED = 16'(~(STATUS_OVERFLOW | STATUS_SWEEP | STATUS_CARRY));
+
+  // (2^20 - 1)(2^20 + 1) = 2^40 - 1, so this many maximum shares leave a cycle sum at all ones, and their
+  // counts of 16 hold the count at its maximum
+  localparam int CHARGE_UPDATES = (1 << SHARE_W) + 1;
 
   localparam int RESET_CYCLES = 8;
   localparam int SWEEP_CYCLES = WORDS;
@@ -21,6 +27,10 @@
   localparam int ERROR_LIMIT = 20;
   localparam int WATCHDOG_CYCLES = 40000;
 
+  // the carry cases of +test=overflow charge BANKS + 3 words through the ports at LANES updates a cycle, about
+  // 2.36 million cycles at six banks and 2.88 million at eight
+  localparam int CARRY_WATCHDOG_CYCLES = (BANKS + 3) * CHARGE_UPDATES / LANES + WATCHDOG_CYCLES;
+
   // a response is at the pins RSP_LATENCY cycles after its request was, so it loads RSP_LATENCY - 1 edges after
   // the edge that samples the request
   localparam int RESPONSE_SLOTS = RSP_LATENCY;
@@ -127,6 +137,7 @@
   string test_name;
   int seed;
   int errors;
+  int watchdog_cycles;
   bit finished;
   logic [31:0] rng_state;
 
@@ -231,6 +242,7 @@
       logic [EXEC_W-1:0] executions;
       sum = value[DATA_W-1:EXEC_W] + SUM_W'(cycles);
       executions = value[EXEC_W-1:0] + EXEC_W'(count);
+      if (executions < value[EXEC_W-1:0]) executions = '1;
       return {sum, executions};
     endfunction
 
@@ -1110,6 +1122,229 @@
       read_expect(REG_STATUS, '0);
       check_counters(0, 0);
       note("reset clears the overflow flag and the counters");
+      carry_flags();
+    endtask
+
+    // carry flags
+
+    function logic [31:0] flag_of(int bank);
+      return 32'h4 << bank;
+    endfunction
+
+    // an update of a word that nothing drains before the slice is quiet, so the model adds it at once
+    function void put_settled(int bank, int word, logic [SHARE_W-1:0] cycles, logic [COUNT_W-1:0] count);
+      int lane;
+      if (free_lanes() == 0 || banks_busy[bank] || credits() < 1) begin
+        fail($sformatf("stimulus: no lane or credit for bank %0d", bank));
+        return;
+      end
+      lane = 0;
+      while (lane_busy[lane]) lane++;
+      lane_busy[lane] = 1;
+      banks_busy[bank] = 1;
+      next_upd_valid[lane] = 1'b1;
+      next_upd_bank[lane*BANK_W+:BANK_W] = BANK_W'(bank);
+      next_upd_word[lane*WORD_W+:WORD_W] = WORD_W'(word);
+      next_upd_cycles[lane*SHARE_W+:SHARE_W] = cycles;
+      next_upd_count[lane*COUNT_W+:COUNT_W] = count;
+      settled[bucket(bank, word)] = add_update(settled[bucket(bank, word)], cycles, count);
+      taken++;
+      updates_since_clear++;
+    endfunction
+
+    // charged words, one or two a bank
+    int charge_word [BANKS][2];
+    int charge_words [BANKS];
+
+    // Every lane takes a maximum update in every cycle that a credit allows, given to the banks with the most
+    // updates still to take, so that the banks with two words and those with one finish together.
+    task charge_all();
+      int left [BANKS][2];
+      int waiting;
+      int total;
+      foreach (left[bank, k]) left[bank][k] = k < charge_words[bank] ? CHARGE_UPDATES : 0;
+      waiting = 0;
+      total = 0;
+      foreach (left[bank, k]) total += left[bank][k];
+      while (total > 0) begin
+        bit picked [BANKS];
+        next_slot();
+        if (credits() == 0) begin
+          if (++waiting > QUIET_LIMIT) begin
+            fail($sformatf("no credit for %0d cycles while charging, %0d updates still to send", QUIET_LIMIT, total));
+            return;
+          end
+          continue;
+        end
+        waiting = 0;
+        foreach (picked[bank]) picked[bank] = 0;
+        for (int lane = 0; lane < LANES && credits() > 0; lane++) begin
+          int best;
+          best = -1;
+          for (int bank = 0; bank < BANKS; bank++)
+            if (!picked[bank] && left[bank][0] + left[bank][1] > 0 &&
+                (best < 0 || left[bank][0] + left[bank][1] > left[best][0] + left[best][1]))
+              best = bank;
+          if (best < 0) break;
+          picked[best] = 1;
+          if (left[best][0] >= left[best][1]) begin
+            put_settled(best, charge_word[best][0], {SHARE_W{1'b1}}, COUNT_W'(16));
+            left[best][0]--;
+          end else begin
+            put_settled(best, charge_word[best][1], {SHARE_W{1'b1}}, COUNT_W'(16));
+            left[best][1]--;
+          end
+          total--;
+        end
+      end
+    endtask
+
+    task clear_flags(logic [15:0] mask, logic [31:0] expected);
+      write_register(REG_STATUS, mask);
+      read_expect(REG_STATUS, expected);
+    endtask
+
+    task carry_flags();
+      int first_word;
+      int measured;
+      int kept;
+      int cleared;
+      int drained;
+      int other_word;
+      int first_seen;
+      int ticket [int];
+      logic [31:0] value;
+      logic [31:0] flags;
+      logic [31:0] expected;
+
+      reset_slice(RESET_CYCLES, 0);
+      wait_credits();
+      read_expect(REG_STATUS, '0);
+
+      // one word in every bank and a second in three of them, all left one update short of a carry
+      first_word = random_below(WORDS);
+      kept = random_below(BANKS);
+      cleared = (kept + 1 + random_below(BANKS - 1)) % BANKS;
+      drained = 0;
+      while (drained == kept || drained == cleared) drained++;
+      measured = drained;
+      foreach (charge_words[bank]) begin
+        charge_word[bank][0] = (first_word + bank) % WORDS;
+        charge_word[bank][1] = (first_word + 64 + bank) % WORDS;
+        charge_words[bank] = bank == kept || bank == cleared || bank == drained ? 2 : 1;
+      end
+      charge_all();
+      quiesce();
+      foreach (charge_words[bank])
+        for (int k = 0; k < charge_words[bank]; k++)
+          if (settled[bucket(bank, charge_word[bank][k])] !== '1)
+            fail($sformatf("stimulus: bank %0d word %0d charged to %h", bank, charge_word[bank][k],
+                           settled[bucket(bank, charge_word[bank][k])]));
+      read_expect(REG_STATUS, '0);
+      note($sformatf("%0d words with counts held at 0x%h and cycle sums at all ones, no flag set",
+                     BANKS + 3, {EXEC_W{1'b1}}));
+
+      // a drain of a word at both limits, with a maximum share of another word waiting behind it
+      other_word = (first_word + 32) % WORDS;
+      next_slot();
+      put_update(drained, other_word, {SHARE_W{1'b1}}, COUNT_W'(16));
+      for (int step = 0; step < 6; step++) begin
+        next_slot();
+        if (step == 2) void'(put_drain(drained, charge_word[drained][1], DRAIN_EXACT));
+        else void'(put_drain(drained, (first_word + 40 + step) % WORDS, DRAIN_LOOSE));
+      end
+      quiesce();
+      read_expect(REG_STATUS, '0);
+      drain_touched();
+      read_expect(REG_STATUS, '0);
+      note("a drain of a word at both limits sets no flag");
+
+      // STATUS in every cycle after a lone carrying update gives the first read that sees the flag
+      next_slot();
+      put_settled(measured, charge_word[measured][0], random_share(1), random_count(1));
+      for (int i = 1; i <= 12; i++) begin
+        next_slot();
+        ticket[i] = put_read(REG_STATUS, '0, '1);
+      end
+      idle(RESPONSE_SLOTS + 1);
+      first_seen = -1;
+      for (int i = 1; i <= 12; i++) begin
+        value = read_data.exists(ticket[i]) ? read_data[ticket[i]] : 'x;
+        if (first_seen < 0 && value === flag_of(measured)) first_seen = i;
+        else if (value !== (first_seen < 0 ? 32'h0 : flag_of(measured)))
+          fail($sformatf("STATUS %h in a read %0d cycles after a carry in bank %0d", value, i, measured));
+      end
+      if (first_seen < 0) begin
+        fail($sformatf("no STATUS read within 12 cycles saw the carry in bank %0d", measured));
+        return;
+      end
+
+      // the other banks carry together
+      next_slot();
+      for (int bank = 0; bank < BANKS; bank++) begin
+        if (bank == measured) continue;
+        if (free_lanes() == 0) next_slot();
+        put_settled(bank, charge_word[bank][0], random_share(1), random_count(1));
+      end
+      quiesce();
+      read_expect(REG_STATUS, STATUS_CARRY);
+      foreach (charge_words[bank]) touched[bucket(bank, charge_word[bank][0])] = 1;
+      drain_touched();
+      read_expect(REG_STATUS, STATUS_CARRY);
+      note("cycle-sum carries in every bank, exact words after them with the counts held");
+
+      // each flag cleared alone, and writes of 0 to a flag leave it
+      clear_flags(STATUS_RESERVED | 16'(STATUS_OVERFLOW | STATUS_SWEEP), STATUS_CARRY);
+      flags = STATUS_CARRY;
+      for (int bank = 0; bank < BANKS; bank++) begin
+        flags = flags & ~flag_of(bank);
+        clear_flags(STATUS_RESERVED | 16'(flag_of(bank)), flags);
+      end
+      note("each carry flag cleared alone while the later ones stay set");
+
+      // A clear that acts at the edge where the flag rises leaves it set, and one a cycle later clears it.
+      // From the read timing, the clear written one cycle after the first read that sees the flag acts at
+      // that edge.
+      next_slot();
+      put_settled(kept, charge_word[kept][1], random_share(1), random_count(1));
+      for (int i = 1; i <= first_seen + 3; i++) begin
+        next_slot();
+        if (i == first_seen + 1) put_write(REG_STATUS, 16'(flag_of(kept)));
+      end
+      idle(RESPONSE_SLOTS);
+      read_expect(REG_STATUS, flag_of(kept));
+
+      // the flag that the later clear takes is seen by exactly one read
+      next_slot();
+      put_settled(cleared, charge_word[cleared][1], random_share(1), random_count(1));
+      for (int i = 1; i <= first_seen + 3; i++) begin
+        next_slot();
+        expected = flag_of(kept) | (i == first_seen ? flag_of(cleared) : 32'h0);
+        if (i == first_seen + 2) put_write(REG_STATUS, 16'(flag_of(cleared)));
+        else if (i >= first_seen - 1) void'(put_read(REG_STATUS, expected, expected));
+      end
+      idle(RESPONSE_SLOTS);
+      read_expect(REG_STATUS, flag_of(kept));
+      touched[bucket(kept, charge_word[kept][1])] = 1;
+      touched[bucket(cleared, charge_word[cleared][1])] = 1;
+      drain_touched();
+      note($sformatf("flag first read %0d cycles after the carrying update, kept by a clear %0d cycles after it",
+                     first_seen, first_seen + 1));
+
+      // reset clears the flags, and STATUS shows only the sweep until it ends
+      read_expect(REG_STATUS, flag_of(kept));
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
@@ -1173,6 +1408,7 @@
     if (rng_state == 0) rng_state = 1;
     runs.idle_inputs();
     $display("run %s: seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns);
+    watchdog_cycles = test_name == "overflow" ? CARRY_WATCHDOG_CYCLES : WATCHDOG_CYCLES;
 
     fork
       forever begin
@@ -1180,8 +1416,8 @@
         clk = ~clk;
       end
       begin
-        #(real'(WATCHDOG_CYCLES) * clk_period_ns);
-        runs.fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
+        #(real'(watchdog_cycles) * clk_period_ns);
+        runs.fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
         runs.finish_run();
       end
     join_none
--- a/tb/tre_tb.sv
+++ b/tb/tre_tb.sv
@@ -1310,7 +1310,8 @@
         fail($sformatf("%s: unattributed cycles %0d, expected %0d", label, unattributed, model.unattributed));
       reg_expect(ADDR_STATUS, 32'(model.status_flags()), 32'h17, {label, ": STATUS"});
       for (int s = 0; s < SLICES; s++) begin
-        reg_expect(slice_address(s, SLICE_STATUS), 0, 32'hFFFF, $sformatf("%s: slice %0d STATUS", label, s));
+        reg_expect(slice_address(s, SLICE_STATUS), 32'(model.slice_status(s)), 32'hFFFF,
+                   $sformatf("%s: slice %0d STATUS", label, s));
         reg_read(slice_address(s, SLICE_UPDATES), updates[s]);
         if (updates[s] !== model.slice_updates[s])
           fail($sformatf("%s: slice %0d UPDATES %0d, expected %0d", label, s, updates[s], model.slice_updates[s]));
@@ -1434,6 +1435,7 @@
       reg_expect(ADDR_MAP_ADDR, 32'h123, 32'hFFF, "MAP_ADDR width");
       for (int s = 0; s < SLICES; s++) begin
         reg_write(slice_address(s, SLICE_STATUS), 32'hFFFF);
+        model.clear_carry(s, 16'hFFFF);
         reg_expect(slice_address(s, SLICE_STATUS), 0, 32'hFFFF, "slice STATUS after a write of ones");
       end
       note("register map: unmapped and unaligned addresses answer apb_slverr, read-only writes are ignored");
