diff -ruN a/tb/are_bench_pkg.sv b/tb/are_bench_pkg.sv
--- a/tb/are_bench_pkg.sv	2026-12-26 22:43:16.703847735 +0000
+++ b/tb/are_bench_pkg.sv	2026-12-26 23:06:00.199400612 +0000
@@ -24,8 +24,12 @@
 
   localparam int ERROR_CREDIT = 0;
   localparam int ERROR_LENGTH = 1;
-  localparam int ERROR_ORDER  = 2;
-  localparam int ERROR_FORMAT = 4;
+  localparam int ERROR_ORDER    = 2;
+  localparam int ERROR_OVERFLOW = 3;
+  localparam int ERROR_FORMAT   = 4;
+
+  localparam longint SUM_MAX = 64'sd2147483647;
+  localparam longint SUM_MIN = -64'sd2147483648;
 
   localparam int SEND_CHUNKWISE = 0;
   localparam int SEND_RANDOM    = 1;
@@ -73,6 +77,9 @@
     logic [31:0] value[$];
     int          contributions[$];
     realtime     arrival[$];
+    realtime     last_value[$];
+    bit          overflow[$];
+    int          overflow_event[$];
     int          window_of[$];
     int          window_start[$];
     int          window_end[$];
@@ -110,8 +117,10 @@
     int position[8];
     logic [31:0] smallest;
     logic [31:0] sum;
+    longint exact;
     int count;
     realtime first;
+    realtime taken;
     bit found;
     int window;
 
@@ -144,19 +153,27 @@
         end
       end
 
-      sum = '0;
+      // Exact sum, clamped once to the signed 32-bit range
+      exact = 0;
       count = 0;
+      taken = 0.0;
       for (int p = 0; p < 8; p++) begin
         if (position[p] < lists[p].index.size() && lists[p].index[position[p]] == smallest) begin
-          sum = sum + lists[p].value[position[p]];
+          exact += longint'($signed(lists[p].value[position[p]]));
+          if (lists[p].arrival[position[p]] > taken) taken = lists[p].arrival[position[p]];
           count++;
           position[p]++;
         end
       end
+      if (exact > SUM_MAX) sum = 32'h7FFF_FFFF;
+      else if (exact < SUM_MIN) sum = 32'h8000_0000;
+      else sum = 32'(exact);
       step.index.push_back(smallest);
       step.value.push_back(sum);
       step.contributions.push_back(count);
       step.arrival.push_back(first);
+      step.last_value.push_back(taken);
+      step.overflow.push_back(exact > SUM_MAX || exact < SUM_MIN);
       step.input_entries += count;
     end
 
@@ -282,6 +299,68 @@
       error_time[error_bit] = $realtime;
     endfunction
 
+    // Each overflow lies between the clk edge that took its index's last value and the one that transferred its sum
+    realtime overflow_taken[$];
+    realtime overflow_transfer[$];
+
+    function int add_overflow(realtime last_value);
+      overflow_taken.push_back(last_value + clk_period / 2.0);
+      overflow_transfer.push_back(PENDING);
+      return overflow_taken.size() - 1;
+    endfunction
+
+    // Lists that are not yet a whole step may hold an index that has already overflowed
+    function bit partial_step_held();
+      for (int p = 0; p < 8; p++) begin
+        if (open_list[p].index.size() > 0 || done_list[p].size() > 0) return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    // 0 must read clear, 1 must read set, 2 either, from the interface's rules for bit 3
+    function int overflow_expectation(realtime request_time, realtime acknowledge_time);
+      bit cleared;
+      bit surely;
+      bit maybe;
+      cleared = error_clear_acknowledge[ERROR_OVERFLOW] != NEVER;
+      surely = 1'b0;
+      maybe = 1'b0;
+      foreach (overflow_taken[i]) begin
+        if (cleared && error_clear_request[ERROR_OVERFLOW] > overflow_transfer[i]) continue;
+        if (acknowledge_time < overflow_taken[i]) continue;
+        if (request_time > overflow_transfer[i] && (!cleared || error_clear_acknowledge[ERROR_OVERFLOW] < overflow_taken[i])) begin
+          surely = 1'b1;
+        end else begin
+          maybe = 1'b1;
+        end
+      end
+      if (surely) return 1;
+      if (maybe || partial_step_held()) return 2;
+      return 0;
+    endfunction
+
+    // Sums that a test names, held to the scoreboard's own result
+    logic [31:0] directed_value[logic [31:0]];
+    bit          directed_overflow[logic [31:0]];
+
+    function void expect_sum(logic [31:0] index, logic [31:0] value, bit overflow);
+      directed_value[index] = value;
+      directed_overflow[index] = overflow;
+    endfunction
+
+    function void check_directed(step_expect step);
+      for (int i = 0; i < step.index.size(); i++) begin
+        if (!directed_value.exists(step.index[i])) continue;
+        if (step.value[i] != directed_value[step.index[i]] || step.overflow[i] != directed_overflow[step.index[i]]) begin
+          fail($sformatf("scoreboard sum of index 0x%08h is 0x%08h with overflow %0b, expected 0x%08h with overflow %0b",
+                         step.index[i], step.value[i], step.overflow[i], directed_value[step.index[i]],
+                         directed_overflow[step.index[i]]));
+        end
+        directed_value.delete(step.index[i]);
+        directed_overflow.delete(step.index[i]);
+      end
+    endfunction
+
     function void reset_bookkeeping();
       for (int c = 0; c < COUNTERS; c++) begin
         counter_total[c] = 0;
@@ -296,6 +375,8 @@
         error_clear_request[b] = NEVER;
         error_clear_acknowledge[b] = NEVER;
       end
+      overflow_taken.delete();
+      overflow_transfer.delete();
     endfunction
 
     // 0 must read clear, 1 must read set, 2 either
@@ -440,6 +521,10 @@
         step = build_step(lists);
         step.number = steps_built;
         steps_built++;
+        for (int i = 0; i < step.index.size(); i++) begin
+          step.overflow_event.push_back(step.overflow[i] ? add_overflow(step.last_value[i]) : -1);
+        end
+        check_directed(step);
         expected_steps.push_back(step);
         match_pending();
         count_event(COUNTER_STEPS_IN, 1, $realtime);
@@ -516,6 +601,7 @@
     int      release_priority_peer = -1;
     bit      release_priority_sent = 1'b0;
     bit      junk_in_reset = 1'b0;
+    bit      overflow_in_reset = 1'b0;
     bit      junk_when_idle = 1'b0;
     bit      first_beat_after_core_reset = 1'b0;
     int      first_beats_sent = 0;
@@ -600,8 +686,17 @@
       beat_t beat;
 
       if (core_reset_active) begin
-        if (junk_in_reset && cycles_in_reset >= 3 && cycles_in_reset <= 12) drive_junk();
-        else drive_idle();
+        if (overflow_in_reset && cycles_in_reset >= 3 && cycles_in_reset <= 12) begin
+          for (int e = 0; e < 4; e++) beat.data[64*e +: 64] = {32'(64 + e), 32'h7FFF_FFFF};
+          beat.keep = 4'b1111;
+          beat.last = 1'b1;
+          beat.eol = 1'b1;
+          drive_beat(cycles_in_reset % 8, beat);
+        end else if (junk_in_reset && cycles_in_reset >= 3 && cycles_in_reset <= 12) begin
+          drive_junk();
+        end else begin
+          drive_idle();
+        end
         return;
       end
 
@@ -746,6 +841,11 @@
       end
     endfunction
 
+    // The beat is sampled half a cycle ahead of the clk edge that transfers it
+    function void note_transfer(step_expect step, int position, realtime moment);
+      if (step.overflow_event[position] >= 0) overflow_transfer[step.overflow_event[position]] = moment + clk_period / 2.0;
+    endfunction
+
     function void match_beat(egress_beat_t beat, realtime moment, longint beat_cycle);
       step_expect step;
       logic [255:0] expected;
@@ -779,6 +879,7 @@
         while (position < step.index.size() && step.index[position][31:3] == group) begin
           expected[32*step.index[position][2:0] +: 32] = step.value[position];
           retired += step.contributions[position];
+          note_transfer(step, position, moment);
           position++;
         end
         if (beat.data != expected) fail($sformatf("%s: dense data %064h, expected %064h", where, beat.data, expected));
@@ -797,6 +898,7 @@
           lock_window(step, window, 1'b0, moment, where);
           expected[64*e +: 64] = {step.index[position], step.value[position]};
           retired += step.contributions[position];
+          note_transfer(step, position, moment);
           position++;
           if (position == step.window_end[window]) count_event(COUNTER_SPARSE, 1, moment);
         end
@@ -822,6 +924,10 @@
       if (position >= step.index.size()) finish_step(moment);
     endfunction
 
+    // Egress beats kept for a comparison with a golden case
+    bit           capture_egress = 1'b0;
+    egress_beat_t captured[$];
+
     function void egress_cycle();
       bit ready;
       egress_beat_t beat;
@@ -845,6 +951,7 @@
       if (tx_valid && ready) begin
         egress_beats++;
         last_transfer_cycle = cycle;
+        if (capture_egress) captured.push_back(beat);
         pending_beats.push_back(beat);
         pending_time.push_back($realtime);
         pending_cycle.push_back(cycle);
@@ -1298,20 +1405,42 @@
       judge_counter(counter, longint'(value), request_time, acknowledge_time);
     endtask
 
+    function void judge_errors(logic [31:0] value, realtime request_time, realtime acknowledge_time, bit overflow_judged = 1'b0);
+      int expectation;
+      if (value[31:5] != 0) fail($sformatf("ERRORS reads 0x%08h with reserved bits set", value));
+      for (int b = 0; b < 5; b++) begin
+        if (b == ERROR_OVERFLOW && overflow_judged) continue;
+        if (b == ERROR_OVERFLOW) expectation = overflow_expectation(request_time, acknowledge_time);
+        else expectation = error_expectation(b, request_time);
+        if (expectation != 2 && value[b] != expectation[0]) begin
+          fail($sformatf("ERRORS bit %0d reads %0b, expected %0d (ERRORS 0x%08h)", b, value[b], expectation, value));
+        end
+      end
+    endfunction
+
     task check_errors();
       logic [31:0] value;
       realtime request_time;
       realtime acknowledge_time;
+      register_read(ADDRESS_ERRORS, value, request_time, acknowledge_time);
+      judge_errors(value, request_time, acknowledge_time);
+    endtask
+
+    // The case must leave bit 3 certain, and the read must show it
+    task expect_overflow_flag(input bit expected, input string where);
+      logic [31:0] value;
+      realtime request_time;
+      realtime acknowledge_time;
       int expectation;
       register_read(ADDRESS_ERRORS, value, request_time, acknowledge_time);
-      if (value[31:5] != 0 || value[3]) fail($sformatf("ERRORS reads 0x%08h with reserved bits set", value));
-      for (int b = 0; b < 5; b++) begin
-        if (b == 3) continue;
-        expectation = error_expectation(b, request_time);
-        if (expectation != 2 && value[b] != expectation[0]) begin
-          fail($sformatf("ERRORS bit %0d reads %0b, expected %0d (ERRORS 0x%08h)", b, value[b], expectation, value));
-        end
+      expectation = overflow_expectation(request_time, acknowledge_time);
+      if (expectation != int'(expected)) begin
+        fail($sformatf("%s: the bench cannot be sure of ERRORS bit 3 (expectation %0d, wanted %0b)", where, expectation, expected));
+      end
+      if (value[ERROR_OVERFLOW] != expected) begin
+        fail($sformatf("%s: ERRORS bit 3 reads %0b, expected %0b (ERRORS 0x%08h)", where, value[ERROR_OVERFLOW], expected, value));
       end
+      judge_errors(value, request_time, acknowledge_time, 1'b1);
     endtask
 
     task clear_errors(input logic [31:0] bits);
@@ -1789,7 +1918,7 @@
       register_write(ADDRESS_CONTROL, 32'h1);
       check_quiet();
 
-      report("CASE ERRORS bits set by errors, cleared by writing 1, reserved bit 3");
+      report("CASE ERRORS bits set by errors and cleared by writing 1");
       build_add(2, 32'd10, 32'd1);
       build_add(2, 32'd20, 32'd1);
       build_add(2, 32'd20, 32'd5);
@@ -2106,7 +2235,7 @@
       build_add(7, 32'hFFFF_FFFF, 32'd9);
       enqueue_step(CHUNK_RANDOM);
 
-      report("CASE two empty steps in a row, then a sparse window at the top with a zero sum");
+      report("CASE two empty steps in a row, then a sparse window at the top whose last sum is -2^32");
       enqueue_step(CHUNK_FULL);
       enqueue_step(CHUNK_FULL);
       for (int p = 0; p < 8; p++) build_add(p, 32'hFFFF_FFF0 + 32'(p), $urandom());
@@ -2114,7 +2243,7 @@
       build_add(5, 32'hFFFF_FFFF, 32'h8000_0000);
       enqueue_step(CHUNK_SMALL);
 
-      report("CASE sums that wrap and sums of zero");
+      report("CASE sums that saturate and sums of zero");
       for (int p = 0; p < 8; p++) begin
         build_add(p, 32'h0000_1000, 32'h7FFF_FFFF);
         build_add(p, 32'h0000_1001, (p % 2 == 0) ? 32'd5 : -32'sd5);
@@ -2269,6 +2398,492 @@
       check_quiet();
     endtask
 
+    // Saturation stimulus
+    function void add_all(logic [31:0] index, logic [31:0] value);
+      for (int p = 0; p < 8; p++) build_add(p, index, value);
+    endfunction
+
+    function void add_halves(logic [31:0] index, logic [31:0] low_peers, logic [31:0] high_peers);
+      for (int p = 0; p < 8; p++) build_add(p, index, (p < 4) ? low_peers : high_peers);
+    endfunction
+
+    function void add_single(logic [31:0] index);
+      build_add($urandom_range(7, 0), index, 32'($urandom_range(1000, 0)));
+    endfunction
+
+    // A step whose index holds two equal values from peers 0 and 1, clamped to the limit of their sign
+    function void send_overflow_step(logic [31:0] index, logic [31:0] value);
+      add_single(index - 1);
+      build_add(0, index, value);
+      build_add(1, index, value);
+      expect_sum(index, value, 1'b1);
+      add_single(index + 1);
+      enqueue_step(CHUNK_FULL);
+    endfunction
+
+    function int newest_transfer_pending();
+      if (overflow_transfer.size() == 0) return 1;
+      return overflow_transfer[overflow_transfer.size() - 1] == PENDING;
+    endfunction
+
+    task wait_steps_built(int count, int limit);
+      int waited;
+      waited = 0;
+      while (steps_built < count && waited < limit) begin
+        @(cycle_event);
+        waited++;
+      end
+      if (steps_built < count) fail($sformatf("only %0d of %0d steps complete at ingress after %0d cycles", steps_built, count, limit));
+    endtask
+
+    task mgmt_reset_release(int epoch);
+      drive_mgmt_reset(1'b1);
+      epoch_end[epoch] = $realtime + 16.0 * MGMT_PERIOD;
+      threshold_register = 128;
+    endtask
+
+    // A golden case of the saturating reference model, its beats sent in file order for each peer
+    task replay_golden(string name);
+      logic [271:0] records[2048];
+      logic [299:0] outputs[512];
+      egress_beat_t expected[$];
+      egress_beat_t beat;
+      logic [31:0] golden_registers[5];
+      bit ended;
+      bit registers_seen;
+      int beats_sent;
+
+      for (int i = 0; i < 2048; i++) records[i] = '0;
+      for (int i = 0; i < 512; i++) outputs[i] = '0;
+      $readmemh({"tests/cases_saturating/", name, ".in.hex"}, records);
+      $readmemh({"tests/cases_saturating/", name, ".out.hex"}, outputs);
+
+      // Expected beats and registers
+      ended = 1'b0;
+      registers_seen = 1'b0;
+      foreach (outputs[i]) begin
+        if (outputs[i][299:296] == 4'hF) begin
+          ended = 1'b1;
+          break;
+        end
+        if (outputs[i][299:296] == 4'h2) begin
+          for (int f = 0; f < 5; f++) golden_registers[f] = outputs[i][32*f +: 32];
+          registers_seen = 1'b1;
+        end else begin
+          beat.data = outputs[i][255:0];
+          beat.dense = outputs[i][292];
+          beat.group = outputs[i][284:256];
+          beat.count = outputs[i][290:288];
+          beat.step_end = outputs[i][293];
+          expected.push_back(beat);
+        end
+      end
+      if (!ended || !registers_seen) begin
+        fail($sformatf("golden case %s: no end or registers record in its expected beats", name));
+        return;
+      end
+
+      clear_errors(32'h1F);
+      register_write(ADDRESS_CONTROL, 32'h1);
+      captured.delete();
+      capture_egress = 1'b1;
+
+      // Stimulus
+      ended = 1'b0;
+      beats_sent = 0;
+      foreach (records[i]) begin
+        if (records[i][271:268] == 4'hF) begin
+          ended = 1'b1;
+          break;
+        end
+        if (records[i][271:268] == 4'h1) begin
+          write_threshold(int'(records[i][8:0]));
+        end else begin
+          push_beat(int'(records[i][262:260]), records[i][259:256], records[i][264], records[i][265], records[i][255:0], 1'b0);
+          beats_sent++;
+        end
+      end
+      if (!ended) fail($sformatf("golden case %s: no end record in its stimulus", name));
+      drain(50000);
+      capture_egress = 1'b0;
+
+      // Beats and registers against the golden ones
+      if (captured.size() != expected.size()) begin
+        fail($sformatf("golden case %s: %0d egress beats, expected %0d", name, captured.size(), expected.size()));
+      end
+      for (int i = 0; i < captured.size() && i < expected.size(); i++) begin
+        if (captured[i] != expected[i]) begin
+          fail($sformatf("golden case %s, beat %0d: %s, expected %s", name, i, beat_text(captured[i]), beat_text(expected[i])));
+        end
+      end
+      read_expect(ADDRESS_ERRORS, golden_registers[0], {"ERRORS after golden case ", name});
+      read_expect(ADDRESS_STEPS, golden_registers[1], {"STEPS after golden case ", name});
+      read_expect(ADDRESS_DENSE, golden_registers[2], {"DENSE after golden case ", name});
+      read_expect(ADDRESS_SPARSE, golden_registers[3], {"SPARSE after golden case ", name});
+      read_expect(ADDRESS_ENTRIES, golden_registers[4], {"ENTRIES after golden case ", name});
+      report($sformatf("GOLDEN %s: %0d ingress beats, %0d egress beats compared, ERRORS 0x%08h", name, beats_sent,
+                       expected.size(), golden_registers[0]));
+      check_errors();
+      clear_errors(32'h1F);
+    endtask
+
+    task test_saturation();
+      string golden_cases[$];
+      logic [31:0] base;
+      logic [31:0] index;
+      logic [31:0] value;
+      logic [31:0] order_values[4];
+      int peer_sets[4][4];
+      int order[4];
+      int slot;
+      int epoch;
+      int points;
+      int cleared;
+      int kept;
+      bit completed;
+      realtime request_time;
+      realtime acknowledge_time;
+      realtime reset_start;
+      realtime duration;
+      realtime read_request;
+      realtime read_acknowledge;
+
+      set_traffic(SEND_RANDOM, 5, READY_RANDOM, 1'b1);
+      ready_percent = 85;
+
+      report("CASE golden cases of the saturating reference model, compared beat for beat and register by register");
+      golden_cases = '{"saturate_at_limits", "saturate_both_limits", "saturate_four_value_orders", "saturate_repeat_dropped",
+                       "overflow_dense_window", "overflow_sparse_window", "overflow_across_beats"};
+      foreach (golden_cases[i]) replay_golden(golden_cases[i]);
+      write_threshold(128);
+
+      report("CASE exact sums above 2^31 - 1 go out as 0x7FFFFFFF and set ERRORS bit 3");
+      base = 32'h0001_0000;
+      build_add(0, base + 0, 32'h7FFF_FFFF);
+      build_add(1, base + 0, 32'h0000_0001);
+      expect_sum(base + 0, 32'h7FFF_FFFF, 1'b1);
+      add_all(base + 1, 32'h7FFF_FFFF);
+      expect_sum(base + 1, 32'h7FFF_FFFF, 1'b1);
+      build_add(3, base + 2, 32'h4000_0000);
+      build_add(6, base + 2, 32'h4000_0000);
+      expect_sum(base + 2, 32'h7FFF_FFFF, 1'b1);
+      build_add(5, base + 3, 32'h7FFF_FFFF);
+      build_add(7, base + 3, 32'h7FFF_FFFF);
+      expect_sum(base + 3, 32'h7FFF_FFFF, 1'b1);
+      for (int i = 4; i < 24; i++) add_single(base + 32'(i));
+      enqueue_step(CHUNK_SMALL);
+      drain(50000);
+      expect_overflow_flag(1'b1, "after sums above 2^31 - 1");
+      clear_errors(32'h8);
+      expect_overflow_flag(1'b0, "after writing 1 to bit 3");
+
+      report("CASE exact sums below -2^31 go out as 0x80000000 and set ERRORS bit 3");
+      base = 32'h0002_0000;
+      build_add(0, base + 0, 32'h8000_0000);
+      build_add(7, base + 0, 32'hFFFF_FFFF);
+      expect_sum(base + 0, 32'h8000_0000, 1'b1);
+      add_all(base + 1, 32'h8000_0000);
+      expect_sum(base + 1, 32'h8000_0000, 1'b1);
+      add_all(base + 2, 32'hEFFF_FFFF);
+      expect_sum(base + 2, 32'h8000_0000, 1'b1);
+      build_add(2, base + 3, 32'hC000_0000);
+      build_add(5, base + 3, 32'hBFFF_FFFF);
+      expect_sum(base + 3, 32'h8000_0000, 1'b1);
+      for (int i = 4; i < 24; i++) add_single(base + 32'(i));
+      enqueue_step(CHUNK_SMALL);
+      drain(50000);
+      expect_overflow_flag(1'b1, "after sums below -2^31");
+      clear_errors(32'h8);
+      expect_overflow_flag(1'b0, "after writing 1 to bit 3");
+
+      report("CASE sums that reach 2^31 - 1 or -2^31 exactly, some through partial sums far beyond them, set nothing");
+      base = 32'h0003_0000;
+      build_add(0, base + 0, 32'h7FFF_FFFE);
+      build_add(4, base + 0, 32'h0000_0001);
+      expect_sum(base + 0, 32'h7FFF_FFFF, 1'b0);
+      build_add(6, base + 1, 32'h7FFF_FFFF);
+      expect_sum(base + 1, 32'h7FFF_FFFF, 1'b0);
+      build_add(1, base + 2, 32'h8000_0000);
+      expect_sum(base + 2, 32'h8000_0000, 1'b0);
+      build_add(0, base + 3, 32'h7FFF_FFFF);
+      build_add(1, base + 3, 32'h7FFF_FFFF);
+      build_add(2, base + 3, 32'h8000_0001);
+      expect_sum(base + 3, 32'h7FFF_FFFF, 1'b0);
+      build_add(0, base + 4, 32'h8000_0000);
+      build_add(1, base + 4, 32'h8000_0000);
+      build_add(2, base + 4, 32'h7FFF_FFFF);
+      build_add(3, base + 4, 32'h0000_0001);
+      expect_sum(base + 4, 32'h8000_0000, 1'b0);
+      add_all(base + 5, 32'hF000_0000);
+      expect_sum(base + 5, 32'h8000_0000, 1'b0);
+      for (int p = 0; p < 8; p++) build_add(p, base + 6, (p < 4) ? 32'h7FFF_FFFF : (p < 7) ? 32'h8000_0000 : 32'd3);
+      expect_sum(base + 6, 32'h7FFF_FFFF, 1'b0);
+      for (int p = 0; p < 8; p++) build_add(p, base + 7, (p < 4) ? 32'h8000_0000 : (p < 7) ? 32'h7FFF_FFFF : 32'd3);
+      expect_sum(base + 7, 32'h8000_0000, 1'b0);
+      add_halves(base + 8, 32'h7FFF_FFFF, 32'h8000_0000);
+      expect_sum(base + 8, 32'hFFFF_FFFC, 1'b0);
+      add_halves(base + 9, 32'h8000_0000, 32'h7FFF_FFFF);
+      expect_sum(base + 9, 32'hFFFF_FFFC, 1'b0);
+      for (int i = 10; i < 30; i++) add_single(base + 32'(i));
+      enqueue_step(CHUNK_SMALL);
+      drain(50000);
+      expect_overflow_flag(1'b0, "after sums that reach a limit exactly");
+
+      // Equal indices leave the tree in peer order, so the peer assignment sets the order of the adds
+      report("CASE +0x7FFFFFFF, +0x7FFFFFFF, -0x80000000 and -0x7FFFFFFF on one index in all 24 peer assignments, over four sets of peers, alone and beside zeros from the other four peers, sum to -1 with no flag");
+      order_values = '{32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h8000_0000, 32'h8000_0001};
+      peer_sets = '{'{0, 1, 2, 3}, '{4, 5, 6, 7}, '{0, 2, 5, 7}, '{1, 3, 4, 6}};
+      for (int zeros = 0; zeros < 2; zeros++) begin
+        for (int s = 0; s < 4; s++) begin
+          base = 32'h0004_0000 + 32'h100 * 32'(4 * zeros + s);
+          slot = 0;
+          for (int a = 0; a < 4; a++) begin
+            for (int b = 0; b < 4; b++) begin
+              for (int c = 0; c < 4; c++) begin
+                if (b == a || c == a || c == b) continue;
+                order = '{a, b, c, 6 - a - b - c};
+                index = base + 32'(slot);
+                for (int p = 0; p < 8; p++) begin
+                  for (int j = 0; j < 4; j++) begin
+                    if (peer_sets[s][j] == p) build_add(p, index, order_values[order[j]]);
+                  end
+                  if (zeros == 1 && p != peer_sets[s][0] && p != peer_sets[s][1] && p != peer_sets[s][2] &&
+                      p != peer_sets[s][3]) begin
+                    build_add(p, index, 32'h0);
+                  end
+                end
+                expect_sum(index, 32'hFFFF_FFFF, 1'b0);
+                slot++;
+              end
+            end
+          end
+          if (slot != 24) fail($sformatf("%0d peer assignments built, not 24", slot));
+        end
+      end
+      enqueue_step(CHUNK_RANDOM);
+      drain(50000);
+      expect_overflow_flag(1'b0, "after the 192 sums of -1");
+
+      report("CASE overflows above and below the limits in a dense window of fill 202 at threshold 128");
+      build_window_interleaved(24'h000500, 0, 200);
+      build_add(0, 32'h0005_00E6, 32'h7FFF_FFFF);
+      build_add(1, 32'h0005_00E6, 32'h7FFF_FFFF);
+      expect_sum(32'h0005_00E6, 32'h7FFF_FFFF, 1'b1);
+      build_add(2, 32'h0005_00F0, 32'h8000_0000);
+      build_add(3, 32'h0005_00F0, 32'h8000_0000);
+      expect_sum(32'h0005_00F0, 32'h8000_0000, 1'b1);
+      enqueue_step(CHUNK_RANDOM);
+      drain(50000);
+      expect_overflow_flag(1'b1, "after an overflow in a dense window");
+      clear_errors(32'h8);
+      expect_overflow_flag(1'b0, "after writing 1 to bit 3");
+
+      report("CASE overflows above and below the limits in a sparse window of fill 6, beside a sparse window without one");
+      base = 32'h0006_0000;
+      add_single(base + 3);
+      add_single(base + 17);
+      build_add(4, base + 40, 32'h8000_0000);
+      build_add(6, base + 40, 32'h8000_0000);
+      expect_sum(base + 40, 32'h8000_0000, 1'b1);
+      build_add(2, base + 41, 32'h6000_0000);
+      build_add(7, base + 41, 32'h6000_0000);
+      expect_sum(base + 41, 32'h7FFF_FFFF, 1'b1);
+      add_single(base + 90);
+      add_single(base + 200);
+      for (int i = 0; i < 10; i++) add_single(base + 32'h100 + 32'(7 * i));
+      enqueue_step(CHUNK_RANDOM);
+      drain(50000);
+      expect_overflow_flag(1'b1, "after an overflow in a sparse window");
+      clear_errors(32'h8);
+      expect_overflow_flag(1'b0, "after writing 1 to bit 3");
+
+      // Eight contributions span at least two root beats, and the fillers move the index's place in them
+      report("CASE overflows that only the contributions of a later root beat complete, with sums that need up to 35 bits, and one that ends the step");
+      base = 32'h0007_0000;
+      build_add(0, base + 0, 32'd5);
+      add_all(base + 1, 32'h1000_0000);
+      expect_sum(base + 1, 32'h7FFF_FFFF, 1'b1);
+      build_add(1, base + 2, 32'd1);
+      build_add(2, base + 2, 32'd2);
+      add_all(base + 3, 32'hEFFF_FFFF);
+      expect_sum(base + 3, 32'h8000_0000, 1'b1);
+      for (int p = 0; p < 3; p++) build_add(p, base + 4, 32'(p));
+      add_halves(base + 5, 32'h7FFF_FFFF, 32'h0);
+      expect_sum(base + 5, 32'h7FFF_FFFF, 1'b1);
+      for (int p = 0; p < 3; p++) build_add(p + 4, base + 6, 32'(p));
+      build_add(3, base + 7, 32'h7FFF_FFFF);
+      build_add(4, base + 7, 32'h7FFF_FFFF);
+      expect_sum(base + 7, 32'h7FFF_FFFF, 1'b1);
+      add_halves(base + 8, 32'h0, 32'h8000_0000);
+      expect_sum(base + 8, 32'h8000_0000, 1'b1);
+      for (int p = 0; p < 7; p++) build_add(p, base + 9, 32'h7FFF_FFFF);
+      build_add(7, base + 9, 32'h8000_0000);
+      expect_sum(base + 9, 32'h7FFF_FFFF, 1'b1);
+      for (int i = 10; i < 40; i++) add_single(base + 32'(i));
+      add_all(base + 32'hFF, 32'h9000_0000);
+      expect_sum(base + 32'hFF, 32'h8000_0000, 1'b1);
+      enqueue_step(CHUNK_SMALL);
+      drain(50000);
+      expect_overflow_flag(1'b1, "after overflows across root beats");
+      clear_errors(32'h8);
+      expect_overflow_flag(1'b0, "after writing 1 to bit 3");
+
+      report("CASE a step of one index whose carry is flushed by the end of the step");
+      add_all(32'h0007_8000, 32'h7FFF_FFFF);
+      expect_sum(32'h0007_8000, 32'h7FFF_FFFF, 1'b1);
+      enqueue_step(CHUNK_FULL);
+      drain(50000);
+      expect_overflow_flag(1'b1, "after a one-index step");
+
+      report("CASE writes of 0 and of the other ERRORS bits keep bit 3, writing 1 clears it, and a later overflow sets it again");
+      clear_errors(32'h0);
+      expect_overflow_flag(1'b1, "after writing 0 to ERRORS");
+      clear_errors(32'h17);
+      expect_overflow_flag(1'b1, "after writing 0x17 to ERRORS");
+      clear_errors(32'hFFFF_FFF7);
+      expect_overflow_flag(1'b1, "after writing 0xFFFFFFF7 to ERRORS");
+      clear_errors(32'h8);
+      expect_overflow_flag(1'b0, "after writing 0x8 to ERRORS");
+      expect_overflow_flag(1'b0, "read again after the clear");
+      send_overflow_step(32'h0008_0010, 32'h8000_0000);
+      drain(50000);
+      expect_overflow_flag(1'b1, "after a later overflow");
+      clear_errors(32'hFFFF_FFFF);
+      expect_overflow_flag(1'b0, "after writing all ones to ERRORS");
+
+      report("CASE rst_n alone at minimum length clears bit 3, read in the first cycle after it and later");
+      send_overflow_step(32'h0009_0010, 32'h7FFF_FFFF);
+      drain(50000);
+      expect_overflow_flag(1'b1, "before rst_n");
+      core_reset_pulse(reset_min_ns);
+      expect_overflow_flag(1'b0, "in the first cycle after rst_n");
+      wait_credits_home(400);
+      expect_overflow_flag(1'b0, "after rst_n and the initial credits");
+
+      report("CASE rst_n alone cuts an overflowed step held by tx_ready low: the step is lost and sets nothing after the reset");
+      ready_mode = READY_RANDOM;
+      ready_percent = 0;
+      slot = steps_built;
+      for (int i = 0; i < 64; i++) add_single(32'h000A_0000 + 32'(3 * i));
+      add_all(32'h000A_0100, 32'h7FFF_FFFF);
+      add_all(32'h000A_0101, 32'h8000_0000);
+      for (int i = 0; i < 64; i++) add_single(32'h000A_0200 + 32'(3 * i));
+      enqueue_step(CHUNK_FULL);
+      wait_steps_built(slot + 1, 5000);
+      wait_cycles(80);
+      if (overflow_taken.size() != 2) fail($sformatf("the cut step holds %0d overflows, not 2", overflow_taken.size()));
+      core_reset_pulse(reset_min_ns);
+      expect_overflow_flag(1'b0, "in the first cycle after rst_n cut an overflowed step");
+      ready_percent = 85;
+      wait_credits_home(400);
+      wait_cycles(300);
+      expect_overflow_flag(1'b0, "300 cycles after rst_n cut an overflowed step");
+      drain(5000);
+
+      report("CASE beats that would overflow, driven during rst_n, are dropped without an error");
+      overflow_in_reset = 1'b1;
+      core_reset_pulse(reset_min_ns);
+      overflow_in_reset = 1'b0;
+      wait_credits_home(400);
+      expect_overflow_flag(1'b0, "after overflowing beats during rst_n");
+      send_overflow_step(32'h000B_0010, 32'h7FFF_FFFF);
+      drain(50000);
+      expect_overflow_flag(1'b1, "after the first overflow that follows rst_n");
+      clear_errors(32'h8);
+      expect_overflow_flag(1'b0, "after writing 1 to bit 3");
+
+      report("CASE mgmt_rst_n alone at minimum length keeps bit 3, read in the first cycle after it");
+      send_overflow_step(32'h000C_0010, 32'h8000_0000);
+      drain(50000);
+      expect_overflow_flag(1'b1, "before mgmt_rst_n");
+      mgmt_reset_pulse(reset_min_ns);
+      expect_overflow_flag(1'b1, "in the first cycle after mgmt_rst_n");
+      read_expect(ADDRESS_THRESHOLD, 32'd128, "DENSE_THRESHOLD after a register port reset");
+      clear_errors(32'h8);
+      expect_overflow_flag(1'b0, "after writing 1 to bit 3 after mgmt_rst_n");
+
+      report("CASE an overflow taken and sent while mgmt_rst_n is low is recorded, and read in the first cycle after the reset");
+      #(real'($urandom_range(999, 0)) / 1000.0);
+      drive_mgmt_reset(1'b0);
+      reset_start = $realtime;
+      epoch = add_epoch(128, reset_start);
+      send_overflow_step(32'h000D_0010, 32'h7FFF_FFFF);
+      slot = 0;
+      while ((newest_transfer_pending() || $realtime < reset_start + reset_min_ns) && slot < 5000) begin
+        @(cycle_event);
+        slot++;
+      end
+      if (newest_transfer_pending()) fail("the overflowed sum was not sent while mgmt_rst_n was low");
+      if (overflow_taken.size() == 0 || overflow_taken[overflow_taken.size() - 1] <= reset_start) begin
+        fail("the overflowed index was taken before mgmt_rst_n fell");
+      end
+      wait_cycles(2);
+      report($sformatf("mgmt_rst_n held %0.1f ns, overflow taken %0.1f ns and sent %0.1f ns after it fell", $realtime - reset_start,
+                       overflow_taken[overflow_taken.size() - 1] - reset_start,
+                       overflow_transfer[overflow_transfer.size() - 1] - reset_start));
+      mgmt_reset_release(epoch);
+      expect_overflow_flag(1'b1, "in the first cycle after an overflow during mgmt_rst_n");
+      drain(50000);
+      clear_errors(32'h8);
+      expect_overflow_flag(1'b0, "after writing 1 to bit 3");
+
+      // A cut write may have been performed by the core, so each outcome is taken and held to the next read
+      report("CASE mgmt_rst_n at minimum length in each clk cycle of a write of 1 to bit 3");
+      send_overflow_step(32'h000E_0010, 32'h7FFF_FFFF);
+      drain(50000);
+      register_access(1'b1, ADDRESS_ERRORS, 32'h0, value, completed, request_time, acknowledge_time);
+      duration = acknowledge_time - request_time;
+      points = int'((duration + 6.0 * MGMT_PERIOD) / clk_period);
+      cleared = 0;
+      kept = 0;
+      for (int k = 0; k < points; k++) begin
+        expect_overflow_flag(1'b1, "before a clear cut by mgmt_rst_n");
+        fork
+          register_access(1'b1, ADDRESS_ERRORS, 32'h8, value, completed, request_time, acknowledge_time);
+          begin
+            int cut_epoch;
+            @(agent_raised);
+            #(real'(k) * clk_period + 0.05);
+            drive_mgmt_reset(1'b0);
+            cut_epoch = add_epoch(128, $realtime);
+            #(reset_min_ns);
+            mgmt_reset_release(cut_epoch);
+          end
+        join
+        register_read(ADDRESS_ERRORS, value, read_request, read_acknowledge);
+        if (completed) begin
+          if (value[ERROR_OVERFLOW]) fail($sformatf("ERRORS bit 3 reads 1 after an acknowledged clear, mgmt_rst_n %0d cycles in", k));
+        end else if (value[ERROR_OVERFLOW]) begin
+          kept++;
+        end else begin
+          error_clear_request[ERROR_OVERFLOW] = request_time;
+          error_clear_acknowledge[ERROR_OVERFLOW] = acknowledge_time + reset_min_ns;
+          cleared++;
+        end
+        judge_errors(value, read_request, read_acknowledge);
+        expect_overflow_flag(value[ERROR_OVERFLOW], "second read after a clear cut by mgmt_rst_n");
+        if (!value[ERROR_OVERFLOW]) begin
+          send_overflow_step(32'h000E_1000 + 32'h10 * 32'(k), 32'h8000_0000);
+          drain(50000);
+        end
+      end
+      report($sformatf("SWEEP mgmt_rst_n across a write of 1 to bit 3: %0d points, %0d cut writes cleared it, %0d kept it",
+                       points, cleared, kept));
+      clear_errors(32'h8);
+
+      report("CASE both resets together at minimum length clear bit 3");
+      send_overflow_step(32'h000F_0010, 32'h8000_0000);
+      drain(50000);
+      expect_overflow_flag(1'b1, "before both resets");
+      both_reset_pulse(reset_min_ns);
+      expect_overflow_flag(1'b0, "in the first cycle after both resets");
+      wait_credits_home(400);
+      expect_overflow_flag(1'b0, "after both resets and the initial credits");
+
+      if (directed_value.num() != 0) fail($sformatf("%0d named sums never reached the scoreboard", directed_value.num()));
+      check_quiet();
+    endtask
+
     task run_test();
       case (test_name)
         "workload":                test_workload();
@@ -2282,6 +2897,7 @@
         "window_edges":            test_window_edges();
         "window_rates":            test_window_rates();
         "random_ready":            test_random_ready();
+        "saturation":              test_saturation();
         default:                   fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
