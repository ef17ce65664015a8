diff --git a/design.json b/design.json
index 1c00bff..4b118ea 100644
--- a/design.json
+++ b/design.json
@@ -85,7 +85,7 @@
       "+test=reset_fab,reset_flush +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
       "+test=reset_all +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
       "+test=reset_sweep,reset_handshakes,reset_overlap,reset_overlap_orders +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
-      "+test=init_stagger,reset_handshakes,reset_fab_init +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
+      "+test=init_stagger,reset_fab_init +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
     ]
   },
   "spec": "doc/specification.rst",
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
diff --git a/tb/cells/icgx1.sv b/tb/cells/icgx1.sv
new file mode 100644
index 0000000..eef0686
--- /dev/null
+++ b/tb/cells/icgx1.sv
@@ -0,0 +1,18 @@
+// Model of the kit's clock-gate cell, for bench builds outside the sign-off
+module ICGx1_ASAP7_75t_R (
+  input  logic CLK,
+  input  logic ENA,
+  input  logic SE,
+  output logic GCLK
+);
+
+  logic enable_latched;
+
+  always_latch begin
+    if (!CLK)
+      enable_latched = ENA | SE;
+  end
+
+  assign GCLK = CLK & enable_latched;
+
+endmodule
diff --git a/tb/d2d_bridge_tb.sv b/tb/d2d_bridge_tb.sv
index 7fec7ca..c79bfef 100644
--- a/tb/d2d_bridge_tb.sv
+++ b/tb/d2d_bridge_tb.sv
@@ -23,10 +23,22 @@ module d2d_bridge_tb;
   localparam int FAB_RESET_MIN = 4;
   localparam int APB_RESET_MIN = 4;
 
+  // Lowest fabric clock of the specification, for the slow-clock sweeps
+  localparam real SLOW_FAB_NS = 10.0;
+
   // Clocks and resets
   real link_period = 0.6666;
   real fab_period = 0.8333;
   real apb_period = 5.0;
+  // A run that aligns the clocks sets fab_realign: after its next falling edge the fabric clock
+  // rises again fab_align_ns after a rising link edge, and from there each edge is timed from that
+  // edge (fab_anchor), so that edges do not drift by the rounding of each half period. A fabric
+  // period of p/q link periods then puts every q-th rising edge on a rising link edge.
+  bit fab_realign = 0;
+  bit fab_locked = 0;
+  real fab_align_ns = 0.0;
+  real fab_anchor = 0.0;
+  longint fab_half_cycles = 0;
   logic clk_link = 0;
   logic clk_fab = 0;
   logic pclk = 0;
@@ -625,8 +637,22 @@ module d2d_bridge_tb;
       begin
         #(fab_phase);
         forever begin
-          #(fab_period / 2.0);
+          if (fab_locked) begin
+            fab_half_cycles++;
+            #(fab_anchor + fab_half_cycles * fab_period / 2.0 - $realtime);
+          end else
+            #(fab_period / 2.0);
           clk_fab = ~clk_fab;
+          if (fab_realign && !clk_fab) begin
+            fab_realign = 0;
+            #(fab_period / 2.0);
+            @(posedge clk_link);
+            #(fab_align_ns);
+            clk_fab = 1;
+            fab_anchor = $realtime;
+            fab_half_cycles = 0;
+            fab_locked = 1;
+          end
         end
       end
       begin
@@ -2001,24 +2027,30 @@ module d2d_bridge_tb;
     end
   endtask
 
-  // The reset_overlap sweep at a slow fabric clock, 300 MHz unless +slow_fab_ns= gives another
-  // period, with offsets over one whole fabric period
+  // The reset_overlap sweep at a slow fabric clock, 100 MHz unless +slow_fab_ns= gives another
+  // period, with offsets over one whole fabric period. The offset only chooses the link edge that
+  // first samples rst_link_n, so it steps by half a link period and meets every link edge of the
+  // fabric period twice. It does not set the phase of the two clocks, which slip by about 10 ps a
+  // fabric cycle at 100 MHz, so each step starts at another phase whatever its offset.
   task automatic run_reset_overlap_slow();
     real fab_period_before;
     real slow_period;
+    real offset_step;
     real offset;
     int steps;
     bring_up();
     gen_ids(4);
     if (!$value$plusargs("slow_fab_ns=%f", slow_period))
-      slow_period = 3.333;
+      slow_period = SLOW_FAB_NS;
     fab_period_before = fab_period;
     fab_period = slow_period;
     fab_cycles(10);
-    steps = int'($ceil(slow_period / 0.05));
-    bench_note($sformatf("reset_overlap_slow: clk_fab period %0.3f ns, %0d steps", slow_period, steps));
+    offset_step = link_period / 2.0;
+    steps = int'($ceil(slow_period / offset_step));
+    bench_note($sformatf("reset_overlap_slow: clk_fab period %0.3f ns, %0d steps of %0.3f ns", slow_period, steps,
+                         offset_step));
     for (int step = 0; step < steps; step++) begin
-      offset = 0.05 * step;
+      offset = offset_step * step;
       fab_reset(FAB_RESET_MIN, 1);
       #(offset);
       link_reset_async();
@@ -2030,30 +2062,44 @@ module d2d_bridge_tb;
   endtask
 
   // A second rst_link_n at each link cycle of the flush that follows the first, on an idle bridge
-  // and at a slow fabric clock (300 MHz unless +slow_fab_ns= gives another period). Some steps
-  // withdraw a request that the fabric side has already taken, and its acknowledge then reaches
-  // the link side after the reset ends, which the 16-cycle wait before a new request must cover.
-  // At 300 MHz the fabric side takes the request about 40 to 100 link cycles after the first
-  // reset, so the default steps run from 24 to 119 (+withdraw_first= and +withdraw_last=), and a
-  // sweep never goes past the first INIT.
+  // and at a slow fabric clock (100 MHz unless +slow_fab_ns= gives another period). Some steps
+  // withdraw a request that the fabric side has already taken, and the link side must not take
+  // the fabric side's late acknowledge of it for its new request.
+  // The request rises 19 link cycles after the first reset ends (two synchronizer cycles, the
+  // 16-cycle wait and the state register), and a fabric edge can take it at once. A second reset
+  // that falls k + 1 cycles after the first ends drops it at cycle k + 4, so the sweep starts at
+  // the last step that withdraws nothing (WITHDRAW_FIRST). The fabric side has seen the request
+  // fall before the first INIT, so the sweep ends there, at any fabric clock. +withdraw_first= and
+  // +withdraw_last= narrow it for local runs.
+  localparam int WITHDRAW_FIRST = 15;
+  localparam int WITHDRAW_LIMIT = 1000;
+
   task automatic run_reset_withdraw_slow();
     real fab_period_before;
     real slow_period;
     int first;
     int last;
+    bit ended;
     bring_up();
     gen_ids(4);
     if (!$value$plusargs("slow_fab_ns=%f", slow_period))
-      slow_period = 3.333;
+      slow_period = SLOW_FAB_NS;
     if (!$value$plusargs("withdraw_first=%d", first))
-      first = 24;
+      first = WITHDRAW_FIRST;
     if (!$value$plusargs("withdraw_last=%d", last))
-      last = 119;
+      last = WITHDRAW_LIMIT;
     fab_period_before = fab_period;
     fab_period = slow_period;
+    // +fab_align_ns= puts a rising fabric edge that long after a rising link edge, and with a
+    // fabric period of p/q link periods every q-th one after it
+    if ($value$plusargs("fab_align_ns=%f", fab_align_ns)) begin
+      fab_realign = 1;
+      bench_note($sformatf("reset_withdraw_slow: rising clk_fab edges %0.3f ns after rising clk_link edges",
+                           fab_align_ns));
+    end
     fab_cycles(10);
-    bench_note($sformatf("reset_withdraw_slow: clk_fab period %0.3f ns, link cycles %0d to %0d", slow_period, first,
-                         last));
+    bench_note($sformatf("reset_withdraw_slow: clk_fab period %0.3f ns, from link cycle %0d", slow_period, first));
+    ended = 0;
     for (int k = first; k <= last; k++) begin
       string what;
       what = $sformatf("second rst_link_n %0d link cycles after the first at %0.3f ns", k, slow_period);
@@ -2062,7 +2108,8 @@ module d2d_bridge_tb;
 
       // A second reset once INIT has started is outside the flush, so the sweep ends there
       if (u_monitor.state != 0) begin
-        bench_note($sformatf("reset_withdraw_slow: the flush ended within %0d link cycles, sweep ends", k));
+        bench_note($sformatf("reset_withdraw_slow: the flush ended within %0d link cycles, %0d steps", k, k - first));
+        ended = 1;
         wait_link_up(8000, what);
         quiesce(2000, what);
         break;
@@ -2071,6 +2118,9 @@ module d2d_bridge_tb;
       wait_link_up(8000, what);
       quiesce(2000, what);
     end
+    if (!ended && last == WITHDRAW_LIMIT)
+      bench_fail($sformatf("reset_withdraw_slow: the flush did not end within %0d link cycles", WITHDRAW_LIMIT));
+    fab_locked = 0;
     fab_period = fab_period_before;
     fab_cycles(10);
   endtask
@@ -2425,10 +2475,12 @@ module d2d_bridge_tb;
     watchdog_ns = 0.0;
     foreach (test_list[i])
       case (test_list[i])
-        "reset_link", "reset_sweep", "reset_overlap", "reset_handshakes", "remap", "apb": watchdog_ns += 30000.0;
+        "reset_link", "reset_sweep", "reset_overlap", "remap", "apb": watchdog_ns += 30000.0;
+        "reset_handshakes": watchdog_ns += 40000.0;
         "reset_flush": watchdog_ns += 250000.0;
         "reset_overlap_orders": watchdog_ns += 50000.0;
-        "reset_overlap_slow", "reset_withdraw_slow": watchdog_ns += 100000.0;
+        "reset_overlap_slow": watchdog_ns += 40000.0;
+        "reset_withdraw_slow": watchdog_ns += 200000.0;
         "reset_fab_ack": watchdog_ns += 40000.0;
         "reset_fab_init": watchdog_ns += 60000.0;
         default: watchdog_ns += 15000.0;
diff --git a/tests/cases/bench_runs.txt b/tests/cases/bench_runs.txt
index 42a927a..0d14072 100644
--- a/tests/cases/bench_runs.txt
+++ b/tests/cases/bench_runs.txt
@@ -1,12 +1,12 @@
 +test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+1
 +test=read_burst +seed=2 +verilator+rand+reset+2 +verilator+seed+2
-+test=link_errors +seed=3 +verilator+rand+reset+2 +verilator+seed+3
++test=link_errors,seq_ahead +seed=3 +verilator+rand+reset+2 +verilator+seed+3
 +test=credits,credit_overflow +seed=4 +verilator+rand+reset+2 +verilator+seed+4
 +test=remap +seed=5 +verilator+rand+reset+2 +verilator+seed+5
-+test=backpressure,fast_fabric +seed=6 +verilator+rand+reset+2 +verilator+seed+6
++test=backpressure,fast_fabric,read_ring +seed=6 +verilator+rand+reset+2 +verilator+seed+6
 +test=apb +seed=7 +verilator+rand+reset+2 +verilator+seed+7
-+test=reset_link +seed=8 +verilator+rand+reset+2 +verilator+seed+8
-+test=reset_fab +seed=9 +verilator+rand+reset+2 +verilator+seed+9
++test=reset_link,reset_fab_ack,reset_overlap_slow,reset_withdraw_slow +seed=8 +verilator+rand+reset+2 +verilator+seed+8
++test=reset_fab,reset_flush +seed=9 +verilator+rand+reset+2 +verilator+seed+9
 +test=reset_all +seed=10 +verilator+rand+reset+2 +verilator+seed+10
-+test=reset_sweep +seed=11 +verilator+rand+reset+2 +verilator+seed+11
-+test=init_stagger,reset_handshakes +seed=12 +verilator+rand+reset+2 +verilator+seed+12
++test=reset_sweep,reset_handshakes,reset_overlap,reset_overlap_orders +seed=11 +verilator+rand+reset+2 +verilator+seed+11
++test=init_stagger,reset_fab_init +seed=12 +verilator+rand+reset+2 +verilator+seed+12
