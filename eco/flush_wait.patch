diff --git a/rtl/d2d_bridge.sv b/rtl/d2d_bridge.sv
index a3b6736..b4e21ae 100644
--- a/rtl/d2d_bridge.sv
+++ b/rtl/d2d_bridge.sv
@@ -237,6 +237,7 @@ module d2d_bridge
   logic fab_clear;
   logic fab_ack;
   logic fab_restart;
+  logic fab_req_seen;
   logic slave_idle;
   logic master_idle;
 
@@ -512,7 +513,8 @@ module d2d_bridge
     .fab_drain     (fab_drain),
     .fab_clear     (fab_clear),
     .fab_ack       (fab_ack),
-    .fab_restart   (fab_restart)
+    .fab_restart   (fab_restart),
+    .fab_req_seen  (fab_req_seen)
   );
 
   // Link control
@@ -528,6 +530,7 @@ module d2d_bridge
     .cfg_credit_shared(cfg_credit_shared),
     .fab_ack          (fab_ack),
     .fab_restart      (fab_restart),
+    .fab_req_seen     (fab_req_seen),
     .flit_good        (flit_good),
     .flit_type        (flit_type),
     .flit_heard       (flit_heard),
diff --git a/rtl/in_crossing.sv b/rtl/in_crossing.sv
index 95324cc..a6e973c 100644
--- a/rtl/in_crossing.sv
+++ b/rtl/in_crossing.sv
@@ -50,7 +50,8 @@ module in_crossing
   output logic                   fab_drain,
   output logic                   fab_clear,
   output logic                   fab_ack,
-  output logic                   fab_restart
+  output logic                   fab_restart,
+  output logic                   fab_req_seen
 );
 
   localparam int POOL_BITS = $clog2(IN_POOL_ENTRIES);
@@ -173,6 +174,9 @@ module in_crossing
   assign fab_drain = fab_drain_q;
   assign fab_restart = fab_restart_q;
 
+  // Our view of the link side's request, back to the link side, which waits for it to fall
+  assign fab_req_seen = fab_link_req;
+
   // Link-side copies of fab pointers are held at zero for two cycles after
   // link_clear, until the synchronizers have flushed their old contents.
   // Pointers are unknown from power-up to the first clear, so the Gray step
diff --git a/rtl/link_ctrl.sv b/rtl/link_ctrl.sv
index a359330..0e60533 100644
--- a/rtl/link_ctrl.sv
+++ b/rtl/link_ctrl.sv
@@ -23,6 +23,7 @@ module link_ctrl
   // Fabric side of the flush, fabric clock
   input  logic       fab_ack,
   input  logic       fab_restart,
+  input  logic       fab_req_seen,
 
   // Check result of the received flit
   input  logic       flit_good,
@@ -64,16 +65,36 @@ module link_ctrl
   // Fabric handshake synchronizer
   logic fab_ack_sync;
   logic fab_restart_sync;
+  logic fab_req_seen_sync;
 
   d2d_sync #(
-    .WIDTH(2)
+    .WIDTH(3)
   ) u_fab_sync (
     .clk      (clk_link),
-    .d        ({fab_restart, fab_ack}),
+    .d        ({fab_req_seen, fab_restart, fab_ack}),
     .test_mode(1'b0),
-    .q        ({fab_restart_sync, fab_ack_sync})
+    .q        ({fab_req_seen_sync, fab_restart_sync, fab_ack_sync})
   );
 
+  // Fabric side idle for a new request
+  // A withdrawn request can still be acknowledged by a slow fabric clock after our settle count.
+  // The fabric side only acknowledges while its view of our request is high, so we wait until
+  // that view and the acknowledge read low. Both must read low on two link cycles in a row,
+  // because the view can fall on the fabric edge that raises the acknowledge, and the two
+  // synchronizer bits may resolve a link cycle apart.
+  logic fab_idle;
+  logic fab_idle_q;
+
+  assign fab_idle = ~fab_ack_sync & ~fab_req_seen_sync;
+
+  always_ff @(posedge clk_link) begin
+    if (rst) begin
+      fab_idle_q <= 1'b0;
+    end else begin
+      fab_idle_q <= fab_idle;
+    end
+  end
+
   // Quiet time after going down
   // An INIT that the far side sent before our reset can still be in flight. We stay down for
   // DOWN_CYCLES, longer than a link round trip, so that no INIT of the far side's old session
@@ -126,7 +147,7 @@ module link_ctrl
     state_next = state_q;
     case (state_q)
       FLUSH_IDLE: begin
-        if (!fab_ack_sync & ack_settled) begin
+        if (fab_idle & fab_idle_q & ack_settled) begin
           state_next = FLUSH_REQUEST;
         end
       end
