--- a/rob_model.sv
+++ b/rob_model.sv
@@ -129,9 +129,27 @@
   // CONFIGURATION AS WRITTEN OVER THE RING
 
   class config_point;
+    int serial;
     real time_ns;
     bit [3:0] enable;
+    bit retire_one;
     int quota [THREADS];
+    int quota_field [THREADS];       // as written, before the clamp to CHUNKS
+    bit may_be_lost;                 // a ring reset came before it could cross
+  endclass
+
+  // CONFIGURATION IN FORCE IN THE CORE, ONE GUESS
+
+  // Serials of the configuration in force in this cycle and the four before it.
+  class config_history;
+    int serial [5];
+
+    function bit same(config_history other);
+      for (int i = 0; i < 5; i++)
+        if (serial[i] != other.serial[i])
+          return 0;
+      return 1;
+    endfunction
   endclass
 
   // CORE MODEL
@@ -195,6 +213,18 @@
     int beats;
     int pc_checked;
 
+    // allocation guard and retire limit
+    bit exact;                       // the bench keeps every chunk full and flushes nothing
+    config_history histories [$];
+    int quiet_from [THREADS];        // a thread emptied by the model may still hold chunks in the design until then
+    int arrival_cycle [int];         // configuration serial to the cycle it came into force, once known
+    real arrival_ns [int];
+    int guard_checked;
+    int limit_checked;
+    int limit_counted;               // decisions whose counts were known, not only the number of threads
+    int dual_retires;
+    int single_retires;
+
     // debug history
     real history_time [HISTORY];
     bit history_valid [HISTORY];
@@ -269,6 +299,14 @@
       exceptions = 0;
       beats = 0;
       pc_checked = 0;
+      exact = 0;
+      guard_checked = 0;
+      limit_checked = 0;
+      limit_counted = 0;
+      dual_retires = 0;
+      single_retires = 0;
+      for (int t = 0; t < THREADS; t++)
+        quiet_from[t] = 0;
       for (int h = 0; h < HISTORY; h++)
         history_valid[h] = 0;
       clear_frozen();
@@ -301,6 +339,8 @@
       pc_check_at[k % 8][0] = 0;
       pc_check_at[k % 8][1] = 0;
       retired_now = 0;
+      if (exact)
+        advance_config();
     endfunction
 
     function void finish_cycle();
@@ -308,11 +348,120 @@
       ready_prev = ready_now;
       tag_prev = tag_now;
       sample_debug();
+      if (exact)
+        note_arrivals();
+    endfunction
+
+    // CONFIGURATION GUESSES
+
+    // The bench calls this only once the last ring write has had time to cross.
+    function void exact_start();
+      config_history h;
+      h = new();
+      for (int i = 0; i < 5; i++)
+        h.serial[i] = ring.latest_serial();
+      histories.delete();
+      histories.push_back(h);
+      exact = 1;
+    endfunction
+
+    function void exact_stop();
+      exact = 0;
+      histories.delete();
+    endfunction
+
+    // A write is in force within 10 ring cycles of the edge that takes it, so a
+    // value that stood for that long cannot be passed over.
+    function bit may_skip(config_point p, config_point next);
+      return next.time_ns < p.time_ns + ring.arrival_bound;
+    endfunction
+
+    function void advance_config();
+      config_history grown [$];
+      real edge_ns;
+      int forced;
+      edge_ns = now_ns - core_period / 2.0;
+      forced = -1;
+      foreach (ring.points[i])
+        if (!ring.points[i].may_be_lost && ring.points[i].time_ns + ring.arrival_bound <= edge_ns)
+          forced = ring.points[i].serial;
+      foreach (histories[h]) begin
+        bit passed_over;
+        passed_over = 0;
+        foreach (ring.points[i]) begin
+          config_point p;
+          config_history next;
+          bit known;
+          p = ring.points[i];
+          if (p.serial < histories[h].serial[0])
+            continue;
+          if (passed_over)
+            break;
+          if (p.serial > histories[h].serial[0] && p.time_ns >= edge_ns)
+            break;
+          if (p.serial > histories[h].serial[0] && i + 1 < ring.points.size() && !may_skip(p, ring.points[i + 1]))
+            passed_over = 1;
+          if (p.serial < forced)
+            continue;
+          next = new();
+          next.serial[0] = p.serial;
+          for (int j = 1; j < 5; j++)
+            next.serial[j] = histories[h].serial[j - 1];
+          known = 0;
+          foreach (grown[g])
+            if (grown[g].same(next))
+              known = 1;
+          if (!known)
+            grown.push_back(next);
+        end
+      end
+      histories = grown;
+      if (histories.size() == 0) begin
+        log.fail("no configuration the core may hold is left; restarting from the last one written");
+        exact_start();
+      end
+    endfunction
+
+    // A configuration came into force at one known edge once every guess agrees on it.
+    function void note_arrivals();
+      foreach (ring.points[i]) begin
+        int serial;
+        int agreed;
+        bit same;
+        serial = ring.points[i].serial;
+        if (arrival_cycle.exists(serial) || serial == 0)
+          continue;
+        agreed = -1;
+        same = 1;
+        foreach (histories[h]) begin
+          int back;
+          back = -1;
+          for (int j = 0; j < 4; j++)
+            if (histories[h].serial[j] >= serial && histories[h].serial[j + 1] < serial)
+              back = j;
+          if (back < 0 || (agreed >= 0 && back != agreed))
+            same = 0;
+          agreed = back;
+        end
+        if (same && agreed >= 0) begin
+          arrival_cycle[serial] = cycle - agreed;
+          arrival_ns[serial] = now_ns - core_period / 2.0 - agreed * core_period - ring.points[i].time_ns;
+        end
+      end
+    endfunction
+
+    function void keep_histories(config_history kept [$], string what);
+      if (kept.size() == 0) begin
+        log.fail(what);
+        return;
+      end
+      histories = kept;
     endfunction
 
     // called at the third edge after the reset falls
     function void core_clear();
       freeze_debug();
+      exact_stop();
       for (int c = 0; c < CHUNKS; c++) begin
         owner[c] = null;
         free_since[c] = cycle;
@@ -454,6 +603,7 @@
           log.fail("ret_valid high while the core is in reset");
         return;
       end
+      retire_limit_check(valid, thread);
 
       for (int g = 0; g < 2; g++) begin
         group_thread[g] = -1;
@@ -558,6 +708,147 @@
         dual_group_seen = 1;
     endfunction
 
+    // RETIRE LIMIT
+
+    // Threads in the pick of the decision shown now: those that held a listed
+    // chunk in the cycle before it. A chunk whose last lanes were shown in the
+    // previous cycle was still listed then, though the model has released it.
+    function bit listed_before(chunk_record rec);
+      if (rec.transfer_cycle > cycle - 6)
+        return 0;
+      for (int l = 0; l < LANES; l++)
+        if (rec.state[l] == LANE_LIVE || rec.retire_cycle[l] == cycle - 1)
+          return 1;
+      return 0;
+    endfunction
+
+    function bit [3:0] pick_candidates();
+      bit [3:0] candidates;
+      candidates = '0;
+      for (int t = 0; t < THREADS; t++)
+        foreach (threads[t][i])
+          if (listed_before(threads[t][i]))
+            candidates[t] = 1;
+      foreach (recent[i])
+        if (listed_before(recent[i]))
+          candidates[recent[i].thread] = 1;
+      return candidates;
+    endfunction
+
+    // Ready entries in a row from the oldest one not retired, as the head loop
+    // counts them in the decision shown now. Lanes that hold no instruction
+    // make the count unknown, since they leave with their valid bits low.
+    function int ready_run(int t, output bit known);
+      int run;
+      int decision;
+      run = 0;
+      known = 1;
+      decision = cycle - 3;
+      foreach (threads[t][i]) begin
+        for (int l = 0; l < LANES; l++) begin
+          chunk_record rec;
+          rec = threads[t][i];
+          if (rec.state[l] == LANE_RETIRED)
+            continue;
+          if (run == 8)
+            return run;
+          if (rec.state[l] != LANE_LIVE) begin
+            known = 0;
+            return run;
+          end
+          if (rec.done_edge[l] < 0 || rec.done_edge[l] > decision)
+            return run;
+          if (rec.exc_edge[l] >= 0 && rec.exc_edge[l] <= decision)
+            return run;
+          run++;
+        end
+      end
+      return run;
+    endfunction
+
+    // pick0 retires its whole run, and pick1 what is left of the eight slots
+    // unless the limit clears it.
+    function bit retire_fits(bit limit, bit [3:0] candidates, int run [THREADS], int seen [THREADS]);
+      int members [$];
+      for (int t = 0; t < THREADS; t++)
+        if (candidates[t])
+          members.push_back(t);
+      if (members.size() == 0) begin
+        for (int t = 0; t < THREADS; t++)
+          if (seen[t] != 0)
+            return 0;
+        return 1;
+      end
+      for (int first = 0; first < members.size(); first++) begin
+        int expected [THREADS];
+        bit match;
+        for (int t = 0; t < THREADS; t++)
+          expected[t] = 0;
+        expected[members[first]] = run[members[first]];
+        if (members.size() == 2 && !limit)
+          expected[members[1 - first]] = (run[members[1 - first]] < 8 - run[members[first]]) ? run[members[1 - first]] : 8 - run[members[first]];
+        match = 1;
+        for (int t = 0; t < THREADS; t++)
+          if (expected[t] != seen[t])
+            match = 0;
+        if (match)
+          return 1;
+      end
+      return 0;
+    endfunction
+
+    function void retire_limit_check(logic [7:0] valid, logic [15:0] thread);
+      int seen [THREADS];
+      int run [THREADS];
+      int active;
+      bit known;
+      bit [3:0] candidates;
+      config_history kept [$];
+      string runs;
+
+      active = 0;
+      for (int t = 0; t < THREADS; t++)
+        seen[t] = 0;
+      for (int i = 0; i < 8; i++)
+        if (valid[i] && !$isunknown(thread[2*i +: 2]))
+          seen[thread[2*i +: 2]]++;
+      for (int t = 0; t < THREADS; t++)
+        if (seen[t] != 0)
+          active++;
+      if (active == 1)
+        single_retires++;
+      if (active > 1)
+        dual_retires++;
+
+      if (active > 1 && ring.retire_one_certain(now_ns - 4.0 * core_period))
+        log.fail($sformatf("%0d threads retire in one cycle with the retire limit set", active));
+      if (!exact)
+        return;
+
+      // With more than two threads in the pick, which two go is not known here.
+      candidates = pick_candidates();
+      known = $countones(candidates) <= 2;
+      runs = "";
+      for (int t = 0; t < THREADS; t++) begin
+        bit lanes_known;
+        run[t] = ready_run(t, lanes_known);
+        if (candidates[t]) begin
+          known &= lanes_known;
+          runs = {runs, $sformatf(" thread %0d: %0d ready, %0d retired", t, run[t], seen[t])};
+        end
+      end
+      foreach (histories[h]) begin
+        bit limit;
+        limit = ring.point_of(histories[h].serial[4]).retire_one;
+        if (known ? retire_fits(limit, candidates, run, seen) : !(limit && active > 1))
+          kept.push_back(histories[h]);
+      end
+      limit_checked++;
+      if (known)
+        limit_counted++;
+      keep_histories(kept, $sformatf("retire does not match the pick under any configuration that may be in force:%s", runs));
+    endfunction
+
     // FLUSH BROADCAST AND EXCEPTIONS
 
     function void flush_outputs(logic [3:0] fvalid, logic [35:0] ftag, logic [3:0] fincl,
@@ -874,6 +1165,7 @@
               && (rec.drain_end < 0 || cycle >= rec.drain_end + 1)
               && cycle >= rec.transfer_cycle + 5) begin
             rec.release_cycle = cycle;
+            quiet_from[t] = ((quiet_from[t] > cycle) ? quiet_from[t] : cycle) + 4;
             owner[rec.chunk] = null;
             free_since[rec.chunk] = cycle;
             drain_thread[rec.chunk] = (rec.drain_end >= 0) ? t : -1;
@@ -972,6 +1264,8 @@
           log.fail("disp_ready high while the core is in reset");
         return;
       end
+      if (exact)
+        exact_offer(ready);
       if (!any)
         return;
       if ($isunknown(tag)) begin
@@ -1000,6 +1294,20 @@
       if (CHUNKS - total - (|ready_prev) < 1)
         log.fail($sformatf("disp_ready is high with at most %0d chunks free and %0d offered last cycle", CHUNKS - total, |ready_prev));
 
+      // allocation guard, against the threads that are idle for certain
+      for (int t = 0; t < THREADS; t++) begin
+        int reserve;
+        if (!ready[t])
+          continue;
+        reserve = 0;
+        for (int u = 0; u < THREADS; u++)
+          if (u != t && surely_idle(u))
+            reserve++;
+        if (CHUNKS - total - (|ready_prev) - reserve < 1)
+          log.fail($sformatf("disp_ready of thread %0d is high with at most %0d chunks free, %0d offered last cycle and %0d idle threads to keep one for",
+                             t, CHUNKS - total, |ready_prev, reserve));
+      end
+
       if (owner[tag] != null)
         log.fail($sformatf("disp_tag %0d names a chunk in use (%s)", tag, owner[tag].name(0)));
       if (ready_prev != 0 && tag == tag_prev)
@@ -1012,6 +1320,64 @@
       end
     endfunction
 
+    // An enabled thread that holds no chunk, for every configuration that may be in force.
+    function bit surely_idle(int u);
+      if (threads[u].size() != 0 || cycle < quiet_from[u] + 3)
+        return 0;
+      return ring.enable_certain(u, now_ns);
+    endfunction
+
+    // The offer for this cycle under one guess of the configuration. It was
+    // planned in the previous cycle, from the enables of that cycle and the
+    // idle flags, which follow the enables one cycle later.
+    function bit [3:0] guard_offer(config_history h, output int avail);
+      config_point planned;
+      config_point earlier;
+      int held [THREADS];
+      bit [3:0] idle;
+      bit [3:0] offer;
+      planned = ring.point_of(h.serial[1]);
+      earlier = ring.point_of(h.serial[2]);
+      avail = CHUNKS;
+      for (int t = 0; t < THREADS; t++) begin
+        held[t] = held_lower(t);
+        avail -= held[t];
+        idle[t] = earlier.enable[t] && held[t] == 0;
+      end
+      offer = '0;
+      for (int t = 0; t < THREADS; t++) begin
+        int reserve;
+        reserve = 0;
+        for (int u = 0; u < THREADS; u++)
+          if (u != t && idle[u])
+            reserve++;
+        offer[t] = planned.enable[t]
+                   && held[t] + ready_prev[t] < planned.quota_field[t]
+                   && avail >= (|ready_prev) + 1
+                   && avail >= reserve + (|ready_prev) + 1;
+      end
+      return offer;
+    endfunction
+
+    function void exact_offer(bit [3:0] ready);
+      config_history kept [$];
+      string guesses;
+      int avail;
+      guesses = "";
+      foreach (histories[h]) begin
+        bit [3:0] predicted;
+        predicted = guard_offer(histories[h], avail);
+        if (predicted == ready)
+          kept.push_back(histories[h]);
+        else
+          guesses = {guesses, $sformatf(" %b (enables %b, %b before)", predicted,
+                     ring.point_of(histories[h].serial[1]).enable, ring.point_of(histories[h].serial[2]).enable)};
+      end
+      guard_checked++;
+      keep_histories(kept, $sformatf("disp_ready is %b, the allocation guard gives%s with %0d chunks free, held %0d %0d %0d %0d, offered %b in the previous cycle",
+                                     ready, guesses, avail, held_lower(0), held_lower(1), held_lower(2), held_lower(3), ready_prev));
+    endfunction
+
     // REQUESTS
 
     function chunk_record dispatch(int thread, int count_field, logic [511:0] payload,
@@ -1296,11 +1662,14 @@
     rob_model core;
     real ring_period;
     real config_window;
+    real arrival_bound;
     real snapshot_window;
 
     bit [3:0] control;
+    bit retire_one;
     bit [6:0] quota [THREADS];
     config_point points [$];
+    int point_serial;
     bit in_reset;
     real reset_start;
     real reset_end;
@@ -1327,6 +1696,7 @@
       this.core = core;
       this.ring_period = ring_period;
       this.config_window = 10.0 * ring_period + 2.0 * core_period;
+      this.arrival_bound = 10.0 * ring_period;
       this.snapshot_window = 12.0 * ring_period;
       core.ring = this;
       in_reset = 1;
@@ -1347,6 +1717,8 @@
       passed = 0;
       answers = 0;
       control = 4'hF;
+      retire_one = 0;
+      point_serial = 0;
       for (int i = 0; i < THREADS; i++)
         quota[i] = CHUNKS;
       push_point(0.0);
@@ -1355,10 +1727,16 @@
     function void push_point(real t);
       config_point p;
       p = new();
+      p.serial = point_serial;
+      point_serial++;
       p.time_ns = t;
       p.enable = control;
-      for (int i = 0; i < THREADS; i++)
+      p.retire_one = retire_one;
+      p.may_be_lost = 0;
+      for (int i = 0; i < THREADS; i++) begin
         p.quota[i] = (quota[i] > CHUNKS) ? CHUNKS : quota[i];
+        p.quota_field[i] = quota[i];
+      end
       points.push_back(p);
       while (points.size() > 256)
         void'(points.pop_front());
@@ -1369,7 +1747,11 @@
       in_reset = 1;
       reset_start = t;
       pending_valid = 0;
+      foreach (points[i])
+        if (points[i].time_ns > t - arrival_bound)
+          points[i].may_be_lost = 1;
       control = 4'hF;
+      retire_one = 0;
       for (int i = 0; i < THREADS; i++)
         quota[i] = CHUNKS;
     endfunction
@@ -1444,6 +1826,27 @@
       return q;
     endfunction
 
+    // The retire limit reaches the retire pick with the enables and quotas.
+    function bit retire_one_certain(real t);
+      real s;
+      s = window_start(t);
+      foreach (points[i])
+        if (overlaps(i, s, t) && !points[i].retire_one)
+          return 0;
+      return 1;
+    endfunction
+
+    function config_point point_of(int serial);
+      foreach (points[i])
+        if (points[i].serial == serial)
+          return points[i];
+      return null;
+    endfunction
+
+    function int latest_serial();
+      return points[points.size() - 1].serial;
+    endfunction
+
     function int quota_min(int th, real t);
       real s;
       int q;
@@ -1457,7 +1860,7 @@
 
     function logic [31:0] register_value(int addr);
       case (addr)
-        0: return {28'b0, control};
+        0: return {27'b0, retire_one, control};
         1, 2, 3, 4: return {25'b0, quota[addr - 1]};
         default: return 32'b0;
       endcase
@@ -1508,6 +1911,7 @@
         if (in_write) begin
           if (in_addr == 0) begin
             control = in_data[3:0];
+            retire_one = in_data[4];
             push_point(edge_ns);
           end else if (in_addr >= 1 && in_addr <= 4) begin
             quota[in_addr - 1] = in_data[6:0];
--- a/rob_tb.sv
+++ b/rob_tb.sv
@@ -226,6 +226,9 @@
   int stream_thread = -1;
   bit reset_probe = 0;
   int next_pick = 0;
+  int held_cap = 0;                  // chunks a thread may hold before the traffic skips it, 0 for no cap
+  bit [3:0] feed_mask = 4'h0;        // threads whose held entries complete in order, a few a cycle
+  int feed_rate = 3;
 
   int ring_random_percent = 0;
   bit ring_config_writes = 0;
@@ -313,6 +316,7 @@
     drive_idle();
     drive_dispatch(k, taken);
     drive_reports(k, taken);
+    feed_completions(k);
     drive_completions(k, taken);
     drive_pc_reads(k, taken);
     model.finish_cycle();
@@ -380,6 +384,8 @@
     for (int n = 0; n < THREADS; n++) begin
       int t;
       t = (next_pick + n) % THREADS;
+      if (held_cap > 0 && model.chunks_held(t) >= held_cap)
+        continue;
       if (thread_mask[t] && disp_ready[t] === 1'b1) begin
         next_pick = (t + 1) % THREADS;
         return t;
@@ -662,6 +668,26 @@
     return 0;
   endfunction
 
+  // The oldest held entries of each fed thread, in program order.
+  function automatic void feed_completions(int k);
+    for (int t = 0; t < THREADS; t++) begin
+      int sent;
+      if (!feed_mask[t])
+        continue;
+      sent = 0;
+      foreach (items[i]) begin
+        if (sent == feed_rate)
+          break;
+        if (items[i].rec.thread != t || items[i].done || items[i].due >= 0)
+          continue;
+        if (items[i].rec.transfer_cycle > k - 1)
+          break;
+        items[i].due = k;
+        sent++;
+      end
+    end
+  endfunction
+
   function automatic void drive_completions(int k, bit taken);
     int port;
     port = 0;
@@ -1535,31 +1561,36 @@
 
   // TEST: RECOVERY
 
-  // Thread 0 holds an empty chunk behind a flush point of one instruction, thread 1 the rest of the window.
-  // Thread 1 then reports every other cycle down its list, which keeps the walker busy and restarts its drain,
-  // while thread 0 flushes behind it. Nothing may return to the pool before the walks read it, so disp_ready
-  // stays low throughout for the idle threads 2 and 3.
+  // Thread 0 holds an empty chunk behind a flush point of one instruction, thread 1 the rest of the window
+  // but the chunk that the pool keeps for the idle thread 2. Thread 3 is disabled. Thread 1 then reports every
+  // other cycle down its list, which keeps the walker busy and restarts its drain, while thread 0 flushes behind
+  // it. Nothing may return to the pool before the walks read it, so thread 2 is offered at most every second
+  // cycle throughout.
   task automatic empty_chunk_case(bit empties_first);
     int r;
     wait_pool_free(100);
+    ring_write(0, 4'b0111);
+    ring_settle();
     if (!empties_first)
       dispatch_chunks(1, 24, 8, 1);
     dispatch_chunks(0, 1, 1, 1);
-    dispatch_chunks(0, 39, 0, 1);
+    dispatch_chunks(0, 38, 0, 1);
     if (empties_first)
       dispatch_chunks(1, 24, 8, 1);
     wait_dispatched();
-    split_recent(CHUNKS);
+    split_recent(CHUNKS - 1);
     cycles(4);
     r = core_cycle + 1;
     for (int j = 0; j < 12; j++)
       mispredict(r + 2 * j, 0, thread_chunks[1][22 - 2 * j], 3, 0);
     mispredict(r + 1, 1, thread_chunks[0][0], 0, 0);
     wait_cycle(r + 24);
-    check(model.chunks_held(0) + model.chunks_held(1) == CHUNKS, "the window did not stay full up to the end of the reports");
+    check(model.chunks_held(0) + model.chunks_held(1) == CHUNKS - 1, "the window did not stay full up to the end of the reports");
     release_thread(0);
     release_thread(1);
     wait_idle(600);
+    ring_write(0, 4'hF);
+    ring_settle();
   endtask
 
   task automatic test_recovery();
@@ -1791,11 +1822,22 @@
         break;
 
       // the filler takes the chunks just covered
+      // The pool keeps a chunk for each idle tester, and one more while their
+      // offers stand, so the filler takes the last of its chunks with the
+      // testers disabled.
       begin
         int next;
         next = (base + 2 * order.size() <= CHUNKS) ? base + order.size() : CHUNKS - order.size();
+        if (next == CHUNKS - order.size()) begin
+          ring_write(0, 4'b0001 << filler);
+          ring_settle();
+        end
         dispatch_chunks(filler, next - base, 8, 1);
         wait_dispatched();
+        if (next == CHUNKS - order.size()) begin
+          ring_write(0, 4'hF);
+          ring_settle();
+        end
         base = next;
       end
     end
@@ -1964,8 +2006,10 @@
     release_thread(0);
     wait_idle(400);
 
-    // one thread holds the whole window
-    // Thread 1 runs under a quota above the window. The debug registers are read once the snapshots have caught up.
+    // one thread holds the window but the reserve
+    // Thread 1 runs under a quota above the window. The other three threads are
+    // enabled and hold nothing, so the pool keeps one chunk for each of them.
+    // The debug registers are read once the snapshots have caught up.
     ring_write(2, 100);
     ring_settle();
     for (int t = 0; t < THREADS; t++) begin
@@ -1974,12 +2018,12 @@
       stream_thread = t;
       wait_unready(t, 30, 400);
       stream_thread = -1;
-      check(model.chunks_held(t) == CHUNKS, $sformatf("thread %0d holds %0d chunks under a quota of %0d", t, model.chunks_held(t), (t == 1) ? 100 : 64));
+      check(model.chunks_held(t) == CHUNKS - 3, $sformatf("thread %0d holds %0d chunks under a quota of %0d, with three idle threads", t, model.chunks_held(t), (t == 1) ? 100 : 64));
       repeat (16) @(posedge clk_ring);
       ring_read(9 + t, value);
-      check(value[6:0] == CHUNKS && value[24], $sformatf("THREAD%0d reads %h while the thread holds every chunk", t, value));
+      check(value[6:0] == CHUNKS - 3 && value[24], $sformatf("THREAD%0d reads %h while the thread holds all chunks but the reserve", t, value));
       ring_read(8, value);
-      check(value[6:0] == 0, $sformatf("FREE reads %0d while thread %0d holds every chunk", value[6:0], t));
+      check(value[6:0] == 3, $sformatf("FREE reads %0d while thread %0d holds all chunks but the reserve", value[6:0], t));
       release_thread(t);
       wait_idle(400);
     end
@@ -2074,7 +2118,7 @@
       ring_read(addr, value);
     ring_write(0, 32'hFFFF_FFF7);
     ring_read(0, value);
-    check(value == 32'h7, $sformatf("CONTROL reads %h after writing all ones but thread 3", value));
+    check(value == 32'h17, $sformatf("CONTROL reads %h after writing all ones but thread 3", value));
     ring_write(0, 32'h0000_000F);
     ring_write(3, 32'hFFFF_FF85);
     ring_read(3, value);
@@ -2389,6 +2433,362 @@
     finish_run();
   endtask
 
+  // TEST: GUARD
+
+  task automatic set_control(bit retire_one, bit [3:0] enables);
+    ring_write(0, {27'b0, retire_one, enables});
+  endtask
+
+  function automatic int chunks_in_use();
+    int total;
+    total = 0;
+    for (int t = 0; t < THREADS; t++)
+      total += model.chunks_held(t);
+    return total;
+  endfunction
+
+  task automatic release_all();
+    for (int t = 0; t < THREADS; t++)
+      release_thread(t);
+    wait_idle(800);
+  endtask
+
+  // Every thread dispatches whenever it is offered, until no offer comes for 20 cycles.
+  task automatic take_all_offers();
+    traffic_on = 1;
+    thread_mask = 4'hF;
+    dispatch_percent = 100;
+    full_percent = 100;
+    hold_mask = 4'hF;
+    for (int t = 0; t < THREADS; t++)
+      wait_unready(t, 20, 400);
+    traffic_on = 0;
+  endtask
+
+  // The last idle_threads threads hold nothing and the others hold chunks. The
+  // holders fill the pool while the idle threads are disabled, which are then
+  // enabled with nothing free, and thread 0 returns one chunk at a time.
+  task automatic last_chunks_case(int idle_threads);
+    bit [3:0] holders;
+    chunk_record oldest [$];
+    holders = 4'hF >> idle_threads;
+    set_control(0, holders);
+    ring_settle();
+    for (int t = 1; t < THREADS; t++)
+      if (holders[t])
+        dispatch_chunks(t, 1, 8, 1);
+    dispatch_chunks(0, CHUNKS - $countones(holders) + 1, 8, 1);
+    wait_dispatched();
+    check(chunks_in_use() == CHUNKS, $sformatf("the holders filled %0d chunks with the idle threads disabled", chunks_in_use()));
+    set_control(0, 4'hF);
+    ring_settle();
+    for (int i = 0; i < 5; i++)
+      oldest.push_back(model.threads[0][i]);
+    for (int i = 0; i < 5; i++) begin
+      release_record(oldest[i], core_cycle + 1);
+      cycles(16);
+    end
+    take_all_offers();
+    check(chunks_in_use() == CHUNKS, $sformatf("%0d chunks in use once every thread held one", chunks_in_use()));
+    release_all();
+  endtask
+
+  // Thread 0 holds all chunks but the reserve of the idle threads and a few
+  // more, and then dispatches every cycle. The offer of each cycle counts as
+  // taken, so it stops with exactly the reserve left.
+  task automatic net_count_case(int idle_threads, int extra);
+    bit [3:0] holders;
+    int taken;
+    holders = 4'hF >> idle_threads;
+    for (int t = 1; t < THREADS; t++)
+      if (holders[t])
+        dispatch_chunks(t, 1, 8, 1);
+    taken = CHUNKS - ($countones(holders) - 1) - idle_threads - extra;
+    dispatch_chunks(0, taken, 8, 1);
+    wait_dispatched();
+    cycles(10);
+    hold_mask[0] = 1'b1;
+    stream_thread = 0;
+    wait_unready(0, 20, 200);
+    stream_thread = -1;
+    // With one chunk above the reserve, the standing offers of the idle threads keep thread 0 from taking it.
+    check(CHUNKS - chunks_in_use() == idle_threads + ((extra == 1) ? 1 : 0),
+          $sformatf("thread 0 left %0d chunks free with %0d idle threads, from %0d more", CHUNKS - chunks_in_use(), idle_threads, extra));
+    for (int t = 0; t < THREADS; t++)
+      if (!holders[t])
+        dispatch_chunks(t, 1, 8, 1);
+    wait_dispatched();
+    release_all();
+  endtask
+
+  // Thread 2 is enabled and disabled with a few chunks free. Its own offer
+  // shows the cycle in which the enables reach the core, and the offers of
+  // threads 0 and 1 follow one cycle later.
+  task automatic enable_order_case(bit thread3_idle);
+    chunk_record oldest [$];
+    set_control(0, 4'b0011);
+    ring_settle();
+    dispatch_chunks(1, 1, 8, 1);
+    dispatch_chunks(0, CHUNKS - 1, 8, 1);
+    wait_dispatched();
+    for (int i = 0; i < 4; i++)
+      oldest.push_back(model.threads[0][i]);
+    for (int free = 0; free <= 4; free++) begin
+      if (free > 0) begin
+        release_record(oldest[free - 1], core_cycle + 1);
+        cycles(16);
+      end
+      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
+        repeat (rand_range(0, 3)) @(posedge clk_ring);
+        set_control(0, {thread3_idle, 3'b111});
+        ring_settle();
+        repeat (rand_range(0, 3)) @(posedge clk_ring);
+        set_control(0, {thread3_idle, 3'b011});
+        ring_settle();
+      end
+    end
+    set_control(0, 4'hF);
+    ring_settle();
+    release_all();
+  endtask
+
+  task automatic test_guard();
+    int pinned;
+    int first_serial;
+    power_up();
+    model.exact_start();
+    full_percent = 100;
+    first_serial = ring.latest_serial() + 1;
+
+    // reserve of three idle threads against a streaming thread
+    for (int s = 0; s < THREADS; s += 3) begin
+      hold_mask[s] = 1'b1;
+      stream_thread = s;
+      wait_unready(s, 30, 400);
+      stream_thread = -1;
+      check(CHUNKS - model.chunks_held(s) == 3, $sformatf("thread %0d left %0d chunks free with three idle threads", s, CHUNKS - model.chunks_held(s)));
+      for (int u = 0; u < THREADS; u++) begin
+        if (u == s)
+          continue;
+        dispatch_chunks(u, 1, 8, 1);
+        wait_dispatched();
+        stream_thread = s;
+        cycles(12);
+        stream_thread = -1;
+      end
+      check(chunks_in_use() == CHUNKS, $sformatf("%0d chunks in use after the idle threads took the reserve", chunks_in_use()));
+      release_all();
+    end
+
+    // the last chunks, with 0 to 3 idle threads
+    for (int idle_threads = 0; idle_threads <= 3; idle_threads++)
+      last_chunks_case(idle_threads);
+
+    // free count net of accepted chunks
+    for (int idle_threads = 1; idle_threads <= 3; idle_threads++)
+      for (int extra = 1; extra <= 4; extra++)
+        net_count_case(idle_threads, extra);
+
+    // order of the enables and the idle flags
+    enable_order_case(0);
+    enable_order_case(1);
+
+    // enables and quotas changed under load
+    // Thread 3 holds most of the pool, so the offers of threads 0 to 2 run at the reserve.
+    dispatch_chunks(3, CHUNKS - 12, 8, 1);
+    wait_dispatched();
+    traffic_on = 1;
+    thread_mask = 4'b0111;
+    dispatch_percent = 80;
+    full_percent = 100;
+    hold_mask = 4'b0000;
+    latency_min = 4;
+    latency_max = 16;
+    for (int i = 0; i < 20; i++) begin
+      cycles(rand_range(20, 80));
+      if (i % 5 == 4)
+        ring_write(1, rand_range(2, 8));
+      else
+        set_control(0, {1'b1, chance(80), 2'(rand_range(0, 3))});
+    end
+    set_control(0, 4'hF);
+    ring_write(1, 64);
+    ring_settle();
+    traffic_on = 0;
+    release_thread(3);
+    wait_idle(800);
+
+    // one enabled thread takes the whole pool
+    // The guard keeps no reserve for disabled threads, so the held count
+    // reaches 64 and its top bit shows in the THREAD register.
+    for (int t = 0; t < THREADS; t++) begin
+      logic [31:0] value;
+      set_control(0, 4'(1 << t));
+      ring_write(1 + t, CHUNKS);
+      ring_settle();
+      hold_mask[t] = 1'b1;
+      stream_thread = t;
+      wait_unready(t, 30, 400);
+      stream_thread = -1;
+      check(model.chunks_held(t) == CHUNKS, $sformatf("thread %0d alone holds %0d chunks once its offer falls", t, model.chunks_held(t)));
+      repeat (16) @(posedge clk_ring);
+      ring_read(9 + t, value);
+      check(value[6:0] == model.chunks_held(t) && value[6:0] == CHUNKS && value[24],
+            $sformatf("THREAD%0d reads %h while the thread alone holds every chunk", t, value));
+      ring_read(8, value);
+      check(value[6:0] == 0, $sformatf("FREE reads %0d while thread %0d alone holds every chunk", value[6:0], t));
+      check(disp_ready === 4'h0, $sformatf("disp_ready is %b with thread %0d holding every chunk", disp_ready, t));
+      release_thread(t);
+      wait_idle(400);
+    end
+    set_control(0, 4'hF);
+    ring_settle();
+
+    pinned = 0;
+    for (int serial = first_serial; serial <= ring.latest_serial(); serial++)
+      if (model.arrival_cycle.exists(serial))
+        pinned++;
+    $display("offers checked against the guard %0d, configuration writes in force at a known edge %0d of %0d",
+             model.guard_checked, pinned, ring.latest_serial() - first_serial + 1);
+    check(model.guard_checked > 3000, $sformatf("only %0d offers were checked against the guard", model.guard_checked));
+    model.exact_stop();
+    finish_run();
+  endtask
+
+  // TEST: LIMIT
+
+  // Retire counts of the cycles that come next.
+  task automatic retire_phase(int length, output int entries, output int dual, output int single);
+    int retired_before;
+    int dual_before;
+    int single_before;
+    retired_before = model.retired_total;
+    dual_before = model.dual_retires;
+    single_before = model.single_retires;
+    cycles(length);
+    entries = model.retired_total - retired_before;
+    dual = model.dual_retires - dual_before;
+    single = model.single_retires - single_before;
+  endtask
+
+  // Threads 0 and 1 each get three ready entries a cycle, so without the
+  // limit both retire in every cycle. Thread 3 is disabled whenever the limit
+  // is set, so its own offer shows the edge at which each CONTROL write
+  // reaches the core, and the limit must come into force at that edge.
+  task automatic test_limit();
+    int entries;
+    int dual;
+    int single;
+    int pinned;
+    int first_serial;
+    real earliest;
+    real latest;
+    logic [31:0] value;
+    real deadline;
+    power_up();
+    model.exact_start();
+
+    traffic_on = 1;
+    thread_mask = 4'b0011;
+    dispatch_percent = 100;
+    full_percent = 100;
+    hold_mask = 4'b0011;
+    held_cap = 4;
+    feed_mask = 4'b0011;
+    feed_rate = 3;
+    cycles(60);
+
+    // limit off, then on
+    retire_phase(200, entries, dual, single);
+    $display("retire limit off: %0.2f entries a cycle, %0d cycles from two threads, %0d from one", real'(entries) / 200.0, dual, single);
+    check(dual > 150, $sformatf("only %0d of 200 cycles retired from two threads without the limit", dual));
+    set_control(1, 4'b0111);
+    ring_settle();
+    ring_read(0, value);
+    check(value == 32'h17, $sformatf("CONTROL reads %h with the retire limit set", value));
+    retire_phase(200, entries, dual, single);
+    $display("retire limit on: %0.2f entries a cycle, %0d cycles from two threads, %0d from one", real'(entries) / 200.0, dual, single);
+    check(dual == 0 && single > 150, $sformatf("%0d cycles from two threads and %0d from one with the limit set", dual, single));
+    set_control(0, 4'hF);
+    ring_settle();
+    ring_read(0, value);
+    check(value == 32'hF, $sformatf("CONTROL reads %h with the retire limit cleared", value));
+
+    // writes at every phase of the configuration handshake
+    // The gaps step through the ring cycles of one round, so some write lands
+    // between the load of the holding register and the capture in the core.
+    first_serial = ring.latest_serial() + 1;
+    for (int i = 0; i < 28; i++) begin
+      if (i % 2 == 0)
+        set_control(1, 4'b0111);
+      else
+        set_control(0, 4'hF);
+      repeat (11 + (i * 3) % 8) @(posedge clk_ring);
+    end
+
+    // the limit bit alone
+    for (int i = 0; i < 8; i++) begin
+      set_control(i % 2 == 0, 4'hF);
+      repeat (12 + i) @(posedge clk_ring);
+    end
+    ring_settle();
+
+    pinned = 0;
+    earliest = 1.0e9;
+    latest = 0.0;
+    for (int serial = first_serial; serial < first_serial + 28; serial++) begin
+      if (!model.arrival_cycle.exists(serial))
+        continue;
+      pinned++;
+      if (model.arrival_ns[serial] < earliest)
+        earliest = model.arrival_ns[serial];
+      if (model.arrival_ns[serial] > latest)
+        latest = model.arrival_ns[serial];
+    end
+    $display("CONTROL writes in force %0.2f to %0.2f ns after the ring edge that takes them, %0d of 28 at a known edge", earliest, latest, pinned);
+    check(pinned == 28, $sformatf("only %0d of 28 CONTROL writes came into force at a known edge", pinned));
+
+    // ring reset with the limit set
+    set_control(1, 4'hF);
+    ring_settle();
+    ring_reset_pulse(6);
+    wait (ring_cycle > ring_resume_edge + 1);
+    ring_settle();
+    ring_read(0, value);
+    check(value == 32'hF, $sformatf("CONTROL reads %h after the ring reset", value));
+    retire_phase(100, entries, dual, single);
+    check(dual > 50, $sformatf("only %0d of 100 cycles retired from two threads after the ring reset", dual));
+
+    // core reset with the limit set
+    // The limit reaches the core again with the first configuration after the reset.
+    set_control(1, 4'hF);
+    ring_settle();
+    traffic_on = 0;
+    feed_mask = 4'h0;
+    release_all();
+    core_reset_pulse(12);
+    config_due(deadline);
+    expect_ready(4'hF, deadline, "configuration after the core reset");
+    ring_settle();
+    model.exact_start();
+    traffic_on = 1;
+    hold_mask = 4'b0011;
+    feed_mask = 4'b0011;
+    retire_phase(200, entries, dual, single);
+    check(dual == 0 && single > 150, $sformatf("%0d cycles from two threads and %0d from one with the limit set after the core reset", dual, single));
+    set_control(0, 4'hF);
+    ring_settle();
+    retire_phase(100, entries, dual, single);
+    check(dual > 50, $sformatf("only %0d of 100 cycles retired from two threads with the limit cleared", dual));
+
+    traffic_on = 0;
+    feed_mask = 4'h0;
+    held_cap = 0;
+    $display("retire decisions checked against the pick %0d, %0d of them entry by entry", model.limit_checked, model.limit_counted);
+    model.exact_stop();
+    finish_run();
+  endtask
+
   // TEST: RANDOM
 
   task automatic test_random();
@@ -2523,6 +2923,14 @@
         watchdog_cycles = 12000;
         test_random();
       end
+      "guard": begin
+        watchdog_cycles = 40000;
+        test_guard();
+      end
+      "limit": begin
+        watchdog_cycles = 12000;
+        test_limit();
+      end
       default: begin
         log.fail($sformatf("unknown test %s", test_name));
         verdict();
