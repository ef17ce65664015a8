`timescale 1ns/1ps
// Control outputs of d2d_bridge must be known after every reset, from an unknown start
module reset_x_tb;
  `include "bridge_signals.svh"

  localparam real LINK_PERIOD = 0.6666;
  localparam real FAB_PERIOD = 0.8333;
  localparam real APB_PERIOD = 5.0;
  localparam int SYNC_STAGES = 2;
  localparam int REPORT_LIMIT = 20;

  int reset_cycles;
  int watch_cycles;
  string phase = "none";
  bit watch_link = 0;
  bit watch_fab = 0;
  bit watch_apb = 0;
  longint checks = 0;
  longint unknowns = 0;
  longint reported = 0;
  string first_unknown;
  int unknown_by_signal [string];
  longint link_samples = 0;
  longint fab_samples = 0;
  longint apb_samples = 0;
  longint tx_beats = 0;

  d2d_bridge dut (.*);

  always #(LINK_PERIOD / 2) clk_link = ~clk_link;
  always #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  function automatic void note(string name, string value);
    checks++;
    if (value == "")
      return;
    if (unknown_by_signal.num() == 0)
      first_unknown = $sformatf("%s@%0.3fns", name, $realtime);
    if (unknown_by_signal.exists(name))
      unknown_by_signal[name]++;
    else
      unknown_by_signal[name] = 1;
    unknowns++;
    if (reported < REPORT_LIMIT) begin
      $display("RESET_X %s %0.3f %s %s", phase, $realtime, name, value);
      reported++;
    end
  endfunction

  // An output is checked always, or only while its channel is valid
  `define CHECK(signal) note(`"signal`", $isunknown(signal) ? $sformatf("%b", signal) : "")
  `define CHECK_WHEN(valid, signal) if (valid === 1'b1) `CHECK(signal)

  // Each domain's outputs, sampled away from its rising edge. A domain is watched from its first
  // release on, so the later resets are watched while they are asserted too.
  always @(negedge clk_link) if (watch_link) begin
    link_samples++;
    if (tx_valid === 1'b1)
      tx_beats++;
    `CHECK(tx_valid);
    `CHECK(tx_sof);
    `CHECK_WHEN(tx_valid, tx_data);
  end

  always @(negedge clk_fab) if (watch_fab) begin
    fab_samples++;
    `CHECK(s_axi_awready);
    `CHECK(s_axi_wready);
    `CHECK(s_axi_arready);
    `CHECK(s_axi_bvalid);
    `CHECK_WHEN(s_axi_bvalid, s_axi_bid);
    `CHECK_WHEN(s_axi_bvalid, s_axi_bresp);
    `CHECK(s_axi_rvalid);
    `CHECK(s_axi_rlast);
    `CHECK_WHEN(s_axi_rvalid, s_axi_rid);
    `CHECK_WHEN(s_axi_rvalid, s_axi_rresp);
    `CHECK(m_axi_awvalid);
    `CHECK_WHEN(m_axi_awvalid, m_axi_awid);
    `CHECK_WHEN(m_axi_awvalid, m_axi_awlen);
    `CHECK_WHEN(m_axi_awvalid, m_axi_awsize);
    `CHECK_WHEN(m_axi_awvalid, m_axi_awburst);
    `CHECK_WHEN(m_axi_awvalid, m_axi_awlock);
    `CHECK(m_axi_wvalid);
    `CHECK(m_axi_wlast);
    `CHECK_WHEN(m_axi_wvalid, m_axi_wstrb);
    `CHECK(m_axi_arvalid);
    `CHECK_WHEN(m_axi_arvalid, m_axi_arid);
    `CHECK_WHEN(m_axi_arvalid, m_axi_arlen);
    `CHECK_WHEN(m_axi_arvalid, m_axi_arsize);
    `CHECK_WHEN(m_axi_arvalid, m_axi_arburst);
    `CHECK_WHEN(m_axi_arvalid, m_axi_arlock);
    `CHECK(m_axi_bready);
    `CHECK(m_axi_rready);
  end

  always @(negedge pclk) if (watch_apb) begin
    apb_samples++;
    `CHECK(apb_pready);
    `CHECK(apb_pslverr);
  end

  // Port resets, asserted between edges for the given number of cycles
  task automatic pulse_link();
    @(posedge clk_link);
    #(LINK_PERIOD / 4) rst_link_n = 1'b0;
    repeat (reset_cycles) @(posedge clk_link);
    #(LINK_PERIOD / 4) rst_link_n = 1'b1;
    repeat (SYNC_STAGES) @(posedge clk_link);
    watch_link = 1;
  endtask

  task automatic pulse_fab();
    @(posedge clk_fab);
    #(FAB_PERIOD / 4) rst_fab_n = 1'b0;
    repeat (reset_cycles) @(posedge clk_fab);
    #(FAB_PERIOD / 4) rst_fab_n = 1'b1;
    repeat (SYNC_STAGES) @(posedge clk_fab);
    watch_fab = 1;
  endtask

  task automatic pulse_apb();
    @(posedge pclk);
    #(APB_PERIOD / 4) presetn = 1'b0;
    repeat (reset_cycles) @(posedge pclk);
    #(APB_PERIOD / 4) presetn = 1'b1;
    repeat (SYNC_STAGES) @(posedge pclk);
    watch_apb = 1;
  endtask

  // One phase: the resets named, then a watch of the outputs while the link retries INIT
  task automatic run_phase(string name, bit link, bit fab, bit apb);
    longint checks_before;
    longint unknowns_before;
    phase = name;
    link_samples = 0;
    fab_samples = 0;
    apb_samples = 0;
    tx_beats = 0;
    checks_before = checks;
    unknowns_before = unknowns;
    first_unknown = "none";
    unknown_by_signal.delete();
    $display("RESET_PHASE %s", name);
    fork
      if (link) pulse_link();
      if (fab) pulse_fab();
      if (apb) pulse_apb();
    join
    repeat (watch_cycles) @(posedge clk_link);
    foreach (unknown_by_signal[signal])
      $display("RESET_SIGNAL %s %s %0d", name, signal, unknown_by_signal[signal]);
    $display("RESET_RESULT %s checks=%0d unknown=%0d link=%0d fab=%0d apb=%0d tx_beats=%0d first=%s", name,
             checks - checks_before, unknowns - unknowns_before, link_samples, fab_samples, apb_samples, tx_beats,
             first_unknown);
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    if (!$value$plusargs("watch_cycles=%d", watch_cycles))
      watch_cycles = 3000;
    $display("RESET_SETUP reset_cycles=%0d watch_cycles=%0d", reset_cycles, watch_cycles);

    // Power comes up with every reset port asserted
    rst_link_n = 1'b0;
    rst_fab_n = 1'b0;
    presetn = 1'b0;

    // From the unknown start all three together, then each alone, then together again
    run_phase("all_from_start", 1, 1, 1);
    run_phase("rst_link_n", 1, 0, 0);
    run_phase("rst_fab_n", 0, 1, 0);
    run_phase("presetn", 0, 0, 1);
    run_phase("all", 1, 1, 1);
    $display("RESET_END phases=5");
    $finish;
  end

endmodule
