diff -ru a/tb/sla_checker.sv b/tb/sla_checker.sv
--- a/tb/sla_checker.sv
+++ b/tb/sla_checker.sv
@@ -513,14 +513,6 @@
       end
     endfunction
 
-    function int capacity_low();
-      return worlds[0].cap_lo;
-    endfunction
-
-    function int capacity_high();
-      return worlds[0].cap_hi;
-    endfunction
-
     function bit record_held(int bank);
       return worlds[0].rec_held[bank];
     endfunction
diff -ru a/tb/sla_ref_model.sv b/tb/sla_ref_model.sv
--- a/tb/sla_ref_model.sv
+++ b/tb/sla_ref_model.sv
@@ -63,12 +63,16 @@
   localparam int ERR_MAYBE = 2;       // single error that a row write may have cleaned
   localparam int ERR_FENCED = 3;
 
-  // An entry may still count as occupied, and its line as busy, this many clocks after its last beat.
+  // A line may still count as busy this many clocks after its last beat.
   localparam longint FREE_SLACK = 4;
 
-  // Smallest legal entry count less the free-entry reserve of two.
-  localparam int CAPACITY_FLOOR = 8;
-  localparam int CAPACITY_CEILING = 40;
+  // MERGE BUFFER SPACE
+  // Clocks before the response of a decision that needs an entry. Its free count includes the entries of decisions
+  // answered WRITTEN_LAG or more clocks before, and frees those whose last beat left RELEASED_LAG or more clocks
+  // before. The decision answered one clock before writes its entry in this decision's own clock and counts too.
+  localparam int MERGE_ENTRIES = 40;
+  localparam longint WRITTEN_LAG = 2;
+  localparam longint RELEASED_LAG = 4;
 
   // LINE ECC
   function automatic logic [7:0] line_ecc(logic [63:0] data);
@@ -475,15 +479,11 @@
     logic [31:0] inject_pending;
     longint count_lo [5];
     longint count_hi [5];
-    int cap_lo;
-    int cap_hi;
 
     string why;
     int last_group;               // writes in the last update message matched
 
     function new();
-      cap_lo = CAPACITY_FLOOR;
-      cap_hi = CAPACITY_CEILING;
       inject_in_flight = 0;
       core_reset();
     endfunction
@@ -661,27 +661,27 @@
       end
     endfunction
 
-    function void occupancy(longint t_acc, longint t_rsp, output int upper, output int lower);
-      upper = 0;
+    // Entries taken for the free-entry rule of a decision answered at t_rsp, at least and at most. An update that may
+    // have merged and has not been delivered yet counts only in the upper bound. The write of the other bank's decision
+    // in the clock before counts whether it merged or not.
+    function void entries_taken(longint t_rsp, output int lower, output int upper);
       lower = 0;
+      upper = 0;
       foreach (items[id]) begin
-        bit maybe_used;
-        bit surely_used;
-        bit own_entry;
+        bit in_use;
+        if (items[id].t_decide > t_rsp - WRITTEN_LAG) begin
+          lower++;
+          upper++;
+          continue;
+        end
         if (items[id].group >= 0 && items[id].group != id) continue;
-        maybe_used = 0;
-        surely_used = 0;
+        in_use = 0;
         for (int c = 0; c < 4; c++) begin
-          if (items[id].targets[c]) begin
-            int state;
-            state = target_pending(id, c, t_acc, t_rsp);
-            if (state == 1) surely_used = 1;
-            if (state != 0) maybe_used = 1;
-          end
+          if (items[id].targets[c] && (!items[id].done[c] || items[id].t_last[c] > t_rsp - RELEASED_LAG)) in_use = 1;
         end
-        own_entry = !items[id].merge_ok || items[id].group == id;
-        if (maybe_used) upper++;
-        if (surely_used && own_entry && items[id].t_decide < t_rsp - 2) lower++;
+        if (!in_use) continue;
+        upper++;
+        if (!items[id].merge_ok || items[id].group == id) lower++;
       end
     endfunction
 
@@ -763,6 +763,7 @@
       bit busy_certain;
       bit busy_possible;
       bit needs_entry;
+      bit full_certain;
       bit full_possible;
       int upper;
       int lower;
@@ -791,14 +792,15 @@
         end
       end
       needs_entry = d.msg_kind >= 0;
-      occupancy(s.t_accept, t_rsp, upper, lower);
-      full_possible = needs_entry && upper >= cap_lo;
+      entries_taken(t_rsp, lower, upper);
+      full_certain = needs_entry && lower >= MERGE_ENTRIES;
+      full_possible = needs_entry && upper >= MERGE_ENTRIES;
 
       // retried
       if (outcome == RSP_RETRY) begin
         if (!(record_retry || busy_possible || full_possible)) begin
-          die($sformatf("%s answered RETRY where nothing allows it (model outcome %0d, %0d to %0d entries in use, capacity at least %0d)",
-                        name, d.outcome, lower, upper, cap_lo));
+          die($sformatf("%s answered RETRY where nothing allows it (model outcome %0d, %0d to %0d of %0d entries taken)",
+                        name, d.outcome, lower, upper, MERGE_ENTRIES));
           return;
         end
         if (victim != 0 || (way != 0 && way != d.hit_way)) begin
@@ -809,14 +811,6 @@
           die($sformatf("%s RETRY with fence flag %0d, model %0d", name, status[3], d.fenced));
           return;
         end
-        if (!record_retry && !busy_possible) begin
-          if (upper < cap_hi) cap_hi = upper;
-          if (cap_hi < cap_lo) begin
-            die($sformatf("%s retried for a full buffer with at most %0d entries in use, but %0d were seen in use before",
-                          name, upper, cap_lo));
-            return;
-          end
-        end
         count(CNT_RETRIES, 1, 1);
         count(CNT_TAG_CE, 0, d.singles + d.maybes);
         if (d.fenced) count(CNT_TAG_UE, 0, 1);
@@ -846,6 +840,10 @@
         die($sformatf("%s answered %0d, but its line is busy (pending targets %b)", name, outcome, certain));
         return;
       end
+      if (full_certain) begin
+        die($sformatf("%s answered %0d with %0d of %0d entries taken at its decision", name, outcome, lower, MERGE_ENTRIES));
+        return;
+      end
       if (outcome != d.outcome) begin
         die($sformatf("%s answered %0d, model %0d (hit way %0d)", name, outcome, d.outcome, d.hit_way));
         return;
@@ -908,11 +906,6 @@
       if (d.msg_kind >= 0) begin
         bit merge_ok;
         merge_ok = d.msg_kind == MSG_UPDATE && may_merge(d.msg_line, d.msg_targets, s.t_accept);
-        if (!merge_ok && lower + 1 > cap_lo) cap_lo = lower + 1;
-        if (cap_lo > cap_hi) begin
-          die($sformatf("%s took an entry with %0d in use, but the buffer was full at %0d before", name, lower, cap_hi));
-          return;
-        end
         add_item(d.msg_kind, d.msg_line, d.msg_targets, d.wdata, d.wmask, d.wpoison, merge_ok, s, t_rsp);
       end
     endfunction
diff -ru a/tb/sla_tb_cases.sv b/tb/sla_tb_cases.sv
--- a/tb/sla_tb_cases.sv
+++ b/tb/sla_tb_cases.sv
@@ -16,14 +16,20 @@
         "idle_latency": test_idle_latency();
         "lock_race": test_lock_race();
         "unlock_drain": test_unlock_drain();
-        "retry_order": test_retry_order();
+        "retry_order": begin
+          test_retry_order();
+          test_burst_without_retry();
+        end
         "budgets": test_budgets();
         "ecc": test_ecc();
         "registers": test_registers();
         "reset_core": test_reset_core();
         "reset_reg": test_reset_reg();
         "reset_both": test_reset_both();
-        "review_cases": test_review_cases();
+        "review_cases": begin
+          test_review_cases();
+          test_bank_window();
+        end
         default: fail($sformatf("unknown run %s", name));
       endcase
     endtask
@@ -509,7 +515,6 @@
         fail($sformatf("RETRIES reads %0d, %0d RETRY responses were seen", value[15:0], retries_seen));
       reg_write(REG_RETRIES, 32'h1);
       reg_read(REG_RETRIES, value);
-      $display("INFO buffer-full threshold between %0d and %0d entries", chk.capacity_low(), chk.capacity_high());
     endtask
 
     // BUDGETS
@@ -1160,6 +1165,189 @@
       drain(20000);
     endtask
 
+    // BURST WITHOUT RETRY
+    // No entry is released while every core holds its update port not ready, and writes to distinct lines never merge,
+    // so each accepted update holds an entry of its own until the cores take them. With every entry in use the last
+    // one, entry 39, holds one of them.
+    task automatic test_burst_without_retry();
+      logic [33:0] lines [$];
+      logic [33:0] line;
+      int writes [$];
+      int taken [4];
+      int accepted;
+      longint start;
+      longint first_retry;
+      longint first_accept;
+      longint last_accept;
+      int retries_before;
+
+      for (int i = 0; i < 48; i++) lines.push_back(line_at(i % 2, 240 + i / 2, 'hD00 + i));
+      foreach (lines[i]) share_locked(lines[i], 4'b0011, 0);
+      drain();
+
+      // Writes follow each other on the link, the banks alternate, and the decisions come one per clock.
+      set_all_ready(2);
+      hold_resend = 1;
+      for (int c = 0; c < 4; c++) taken[c] = message_count[c];
+      foreach (lines[i]) writes.push_back(post(make_snoop(OP_WRITE, 4, lines[i], 5)));
+      start = cycle;
+      retries_before = retries_seen;
+      while (retries_seen == retries_before && cycle - start < 400) step();
+      cycles(20);
+      if (retries_seen == retries_before) fail($sformatf("no RETRY after %0d writes to locked lines with every core held", lines.size()));
+      first_retry = cycle;
+      foreach (writes[i]) begin
+        if (retry_count.exists(writes[i]) && first_answer[writes[i]] < first_retry) first_retry = first_answer[writes[i]];
+      end
+      accepted = 0;
+      first_accept = -1;
+      last_accept = -1;
+      foreach (writes[i]) begin
+        if (result_outcome.exists(writes[i]) && result_outcome[writes[i]] == RSP_UPDATE && result_time[writes[i]] < first_retry) begin
+          accepted++;
+          if (first_accept < 0) first_accept = final_accept[writes[i]];
+          last_accept = final_accept[writes[i]];
+        end
+      end
+      $display("FIGURE burst_without_retry %0d", accepted);
+      $display("INFO %0d updates accepted in %0d clocks before the first RETRY", accepted, last_accept - first_accept + 1);
+      for (int c = 0; c < 4; c++) begin
+        if (message_count[c] != taken[c]) fail($sformatf("core %0d took a message while its port was held", c));
+      end
+      if (accepted < MERGE_ENTRIES)
+        fail($sformatf("%0d updates went ahead of the first RETRY, so entry %0d was never taken", accepted, MERGE_ENTRIES - 1));
+
+      // Every update reaches cores 0 and 1 once the ports are released, the retried ones after their re-send.
+      set_all_ready(0);
+      hold_resend = 0;
+      foreach (writes[i]) wait_snoop(writes[i]);
+      drain();
+      for (int c = 0; c < 4; c++) begin
+        int want;
+        want = c < 2 ? lines.size() : 0;
+        if (message_count[c] - taken[c] != want)
+          fail($sformatf("core %0d took %0d messages after the burst of %0d updates, not %0d", c, message_count[c] - taken[c],
+                         lines.size(), want));
+      end
+
+      // Entry 39 is released in the clock in which an unlock of its line is decided. Entries 0 to 38 hold updates for the
+      // held cores 0 and 1, and entry 39 an update from core 3 to core 2 of a line that core 3 then unlocks. Core 2 takes
+      // it one clock later in each round, from four clocks before the unlock is sent, so one round of each bank lands the
+      // release in that clock.
+      for (int bank = 0; bank < 2; bank++) share(line_at(bank, 300, 'hD80 + bank), 4'b1100);
+      drain();
+      fill_entries(lines, 1);
+      for (int bank = 0; bank < 2; bank++) begin
+        line = line_at(bank, 300, 'hD80 + bank);
+        for (int delay = -4; delay < 8; delay++) begin
+          int tag;
+          ready_mode[2] = 2;
+          lock_cmd(3, 0, line, LK_GRANTED);
+          expect_run(OP_WRITE, 3, line, RSP_UPDATE, "write into entry 39");
+          if (delay < 0) begin
+            ready_mode[2] = 0;
+            cycles(-delay);
+          end
+          tag = post_lock(3, 1, line);
+          cycles(delay < 0 ? 0 : delay);
+          ready_mode[2] = 0;
+          wait_lock(tag, 200);
+          if (lock_status.exists(tag) && lock_status[tag] != UL_DONE)
+            fail($sformatf("unlock of the line in entry 39 gave status %0d", lock_status[tag]));
+        end
+      end
+      set_all_ready(0);
+      drain();
+    endtask
+
+    // BANK WINDOW
+
+    // Fills the buffer with updates to held cores 0 and 1, one line each, and leaves free entries free.
+    task automatic fill_entries(logic [33:0] lines [$], int free);
+      int writes [$];
+      set_all_ready(2);
+      hold_resend = 1;
+      for (int i = 0; i < MERGE_ENTRIES - free; i++) writes.push_back(post(make_snoop(OP_WRITE, 4, lines[i], 5)));
+      foreach (writes[i]) wait_answer(writes[i]);
+      foreach (writes[i]) begin
+        if (retry_count.exists(writes[i])) fail($sformatf("write %0d retried while filling %0d entries", i, MERGE_ENTRIES - free));
+      end
+      cycles(4);
+    endtask
+
+    // Writes that alternating banks decide in back-to-back clocks. The first fits of them go ahead and the last is retried.
+    task automatic window_writes(logic [33:0] lines [$], int fits, string what);
+      int writes [$];
+      foreach (lines[i]) writes.push_back(post(make_snoop(OP_WRITE, 4, lines[i], 5)));
+      foreach (writes[i]) wait_answer(writes[i]);
+      for (int i = 1; i < writes.size(); i++) begin
+        if (first_answer[writes[i]] != first_answer[writes[i - 1]] + 1)
+          fail($sformatf("%s: write %0d answered %0d clocks after the one before, not in the next clock", what, i,
+                         first_answer[writes[i]] - first_answer[writes[i - 1]]));
+      end
+      for (int i = 0; i < writes.size(); i++) begin
+        if (i < fits && retry_count.exists(writes[i])) fail($sformatf("%s: write %0d retried", what, i));
+        if (i >= fits && !retry_count.exists(writes[i])) fail($sformatf("%s: write %0d went ahead", what, i));
+      end
+
+      // Released cores take every update once, the retried write after its re-send.
+      set_all_ready(0);
+      hold_resend = 0;
+      foreach (writes[i]) wait_snoop(writes[i]);
+      drain();
+    endtask
+
+    // Both banks decide in back-to-back clocks, each needing an entry, with one and then two entries free. The later
+    // decision counts the earlier one's entry write, which lands in the later one's own clock, merged or not.
+    task automatic test_bank_window();
+      logic [33:0] fill [$];
+      logic [33:0] window [2][$];
+      logic [33:0] writes [$];
+      int taken [4];
+
+      for (int i = 0; i < MERGE_ENTRIES; i++) fill.push_back(line_at(i % 2, 340 + i / 2, 'hE00 + i));
+      for (int bank = 0; bank < 2; bank++) begin
+        for (int i = 0; i < 2; i++) window[bank].push_back(line_at(bank, 370 + i, 'hE40 + 2 * bank + i));
+      end
+      foreach (fill[i]) share_locked(fill[i], 4'b0011, 0);
+      for (int bank = 0; bank < 2; bank++) begin
+        for (int i = 0; i < 2; i++) share_locked(window[bank][i], 4'b0011, 1);
+      end
+      drain();
+
+      for (int free = 1; free <= 2; free++) begin
+        for (int first = 0; first < 2; first++) begin
+          for (int c = 0; c < 4; c++) taken[c] = message_count[c];
+          fill_entries(fill, free);
+          writes.delete();
+          for (int k = 0; k <= free; k++) writes.push_back(window[(first + k) % 2][k / 2]);
+          window_writes(writes, free, $sformatf("%0d free, bank %0d first", free, first));
+          for (int c = 0; c < 2; c++) begin
+            if (message_count[c] - taken[c] != MERGE_ENTRIES + 1)
+              fail($sformatf("%0d free, bank %0d first: core %0d took %0d messages, not %0d", free, first, c,
+                             message_count[c] - taken[c], MERGE_ENTRIES + 1));
+          end
+        end
+      end
+
+      // One entry free and the first write merges into the last entry queued for both cores. The second decision still
+      // counts that write and is retried.
+      for (int first = 0; first < 2; first++) begin
+        logic [33:0] lines [$];
+        for (int c = 0; c < 4; c++) taken[c] = message_count[c];
+        for (int i = 0; i < MERGE_ENTRIES - 1; i++) lines.push_back(fill[first + i]);
+        fill_entries(lines, 1);
+        writes.delete();
+        writes.push_back(lines[MERGE_ENTRIES - 2]);
+        writes.push_back(window[1 - first][0]);
+        window_writes(writes, 1, $sformatf("merge in bank %0d first", first));
+        for (int c = 0; c < 2; c++) begin
+          if (message_count[c] - taken[c] != MERGE_ENTRIES)
+            fail($sformatf("merge window: core %0d took %0d messages, not %0d", c, message_count[c] - taken[c], MERGE_ENTRIES));
+        end
+      end
+    endtask
+
     // DESIGN REVIEW CASES
     // An update from core 0 queued for cores 1 and 2 in merge entry 15, behind fourteen entries for cores 1 to 3, then
     // writes from another master to its line. These target cores 0 to 2, so none may merge into the queued entry. An
diff -ru a/tb/sla_tb_env.sv b/tb/sla_tb_env.sv
--- a/tb/sla_tb_env.sv
+++ b/tb/sla_tb_env.sv
@@ -66,6 +66,7 @@
     longint result_time [int];
     longint final_accept [int];
     int retry_count [int];
+    longint first_answer [int];
     int retries_seen;
     int responses_seen;
     bit write_held;
@@ -389,6 +390,7 @@
         snoop_t s;
         s = inflight[int'(id)];
         inflight.delete(int'(id));
+        if (!first_answer.exists(s.seq)) first_answer[s.seq] = cycle;
         if (status[2:0] == RSP_RETRY) begin
           retries_seen++;
           retry_count[s.seq] = retry_count.exists(s.seq) ? retry_count[s.seq] + 1 : 1;
