--- a/rob_ring.sv
+++ b/rob_ring.sv
@@ -26,6 +26,7 @@
   output logic            cfg_valid,
   output logic [3:0]      cfg_enable,
   output logic [4*7-1:0]  cfg_quota,
+  output logic            cfg_retire_one,
 
   // DEBUG VALUES
   input  logic [6:0]      dbg_free,
@@ -90,6 +91,19 @@
     end
   end
 
+  // RETIRE LIMIT
+  // CONTROL bit 4 sits on the ungated ring clock with an enable, because the
+  // respin builds it from a spare flop on a free-running leaf.
+  logic control_retire_one;
+
+  always_ff @(posedge clk_ring) begin
+    if (ring_clear) begin
+      control_retire_one <= 1'b0;
+    end else if (control_write) begin
+      control_retire_one <= ring_in_data[4];
+    end
+  end
+
   // DEBUG SHADOW REGISTERS
   logic                     snapshot_capture;
   logic [SNAPSHOT_BITS-1:0] snapshot_hold;
@@ -130,6 +144,7 @@
     read_data = '0;
     if (ring_in_addr == 4'd0) begin
       read_data[3:0] = control_enable;
+      read_data[4] = control_retire_one;
     end
     if (ring_in_addr == 4'd8) begin
       read_data[6:0] = free_shadow;
@@ -214,6 +229,16 @@
     cfg_hold <= {quota, control_enable};
   end
 
+  // The holding bit of the retire limit loads with cfg_hold and has no clear
+  // either, so the core never sees it change while it captures.
+  logic cfg_hold_retire_one;
+
+  always_ff @(posedge clk_ring) begin
+    if (cfg_load) begin
+      cfg_hold_retire_one <= control_retire_one;
+    end
+  end
+
   // CONFIGURATION CROSSING, CORE SIDE
   logic cfg_req_sync;
   logic cfg_capture;
@@ -232,12 +257,14 @@
       cfg_valid <= 1'b0;
       cfg_enable <= '0;
       cfg_quota <= '0;
+      cfg_retire_one <= 1'b0;
     end else begin
       cfg_ack <= cfg_req_sync;
       if (cfg_capture) begin
         cfg_valid <= 1'b1;
         cfg_enable <= cfg_hold[3:0];
         cfg_quota <= cfg_hold[4 +: 4*7];
+        cfg_retire_one <= cfg_hold_retire_one;
       end
     end
   end
--- a/rob.sv
+++ b/rob.sv
@@ -105,6 +105,7 @@
   logic                     cfg_valid;
   logic [3:0]               cfg_enable;
   logic [4*7-1:0]           cfg_quota;
+  logic                     cfg_retire_one;
 
   logic                     bundle_valid;
   logic [1:0]               bundle_thread;
@@ -261,6 +262,7 @@
     .squash_valid     (squash_valid),
     .squash_chunk     (squash_chunk),
     .squash_incl      (squash_incl),
+    .retire_one       (cfg_retire_one),
     .exception_valid  (exception_valid),
     .exception_thread (exception_thread),
     .exception_tag    (exception_tag),
@@ -388,6 +390,7 @@
     .cfg_valid      (cfg_valid),
     .cfg_enable     (cfg_enable),
     .cfg_quota      (cfg_quota),
+    .cfg_retire_one (cfg_retire_one),
     .dbg_free       (free_count),
     .dbg_held       (held_count),
     .dbg_head       (head_chunk),
--- a/rob_retire.sv
+++ b/rob_retire.sv
@@ -27,6 +27,7 @@
   input  logic [3:0]           squash_valid,
   input  logic [4*CW-1:0]      squash_chunk,
   input  logic [3:0]           squash_incl,
+  input  logic                 retire_one,
   output logic                 exception_valid,
   output logic [1:0]           exception_thread,
   output logic [CW+2:0]        exception_tag,
@@ -341,7 +342,7 @@
       pick0_q <= pick0_d;
       pick0_valid_q <= pick0_valid_d;
       pick1_q <= pick1_d;
-      pick1_valid_q <= pick1_valid_d;
+      pick1_valid_q <= pick1_valid_d & ~retire_one;
     end
   end
 
