diff --git a/design.json b/design.json
index 4b118ea..da935bf 100644
--- a/design.json
+++ b/design.json
@@ -79,9 +79,9 @@
       "+test=link_errors,seq_ahead +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
       "+test=credits,credit_overflow +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
       "+test=remap +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
-      "+test=backpressure,fast_fabric,read_ring +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
+      "+test=backpressure,fast_fabric,read_ring,open_bursts +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
       "+test=apb +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
-      "+test=reset_link,reset_fab_ack,reset_overlap_slow,reset_withdraw_slow +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
+      "+test=reset_link,reset_fab_ack,reset_overlap_slow,reset_withdraw_slow,drain_race +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
       "+test=reset_fab,reset_flush +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
       "+test=reset_all +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
       "+test=reset_sweep,reset_handshakes,reset_overlap,reset_overlap_orders +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
diff --git a/rtl/axi_master_port.sv b/rtl/axi_master_port.sv
index 1f90315..63a5ff9 100644
--- a/rtl/axi_master_port.sv
+++ b/rtl/axi_master_port.sv
@@ -160,18 +160,22 @@ module axi_master_port
     .idle            (read_map_idle)
   );
 
+  // Presented bursts until their WLAST handshake
+  logic [BURST_COUNT_BITS-1:0] open_count;
+  logic                        open_room;
+  logic                        wlast_fire;
+
+  assign open_room = open_count < BURST_COUNT_BITS'(BURST_DEPTH);
+
   // Burst queue: AWLEN of each presented AW whose W beats are not all taken
   logic [7:0]                burst_len [BURST_DEPTH];
   logic [BURST_INDEX_BITS-1:0] burst_write_ptr;
   logic [BURST_INDEX_BITS-1:0] burst_read_ptr;
   logic [BURST_COUNT_BITS-1:0] burst_count;
-  logic                      burst_room;
   logic                      burst_push;
   logic                      burst_pop;
   logic [7:0]                burst_push_len;
 
-  assign burst_room = burst_count < BURST_COUNT_BITS'(BURST_DEPTH);
-
   // AW egress
   logic                     aw_main_valid;
   logic                     aw_skid_valid;
@@ -186,8 +190,9 @@ module axi_master_port
   assign write_map_ready = !aw_skid_valid;
   assign aw_in_fire = write_map_valid && !aw_skid_valid;
 
-  // The next AW is presented only while the burst queue has room for it.
-  assign aw_main_take = (!aw_main_valid || m_axi_awready) && (aw_skid_valid || aw_in_fire) && burst_room;
+  // A burst stays open until its WLAST handshake, not until its last beat leaves the burst queue,
+  // because two more bursts can still have beats in the W port and skid registers.
+  assign aw_main_take = (!aw_main_valid || m_axi_awready) && (aw_skid_valid || aw_in_fire) && open_room;
   assign aw_skid_take = aw_in_fire && !aw_main_take;
 
   always_ff @(posedge clk_fab) begin
@@ -443,6 +448,19 @@ module axi_master_port
   assign m_axi_wstrb = w_main[W_STRB_LSB +: STRB_BITS];
   assign m_axi_wlast = w_main[W_LAST_BIT];
 
+  // Open bursts
+  assign wlast_fire = m_axi_wvalid && m_axi_wready && m_axi_wlast;
+
+  always_ff @(posedge clk_fab) begin
+    if (rst) begin
+      open_count <= '0;
+    end else if (aw_main_take && !wlast_fire) begin
+      open_count <= open_count + 1'b1;
+    end else if (wlast_fire && !aw_main_take) begin
+      open_count <= open_count - 1'b1;
+    end
+  end
+
   // B ingress: two port registers, BREADY registered
   logic [B_IN_BITS-1:0] b_entry [2];
   logic                 b_write_ptr;
@@ -679,12 +697,14 @@ module axi_master_port
   assign fo_r_valid = fo_r_main_valid;
   assign fo_r_msg = fo_r_main;
 
-  // Idle for the flush handshake
+  // Idle for the flush handshake. A request taken from the crossing in this cycle is not yet in
+  // the tables, so it holds idle low, because the flush reads idle in the next cycle.
   always_ff @(posedge clk_fab) begin
     if (rst) begin
       master_idle <= 1'b0;
     end else begin
-      master_idle <= write_map_idle && read_map_idle && !burst_active && !w_main_valid && !w_skid_valid;
+      master_idle <= write_map_idle && read_map_idle && !burst_active && !w_main_valid && !w_skid_valid &&
+                     !(fi_aw_valid && fi_aw_ready) && !(fi_ar_valid && fi_ar_ready);
     end
   end
 
@@ -695,5 +715,7 @@ module axi_master_port
     m_axi_wvalid && !m_axi_wready |=> m_axi_wvalid && $stable(w_main));
   assert property (@(posedge clk_fab) disable iff (rst)
     m_axi_arvalid && !m_axi_arready |=> m_axi_arvalid && $stable(ar_main));
+  assert property (@(posedge clk_fab) disable iff (rst !== 1'b0)
+    burst_count <= open_count && open_count <= BURST_COUNT_BITS'(BURST_DEPTH));
 
 endmodule
diff --git a/rtl/axi_slave_port.sv b/rtl/axi_slave_port.sv
index 3b6ef3c..fd29441 100644
--- a/rtl/axi_slave_port.sv
+++ b/rtl/axi_slave_port.sv
@@ -18,6 +18,7 @@ module axi_slave_port
   input  logic                 scan_en,
 
   input  logic                 fab_up,
+  input  logic                 fab_up_next,
   input  logic                 fab_drain,
   output logic                 slave_idle,
 
@@ -182,7 +183,7 @@ module axi_slave_port
       aw_write_ptr <= aw_write_ptr ^ aw_accept;
       aw_read_ptr <= aw_read_ptr ^ aw_pop;
       aw_count <= aw_count_next;
-      s_axi_awready <= fab_up && (aw_count_next < 2'd2) &&
+      s_axi_awready <= fab_up && fab_up_next && (aw_count_next < 2'd2) &&
                        (aw_accept ? (write_base < TOTAL_BITS'(DEPTH - 1)) : (write_base < TOTAL_BITS'(DEPTH)));
     end
   end
@@ -319,7 +320,7 @@ module axi_slave_port
       ar_write_ptr <= ar_write_ptr ^ ar_accept;
       ar_read_ptr <= ar_read_ptr ^ ar_pop;
       ar_count <= ar_count_next;
-      s_axi_arready <= fab_up && (ar_count_next < 2'd2) &&
+      s_axi_arready <= fab_up && fab_up_next && (ar_count_next < 2'd2) &&
                        (ar_accept ? (read_base < TOTAL_BITS'(DEPTH - 1)) : (read_base < TOTAL_BITS'(DEPTH)));
     end
   end
@@ -847,12 +848,13 @@ module axi_slave_port
     assign read_delivered[i] = delivered_q;
   end
 
-  // Idle for the flush handshake
+  // Idle for the flush handshake. An AW or AR taken in this cycle is not yet in the totals, so it
+  // holds idle low, because the flush reads idle in the next cycle.
   always_ff @(posedge clk_fab) begin
     if (rst) begin
       slave_idle <= 1'b0;
     end else begin
-      slave_idle <= (write_total == '0) && (read_total == '0) && (w_count == 2'd0);
+      slave_idle <= (write_total == '0) && (read_total == '0) && (w_count == 2'd0) && !aw_accept && !ar_accept;
     end
   end
 
diff --git a/rtl/d2d_bridge.sv b/rtl/d2d_bridge.sv
index b4e21ae..a930d41 100644
--- a/rtl/d2d_bridge.sv
+++ b/rtl/d2d_bridge.sv
@@ -233,6 +233,7 @@ module d2d_bridge
   logic link_req;
   logic link_clear;
   logic fab_up;
+  logic fab_up_next;
   logic fab_drain;
   logic fab_clear;
   logic fab_ack;
@@ -308,6 +309,7 @@ module d2d_bridge
     .rst             (rst_fab),
     .scan_en         (scan_en),
     .fab_up          (fab_up),
+    .fab_up_next     (fab_up_next),
     .fab_drain       (fab_drain),
     .slave_idle      (slave_idle),
     .s_axi_awid      (s_axi_awid),
@@ -510,6 +512,7 @@ module d2d_bridge
     .slave_idle    (slave_idle),
     .master_idle   (master_idle),
     .fab_up        (fab_up),
+    .fab_up_next   (fab_up_next),
     .fab_drain     (fab_drain),
     .fab_clear     (fab_clear),
     .fab_ack       (fab_ack),
diff --git a/rtl/in_crossing.sv b/rtl/in_crossing.sv
index a6e973c..402c05a 100644
--- a/rtl/in_crossing.sv
+++ b/rtl/in_crossing.sv
@@ -47,6 +47,7 @@ module in_crossing
   input  logic                   slave_idle,
   input  logic                   master_idle,
   output logic                   fab_up,
+  output logic                   fab_up_next,
   output logic                   fab_drain,
   output logic                   fab_clear,
   output logic                   fab_ack,
@@ -171,6 +172,7 @@ module in_crossing
   assign fab_clear = fab_clear_q;
   assign fab_ack = fab_ack_q;
   assign fab_up = fab_up_q;
+  assign fab_up_next = flush_state_d == FLUSH_UP;
   assign fab_drain = fab_drain_q;
   assign fab_restart = fab_restart_q;
 
diff --git a/tb/d2d_bridge_tb.sv b/tb/d2d_bridge_tb.sv
index c79bfef..1749db1 100644
--- a/tb/d2d_bridge_tb.sv
+++ b/tb/d2d_bridge_tb.sv
@@ -440,7 +440,7 @@ module d2d_bridge_tb;
     .rready(s_axi_rready)
   );
 
-  tb_axi_checker #(.ID_BITS(13), .NAME("m_axi_")) u_check_m (
+  tb_axi_checker #(.ID_BITS(13), .NAME("m_axi_"), .OPEN_BURST_LIMIT(4)) u_check_m (
     .clk(clk_fab),
     .hold(fab_hold),
     .awid(m_axi_awid),
@@ -502,6 +502,42 @@ module d2d_bridge_tb;
     end
   end
 
+  // No request is taken at s_axi_ once a link reset has taken the link side down. The link side
+  // goes down on the third clk_link edge that samples rst_link_n low, and the ready registers fall
+  // by the third clk_fab edge after it, or the fourth where the synchronizer resolves late. The
+  // window ends once the link monitor has seen what can bring the link up again.
+  int link_low_edges = 0;
+  bit drain_window = 0;
+  int drain_edges = 0;
+
+  always @(posedge clk_link) begin
+    if (!rst_link_n) begin
+      link_low_edges++;
+      if (link_low_edges == 3) begin
+        drain_window = 1;
+        drain_edges = 0;
+      end
+    end else begin
+      link_low_edges = 0;
+    end
+  end
+
+  always @(posedge clk_fab) begin
+    if (drain_window && rst_link_n && u_monitor.evidence.up_possible)
+      drain_window = 0;
+    if (drain_window) begin
+      drain_edges++;
+      if (drain_edges > 4 && rst_fab_n) begin
+        if (s_axi_awvalid && s_axi_awready)
+          bench_fail($sformatf("s_axi_: AW id %0h addr 0x%012h taken %0d fabric edges after link-down", s_axi_awid,
+                               s_axi_awaddr, drain_edges));
+        if (s_axi_arvalid && s_axi_arready)
+          bench_fail($sformatf("s_axi_: AR id %0h addr 0x%012h taken %0d fabric edges after link-down", s_axi_arid,
+                               s_axi_araddr, drain_edges));
+      end
+    end
+  end
+
   int apb_reset_run = 0;
   always @(posedge pclk) begin
     if (!presetn) begin
@@ -1589,6 +1625,27 @@ module d2d_bridge_tb;
     u_master.set.gen_max_reads = 8;
   endtask
 
+  // Many short far writes against a slave that raises WREADY in 5% of cycles, so that the master
+  // port holds its limit of open bursts for most of the run
+  task automatic run_open_bursts();
+    int limit_hits;
+    bring_up();
+    u_slave.set.awready_with_wvalid = 0;
+    u_slave.set.awready_percent = 100;
+    u_slave.set.wready_percent = 5;
+    u_far.set.gen_gap_percent = 0;
+    u_far.set.gen_max_writes = 16;
+    limit_hits = u_check_m.limit_hits;
+    traffic(0, 60, 0, 7, 100);
+    quiesce(30000, "open_bursts");
+    if (u_check_m.limit_hits == limit_hits)
+      bench_fail("open_bursts: m_axi_ never had 4 bursts open");
+    bench_note($sformatf("open_bursts: %0d AWs presented with 3 bursts open, most open %0d",
+                         u_check_m.limit_hits - limit_hits, u_check_m.open_bursts_max));
+    u_slave.set.wready_percent = 100;
+    u_far.set.gen_max_writes = 8;
+  endtask
+
   // Registers, refused writes, presetn during a credit-limit write
   task automatic run_apb();
     logic [31:0] value;
@@ -2125,6 +2182,188 @@ module d2d_bridge_tb;
     fab_cycles(10);
   endtask
 
+  // A request offered in each fabric cycle around the start of the drain that follows a minimum
+  // rst_link_n, at a fabric clock of 100 MHz. The sequence counts fabric edges from a start edge.
+  // rst_link_n falls RACE_RESET_EDGE edges later plus 0 to 7 or 8 to 14 link cycles, and the
+  // request is queued after edge RACE_FIRST_EDGE to RACE_LAST_EDGE, so it is presented from the
+  // next edge. The fabric side starts to drain about five edges after the fall, when link-down has
+  // passed both synchronizers, so each trial set runs from three cycles before that edge to three
+  // after it. A second request with the same ID follows once the link is up again.
+  localparam int RACE_RESET_EDGE = 3;
+  localparam int RACE_FIRST_EDGE = 2;
+  localparam int RACE_LAST_EDGE = 8;
+
+  // The request under test as s_axi_ sees it, changed by member writes only
+  typedef struct packed {
+    bit watch;
+    bit write;
+    logic [11:0] id;
+    logic [47:0] addr;
+    bit accepted;
+    longint accept_edge;
+    longint drain_edge;
+    longint fab_edge;
+    int b_count;
+    int b_slverr;
+    int r_beats;
+    int r_slverr;
+    int r_last;
+  } race_t;
+
+  race_t race = '0;
+
+  always @(posedge clk_fab) begin
+    if (race.watch) begin
+      race.fab_edge = race.fab_edge + 1;
+      if (race.drain_edge < 0 && drain_window && drain_edges >= 4)
+        race.drain_edge = race.fab_edge;
+      if (race.write && s_axi_awvalid && s_axi_awready && s_axi_awaddr == race.addr) begin
+        race.accepted = 1;
+        race.accept_edge = race.fab_edge;
+      end
+      if (!race.write && s_axi_arvalid && s_axi_arready && s_axi_araddr == race.addr) begin
+        race.accepted = 1;
+        race.accept_edge = race.fab_edge;
+      end
+      if (s_axi_bvalid && s_axi_bready && s_axi_bid == race.id) begin
+        race.b_count = race.b_count + 1;
+        if (s_axi_bresp == RESP_SLVERR)
+          race.b_slverr = race.b_slverr + 1;
+      end
+      if (s_axi_rvalid && s_axi_rready && s_axi_rid == race.id) begin
+        race.r_beats = race.r_beats + 1;
+        if (s_axi_rresp == RESP_SLVERR)
+          race.r_slverr = race.r_slverr + 1;
+        if (s_axi_rlast)
+          race.r_last = race.r_last + 1;
+      end
+    end
+  end
+
+  task automatic drain_race_trial(bit write, int offer_edge, bit late_half, logic [11:0] id);
+    string what;
+    bench_req first;
+    bench_req second;
+    int restarts_before;
+    int phase;
+    int waited;
+    bit old_session;
+    int responses;
+    int errors;
+    phase = late_half ? rnd_range(8, 14) : rnd_range(0, 7);
+    what = $sformatf("drain_race: %s queued after edge %0d, rst_link_n %0d link cycles after edge %0d",
+                     write ? "AW" : "AR", offer_edge, phase, RACE_RESET_EDGE);
+    first = u_master.make_request(write, rnd_range(8, 15), id);
+    race.watch = 0;
+    race.write = write;
+    race.id = id;
+    race.addr = first.ax.addr;
+    race.accepted = 0;
+    race.accept_edge = -1;
+    race.drain_edge = -1;
+    race.fab_edge = 0;
+    race.b_count = 0;
+    race.b_slverr = 0;
+    race.r_beats = 0;
+    race.r_slverr = 0;
+    race.r_last = 0;
+    restarts_before = u_far.restarts;
+
+    @(posedge clk_fab);
+    race.watch = 1;
+    fork
+      begin
+        repeat (RACE_RESET_EDGE) @(posedge clk_fab);
+        link_cycles(phase);
+        down_open("rst_link_n");
+        u_monitor.note_down();
+        @(posedge clk_link);
+        rst_link_n <= 0;
+        repeat (LINK_RESET_MIN) @(posedge clk_link);
+        rst_link_n <= 1;
+      end
+      begin
+        repeat (offer_edge) @(posedge clk_fab);
+        #0.05;
+        u_master.queue_request(first);
+      end
+    join
+
+    // The far die's restart ends the old session. What was taken by then is old.
+    waited = 0;
+    while (u_far.restarts == restarts_before && waited < 4000) begin
+      link_cycles(1);
+      waited++;
+    end
+    if (u_far.restarts == restarts_before)
+      bench_fail($sformatf("%s: the far die did not restart", what));
+    old_session = race.accepted;
+    if (old_session)
+      u_far.mark_stale(first);
+
+    wait_link_up(8000, what);
+    if (old_session && !first.done)
+      bench_fail($sformatf("%s: request taken %0d cycles before the drain still open at link-up", what,
+                           race.drain_edge - race.accept_edge));
+    responses = write ? race.b_count : race.r_last;
+    errors = write ? race.b_slverr : race.r_slverr;
+    if (old_session && (responses != 1 || errors != (write ? 1 : int'(first.ax.len) + 1) ||
+                        (!write && race.r_beats != int'(first.ax.len) + 1)))
+      bench_fail($sformatf("%s: old request answered with %0d responses, %0d beats, %0d SLVERR before link-up",
+                           what, responses, race.r_beats, errors));
+    if (!old_session && responses != 0)
+      bench_fail($sformatf("%s: %0d responses for a request not yet taken", what, responses));
+
+    // The next request with the same ID, in the new session
+    second = u_master.make_request(write, rnd_range(0, 3), id);
+    u_master.queue_request(second);
+    quiesce(6000, what);
+    if (!first.done || !second.done)
+      bench_fail($sformatf("%s: requests done %0d and %0d after the link came up", what, first.done, second.done));
+    responses = write ? race.b_count : race.r_last;
+    errors = (write ? race.b_slverr : race.r_slverr) - (old_session ? errors : 0);
+    if (responses != 2 || (old_session && errors != 0))
+      bench_fail($sformatf("%s: %0d responses on id %0h for two requests, %0d SLVERR in the new session", what,
+                           responses, id, errors));
+    if (race.accepted && race.drain_edge >= 0 && race.accept_edge > race.drain_edge && old_session)
+      bench_fail($sformatf("%s: request taken %0d cycles into the drain", what, race.accept_edge - race.drain_edge));
+    if (old_session)
+      bench_note($sformatf("%s: taken %0d cycles before the drain, answered with SLVERR", what,
+                           race.drain_edge - race.accept_edge));
+    else
+      bench_note($sformatf("%s: refused during the drain, taken %0d cycles after its start", what,
+                           race.accept_edge - race.drain_edge));
+    race.watch = 0;
+    u_far.clear_stale();
+  endtask
+
+  task automatic run_drain_race();
+    real fab_period_before;
+    bring_up();
+    fab_period_before = fab_period;
+    fab_period = SLOW_FAB_NS;
+    fab_cycles(10);
+    u_far.set.w_orphan_limit = 400;
+
+    // Writes with W beats in about 15% of cycles
+    u_master.set.w_gap_percent = 85;
+    for (int k = RACE_FIRST_EDGE; k <= RACE_LAST_EDGE; k++)
+      for (int half = 0; half < 2; half++)
+        drain_race_trial(1, k, half, 12'hA00 + 12'(2 * k + half));
+    u_master.set.w_gap_percent = 0;
+
+    // Reads with RREADY in about 15% of cycles
+    u_master.set.rready_percent = 15;
+    for (int k = RACE_FIRST_EDGE; k <= RACE_LAST_EDGE; k++)
+      for (int half = 0; half < 2; half++)
+        drain_race_trial(0, k, half, 12'hB00 + 12'(2 * k + half));
+    u_master.set.rready_percent = 100;
+
+    u_far.set.w_orphan_limit = 0;
+    fab_period = fab_period_before;
+    fab_cycles(10);
+  endtask
+
   // Every reset together, each at its minimum length
   task automatic every_reset(string why);
     down_open(why);
@@ -2411,6 +2650,8 @@ module d2d_bridge_tb;
       "reset_flush": run_reset_flush();
       "init_stagger": run_init_stagger();
       "reset_fab_init": run_reset_fab_init();
+      "drain_race": run_drain_race();
+      "open_bursts": run_open_bursts();
       default: bench_fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2483,6 +2724,7 @@ module d2d_bridge_tb;
         "reset_withdraw_slow": watchdog_ns += 200000.0;
         "reset_fab_ack": watchdog_ns += 40000.0;
         "reset_fab_init": watchdog_ns += 60000.0;
+        "drain_race": watchdog_ns += 100000.0;
         default: watchdog_ns += 15000.0;
       endcase
     fork
diff --git a/tb/tb_axi_checker.sv b/tb/tb_axi_checker.sv
index 652d27c..126fc5f 100644
--- a/tb/tb_axi_checker.sv
+++ b/tb/tb_axi_checker.sv
@@ -2,7 +2,9 @@
 // AXI4 handshake and burst rules on one port
 module tb_axi_checker #(
   parameter int ID_BITS = 12,
-  parameter string NAME = "axi"
+  parameter string NAME = "axi",
+  // Most write bursts open at once, from AWVALID to the WLAST handshake (0 for no limit)
+  parameter int OPEN_BURST_LIMIT = 0
 ) (
   input  logic clk,
   input  logic hold,
@@ -80,6 +82,12 @@ module tb_axi_checker #(
   int read_lens [logic [ID_BITS-1:0]][$];
   int read_beats [logic [ID_BITS-1:0]];
 
+  // Open write bursts
+  int bursts_presented = 0;
+  int bursts_closed = 0;
+  int open_bursts_max = 0;
+  int limit_hits = 0;
+
   assign aw_bits = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos, awregion};
   assign ar_bits = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos, arregion};
 
@@ -98,6 +106,8 @@ module tb_axi_checker #(
     writes_done.delete();
     read_lens.delete();
     read_beats.delete();
+    bursts_presented = 0;
+    bursts_closed = 0;
   endfunction
 
   // Pair finished W bursts with their AWs in order
@@ -128,6 +138,20 @@ module tb_axi_checker #(
         bench_fail($sformatf("%s: AR dropped or changed before ARREADY", NAME));
       if (r_wait && (!rvalid || {rid, rresp, rlast, rdata} != r_held))
         bench_fail($sformatf("%s: R dropped or changed before RREADY", NAME));
+      // A new AW only while fewer than the limit are open. aw_wait still holds the last edge.
+      if (awvalid && !aw_wait) begin
+        bursts_presented++;
+        if (bursts_presented - bursts_closed == OPEN_BURST_LIMIT)
+          limit_hits++;
+        if (bursts_presented - bursts_closed > open_bursts_max)
+          open_bursts_max = bursts_presented - bursts_closed;
+        if (OPEN_BURST_LIMIT > 0 && bursts_presented - bursts_closed > OPEN_BURST_LIMIT)
+          bench_fail($sformatf("%s: AW presented while %0d presented bursts still have W beats to send, limit %0d", NAME,
+                               bursts_presented - bursts_closed - 1, OPEN_BURST_LIMIT));
+      end
+      if (wvalid && wready && wlast)
+        bursts_closed++;
+
       aw_wait = awvalid && !awready;
       w_wait = wvalid && !wready;
       b_wait = bvalid && !bready;
diff --git a/tb/tb_far_die.sv b/tb/tb_far_die.sv
index 42376ae..fd2863c 100644
--- a/tb/tb_far_die.sv
+++ b/tb/tb_far_die.sv
@@ -58,6 +58,7 @@ module tb_far_die
     bit restart_request;
     int restart_drain;
     int ahead_distance;
+    int w_orphan_limit;
   } settings_t;
 
   settings_t set = '{
@@ -93,7 +94,8 @@ module tb_far_die
     reserved_check: 0,
     restart_request: 0,
     restart_drain: 0,
-    ahead_distance: 0
+    ahead_distance: 0,
+    w_orphan_limit: 0
   };
 
   localparam int RESERVED_LAG = 150;
@@ -175,6 +177,27 @@ module tb_far_die
     return slots;
   endfunction
   int truncated = 0;
+
+  // Messages of an ended session, named by the test sequence, must never arrive again
+  bit stale_addr [logic [47:0]];
+  bit stale_w [logic [255:0]];
+
+  function automatic void mark_stale(bench_req r);
+    stale_addr[r.ax.addr] = 1;
+    foreach (r.wdata[i])
+      stale_w[r.wdata[i]] = 1;
+  endfunction
+
+  function automatic void clear_stale();
+    stale_addr.delete();
+    stale_w.delete();
+  endfunction
+
+  // W messages of this session against the beats of the AWs of this session. A W may arrive ahead
+  // of its AW, since the packer's channel order is free, but not for longer than w_orphan_limit.
+  int session_aw_beats = 0;
+  int session_w = 0;
+  int orphan_cycles = 0;
   int exclusive_pairs_done = 0;
   int exclusive_pairs_failed = 0;
 
@@ -321,6 +344,9 @@ module tb_far_die
     rx_expected = 0;
     dropping = 0;
     my_nak = 0;
+    session_aw_beats = 0;
+    session_w = 0;
+    orphan_cycles = 0;
     ctrl_pending = 0;
     idle_count = 0;
     peer_credit = '0;
@@ -412,6 +438,26 @@ module tb_far_die
                              NAME, slot[SLOT_TYPE_LSB +: 3] == SLOT_W ? "W" : "R", kind_name(reserved_kind),
                              RESERVED_LAG));
     end
+    case (slot[SLOT_TYPE_LSB +: 3])
+      SLOT_AW, SLOT_AR: begin
+        ax_t ax;
+        ax = ax_t'(slot[AX_BITS-1:0]);
+        if (stale_addr.exists(ax.addr))
+          bench_fail($sformatf("%s: %s of an ended session arrived (id %0h addr 0x%012h)", NAME,
+                               slot[SLOT_TYPE_LSB +: 3] == SLOT_AW ? "AW" : "AR", ax.id, ax.addr));
+        if (slot[SLOT_TYPE_LSB +: 3] == SLOT_AW)
+          session_aw_beats += int'(ax.len) + 1;
+      end
+      SLOT_W: begin
+        w_msg_t w;
+        w = w_msg_t'(slot[W_BITS-1:0]);
+        if (stale_w.exists(w.data))
+          bench_fail($sformatf("%s: W beat of an ended session arrived (last %0d, %0d W and %0d AW beats in this session)",
+                               NAME, w.last, session_w + 1, session_aw_beats));
+        session_w++;
+      end
+      default: ;
+    endcase
     received[k]++;
     used[k]++;
     if (used[k] > size_now[k])
@@ -1048,6 +1094,16 @@ module tb_far_die
       timeout_count = 0;
     end
 
+    // W without its AW
+    if (state == S_UP && session_w > session_aw_beats) begin
+      orphan_cycles++;
+      if (set.w_orphan_limit > 0 && orphan_cycles == set.w_orphan_limit)
+        bench_fail($sformatf("%s: %0d W messages with no AW in this session for %0d link cycles", NAME,
+                             session_w - session_aw_beats, orphan_cycles));
+    end else begin
+      orphan_cycles = 0;
+    end
+
     // Fabric side
     if (state == S_UP) begin
       consume();
diff --git a/tb/tb_link_monitor.sv b/tb/tb_link_monitor.sv
index 383b47d..30b671d 100644
--- a/tb/tb_link_monitor.sv
+++ b/tb/tb_link_monitor.sv
@@ -24,6 +24,9 @@ module tb_link_monitor
   localparam int UP_IDLE_LIMIT = 68;
   localparam int RESTART_IDLE_LIMIT = 200;
   localparam int RESET_GRACE = 4;
+  // Link cycles after rst_fab_n in which the link side may still be up: it goes down only once the
+  // restart has passed both synchronizers, and can send a flit of a request taken before the reset
+  localparam int FAB_RESET_GRACE = 16;
   localparam int ACK_LAG = 64;
 
   // INIT credit sets that the DUT may advertise
@@ -100,7 +103,12 @@ module tb_link_monitor
     end
   end
 
+  // Whether the link could be up when the last down event was noted
+  bit up_before_down = 0;
+  longint fab_reset_low_cycle = -100000;
+
   function automatic void note_down();
+    up_before_down = evidence.up_possible;
     evidence.saw_init_since_trigger = 0;
     evidence.recovered = 0;
     evidence.heardable = 0;
@@ -133,6 +141,10 @@ module tb_link_monitor
     return fab_restart_pending ? RESTART_IDLE_LIMIT : UP_IDLE_LIMIT;
   endfunction
 
+  function automatic bit fab_reset_recent();
+    return !rst_fab_n || (cycle - fab_reset_low_cycle) <= FAB_RESET_GRACE;
+  endfunction
+
   function automatic bit reset_recent();
     return !rst_link_n || (cycle - reset_low_cycle) <= RESET_GRACE + 2;
   endfunction
@@ -252,7 +264,7 @@ module tb_link_monitor
       evidence.saw_init_since_trigger = 1;
     end else begin
       if (state != M_UP) begin
-        if (!evidence.up_possible)
+        if (!evidence.up_possible && !(up_before_down && fab_reset_recent()))
           bench_fail($sformatf("tx_: %s flit while the link is down", flit_kind == FLIT_DATA ? "DATA" : "CTRL"));
         state = M_UP;
         fab_restart_pending = 0;
@@ -323,8 +335,10 @@ module tb_link_monitor
       reset_low_run = 0;
     end
 
-    if (!rst_fab_n)
+    if (!rst_fab_n) begin
       fab_restart_pending = 1;
+      fab_reset_low_cycle = cycle;
+    end
 
     // Transmit framing
     if (tx_valid) begin
diff --git a/tests/cases/bench_runs.txt b/tests/cases/bench_runs.txt
index 0d14072..614c037 100644
--- a/tests/cases/bench_runs.txt
+++ b/tests/cases/bench_runs.txt
@@ -3,9 +3,9 @@
 +test=link_errors,seq_ahead +seed=3 +verilator+rand+reset+2 +verilator+seed+3
 +test=credits,credit_overflow +seed=4 +verilator+rand+reset+2 +verilator+seed+4
 +test=remap +seed=5 +verilator+rand+reset+2 +verilator+seed+5
-+test=backpressure,fast_fabric,read_ring +seed=6 +verilator+rand+reset+2 +verilator+seed+6
++test=backpressure,fast_fabric,read_ring,open_bursts +seed=6 +verilator+rand+reset+2 +verilator+seed+6
 +test=apb +seed=7 +verilator+rand+reset+2 +verilator+seed+7
-+test=reset_link,reset_fab_ack,reset_overlap_slow,reset_withdraw_slow +seed=8 +verilator+rand+reset+2 +verilator+seed+8
++test=reset_link,reset_fab_ack,reset_overlap_slow,reset_withdraw_slow,drain_race +seed=8 +verilator+rand+reset+2 +verilator+seed+8
 +test=reset_fab,reset_flush +seed=9 +verilator+rand+reset+2 +verilator+seed+9
 +test=reset_all +seed=10 +verilator+rand+reset+2 +verilator+seed+10
 +test=reset_sweep,reset_handshakes,reset_overlap,reset_overlap_orders +seed=11 +verilator+rand+reset+2 +verilator+seed+11
