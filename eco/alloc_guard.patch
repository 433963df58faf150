--- a/rob_alloc.sv
+++ b/rob_alloc.sv
@@ -95,9 +95,8 @@
   logic [CHUNKS-1:0] tag_hot_q;
   logic [6:0]        avail_q;          // chunks in the pool not yet accepted
   logic [6:0]        held_q [4];
-  // The allocation guard of the metal respin reads empty_q and idle_q.
-  // Nothing in this revision does, so they carry the keep attribute, without
-  // which synthesis drops them.
+  // The allocation guard reads idle_q. Nothing reads empty_q, and both keep
+  // the attribute that held them in the base revision.
   // verilator lint_off UNUSEDSIGNAL
   (* keep *) logic [3:0] empty_q;      // thread holds no chunk
   (* keep *) logic [3:0] idle_q;       // thread is enabled and holds no chunk
@@ -218,11 +217,25 @@
   assign any_ready = |ready_q;
   assign pool_ok = any_ready ? (avail_q >= 7'd2) : (avail_q != 7'd0);
 
+  // ALLOCATION GUARD
+  // A chunk goes to a thread only if the pool then still keeps one for every
+  // other idle thread. The offer of this cycle counts as taken here too, so
+  // the reserve holds whichever thread takes it.
+  logic [3:0] guard_ok;
+
+  always_comb begin
+    for (int t = 0; t < 4; t++) begin
+      logic [2:0] reserve;
+      reserve = 3'(idle_q[(t + 1) % 4]) + 3'(idle_q[(t + 2) % 4]) + 3'(idle_q[(t + 3) % 4]);
+      guard_ok[t] = avail_q >= 7'(reserve) + 7'(any_ready) + 7'd1;
+    end
+  end
+
   always_comb begin
     for (int t = 0; t < 4; t++) begin
       logic quota_ok;
       quota_ok = ({1'b0, held_q[t]} + {7'd0, ready_q[t]}) < {1'b0, cfg_quota[t*7 +: 7]};
-      ready_d[t] = cfg_valid & cfg_enable[t] & ~flush_busy[t] & quota_ok & pool_ok;
+      ready_d[t] = cfg_valid & cfg_enable[t] & ~flush_busy[t] & quota_ok & pool_ok & guard_ok[t];
     end
   end
 
