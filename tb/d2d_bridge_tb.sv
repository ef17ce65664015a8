`timescale 1ns/1ps
// Top-level testbench of d2d_bridge
module d2d_bridge_tb;
  import d2d_pkg::*;
  import d2d_bench_pkg::*;

  // APB register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CREDIT_CMD = 12'h004;
  localparam logic [11:0] REG_CREDIT_DATA = 12'h008;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h014;
  localparam logic [11:0] REG_SEQ_ERRORS = 12'h018;
  localparam logic [11:0] REG_NAK_REPLAYS = 12'h01C;
  localparam logic [11:0] REG_TIMEOUT_REPLAYS = 12'h020;
  localparam logic [11:0] REG_LINK_RESTARTS = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4432_4442;
  localparam logic [31:0] CREDIT_CMD_RESET = 32'h0008_0808;
  localparam logic [31:0] CREDIT_DATA_RESET = 32'h0030_0808;

  localparam int LINK_RESET_MIN = 4;
  localparam int FAB_RESET_MIN = 4;
  localparam int APB_RESET_MIN = 4;

  // Clocks and resets
  real link_period = 0.6666;
  real fab_period = 0.8333;
  real apb_period = 5.0;
  logic clk_link = 0;
  logic clk_fab = 0;
  logic pclk = 0;
  logic rst_link_n = 0;
  logic rst_fab_n = 0;
  logic presetn = 0;
  logic fab_hold = 1;
  logic test_mode = 0;

  // PHY ports
  logic tx_valid;
  logic tx_sof;
  logic [511:0] tx_data;
  logic rx_valid;
  logic rx_sof;
  logic [511:0] rx_data;
  logic far_rx_valid;
  logic far_rx_sof;
  logic [511:0] far_rx_data;
  logic far_tx_valid;
  logic far_tx_sof;
  logic [511:0] far_tx_data;

  // s_axi_
  logic [11:0] s_axi_awid;
  logic [47:0] s_axi_awaddr;
  logic [7:0] s_axi_awlen;
  logic [2:0] s_axi_awsize;
  logic [1:0] s_axi_awburst;
  logic s_axi_awlock;
  logic [3:0] s_axi_awcache;
  logic [2:0] s_axi_awprot;
  logic [3:0] s_axi_awqos;
  logic [3:0] s_axi_awregion;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [255:0] s_axi_wdata;
  logic [31:0] s_axi_wstrb;
  logic s_axi_wlast;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [11:0] s_axi_bid;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_arid;
  logic [47:0] s_axi_araddr;
  logic [7:0] s_axi_arlen;
  logic [2:0] s_axi_arsize;
  logic [1:0] s_axi_arburst;
  logic s_axi_arlock;
  logic [3:0] s_axi_arcache;
  logic [2:0] s_axi_arprot;
  logic [3:0] s_axi_arqos;
  logic [3:0] s_axi_arregion;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_rid;
  logic [255:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rlast;
  logic s_axi_rvalid;
  logic s_axi_rready;

  // m_axi_
  logic [12:0] m_axi_awid;
  logic [47:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_awlock;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic [3:0] m_axi_awqos;
  logic [3:0] m_axi_awregion;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [12:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [12:0] m_axi_arid;
  logic [47:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arlock;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic [3:0] m_axi_arqos;
  logic [3:0] m_axi_arregion;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [12:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;

  // APB
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Scan
  logic [15:0] scan_out;

  d2d_bridge dut (
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .pclk(pclk),
    .presetn(presetn),
    .tx_valid(tx_valid),
    .tx_sof(tx_sof),
    .tx_data(tx_data),
    .rx_valid(rx_valid),
    .rx_sof(rx_sof),
    .rx_data(rx_data),
    .s_axi_awid(s_axi_awid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awlen(s_axi_awlen),
    .s_axi_awsize(s_axi_awsize),
    .s_axi_awburst(s_axi_awburst),
    .s_axi_awlock(s_axi_awlock),
    .s_axi_awcache(s_axi_awcache),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awqos(s_axi_awqos),
    .s_axi_awregion(s_axi_awregion),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wlast(s_axi_wlast),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bid(s_axi_bid),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_arid(s_axi_arid),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arlen(s_axi_arlen),
    .s_axi_arsize(s_axi_arsize),
    .s_axi_arburst(s_axi_arburst),
    .s_axi_arlock(s_axi_arlock),
    .s_axi_arcache(s_axi_arcache),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arqos(s_axi_arqos),
    .s_axi_arregion(s_axi_arregion),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rid(s_axi_rid),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rlast(s_axi_rlast),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awlock(m_axi_awlock),
    .m_axi_awcache(m_axi_awcache),
    .m_axi_awprot(m_axi_awprot),
    .m_axi_awqos(m_axi_awqos),
    .m_axi_awregion(m_axi_awregion),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arlock(m_axi_arlock),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_arqos(m_axi_arqos),
    .m_axi_arregion(m_axi_arregion),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // PHY lanes and the far die
  tb_link_channel #(.LATENCY(8), .NAME("dut to far die")) u_up (
    .clk(clk_link),
    .in_valid(tx_valid),
    .in_sof(tx_sof),
    .in_data(tx_data),
    .out_valid(far_rx_valid),
    .out_sof(far_rx_sof),
    .out_data(far_rx_data)
  );

  tb_link_channel #(.LATENCY(8), .NAME("far die to dut")) u_down (
    .clk(clk_link),
    .in_valid(far_tx_valid),
    .in_sof(far_tx_sof),
    .in_data(far_tx_data),
    .out_valid(rx_valid),
    .out_sof(rx_sof),
    .out_data(rx_data)
  );

  tb_far_die #(.LANE_GEN(1), .LANE_SERVE(0), .NAME("far die")) u_far (
    .clk(clk_link),
    .rx_valid(far_rx_valid),
    .rx_sof(far_rx_sof),
    .rx_data(far_rx_data),
    .tx_valid(far_tx_valid),
    .tx_sof(far_tx_sof),
    .tx_data(far_tx_data)
  );

  tb_link_monitor u_monitor (
    .clk(clk_link),
    .rst_link_n(rst_link_n),
    .rst_fab_n(rst_fab_n),
    .tx_valid(tx_valid),
    .tx_sof(tx_sof),
    .tx_data(tx_data),
    .rx_valid(rx_valid),
    .rx_sof(rx_sof),
    .rx_data(rx_data)
  );

  // Local fabric
  tb_axi_master u_master (
    .clk(clk_fab),
    .hold(fab_hold),
    .awid(s_axi_awid),
    .awaddr(s_axi_awaddr),
    .awlen(s_axi_awlen),
    .awsize(s_axi_awsize),
    .awburst(s_axi_awburst),
    .awlock(s_axi_awlock),
    .awcache(s_axi_awcache),
    .awprot(s_axi_awprot),
    .awqos(s_axi_awqos),
    .awregion(s_axi_awregion),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .wlast(s_axi_wlast),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .bid(s_axi_bid),
    .bresp(s_axi_bresp),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .arid(s_axi_arid),
    .araddr(s_axi_araddr),
    .arlen(s_axi_arlen),
    .arsize(s_axi_arsize),
    .arburst(s_axi_arburst),
    .arlock(s_axi_arlock),
    .arcache(s_axi_arcache),
    .arprot(s_axi_arprot),
    .arqos(s_axi_arqos),
    .arregion(s_axi_arregion),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .rid(s_axi_rid),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp),
    .rlast(s_axi_rlast),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready)
  );

  tb_axi_slave u_slave (
    .clk(clk_fab),
    .hold(fab_hold),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .awlock(m_axi_awlock),
    .awcache(m_axi_awcache),
    .awprot(m_axi_awprot),
    .awqos(m_axi_awqos),
    .awregion(m_axi_awregion),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arlock(m_axi_arlock),
    .arcache(m_axi_arcache),
    .arprot(m_axi_arprot),
    .arqos(m_axi_arqos),
    .arregion(m_axi_arregion),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready)
  );

  tb_axi_checker #(.ID_BITS(12), .NAME("s_axi_")) u_check_s (
    .clk(clk_fab),
    .hold(fab_hold),
    .awid(s_axi_awid),
    .awaddr(s_axi_awaddr),
    .awlen(s_axi_awlen),
    .awsize(s_axi_awsize),
    .awburst(s_axi_awburst),
    .awlock(s_axi_awlock),
    .awcache(s_axi_awcache),
    .awprot(s_axi_awprot),
    .awqos(s_axi_awqos),
    .awregion(s_axi_awregion),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .wlast(s_axi_wlast),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .bid(s_axi_bid),
    .bresp(s_axi_bresp),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .arid(s_axi_arid),
    .araddr(s_axi_araddr),
    .arlen(s_axi_arlen),
    .arsize(s_axi_arsize),
    .arburst(s_axi_arburst),
    .arlock(s_axi_arlock),
    .arcache(s_axi_arcache),
    .arprot(s_axi_arprot),
    .arqos(s_axi_arqos),
    .arregion(s_axi_arregion),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .rid(s_axi_rid),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp),
    .rlast(s_axi_rlast),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready)
  );

  tb_axi_checker #(.ID_BITS(13), .NAME("m_axi_")) u_check_m (
    .clk(clk_fab),
    .hold(fab_hold),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .awlock(m_axi_awlock),
    .awcache(m_axi_awcache),
    .awprot(m_axi_awprot),
    .awqos(m_axi_awqos),
    .awregion(m_axi_awregion),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arlock(m_axi_arlock),
    .arcache(m_axi_arcache),
    .arprot(m_axi_arprot),
    .arqos(m_axi_arqos),
    .arregion(m_axi_arregion),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready)
  );

  // Ports stay quiet while their domain is in reset
  int fab_reset_run = 0;
  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      fab_reset_run++;
      if (fab_reset_run > FAB_RESET_MIN) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready)
          bench_fail("s_axi_: ready high while rst_fab_n is asserted");
        if (s_axi_bvalid || s_axi_rvalid)
          bench_fail("s_axi_: response valid while rst_fab_n is asserted");
        if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid)
          bench_fail("m_axi_: request valid while rst_fab_n is asserted");
      end
    end else begin
      fab_reset_run = 0;
    end
  end

  int apb_reset_run = 0;
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_run++;
      if (apb_reset_run > APB_RESET_MIN && apb_psel && apb_penable && apb_pready)
        bench_fail("apb_: transfer completed while presetn is asserted");
    end else begin
      apb_reset_run = 0;
    end
  end

  // APB master
  bit apb_abort = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, output logic [31:0] rdata, output bit err,
                              output bit aborted);
    int wait_cycles;
    aborted = 0;
    err = 0;
    rdata = '0;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= write ? data : 32'h0;
    apb_pstrb <= write ? strb : 4'h0;
    @(posedge pclk);
    apb_penable <= 1;
    wait_cycles = 0;
    forever begin
      @(posedge pclk);
      if (!presetn || apb_abort) begin
        aborted = 1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        err = apb_pslverr;
        break;
      end
      wait_cycles++;
      if (wait_cycles > 64) begin
        bench_fail($sformatf("apb_: no PREADY within 64 cycles at 0x%03h", addr));
        break;
      end
    end
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input bit expect_error);
    logic [31:0] rdata;
    bit err;
    bit aborted;
    apb_transfer(1, addr, data, strb, rdata, err, aborted);
    if (!aborted && err != expect_error)
      bench_fail($sformatf("apb_: write 0x%08h to 0x%03h gave PSLVERR %0d, expected %0d", data, addr, err,
                           expect_error));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] value);
    bit err;
    bit aborted;
    apb_transfer(0, addr, 32'h0, 4'h0, value, err, aborted);
    if (!aborted && err)
      bench_fail($sformatf("apb_: read of 0x%03h gave PSLVERR", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(addr, value);
    if (value !== expected)
      bench_fail($sformatf("apb_: %s reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic apb_expect_unmapped(input logic [11:0] addr);
    logic [31:0] value;
    bit err;
    bit aborted;
    apb_transfer(0, addr, 32'h0, 4'h0, value, err, aborted);
    if (!err || value !== 32'h0)
      bench_fail($sformatf("apb_: read of unmapped 0x%03h gave PSLVERR %0d and data 0x%08h", addr, err, value));
    apb_transfer(1, addr, 32'hFFFF_FFFF, 4'hF, value, err, aborted);
    if (!err)
      bench_fail($sformatf("apb_: write to unmapped 0x%03h was not refused", addr));
  endtask

  // Credit sets as the DUT advertises them in INIT
  function automatic credits_t credit_set(logic [31:0] cmd, logic [31:0] data);
    credits_t c;
    c[K_AW] = 8'(cmd[3:0]);
    c[K_AR] = 8'(cmd[11:8]);
    c[K_B] = 8'(cmd[19:16]);
    c[K_WRES] = 8'(data[6:0]);
    c[K_RRES] = 8'(data[14:8]);
    c[K_SHARED] = 8'(data[22:16]);
    return c;
  endfunction

  function automatic credits_t credit_sizes(int aw, int ar, int b, int wres, int rres, int shared);
    credits_t c;
    c[K_AW] = 8'(aw);
    c[K_AR] = 8'(ar);
    c[K_B] = 8'(b);
    c[K_WRES] = 8'(wres);
    c[K_RRES] = 8'(rres);
    c[K_SHARED] = 8'(shared);
    return c;
  endfunction

  function automatic void allow_init(logic [31:0] cmd, logic [31:0] data);
    u_monitor.init_allowed.push_back(credit_set(cmd, data));
  endfunction

  // Clocks
  task automatic start_clocks();
    real link_phase;
    real fab_phase;
    real apb_phase;
    link_phase = link_period * (rnd32() % 1000) / 1000.0;
    fab_phase = fab_period * (rnd32() % 1000) / 1000.0;
    apb_phase = apb_period * (rnd32() % 1000) / 1000.0;
    fork
      begin
        #(link_phase);
        forever begin
          #(link_period / 2.0);
          clk_link = ~clk_link;
        end
      end
      begin
        #(fab_phase);
        forever begin
          #(fab_period / 2.0);
          clk_fab = ~clk_fab;
        end
      end
      begin
        #(apb_phase);
        forever begin
          #(apb_period / 2.0);
          pclk = ~pclk;
        end
      end
    join_none
  endtask

  // Resets
  // Each reset task counts the asserted cycles in its own clock. A fabric reset also resets the
  // local master and slave, and releases them one edge early so that a request is on s_axi_ in
  // the first cycle after rst_fab_n rises.
  bit first_access = 1;

  task automatic link_reset(int cycles, bit count_down);
    if (count_down) begin
      down_open("rst_link_n");
      u_monitor.note_down();
    end
    @(posedge clk_link);
    rst_link_n <= 0;
    repeat (cycles) @(posedge clk_link);
    rst_link_n <= 1;
    if (first_access) begin
      #0.05;
      u_master.queue_single(1, rnd_range(0, 3));
      u_master.queue_single(0, rnd_range(0, 3));
    end
  endtask

  task automatic fab_reset(int cycles, bit count_down);
    if (count_down) begin
      down_open("rst_fab_n");
      u_monitor.note_down();
    end
    @(posedge clk_fab);
    rst_fab_n <= 0;
    fab_hold <= 1;
    repeat (cycles - 1) @(posedge clk_fab);
    fab_hold <= 0;
    if (first_access) begin
      #0.05;
      u_master.queue_single(1, rnd_range(0, 3));
      u_master.queue_single(0, rnd_range(0, 3));
    end
    @(posedge clk_fab);
    rst_fab_n <= 1;
  endtask

  task automatic apb_reset(int cycles);
    @(posedge pclk);
    presetn <= 0;
    repeat (cycles) @(posedge pclk);
    presetn <= 1;
  endtask

  task automatic far_restart(int drain, string why);
    down_open(why);
    u_monitor.note_down();
    u_far.set.restart_drain = drain;
    u_far.set.restart_request = 1;
    @(posedge clk_link);
  endtask

  // Power-on with every reset, each for its own number of cycles
  task automatic power_on(int link_cycles, int fab_cycles, int apb_cycles);
    rst_link_n = 0;
    rst_fab_n = 0;
    presetn = 0;
    fab_hold = 1;
    down_open("power-on");
    u_monitor.note_down();
    fork
      begin
        repeat (link_cycles) @(posedge clk_link);
        rst_link_n <= 1;
      end
      begin
        repeat (fab_cycles - 1) @(posedge clk_fab);
        fab_hold <= 0;
        @(posedge clk_fab);
        rst_fab_n <= 1;
      end
      begin
        repeat (apb_cycles) @(posedge pclk);
        presetn <= 1;
      end
    join
  endtask

  // Link recovery
  task automatic wait_link_up(int limit_cycles, string what);
    int waited;
    waited = 0;
    while (!(u_far.is_up() && u_monitor.state == 2 && (u_monitor.evidence.recovered || !down.window))) begin
      @(posedge clk_link);
      waited++;
      if (waited > limit_cycles) begin
        bench_fail($sformatf("%s: link not up after %0d link cycles (far die state %0d, DUT %0d)", what,
                             limit_cycles, u_far.state, u_monitor.state));
        return;
      end
    end
    down_close();
  endtask

  // Traffic
  task automatic traffic(int master_count, int far_count, int len_min, int len_max, int write_percent);
    u_master.set.gen_total = u_master.issued + master_count;
    u_master.set.gen_len_min = len_min;
    u_master.set.gen_len_max = len_max;
    u_master.set.gen_write_percent = write_percent;
    u_master.set.gen_enable = 1;
    u_far.set.gen_total = u_far.gen_issued + far_count;
    u_far.set.gen_len_min = len_min;
    u_far.set.gen_len_max = len_max;
    u_far.set.gen_write_percent = write_percent;
    u_far.set.gen_enable = 1;
  endtask

  function automatic bit all_idle();
    return u_master.idle() && u_slave.idle() && u_far.gen_idle() && u_far.responder_idle() && u_far.link_idle() &&
           u_master.issued >= u_master.set.gen_total && u_far.gen_issued >= u_far.set.gen_total;
  endfunction

  task automatic quiesce(int limit_cycles, string what);
    int waited;
    waited = 0;
    while (!all_idle()) begin
      @(posedge clk_fab);
      waited++;
      if (waited > limit_cycles) begin
        bench_fail($sformatf("%s: traffic did not complete within %0d fabric cycles; %s; %s; %s", what, limit_cycles,
                             u_master.pending_text(), u_slave.pending_text(), u_far.pending_text()));
        return;
      end
    end
  endtask

  task automatic link_cycles(int n);
    repeat (n) @(posedge clk_link);
  endtask

  task automatic fab_cycles(int n);
    repeat (n) @(posedge clk_fab);
  endtask

  // End of every run
  task automatic finish_run();
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    if (!status[0])
      bench_fail("STATUS: link not up at the end of the run");
    if (status[1])
      bench_fail("STATUS: fabric side still draining at the end of the run");
    if (status[2])
      bench_fail("STATUS: inbound overflow flagged");
    if (u_down.corrupted_total() + u_down.dropped_count[2] + u_down.dropped_count[3] + u_far.ahead_sent == 0 &&
        u_far.nak_rewinds != 0)
      bench_fail($sformatf("rx_: %0d NAKs sent with no flit toward the DUT corrupted or lost", u_far.nak_rewinds));
    bench_note($sformatf("local master: %0d issued, %0d completed, %0d SLVERR writes, %0d SLVERR reads (%0d partial), exclusive %0d/%0d",
                         u_master.issued, u_master.completed, u_master.slverr_writes, u_master.slverr_reads,
                         u_master.partial_reads, u_master.exclusive_pairs_done, u_master.exclusive_pairs_failed));
    bench_note($sformatf("far die: %0d issued, %0d completed, exclusive %0d/%0d, %0d restarts, flits sent %0d DATA %0d CTRL %0d INIT, %0d replayed",
                         u_far.gen_issued, u_far.gen_completed, u_far.exclusive_pairs_done, u_far.exclusive_pairs_failed,
                         u_far.restarts, u_far.flits_sent[FLIT_DATA], u_far.flits_sent[FLIT_CTRL],
                         u_far.flits_sent[FLIT_INIT], u_far.replays_sent));
    bench_note($sformatf("tx_: %0d DATA %0d CTRL %0d INIT, %0d replayed, %0d NAK loops checked (worst %0d cycles)",
                         u_monitor.flits_seen[FLIT_DATA], u_monitor.flits_seen[FLIT_CTRL],
                         u_monitor.flits_seen[FLIT_INIT], u_monitor.replays_seen, u_monitor.nak_loops_checked,
                         u_monitor.nak_loop_worst));
    bench_note($sformatf("m_axi_: %0d writes, %0d reads, %0d padded, most outstanding %0d writes %0d reads",
                         u_slave.writes_done, u_slave.reads_done, u_slave.padded_writes, u_slave.max_outstanding[0],
                         u_slave.max_outstanding[1]));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // A read returns a snapshot up to one handshake round old (about 10 pclk cycles), so three
  // rounds pass before a counter is read
  task automatic expect_count(logic [11:0] addr, int low, int high, string what);
    logic [31:0] value;
    repeat (30) @(posedge pclk);
    apb_read(addr, value);
    if (int'(value) < low || int'(value) > high)
      bench_fail($sformatf("%s reads %0d, expected %0d to %0d", what, value, low, high));
    else
      bench_note($sformatf("%s = %0d", what, value));
  endtask

  // Bring-up used by most runs, once in a run of several tests
  bit powered = 0;

  task automatic bring_up();
    if (powered)
      return;
    powered = 1;
    power_on(16, 16, 8);
    wait_link_up(4000, "power-on");
  endtask

  function automatic void report_rate(string figure, int beats, longint first, longint last, int bursts);
    int value;
    value = (first < 0 || last <= first) ? 0 : int'((longint'(beats) * 1000) / (last - first + 1));
    if (bursts < 9)
      bench_fail($sformatf("%s: only %0d bursts seen, 9 are needed for the measurement", figure, bursts));
    bench_note($sformatf("%s: %0d beats in %0d fabric cycles", figure, beats, last - first + 1));
    $display("FIGURE %s %0d", figure, value);
  endfunction

  // Sustained 256-beat writes both ways
  task automatic run_workload();
    bring_up();
    u_master.set.gen_id_count = 4;
    u_master.set.gen_max_writes = 4;
    u_master.set.gen_strobe_percent = 0;
    u_far.set.gen_id_count = 4;
    u_far.set.gen_max_writes = 4;
    u_far.set.gen_strobe_percent = 0;
    traffic(10, 10, 255, 255, 100);
    quiesce(30000, "workload");
    report_rate("out_beats_per_kcycle", u_master.w_beats_at_last, u_master.w_first, u_master.w_last,
                u_master.w_bursts);
    report_rate("in_beats_per_kcycle", u_slave.w_beats_at_last, u_slave.w_first, u_slave.w_last, u_slave.w_bursts);
  endtask

  // Sustained 256-beat reads both ways
  task automatic run_read_burst();
    bring_up();
    u_master.set.gen_id_count = 4;
    u_master.set.gen_max_reads = 4;
    u_far.set.gen_id_count = 4;
    u_far.set.gen_max_reads = 4;
    u_far.set.resp_latency_min = 1;
    u_far.set.resp_latency_max = 4;
    traffic(10, 10, 255, 255, 0);
    quiesce(30000, "read_burst");
    report_rate("read_out_beats_per_kcycle", u_master.r_beats_at_last, u_master.r_first, u_master.r_last,
                u_master.r_bursts);
    report_rate("read_in_beats_per_kcycle", u_slave.r_beats_at_last, u_slave.r_first, u_slave.r_last,
                u_slave.r_bursts);
  endtask

  // Corrupted and lost flits, replay by NAK and by timeout, corrupted INIT
  task automatic run_link_errors();
    int replays_before;
    int seen;
    int waited;
    int delta;
    logic [31:0] crc_before;
    bring_up();

    // Random corruption and loss of DATA and CTRL flits both ways
    u_up.set.random_corrupt_percent = 4;
    u_up.set.random_drop_percent = 2;
    u_down.set.random_corrupt_percent = 4;
    u_down.set.random_drop_percent = 2;
    u_down.arm(FLIT_CTRL, 3, 1);
    u_down.arm(FLIT_DATA, 2, 1);
    u_up.arm(FLIT_CTRL, 3, 1);
    u_up.arm(FLIT_CTRL, 1, 2);
    traffic(150, 150, 0, 15, 50);
    quiesce(40000, "link_errors traffic");
    u_up.disarm();
    u_down.disarm();
    link_cycles(200);
    bench_note($sformatf("flits corrupted toward the DUT %0d, dropped %0d; toward the far die corrupted %0d, dropped %0d",
                         u_down.corrupted_total(), u_down.dropped_count[2] + u_down.dropped_count[3],
                         u_up.corrupted_total(), u_up.dropped_count[2] + u_up.dropped_count[3]));
    if (u_monitor.nak_loops_checked == 0)
      bench_fail("link_errors: no NAK loop was measured");
    expect_count(REG_CRC_ERRORS, u_down.corrupted_total(), u_down.corrupted_total(), "CRC_ERRORS");
    expect_count(REG_SEQ_ERRORS, u_monitor.seq_errors_expected, u_monitor.seq_errors_expected, "SEQ_ERRORS");
    expect_count(REG_NAK_REPLAYS, u_monitor.nak_loops_checked, u_monitor.nak_changes, "NAK_REPLAYS");

    // Replay timeout: lose the only DATA flit of a single read
    apb_write(REG_REPLAY_TIMEOUT, 32'd200, 4'hF, 0);
    apb_expect(REG_REPLAY_TIMEOUT, 32'd200, "REPLAY_TIMEOUT");
    link_cycles(300);
    replays_before = u_monitor.replays_seen;
    u_up.arm(FLIT_DATA, 0, 2);
    u_master.queue_single(0, 0);
    waited = 0;
    while (u_monitor.replays_seen == replays_before && waited < 3000) begin
      link_cycles(1);
      waited++;
    end
    if (u_monitor.replays_seen == replays_before) begin
      bench_fail("link_errors: the lost DATA flit was never replayed");
    end else begin
      delta = int'(u_monitor.last_replay_cycle - u_monitor.first_sent[u_monitor.last_replay_seq]);
      bench_note($sformatf("replay timeout: flit %0d sent again %0d link cycles after it was lost",
                           u_monitor.last_replay_seq, delta));
      if (delta < 200 - 8 || delta > 200 + 40)
        bench_fail($sformatf("link_errors: replay %0d link cycles after the lost flit, the timeout is 200", delta));
    end
    quiesce(20000, "replay timeout");
    expect_count(REG_TIMEOUT_REPLAYS, 1, 1000, "TIMEOUT_REPLAYS");

    // Every flit toward the DUT lost for a little longer than the replay timeout during long
    // local writes. The first ACK after the loss then arrives while the timeout replay runs and
    // acknowledges flits that the replay has not reached yet.
    apb_write(REG_REPLAY_TIMEOUT, 32'd64, 4'hF, 0);
    link_cycles(300);
    for (int i = 0; i < 3; i++) begin
      replays_before = u_monitor.replays_seen;
      seen = u_monitor.flits_seen[FLIT_DATA];
      traffic(2, 0, 63, 63, 100);
      waited = 0;
      while (u_monitor.flits_seen[FLIT_DATA] < seen + 8 && waited < 2000) begin
        link_cycles(1);
        waited++;
      end
      u_down.set.random_drop_percent = 100;
      link_cycles(72 + 12 * i);
      u_down.set.random_drop_percent = 0;
      quiesce(20000, "ACK loss during long writes");
      if (u_monitor.replays_seen == replays_before)
        bench_fail($sformatf("link_errors: no flit was replayed after an ACK loss of %0d link cycles", 72 + 12 * i));
    end
    apb_write(REG_REPLAY_TIMEOUT, 32'd512, 4'hF, 0);

    // Corrupted INIT flits on a restart of the far die
    apb_read(REG_CRC_ERRORS, crc_before);
    u_down.arm(FLIT_INIT, 0, 1);
    u_down.arm(FLIT_INIT, 1, 1);
    u_up.arm(FLIT_INIT, 0, 1);
    u_up.arm(FLIT_INIT, 2, 1);
    far_restart(30, "far die restart");
    wait_link_up(6000, "restart with corrupted INIT");
    traffic(40, 40, 0, 7, 50);
    quiesce(20000, "after restart");
    expect_count(REG_LINK_RESTARTS, 1, 1, "LINK_RESTARTS");
    expect_count(REG_CRC_ERRORS, int'(crc_before), int'(crc_before) + 2, "CRC_ERRORS after INIT errors");
  endtask

  // CRC-good DATA flits ahead of the expected sequence number, in mid-traffic. Each goes out in
  // place of a new DATA flit of the far die and carries AR messages that no lane issued. The DUT
  // must count one error event, deliver none of its slots, drop every DATA flit after it and
  // recover when the far die replays from the flit that it replaced. Distances of 64 and more
  // never occur within the 32-flit window, so only a faulty far die sends them.
  task automatic run_seq_ahead();
    int distances [15] = '{1, 2, 4, 8, 16, 31, 32, 33, 63, 64, 65, 96, 112, 126, 127};
    logic [31:0] crc_before;
    logic [31:0] replays_before;
    logic [1:0] nak_before;
    int rewinds_before;
    int ahead_before;
    int data_before;
    int seq_before;
    int dropped;
    int most_dropped;
    int waited;
    bring_up();
    gen_ids(8);
    apb_read(REG_CRC_ERRORS, crc_before);
    apb_read(REG_NAK_REPLAYS, replays_before);
    most_dropped = 0;
    foreach (distances[i]) begin
      string what;
      what = $sformatf("seq_ahead: DATA flit %0d ahead", distances[i]);
      nak_before = u_far.far_nak_seen;
      rewinds_before = u_far.nak_rewinds;
      ahead_before = u_far.ahead_sent;
      seq_before = u_monitor.seq_errors_expected;

      // Send the flit once the far die's DATA flits of this step are flowing
      traffic(6, 8, 0, 7, 50);
      data_before = u_far.flits_sent[FLIT_DATA];
      waited = 0;
      while (u_far.flits_sent[FLIT_DATA] < data_before + 2 && waited < 2000) begin
        link_cycles(1);
        waited++;
      end
      u_far.set.ahead_distance = distances[i];
      waited = 0;
      while (u_far.ahead_sent == ahead_before && waited < 2000) begin
        link_cycles(1);
        waited++;
      end
      if (u_far.ahead_sent == ahead_before) begin
        bench_fail($sformatf("%s: the far die sent no new DATA flit", what));
        u_far.set.ahead_distance = 0;
        continue;
      end

      // One new NAK count, a replay, and no second event
      waited = 0;
      while (u_far.nak_rewinds == rewinds_before && waited < 200) begin
        link_cycles(1);
        waited++;
      end
      if (u_far.nak_rewinds == rewinds_before)
        bench_fail($sformatf("%s: the DUT sent no new NAK count within 200 link cycles", what));
      quiesce(20000, what);
      link_cycles(100);
      if (u_monitor.seq_errors_expected == seq_before)
        bench_fail($sformatf("%s: the flit did not reach rx_ as out of sequence", what));
      else if (u_monitor.miss_distance[seq_before % 64] != 8'(distances[i]))
        bench_fail($sformatf("%s: the flit reached rx_ %0d ahead", what, u_monitor.miss_distance[seq_before % 64]));
      if (u_far.far_nak_seen != nak_before + 2'd1 || u_far.nak_rewinds != rewinds_before + 1)
        bench_fail($sformatf("%s: NAK count went from %0d to %0d in %0d changes, expected one step", what,
                             nak_before, u_far.far_nak_seen, u_far.nak_rewinds - rewinds_before));
      dropped = u_monitor.seq_errors_expected - seq_before;
      if (dropped > most_dropped)
        most_dropped = dropped;
      bench_note($sformatf("%s: %0d DATA flits dropped as out of sequence", what, dropped));
      expect_count(REG_SEQ_ERRORS, u_monitor.seq_errors_expected, u_monitor.seq_errors_expected,
                   $sformatf("SEQ_ERRORS after a flit %0d ahead", distances[i]));
    end

    // The test must also see DATA flits dropped after the bad one, before the replay
    if (most_dropped < 2)
      bench_fail("seq_ahead: no DATA flit followed a flit ahead of sequence before the replay");
    expect_count(REG_CRC_ERRORS, int'(crc_before), int'(crc_before), "CRC_ERRORS after seq_ahead");
    expect_count(REG_NAK_REPLAYS, int'(replays_before), int'(replays_before), "NAK_REPLAYS after seq_ahead");
  endtask

  // Credit exhaustion, withheld credits, lost credit returns, reserved and shared kinds
  task automatic run_credits();
    logic [31:0] small_cmd;
    logic [31:0] small_data;
    bring_up();
    small_cmd = 32'h0001_0302;
    small_data = 32'h0004_0102;
    apb_write(REG_CREDIT_CMD, small_cmd, 4'hF, 0);
    apb_write(REG_CREDIT_DATA, small_data, 4'hF, 0);
    apb_expect(REG_CREDIT_CMD, small_cmd, "CREDIT_CMD");
    apb_expect(REG_CREDIT_DATA, small_data, "CREDIT_DATA");
    link_cycles(400);
    u_monitor.init_allowed.delete();
    allow_init(small_cmd, small_data);
    u_far.set.size_cfg = credit_sizes(1, 2, 1, 1, 2, 3);
    far_restart(20, "new credit limits");
    wait_link_up(6000, "small credits");

    // Mixed traffic while the far die withholds credits of random kinds
    u_far.set.reserved_check = 1;
    u_slave.set.wready_percent = 70;
    u_master.set.rready_percent = 70;
    traffic(100, 100, 0, 15, 50);
    for (int i = 0; i < 12; i++) begin
      u_far.set.withhold = 6'(rnd32());
      link_cycles(rnd_range(100, 400));
      u_far.set.withhold = '0;
      link_cycles(rnd_range(50, 200));
    end
    quiesce(40000, "credits traffic");
    u_far.set.reserved_check = 0;

    // B credits used up while BREADY is low, then credit returns corrupted and lost
    u_master.set.bready_percent = 0;
    traffic(16, 0, 0, 0, 100);
    link_cycles(1500);
    if (u_far.resp_b_q.size() == 0 || u_far.peer_avail(K_B))
      bench_fail($sformatf("credits: B credits not exhausted (%0d B waiting)", u_far.resp_b_q.size()));
    u_up.arm(FLIT_CTRL, 0, 1);
    u_up.arm(FLIT_CTRL, 0, 1);
    u_up.arm(FLIT_CTRL, 0, 2);
    u_up.arm(FLIT_CTRL, 0, 1);
    u_up.arm(FLIT_CTRL, 0, 2);
    u_master.set.bready_percent = 100;
    quiesce(20000, "B credit return");
    u_up.disarm();

    // Back to the reset limits
    apb_write(REG_CREDIT_CMD, CREDIT_CMD_RESET, 4'hF, 0);
    apb_write(REG_CREDIT_DATA, CREDIT_DATA_RESET, 4'hF, 0);
    link_cycles(400);
    u_monitor.init_allowed.delete();
    allow_init(CREDIT_CMD_RESET, CREDIT_DATA_RESET);
    u_far.set.size_cfg = credit_sizes(8, 8, 8, 8, 8, 48);
    far_restart(20, "reset credit limits");
    wait_link_up(6000, "reset credits");
    u_slave.set.wready_percent = 100;
    u_master.set.rready_percent = 100;
    traffic(40, 40, 0, 31, 50);
    quiesce(30000, "credits final");
  endtask

  // The far die sends AR messages beyond its AR credits while m_axi_ takes no AR, so that the
  // inbound AR FIFO is full when they arrive
  task automatic run_credit_overflow();
    logic [31:0] status;
    int sent_before;
    ax_t ax;
    bring_up();
    apb_expect(REG_STATUS, 32'h1, "STATUS before the overflow");

    // Fill the AR FIFO and use up the AR credits
    u_slave.set.arready_percent = 0;
    u_far.set.gen_max_reads = 32;
    u_far.set.gen_id_count = 16;
    traffic(0, 24, 0, 0, 0);
    link_cycles(1500);
    if (u_far.peer_avail(K_AR) || u_far.gen_ar_q.size() == 0)
      bench_fail($sformatf("credit_overflow: AR credits not used up (%0d AR waiting at the far die)",
                           u_far.gen_ar_q.size()));

    // Two requests with no credit, at addresses that no lane ever issues
    sent_before = u_far.stray_sent;
    for (int n = 0; n < 2; n++) begin
      ax = '0;
      ax.id = 12'hFF0 + 12'(n);
      ax.addr = {4'hF, 28'(n), 16'h0};
      ax.size = 3'd5;
      ax.burst = 2'd1;
      u_far.queue_stray_ar(ax);
    end
    link_cycles(200);
    if (u_far.stray_sent != sent_before + 2)
      bench_fail($sformatf("credit_overflow: %0d of 2 requests without credit were sent", u_far.stray_sent - sent_before));
    repeat (30) @(posedge pclk);
    apb_read(REG_STATUS, status);
    if (status !== 32'h5)
      bench_fail($sformatf("credit_overflow: STATUS reads 0x%08h after the overflow, expected 0x00000005", status));

    // The lost requests never reach m_axi_, and every credited one completes
    u_slave.set.arready_percent = 100;
    quiesce(20000, "credited reads after the overflow");
    apb_expect(REG_STATUS, 32'h5, "STATUS after the credited reads");

    // The flag holds across a restart of the far die and clears with rst_link_n
    far_restart(20, "far die restart after the overflow");
    wait_link_up(6000, "restart after the overflow");
    repeat (30) @(posedge pclk);
    apb_expect(REG_STATUS, 32'h5, "STATUS after a far die restart");
    link_reset(LINK_RESET_MIN, 1);
    wait_link_up(8000, "rst_link_n after the overflow");
    quiesce(20000, "first accesses after rst_link_n");
    repeat (30) @(posedge pclk);
    apb_expect(REG_STATUS, 32'h1, "STATUS after rst_link_n");
    u_far.set.gen_max_reads = 8;
    traffic(30, 30, 0, 15, 50);
    quiesce(20000, "traffic after the overflow");
  endtask

  // A fabric clock faster than the link clock, so that the fabric side of the inbound crossing
  // can free a W and an R entry within one link cycle
  task automatic run_fast_fabric();
    real fab_period_before;
    bring_up();
    fab_period_before = fab_period;
    fab_period = 0.5;
    fab_cycles(10);
    u_slave.set.wready_percent = 60;
    u_master.set.rready_percent = 60;
    traffic(40, 40, 7, 31, 50);
    u_master.set.gen_write_percent = 0;
    u_far.set.gen_write_percent = 100;
    quiesce(40000, "fast fabric clock");
    u_slave.set.wready_percent = 100;
    u_master.set.rready_percent = 100;
    traffic(40, 40, 0, 15, 50);
    quiesce(40000, "fast fabric clock, full rate");

    // Every inbound credit in use at once, which overflows the pool if an entry was not returned
    u_slave.set.wready_percent = 0;
    u_master.set.rready_percent = 0;
    traffic(8, 8, 15, 15, 50);
    u_master.set.gen_write_percent = 0;
    u_far.set.gen_write_percent = 100;
    link_cycles(2000);
    if (u_far.peer_avail(K_WRES) || u_far.peer_avail(K_RRES) || u_far.peer_avail(K_SHARED))
      bench_fail("fast_fabric: inbound data credits not used up");
    repeat (30) @(posedge pclk);
    apb_expect(REG_STATUS, 32'h1, "STATUS with every inbound entry in use");
    u_slave.set.wready_percent = 100;
    u_master.set.rready_percent = 100;
    quiesce(40000, "fast fabric clock, full pool");
    fab_period = fab_period_before;
    fab_cycles(10);
  endtask

  function automatic void gen_ids(int count);
    u_master.set.gen_id_count = count;
    u_far.set.gen_id_count = count;
  endfunction

  // Requests outstanding at m_axi_, table 0 writes and 1 reads
  task automatic wait_outstanding(int table_index, int count, int limit_cycles, string what);
    int waited;
    waited = 0;
    while (u_slave.outstanding[table_index] != count && waited < limit_cycles) begin
      link_cycles(1);
      waited++;
    end
    if (u_slave.outstanding[table_index] != count)
      bench_fail($sformatf("remap: %s: %0d %s outstanding at m_axi_, expected %0d", what,
                           u_slave.outstanding[table_index], table_index == 0 ? "writes" : "reads", count));
  endtask

  // One single-beat request of the far die with the given far ID
  task automatic far_single(logic [11:0] id, bit write);
    u_far.set.gen_id_base = int'(id);
    u_far.set.gen_id_count = 1;
    traffic(0, 1, 0, 0, write ? 100 : 0);
  endtask

  // Fill one remap table with distinct far IDs, let the requests of one half complete, then send
  // the far IDs of the other half again. Each must hit its held entry and keep its local ID.
  task automatic table_hits(int table_index, int kept, int base);
    int half;
    int shared_before;
    string what;
    half = TABLE_DEPTH / 2;
    what = $sformatf("%s table, hits on the %s half", table_index == 0 ? "write" : "read",
                     kept == 0 ? "lower" : "upper");
    if (table_index == 0)
      u_slave.set.hold_b = 1;
    else
      u_slave.set.hold_r = 1;
    u_far.set.gen_id_sequential = 1;
    u_far.set.gen_id_base = base;
    u_far.set.gen_id_count = TABLE_DEPTH;
    traffic(0, TABLE_DEPTH, 0, 0, table_index == 0 ? 100 : 0);
    wait_outstanding(table_index, TABLE_DEPTH, 4000, {what, ", table filled"});
    u_slave.set.pass_min = kept == 0 ? half : 0;
    u_slave.set.pass_max = kept == 0 ? TABLE_DEPTH - 1 : half - 1;
    wait_outstanding(table_index, half, 4000, {what, ", other half completed"});
    u_slave.set.pass_min = 1;
    u_slave.set.pass_max = 0;
    shared_before = u_slave.shared_local_ids;
    u_far.set.gen_id_base = base + kept * half;
    u_far.set.gen_id_count = half;
    traffic(0, half, 0, 0, table_index == 0 ? 100 : 0);
    wait_outstanding(table_index, TABLE_DEPTH, 4000, {what, ", hits"});
    if (u_slave.shared_local_ids - shared_before != half)
      bench_fail($sformatf("remap: %s: %0d of %0d requests kept the local ID of their far ID", what,
                           u_slave.shared_local_ids - shared_before, half));
    u_slave.set.hold_b = 0;
    u_slave.set.hold_r = 0;
    u_far.set.gen_id_sequential = 0;
    quiesce(20000, what);
  endtask

  // Eight held exclusives of distinct far IDs fill the exclusive tracker of each table. Requests
  // of other far IDs must pass them, and a request of an exclusive's own far ID must wait until
  // that exclusive completes. The exclusive writes follow the reads as their pairs.
  task automatic exclusive_tracker_full();
    logic [11:0] exclusive_id [8];
    int done_before;
    int pairs_before;
    int failed_before;
    int waited;
    pairs_before = u_far.exclusive_pairs_done;
    failed_before = u_far.exclusive_pairs_failed;
    u_far.set.gen_max_reads = 64;
    u_far.set.gen_max_writes = 64;
    u_slave.set.hold_r = 1;
    u_slave.set.hold_b = 1;

    // Read table
    u_far.set.gen_exclusive_percent = 100;
    for (int j = 0; j < 8; j++) begin
      exclusive_id[j] = 12'h0A0 + 12'(j) * 12'h111;
      far_single(exclusive_id[j], 0);
      wait_outstanding(1, j + 1, 1000, $sformatf("exclusive read of far ID %03h", exclusive_id[j]));
    end
    u_far.set.gen_exclusive_percent = 0;
    for (int j = 0; j < 8; j++) begin
      far_single(exclusive_id[j] ^ (12'h001 << j), 0);
      wait_outstanding(1, 9 + j, 1000, $sformatf("read of far ID %03h beside eight held exclusive reads",
                                                 exclusive_id[j] ^ (12'h001 << j)));
    end
    for (int j = 0; j < 8; j++) begin
      done_before = u_slave.reads_done;
      far_single(exclusive_id[j], 0);
      link_cycles(200);
      if (u_slave.outstanding[1] != 16)
        bench_fail($sformatf("remap: read of far ID %03h passed its held exclusive read", exclusive_id[j]));
      u_slave.set.pass_min = int'({1'b1, exclusive_id[j]});
      u_slave.set.pass_max = int'({1'b1, exclusive_id[j]});
      waited = 0;
      while (u_slave.reads_done == done_before && waited < 1000) begin
        link_cycles(1);
        waited++;
      end
      wait_outstanding(1, 16, 1000, $sformatf("read of far ID %03h after its exclusive read", exclusive_id[j]));
      u_slave.set.pass_min = 1;
      u_slave.set.pass_max = 0;
    end

    // Write table, filled by the exclusive writes of the eight pairs
    wait_outstanding(0, 8, 2000, "exclusive writes of the eight pairs");
    for (int j = 0; j < 8; j++) begin
      far_single(exclusive_id[j] ^ (12'h001 << j), 1);
      wait_outstanding(0, 9 + j, 1000, $sformatf("write of far ID %03h beside eight held exclusive writes",
                                                 exclusive_id[j] ^ (12'h001 << j)));
    end
    for (int j = 0; j < 8; j++) begin
      done_before = u_far.exclusive_pairs_done;
      far_single(exclusive_id[j], 1);
      link_cycles(200);
      if (u_slave.outstanding[0] != 16)
        bench_fail($sformatf("remap: write of far ID %03h passed its held exclusive write", exclusive_id[j]));
      u_slave.set.pass_min = int'({1'b1, exclusive_id[j]});
      u_slave.set.pass_max = int'({1'b1, exclusive_id[j]});
      waited = 0;
      while (u_far.exclusive_pairs_done == done_before && u_far.exclusive_pairs_failed == failed_before &&
             waited < 1000) begin
        link_cycles(1);
        waited++;
      end
      wait_outstanding(0, 16, 1000, $sformatf("write of far ID %03h after its exclusive write", exclusive_id[j]));
      u_slave.set.pass_min = 1;
      u_slave.set.pass_max = 0;
    end

    u_slave.set.hold_r = 0;
    u_slave.set.hold_b = 0;
    quiesce(20000, "full exclusive trackers");
    if (u_far.exclusive_pairs_done - pairs_before != 8 || u_far.exclusive_pairs_failed != failed_before)
      bench_fail($sformatf("remap: %0d of 8 exclusive pairs passed beside full trackers, %0d failed",
                           u_far.exclusive_pairs_done - pairs_before, u_far.exclusive_pairs_failed - failed_before));
  endtask

  // Remap tables full, per-ID order, exclusive pairs
  task automatic run_remap();
    int waited;
    bring_up();
    u_master.set.gen_random_attributes = 0;
    u_far.set.gen_random_attributes = 0;

    // Read and write tables of the master port full
    u_slave.set.hold_r = 1;
    u_far.set.gen_max_reads = 200;
    u_far.set.gen_id_count = 400;
    traffic(0, TABLE_DEPTH + 20, 0, 0, 0);
    waited = 0;
    while (u_slave.max_outstanding[1] < TABLE_DEPTH && waited < 8000) begin
      link_cycles(1);
      waited++;
    end
    link_cycles(300);
    if (u_slave.max_outstanding[1] != TABLE_DEPTH)
      bench_fail($sformatf("remap: read table reached %0d outstanding, not %0d", u_slave.max_outstanding[1], TABLE_DEPTH));
    u_slave.set.hold_r = 0;
    quiesce(20000, "read table");
    u_slave.set.hold_b = 1;
    u_far.set.gen_max_writes = 200;
    traffic(0, TABLE_DEPTH + 20, 0, 0, 100);
    waited = 0;
    while (u_slave.max_outstanding[0] < TABLE_DEPTH && waited < 8000) begin
      link_cycles(1);
      waited++;
    end
    link_cycles(300);
    if (u_slave.max_outstanding[0] != TABLE_DEPTH)
      bench_fail($sformatf("remap: write table reached %0d outstanding, not %0d", u_slave.max_outstanding[0], TABLE_DEPTH));
    u_slave.set.hold_b = 0;
    quiesce(20000, "write table");

    // Outstanding tables of the slave port full
    u_far.set.resp_hold_r = 1;
    u_master.set.gen_max_reads = 200;
    u_master.set.gen_id_count = 100;
    traffic(TABLE_DEPTH + 20, 0, 0, 0, 0);
    waited = 0;
    while (u_master.max_out_r < TABLE_DEPTH && waited < 8000) begin
      link_cycles(1);
      waited++;
    end
    link_cycles(300);
    if (u_master.max_out_r != TABLE_DEPTH)
      bench_fail($sformatf("remap: s_axi_ accepted at most %0d reads, not %0d", u_master.max_out_r, TABLE_DEPTH));
    u_far.set.resp_hold_r = 0;
    quiesce(20000, "s_axi_ read table");
    u_far.set.resp_hold_b = 1;
    u_master.set.gen_max_writes = 200;
    traffic(TABLE_DEPTH + 20, 0, 0, 0, 100);
    waited = 0;
    while (u_master.max_out_w < TABLE_DEPTH && waited < 8000) begin
      link_cycles(1);
      waited++;
    end
    link_cycles(300);
    if (u_master.max_out_w != TABLE_DEPTH)
      bench_fail($sformatf("remap: s_axi_ accepted at most %0d writes, not %0d", u_master.max_out_w, TABLE_DEPTH));
    u_far.set.resp_hold_b = 0;
    quiesce(20000, "s_axi_ write table");

    // A normal read must not wait behind an outstanding exclusive read of another far ID
    u_slave.set.hold_r = 1;
    u_far.set.gen_id_base = 12'h805;
    u_far.set.gen_id_count = 1;
    u_far.set.gen_exclusive_percent = 100;
    traffic(0, 1, 0, 0, 0);
    waited = 0;
    while (u_slave.outstanding[1] < 1 && waited < 4000) begin
      link_cycles(1);
      waited++;
    end
    if (u_slave.outstanding[1] != 1)
      bench_fail($sformatf("remap: the exclusive read did not reach m_axi_ (%0d outstanding)", u_slave.outstanding[1]));
    // Far ID 0x005 shares the low 11 bits with the exclusive's 0x805
    u_far.set.gen_exclusive_percent = 0;
    u_far.set.gen_id_base = 12'h005;
    traffic(0, 6, 0, 0, 0);
    waited = 0;
    while (u_slave.outstanding[1] < 2 && waited < 4000) begin
      link_cycles(1);
      waited++;
    end
    if (u_slave.outstanding[1] < 2)
      bench_fail($sformatf("remap: normal reads of other far IDs waited behind an outstanding exclusive read (%0d at m_axi_, far die issued %0d, %0d reads open there)",
                           u_slave.outstanding[1], u_far.gen_issued, u_far.gen_out_r.size()));
    u_slave.set.hold_r = 0;
    quiesce(20000, "reads beside an exclusive");
    u_far.set.gen_id_base = 0;

    // Hits on every entry of both tables, and both exclusive trackers full
    u_far.set.gen_max_reads = TABLE_DEPTH;
    u_far.set.gen_max_writes = TABLE_DEPTH;
    u_slave.set.awready_percent = 40;
    u_slave.set.arready_percent = 40;
    for (int t = 0; t < 2; t++)
      for (int kept = 0; kept < 2; kept++)
        table_hits(t, kept, 12'h140 + 12'h240 * (2 * t + kept));
    u_slave.set.awready_percent = 100;
    u_slave.set.arready_percent = 100;
    exclusive_tracker_full();
    u_far.set.gen_id_base = 0;

    // Exclusive pairs while the two tables hold different far IDs
    u_slave.set.r_latency_min = 10;
    u_slave.set.r_latency_max = 150;
    u_slave.set.b_latency_min = 10;
    u_slave.set.b_latency_max = 150;
    u_far.set.gen_max_reads = 48;
    u_far.set.gen_max_writes = 24;
    u_master.set.gen_max_reads = 24;
    u_master.set.gen_max_writes = 24;
    gen_ids(6);
    u_far.set.gen_exclusive_percent = 25;
    u_master.set.gen_exclusive_percent = 25;
    traffic(60, 100, 0, 3, 40);
    quiesce(60000, "exclusive pairs");
    if (u_far.exclusive_pairs_done == 0 || u_far.exclusive_pairs_failed != 0)
      bench_fail($sformatf("remap: far die exclusive pairs %0d passed, %0d failed", u_far.exclusive_pairs_done,
                           u_far.exclusive_pairs_failed));
    if (u_master.exclusive_pairs_done == 0 || u_master.exclusive_pairs_failed != 0)
      bench_fail($sformatf("remap: local exclusive pairs %0d passed, %0d failed", u_master.exclusive_pairs_done,
                           u_master.exclusive_pairs_failed));

    // Releases meeting hits and allocations on few IDs
    u_far.set.gen_exclusive_percent = 0;
    u_master.set.gen_exclusive_percent = 0;
    u_slave.set.r_latency_min = 0;
    u_slave.set.r_latency_max = 2;
    u_slave.set.b_latency_min = 0;
    u_slave.set.b_latency_max = 2;
    u_far.set.resp_latency_min = 0;
    u_far.set.resp_latency_max = 3;
    u_far.set.gen_max_reads = 16;
    u_far.set.gen_max_writes = 16;
    u_master.set.gen_max_reads = 16;
    u_master.set.gen_max_writes = 16;
    gen_ids(2);
    traffic(150, 150, 0, 1, 50);
    quiesce(40000, "id reuse");
    if (u_slave.shared_local_ids == 0)
      bench_fail("remap: no request ever shared a local ID with an outstanding one");
  endtask

  // Random backpressure everywhere, then a slave that waits for WVALID before AWREADY
  task automatic run_backpressure();
    bring_up();
    u_master.set.aw_gap_percent = 30;
    u_master.set.w_gap_percent = 30;
    u_master.set.ar_gap_percent = 30;
    u_master.set.bready_percent = 60;
    u_master.set.rready_percent = 60;
    u_slave.set.awready_percent = 60;
    u_slave.set.wready_percent = 60;
    u_slave.set.arready_percent = 60;
    u_slave.set.bvalid_gap_percent = 30;
    u_slave.set.rvalid_gap_percent = 30;
    u_slave.set.interleave = 1;
    u_slave.set.r_latency_max = 20;
    u_slave.set.b_latency_max = 20;
    u_far.set.resp_interleave = 1;
    u_far.set.resp_latency_max = 30;
    u_far.set.gen_gap_percent = 30;
    gen_ids(8);
    traffic(100, 100, 0, 31, 50);
    quiesce(60000, "random backpressure");
    // Sparse far writes, so that a burst's first W beat is often presented while no older burst
    // is still sending and its AW is not yet taken
    u_slave.set.awready_with_wvalid = 1;
    u_slave.set.awready_percent = 30;
    u_far.set.gen_gap_percent = 80;
    traffic(80, 100, 0, 3, 70);
    quiesce(60000, "AWREADY with WVALID");
    if (u_slave.w_before_awready == 0)
      bench_fail("backpressure: no W beat reached m_axi_ before its AWREADY");
    bench_note($sformatf("W beats before AWREADY on m_axi_: %0d", u_slave.w_before_awready));
  endtask

  // Reads of one ID with rready mostly low, so that the next read's beats reach the slave port's
  // R lookup while the finished read's last beat still waits on s_axi_. We keep the bursts to one
  // or two beats because only the first two beats of the next read can meet the finished read
  // there, and only a wrong RLAST leaves a read slot live. A slot left live blocks the ring, so
  // REMAP_DEPTH reads of another ID must then still be accepted.
  task automatic run_read_ring();
    int ring_reads;
    bring_up();
    ring_reads = TABLE_DEPTH + 16;
    u_master.set.gen_id_base = 12'h5A5;
    u_master.set.gen_id_count = 1;
    u_master.set.gen_max_reads = 16;
    u_master.set.ar_gap_percent = 0;
    u_master.set.rready_percent = 25;
    u_far.set.resp_latency_min = 1;
    u_far.set.resp_latency_max = 4;
    traffic(ring_reads, 0, 0, 1, 0);
    quiesce(20000, "read_ring: one ID under R backpressure");

    u_master.set.gen_id_base = 12'h3C3;
    u_master.set.rready_percent = 100;
    traffic(TABLE_DEPTH, 0, 0, 0, 0);
    quiesce(5000, "read_ring: a full ring of reads of another ID");
    bench_note($sformatf("read_ring: %0d reads of one ID, then %0d of another", ring_reads, TABLE_DEPTH));

    u_master.set.gen_id_base = 0;
    u_master.set.gen_id_count = 16;
    u_master.set.gen_max_reads = 8;
  endtask

  // Registers, refused writes, presetn during a credit-limit write
  task automatic run_apb();
    logic [31:0] value;
    credits_t last;
    int restarts_before;
    bring_up();

    // Reset values
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_CREDIT_CMD, CREDIT_CMD_RESET, "CREDIT_CMD");
    apb_expect(REG_CREDIT_DATA, CREDIT_DATA_RESET, "CREDIT_DATA");
    apb_expect(REG_REPLAY_TIMEOUT, 32'd512, "REPLAY_TIMEOUT");
    apb_expect(REG_STATUS, 32'h1, "STATUS");
    apb_expect(REG_CRC_ERRORS, 32'h0, "CRC_ERRORS");
    apb_expect(REG_SEQ_ERRORS, 32'h0, "SEQ_ERRORS");
    apb_expect(REG_NAK_REPLAYS, 32'h0, "NAK_REPLAYS");
    apb_expect(REG_TIMEOUT_REPLAYS, 32'h0, "TIMEOUT_REPLAYS");
    apb_expect(REG_LINK_RESTARTS, 32'h0, "LINK_RESTARTS");
    apb_expect_unmapped(12'h028);
    apb_expect_unmapped(12'h040);
    apb_expect_unmapped(12'h100);
    apb_expect_unmapped(12'hFFC);

    // Accepted and refused writes
    apb_write(REG_CREDIT_CMD, 32'h0007_0605, 4'hF, 0);
    apb_expect(REG_CREDIT_CMD, 32'h0007_0605, "CREDIT_CMD");
    apb_write(REG_CREDIT_CMD, 32'h0007_0600, 4'hF, 1);
    apb_write(REG_CREDIT_CMD, 32'h0007_0905, 4'hF, 1);
    apb_write(REG_CREDIT_CMD, 32'h0000_0605, 4'hF, 1);
    apb_expect(REG_CREDIT_CMD, 32'h0007_0605, "CREDIT_CMD after refused writes");
    apb_write(REG_CREDIT_CMD, 32'hFFFF_FF03, 4'b0001, 0);
    apb_expect(REG_CREDIT_CMD, 32'h0007_0603, "CREDIT_CMD after a byte write");
    apb_write(REG_CREDIT_CMD, 32'h0001_0101, 4'b0000, 0);
    apb_expect(REG_CREDIT_CMD, 32'h0007_0603, "CREDIT_CMD after a write with no strobes");
    apb_write(REG_CREDIT_DATA, 32'h001E_0604, 4'hF, 0);
    apb_expect(REG_CREDIT_DATA, 32'h001E_0604, "CREDIT_DATA");
    apb_write(REG_CREDIT_DATA, 32'h001E_0600, 4'hF, 1);
    apb_write(REG_CREDIT_DATA, 32'h001E_0004, 4'hF, 1);
    apb_write(REG_CREDIT_DATA, 32'h001E_1414, 4'hF, 1);
    apb_expect(REG_CREDIT_DATA, 32'h001E_0604, "CREDIT_DATA after refused writes");
    apb_write(REG_CREDIT_DATA, 32'h0030_0808, 4'hF, 0);
    apb_write(REG_CREDIT_DATA, 32'h0031_0808, 4'hF, 1);
    apb_write(REG_CREDIT_DATA, 32'h001E_0604, 4'hF, 0);

    // A reserved share of 64 or more is always out of range, since the other share is at least 1
    apb_write(REG_CREDIT_DATA, 32'h0000_4001, 4'hF, 1);
    apb_write(REG_CREDIT_DATA, 32'h0000_0140, 4'hF, 1);
    apb_write(REG_CREDIT_DATA, 32'hFFFF_7FFF, 4'b0010, 1);
    apb_expect(REG_CREDIT_DATA, 32'h001E_0604, "CREDIT_DATA after reserved shares of 64 and more");
    apb_write(REG_CREDIT_DATA, 32'h0000_3F01, 4'hF, 0);
    apb_expect(REG_CREDIT_DATA, 32'h0000_3F01, "CREDIT_DATA at the largest R reserved share");
    apb_write(REG_CREDIT_DATA, 32'h001E_0604, 4'hF, 0);
    apb_write(REG_REPLAY_TIMEOUT, 32'd63, 4'hF, 1);
    apb_expect(REG_REPLAY_TIMEOUT, 32'd512, "REPLAY_TIMEOUT after a refused write");
    apb_write(REG_REPLAY_TIMEOUT, 32'd64, 4'hF, 0);
    apb_expect(REG_REPLAY_TIMEOUT, 32'd64, "REPLAY_TIMEOUT");
    apb_write(REG_REPLAY_TIMEOUT, 32'h0000_FFFF, 4'hF, 0);
    apb_expect(REG_REPLAY_TIMEOUT, 32'h0000_FFFF, "REPLAY_TIMEOUT");
    apb_write(REG_REPLAY_TIMEOUT, 32'd512, 4'hF, 0);

    // New limits take effect at the next initialization
    link_cycles(400);
    u_monitor.init_allowed.delete();
    allow_init(32'h0007_0603, 32'h001E_0604);
    far_restart(20, "new limits");
    wait_link_up(6000, "new limits");
    traffic(60, 60, 0, 15, 50);
    quiesce(30000, "traffic on new limits");

    // presetn alone in mid-traffic: the link stays up
    restarts_before = u_far.restarts;
    traffic(60, 60, 0, 15, 50);
    fab_cycles(300);
    apb_reset(APB_RESET_MIN);
    apb_expect(REG_ID, ID_VALUE, "ID in the first cycle after presetn");
    apb_expect(REG_CREDIT_CMD, CREDIT_CMD_RESET, "CREDIT_CMD after presetn");
    apb_expect(REG_CREDIT_DATA, CREDIT_DATA_RESET, "CREDIT_DATA after presetn");
    quiesce(30000, "traffic across presetn");
    if (u_far.restarts != restarts_before)
      bench_fail("apb: presetn restarted the link");

    // presetn at each pclk cycle of a credit-limit write, then a new initialization
    last = u_monitor.last_init;
    for (int k = 0; k < 6; k++) begin
      logic [31:0] data;
      data = {9'h0, 7'(20 + k), 1'b0, 7'(3 + k), 1'b0, 7'(2 + k)};
      fork
        apb_write(REG_CREDIT_DATA, data, 4'hF, 0);
        begin
          repeat (k) @(posedge pclk);
          apb_reset(APB_RESET_MIN);
        end
      join
      apb_expect(REG_ID, ID_VALUE, "ID in the first cycle after presetn");
      apb_expect(REG_CREDIT_DATA, CREDIT_DATA_RESET, "CREDIT_DATA after presetn");
      link_cycles(400);
      // presetn resets the link-domain copy too, so the next INIT carries the reset sizes
      u_monitor.init_allowed.delete();
      allow_init(CREDIT_CMD_RESET, CREDIT_DATA_RESET);
      far_restart(20, "initialization after presetn");
      wait_link_up(6000, "initialization after presetn");
      last = u_monitor.last_init;
      bench_note($sformatf("presetn at pclk cycle %0d of the write: INIT credits %012h", k, last));
      traffic(30, 30, 0, 15, 50);
      quiesce(30000, "traffic after presetn");
    end

    // A clean write takes effect exactly
    apb_write(REG_CREDIT_DATA, 32'h0028_0404, 4'hF, 0);
    link_cycles(400);
    u_monitor.init_allowed.delete();
    allow_init(CREDIT_CMD_RESET, 32'h0028_0404);
    far_restart(20, "final limits");
    wait_link_up(6000, "final limits");
    traffic(30, 30, 0, 15, 50);
    quiesce(30000, "final traffic");
  endtask

  function automatic bit partial_read_now();
    foreach (u_master.out_r[i])
      if (u_master.out_r[i].beats_returned >= 4 && u_master.out_r[i].beats_returned + 4 < int'(u_master.out_r[i].ax.len))
        return 1;
    return 0;
  endfunction

  // rst_link_n alone in mid-traffic
  task automatic run_reset_link();
    int waited;
    bring_up();
    gen_ids(8);

    // Take the slave port's write and read rings past their middle before the first reset. The
    // reads share one ID and meet RREADY backpressure, so that a read's first beat often follows
    // the previous read's last beat before its handshake.
    traffic(TABLE_DEPTH / 2 + 8, 0, 0, 0, 100);
    quiesce(20000, "writes before the resets");
    u_master.set.gen_id_count = 1;
    u_master.set.rready_percent = 50;
    traffic(TABLE_DEPTH / 2 + 8, 0, 0, 1, 0);
    quiesce(20000, "reads before the resets");
    u_master.set.rready_percent = 100;
    gen_ids(8);
    for (int it = 0; it < 3; it++) begin
      if (it < 2)
        traffic(10, 10, 0, 127, 50);
      else
        traffic(6, 6, 200, 255, 30);
      if (it == 1) begin
        u_master.set.w_before_aw = 1;
        u_master.set.aw_gap_percent = 50;
      end
      if (it == 2) begin
        waited = 0;
        while (!partial_read_now() && waited < 20000) begin
          fab_cycles(1);
          waited++;
        end
        if (!partial_read_now())
          bench_fail("reset_link: no read was partly returned when the reset was due");
      end else begin
        link_cycles(rnd_range(300, 1000));
      end
      link_reset(it == 0 ? LINK_RESET_MIN : rnd_range(LINK_RESET_MIN, 12), 1);
      wait_link_up(8000, "after rst_link_n");
      quiesce(60000, "after rst_link_n");
      u_master.set.w_before_aw = 0;
      u_master.set.aw_gap_percent = 0;
    end
    if (u_master.slverr_reads + u_master.slverr_writes == 0)
      bench_fail("reset_link: no request was completed with SLVERR");
    if (u_master.partial_reads == 0)
      bench_fail("reset_link: no partly returned read was completed with SLVERR");
  endtask

  // rst_fab_n alone in mid-traffic
  task automatic run_reset_fab();
    bring_up();
    gen_ids(8);
    for (int it = 0; it < 3; it++) begin
      traffic(10, 10, 0, 127, 50);
      link_cycles(rnd_range(300, 1000));
      fab_reset(it == 0 ? FAB_RESET_MIN : rnd_range(FAB_RESET_MIN, 10), 1);
      wait_link_up(8000, "after rst_fab_n");
      quiesce(60000, "after rst_fab_n");
    end
    expect_count(REG_LINK_RESTARTS, 3, 3, "LINK_RESTARTS");
  endtask

  // Every reset together at its minimum length
  task automatic run_reset_all();
    // test_mode is high for the first two cycles of the power-on reset, so the reset ports reach
    // the logic through the bypass, and the synchronizers take over while the resets are asserted
    fork
      begin
        test_mode = 1;
        link_cycles(2);
        test_mode = 0;
      end
    join_none
    power_on(LINK_RESET_MIN, FAB_RESET_MIN, APB_RESET_MIN);
    wait_link_up(4000, "power-on at minimum reset lengths");
    gen_ids(8);
    for (int it = 0; it < 4; it++) begin
      real skew_fab;
      real skew_apb;
      traffic(30, 30, 0, 63, 50);
      link_cycles(rnd_range(200, 1200));
      skew_fab = (it == 0) ? 0.0 : (rnd32() % 3000) / 1000.0;
      skew_apb = (it == 0) ? 0.0 : (rnd32() % 3000) / 1000.0;
      down_open("every reset");
      u_monitor.note_down();
      if (it == 3) begin
        u_far.set.restart_drain = 10;
        u_far.set.restart_request = 1;
      end
      fork
        link_reset(LINK_RESET_MIN, 0);
        begin
          #(skew_fab);
          fab_reset(FAB_RESET_MIN, 0);
        end
        begin
          #(skew_apb);
          apb_reset(APB_RESET_MIN);
          apb_expect(REG_ID, ID_VALUE, "ID in the first cycle after presetn");
        end
      join
      wait_link_up(8000, "after every reset");
      quiesce(60000, "after every reset");
    end
  endtask

  // Each reset at its minimum length at each cycle offset of a transfer between clocks
  task automatic run_reset_sweep();
    int restarts_before;
    int seen;
    bring_up();
    gen_ids(4);

    // rst_link_n after an AW is taken on s_axi_, at each link cycle on its way out
    for (int k = 0; k < 8; k++) begin
      u_master.queue_single(1, 1);
      u_master.queue_single(0, 1);
      do
        @(posedge clk_fab);
      while (!(s_axi_awvalid && s_axi_awready));
      link_cycles(k);
      link_reset(LINK_RESET_MIN, 1);
      wait_link_up(8000, $sformatf("rst_link_n at offset %0d", k));
      quiesce(20000, "link reset sweep");
    end

    // rst_fab_n after a far die request reaches rx_, at each fabric cycle on its way in
    for (int k = 0; k < 8; k++) begin
      seen = u_monitor.rx_data_flits;
      traffic(0, 2, 0, 1, 50);
      do
        @(posedge clk_link);
      while (u_monitor.rx_data_flits == seen);
      fab_cycles(k);
      fab_reset(FAB_RESET_MIN, 1);
      wait_link_up(8000, $sformatf("rst_fab_n at offset %0d", k));
      quiesce(20000, "fab reset sweep");
    end

    // presetn at each pclk cycle of a write that crosses into the link domain
    restarts_before = u_far.restarts;
    for (int k = 0; k < 6; k++) begin
      fork
        apb_write(REG_REPLAY_TIMEOUT, 32'(300 + k), 4'hF, 0);
        begin
          repeat (k) @(posedge pclk);
          apb_reset(APB_RESET_MIN);
        end
      join
      apb_expect(REG_REPLAY_TIMEOUT, 32'd512, "REPLAY_TIMEOUT after presetn");
    end
    traffic(20, 20, 0, 7, 50);
    quiesce(20000, "presetn sweep");
    if (u_far.restarts != restarts_before)
      bench_fail("reset_sweep: presetn restarted the link");

    // rst_fab_n at each fabric cycle of the flush that follows rst_link_n, and the reverse
    for (int k = 0; k < 8; k++) begin
      traffic(4, 4, 0, 7, 50);
      link_cycles(100);
      link_reset(LINK_RESET_MIN, 1);
      fab_cycles(k);
      fab_reset(FAB_RESET_MIN, 1);
      wait_link_up(8000, $sformatf("rst_fab_n %0d cycles into the flush", k));
      quiesce(20000, "flush sweep");
    end
    for (int k = 0; k < 8; k++) begin
      traffic(4, 4, 0, 7, 50);
      link_cycles(100);
      fab_reset(FAB_RESET_MIN, 1);
      link_cycles(k);
      link_reset(LINK_RESET_MIN, 1);
      wait_link_up(8000, $sformatf("rst_link_n %0d cycles into the flush", k));
      quiesce(20000, "flush sweep");
    end
  endtask

  // rst_link_n while the fabric side answers the flush request that follows rst_fab_n. Its fall is
  // swept in 0.05 ns steps up to 1.95 ns after rst_fab_n rises, across three link cycles and the
  // phases of both clocks. The AW and AR queued by the fabric reset must be taken once the link is up.
  task automatic run_reset_overlap();
    real offset;
    bring_up();
    gen_ids(4);
    for (int step = 0; step < 40; step++) begin
      offset = 0.05 * step;
      fab_reset(FAB_RESET_MIN, 1);
      #(offset);
      down_open("rst_link_n");
      u_monitor.note_down();
      rst_link_n = 0;
      #(LINK_RESET_MIN * link_period);
      rst_link_n = 1;
      wait_link_up(8000, $sformatf("rst_link_n %0.2f ns after rst_fab_n", offset));
      quiesce(2000, $sformatf("rst_link_n %0.2f ns after rst_fab_n", offset));
    end
  endtask

  // Reset pulses at their minimum length that start at any time, not at an edge of their clock.
  // The local master and slave leave their hold as rst_fab_n rises, so a request is on s_axi_ at
  // the first fabric edge after it.
  task automatic link_reset_async();
    down_open("rst_link_n");
    u_monitor.note_down();
    rst_link_n = 0;
    #(LINK_RESET_MIN * link_period);
    rst_link_n = 1;
  endtask

  task automatic fab_reset_async();
    down_open("rst_fab_n");
    u_monitor.note_down();
    rst_fab_n = 0;
    fab_hold = 1;
    #(FAB_RESET_MIN * fab_period);
    rst_fab_n = 1;
    fab_hold = 0;
    u_master.queue_single(1, rnd_range(0, 3));
    u_master.queue_single(0, rnd_range(0, 3));
  endtask

  // The other orders of the two resets, each in 0.05 ns steps up to 1.95 ns: rst_fab_n after
  // rst_link_n rises, rst_link_n after rst_fab_n falls, and rst_fab_n after rst_link_n falls.
  // The reset that starts the step is taken at an edge of its clock, the other one anywhere.
  task automatic run_reset_overlap_orders();
    string names [3] = '{"rst_fab_n %0.2f ns after rst_link_n rises", "rst_link_n %0.2f ns after rst_fab_n falls",
                         "rst_fab_n %0.2f ns after rst_link_n falls"};
    string what;
    real offset;
    bring_up();
    gen_ids(4);
    for (int order = 0; order < 3; order++)
      for (int step = 0; step < 40; step++) begin
        offset = 0.05 * step;
        what = $sformatf(names[order], offset);
        case (order)
          0: fork
            link_reset(LINK_RESET_MIN, 1);
            begin
              @(posedge rst_link_n);
              #(offset);
              fab_reset_async();
            end
          join
          1: fork
            fab_reset(FAB_RESET_MIN, 1);
            begin
              @(negedge rst_fab_n);
              #(offset);
              link_reset_async();
            end
          join
          default: fork
            link_reset(LINK_RESET_MIN, 1);
            begin
              @(negedge rst_link_n);
              #(offset);
              fab_reset_async();
            end
          join
        endcase
        wait_link_up(8000, what);
        quiesce(2000, what);
      end
  endtask

  // A second rst_fab_n around the acknowledge of a flush request that the fabric side found on
  // leaving reset. rst_fab_n is held low across rst_link_n until the link side has raised its
  // request, and is released at a fabric edge. The acknowledge then rises at the fourth fabric edge
  // (FAB_ACK_CYCLES), and the second pulse, at its minimum length, falls in 0.05 ns steps from three
  // link cycles before that edge to three after it. A restart that the link side sees after taking
  // the acknowledge must lead to a new request that the fabric side drains for, or the fabric side
  // waits in its drain with the link up and the queued AW and AR are never taken.
  localparam int FAB_ACK_CYCLES = 4;
  localparam int REQUEST_WAIT_CYCLES = 24;

  task automatic run_reset_fab_ack();
    string what;
    real ack_delay;
    real offset;
    bring_up();
    gen_ids(4);
    ack_delay = FAB_ACK_CYCLES * fab_period;
    for (int step = 0; step <= 80; step++) begin
      offset = 0.05 * (step - 40);
      what = $sformatf("second rst_fab_n %0.2f ns from the acknowledge", offset);

      // rst_link_n inside rst_fab_n, until the link side has raised its request
      down_open("rst_fab_n");
      u_monitor.note_down();
      @(posedge clk_fab);
      rst_fab_n <= 0;
      fab_hold <= 1;
      link_cycles(1);
      link_reset(LINK_RESET_MIN, 0);
      link_cycles(REQUEST_WAIT_CYCLES);

      // Release at a fabric edge, then the second pulse around the acknowledge
      @(posedge clk_fab);
      rst_fab_n <= 1;
      fab_hold <= 0;
      #0.05;
      u_master.queue_single(1, rnd_range(0, 3));
      u_master.queue_single(0, rnd_range(0, 3));
      #(ack_delay + offset - 0.05);
      fab_reset_async();

      wait_link_up(8000, what);
      quiesce(2000, what);
    end
  endtask

  // The reset_overlap sweep at a slow fabric clock, 300 MHz unless +slow_fab_ns= gives another
  // period, with offsets over one whole fabric period
  task automatic run_reset_overlap_slow();
    real fab_period_before;
    real slow_period;
    real offset;
    int steps;
    bring_up();
    gen_ids(4);
    if (!$value$plusargs("slow_fab_ns=%f", slow_period))
      slow_period = 3.333;
    fab_period_before = fab_period;
    fab_period = slow_period;
    fab_cycles(10);
    steps = int'($ceil(slow_period / 0.05));
    bench_note($sformatf("reset_overlap_slow: clk_fab period %0.3f ns, %0d steps", slow_period, steps));
    for (int step = 0; step < steps; step++) begin
      offset = 0.05 * step;
      fab_reset(FAB_RESET_MIN, 1);
      #(offset);
      link_reset_async();
      wait_link_up(8000, $sformatf("rst_link_n %0.2f ns after rst_fab_n at %0.3f ns", offset, slow_period));
      quiesce(2000, $sformatf("rst_link_n %0.2f ns after rst_fab_n at %0.3f ns", offset, slow_period));
    end
    fab_period = fab_period_before;
    fab_cycles(10);
  endtask

  // A second rst_link_n at each link cycle of the flush that follows the first, on an idle bridge
  // and at a slow fabric clock (300 MHz unless +slow_fab_ns= gives another period). Some steps
  // withdraw a request that the fabric side has already taken, and its acknowledge then reaches
  // the link side after the reset ends, which the 16-cycle wait before a new request must cover.
  // At 300 MHz the fabric side takes the request about 40 to 100 link cycles after the first
  // reset, so the default steps run from 24 to 119 (+withdraw_first= and +withdraw_last=), and a
  // sweep never goes past the first INIT.
  task automatic run_reset_withdraw_slow();
    real fab_period_before;
    real slow_period;
    int first;
    int last;
    bring_up();
    gen_ids(4);
    if (!$value$plusargs("slow_fab_ns=%f", slow_period))
      slow_period = 3.333;
    if (!$value$plusargs("withdraw_first=%d", first))
      first = 24;
    if (!$value$plusargs("withdraw_last=%d", last))
      last = 119;
    fab_period_before = fab_period;
    fab_period = slow_period;
    fab_cycles(10);
    bench_note($sformatf("reset_withdraw_slow: clk_fab period %0.3f ns, link cycles %0d to %0d", slow_period, first,
                         last));
    for (int k = first; k <= last; k++) begin
      string what;
      what = $sformatf("second rst_link_n %0d link cycles after the first at %0.3f ns", k, slow_period);
      link_reset(LINK_RESET_MIN, 1);
      link_cycles(k);

      // A second reset once INIT has started is outside the flush, so the sweep ends there
      if (u_monitor.state != 0) begin
        bench_note($sformatf("reset_withdraw_slow: the flush ended within %0d link cycles, sweep ends", k));
        wait_link_up(8000, what);
        quiesce(2000, what);
        break;
      end
      link_reset(LINK_RESET_MIN, 1);
      wait_link_up(8000, what);
      quiesce(2000, what);
    end
    fab_period = fab_period_before;
    fab_cycles(10);
  endtask

  // Every reset together, each at its minimum length
  task automatic every_reset(string why);
    down_open(why);
    u_monitor.note_down();
    fork
      link_reset(LINK_RESET_MIN, 0);
      fab_reset(FAB_RESET_MIN, 0);
      apb_reset(APB_RESET_MIN);
    join
  endtask

  task automatic sweep_reset(int which, string why);
    case (which)
      0: link_reset(LINK_RESET_MIN, 1);
      1: fab_reset(FAB_RESET_MIN, 1);
      2: apb_reset(APB_RESET_MIN);
      default: every_reset(why);
    endcase
  endtask

  // Each reset alone and all three at each cycle of the register handshake, of the clear
  // handshake at the end of a flush and of a pointer update
  task automatic run_reset_handshakes();
    string names [4] = '{"rst_link_n", "rst_fab_n", "presetn", "every reset"};
    int flush_cycles;
    logic [31:0] timeout;
    bring_up();
    gen_ids(4);

    // A handshake round takes about 10 pclk cycles, so 12 offsets cover one round
    for (int which = 0; which < 4; which++)
      for (int k = 0; k < 12; k++) begin
        if (which == 2)
          continue;
        fork
          apb_write(REG_REPLAY_TIMEOUT, 32'(300 + k), 4'hF, 0);
          begin
            repeat (k) @(posedge pclk);
            sweep_reset(which, names[which]);
          end
        join
        wait_link_up(8000, $sformatf("%s at pclk %0d of a register write", names[which], k));
        timeout = (which == 3) ? 32'd512 : 32'(300 + k);
        apb_expect(REG_REPLAY_TIMEOUT, timeout, $sformatf("REPLAY_TIMEOUT after %s", names[which]));
        traffic(2, 2, 0, 3, 50);
        quiesce(20000, "register handshake sweep");
      end

    // Length of a flush after rst_link_n, up to the first INIT on tx_
    link_reset(LINK_RESET_MIN, 1);
    flush_cycles = 0;
    while (u_monitor.state == 0 && flush_cycles < 4000) begin
      @(posedge clk_link);
      flush_cycles++;
    end
    bench_note($sformatf("flush after rst_link_n: %0d link cycles to the first INIT", flush_cycles));
    wait_link_up(8000, "flush measurement");

    // Each reset at each of the last 24 link cycles of the flush, when the crossings are cleared
    for (int which = 1; which < 4; which++)
      for (int k = flush_cycles - 24; k < flush_cycles; k++) begin
        traffic(2, 2, 0, 3, 50);
        link_cycles(40);
        link_reset(LINK_RESET_MIN, 1);
        link_cycles(k);
        sweep_reset(which, names[which]);
        wait_link_up(8000, $sformatf("%s %0d link cycles into the flush", names[which], k));
        quiesce(20000, "clear handshake sweep");
      end

    // Every reset at each link cycle after an AW is taken on s_axi_
    for (int k = 0; k < 8; k++) begin
      u_master.queue_single(1, 1);
      u_master.queue_single(0, 1);
      do
        @(posedge clk_fab);
      while (!(s_axi_awvalid && s_axi_awready));
      link_cycles(k);
      every_reset("every reset");
      wait_link_up(8000, $sformatf("every reset at link offset %0d of a pointer update", k));
      quiesce(20000, "pointer update sweep");
    end
  endtask

  // Each reset alone and all three at each link cycle of the flush that follows rst_link_n, from
  // the end of its pulse to the first INIT on tx_
  task automatic run_reset_flush();
    string names [4] = '{"rst_link_n", "rst_fab_n", "presetn", "every reset"};
    int flush_cycles;
    bring_up();
    gen_ids(4);

    // Flush length on an idle bridge
    link_reset(LINK_RESET_MIN, 1);
    flush_cycles = 0;
    while (u_monitor.state == 0 && flush_cycles < 4000) begin
      @(posedge clk_link);
      flush_cycles++;
    end
    bench_note($sformatf("flush after rst_link_n: %0d link cycles to the first INIT", flush_cycles));
    wait_link_up(8000, "flush measurement");
    quiesce(20000, "flush measurement");

    // One request each way is still inside the bridge when rst_link_n falls, so the fabric side
    // drains during the flush. A step whose reset comes after the first INIT would not test the
    // flush, so it fails.
    for (int which = 0; which < 4; which++)
      for (int k = 0; k < flush_cycles; k++) begin
        traffic(1, 1, 0, 3, 50);
        link_cycles(20);
        link_reset(LINK_RESET_MIN, 1);
        link_cycles(k);
        if (u_monitor.state != 0)
          bench_fail($sformatf("%s at link cycle %0d: the flush had already ended", names[which], k));
        sweep_reset(which, names[which]);
        wait_link_up(8000, $sformatf("%s %0d link cycles into the flush", names[which], k));
        quiesce(20000, $sformatf("%s %0d link cycles into the flush", names[which], k));
      end
    bench_note($sformatf("reset_flush: %0d steps", 4 * flush_cycles));
  endtask

  // Far die starting up to 300 cycles late, with the n-th INIT of each side corrupted
  task automatic run_init_stagger();
    int restarts_before;
    bring_up();
    gen_ids(8);
    for (int i = 0; i < 8; i++) begin
      int delay;
      delay = rnd_range(0, 300);
      u_up.disarm();
      u_down.disarm();
      u_up.arm(FLIT_INIT, i, 1);
      u_down.arm(FLIT_INIT, i, 1);
      down_open("staggered restart");
      u_monitor.note_down();
      u_far.set.hold = 1;
      u_far.set.restart_drain = 0;
      u_far.set.restart_request = 1;
      link_cycles(2);
      if (i % 2 == 0) begin
        link_reset(LINK_RESET_MIN, 0);
        link_cycles(delay);
        u_far.set.hold = 0;
      end else begin
        u_far.set.hold = 0;
        link_reset(LINK_RESET_MIN + delay, 0);
      end
      bench_note($sformatf("stagger %0d: %s starts %0d cycles late, INIT %0d corrupted", i,
                           i % 2 == 0 ? "far die" : "DUT", delay, i));
      wait_link_up(8000, $sformatf("stagger %0d", i));
      restarts_before = u_far.restarts;
      traffic(6, 6, 0, 7, 50);
      link_cycles(300);
      if (u_far.restarts != restarts_before || u_monitor.state != 2)
        bench_fail($sformatf("init_stagger: link restarted after coming up (stagger %0d)", i));
      quiesce(20000, "after stagger");
    end
    u_up.disarm();
    u_down.disarm();
  endtask

  // rst_fab_n at its minimum length at each link cycle of the INIT exchange, counted from the first
  // INIT on tx_ and ending with a step in which the link was already up. The far die restarts with
  // the DUT and ignores the DUT's INIT flits for INIT_DEAF_CYCLES, so the DUT hears the far die early
  // and then waits in its heard state for most of the exchange. The monitor keeps its evidence of
  // a heard INIT across a reset during the exchange, because the DUT sends heard INIT flits until
  // the restart reaches its link side. It restarts its check for link-up RESTART_SEEN_CYCLES after
  // the reset, when the DUT has gone down even if it came up at the reset.
  // The DUT may send nothing for a while after it comes up, so tx_ cannot show the end of the
  // exchange. The far die's first CTRL flit brings the DUT up within FAR_UP_CYCLES of the far die.
  localparam int INIT_DEAF_CYCLES = 24;
  localparam int RESTART_SEEN_CYCLES = 16;
  localparam int FAR_UP_CYCLES = 24;
  localparam int INIT_STEP_LIMIT = 120;

  task automatic run_reset_fab_init();
    string what;
    int steps;
    int far_up_cycles;
    bit was_up;
    bring_up();
    gen_ids(4);
    u_far.set.init_gap_max = 8;
    was_up = 0;
    steps = 0;
    for (int k = 0; !was_up; k++) begin
      what = $sformatf("rst_fab_n %0d link cycles after the first INIT", k);
      if (k > INIT_STEP_LIMIT) begin
        bench_fail($sformatf("reset_fab_init: link not up %0d link cycles after the first INIT", INIT_STEP_LIMIT));
        break;
      end

      // Both sides restart, the far die ignoring INIT
      u_far.set.init_deaf = 1;
      u_far.set.restart_drain = 0;
      u_far.set.restart_request = 1;
      link_reset(LINK_RESET_MIN, 1);
      do
        @(posedge clk_link);
      while (!(tx_valid && tx_sof && tx_data[1:0] == FLIT_INIT));

      fork
        begin
          far_up_cycles = 0;
          repeat (k) begin
            @(posedge clk_link);
            if (u_far.is_up())
              far_up_cycles++;
          end
          was_up = far_up_cycles >= FAR_UP_CYCLES;
          if (was_up) begin
            fab_reset(FAB_RESET_MIN, 1);
          end else begin
            down_open("rst_fab_n");
            fab_reset(FAB_RESET_MIN, 0);
            link_cycles(RESTART_SEEN_CYCLES);
            u_monitor.evidence.saw_init_since_trigger = 0;
            u_monitor.evidence.recovered = 0;
          end
        end
        begin
          link_cycles(INIT_DEAF_CYCLES);
          u_far.set.init_deaf = 0;
        end
      join

      wait_link_up(8000, what);
      traffic(2, 2, 0, 3, 50);
      quiesce(20000, what);
      steps++;
    end
    u_far.set.init_gap_max = 40;
    bench_note($sformatf("reset_fab_init: %0d steps", steps));
  endtask

  // Run selection
  function automatic longint name_hash(string name);
    longint h;
    h = 64'hCBF29CE484222325;
    for (int i = 0; i < name.len(); i++)
      h = (h ^ longint'(name[i])) * 64'h100000001B3;
    return h;
  endfunction

  string test_name;
  string test_list [$];
  int seed;
  real watchdog_ns;

  // A run may name several tests, separated by commas, which follow each other on one bring-up
  function automatic void split_tests(string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        test_list.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "read_burst": run_read_burst();
      "link_errors": run_link_errors();
      "seq_ahead": run_seq_ahead();
      "credits": run_credits();
      "credit_overflow": run_credit_overflow();
      "fast_fabric": run_fast_fabric();
      "remap": run_remap();
      "backpressure": run_backpressure();
      "read_ring": run_read_ring();
      "apb": run_apb();
      "reset_link": run_reset_link();
      "reset_fab": run_reset_fab();
      "reset_all": run_reset_all();
      "reset_sweep": run_reset_sweep();
      "reset_overlap": run_reset_overlap();
      "reset_overlap_orders": run_reset_overlap_orders();
      "reset_fab_ack": run_reset_fab_ack();
      "reset_overlap_slow": run_reset_overlap_slow();
      "reset_withdraw_slow": run_reset_withdraw_slow();
      "reset_handshakes": run_reset_handshakes();
      "reset_flush": run_reset_flush();
      "init_stagger": run_init_stagger();
      "reset_fab_init": run_reset_fab_init();
      default: bench_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Start state
  // The crossing pointers are reset only by the flush handshake, and the synchronized resets are
  // unknown until each reset port has been low, so we switch the DUT's assertions off at time zero.
  // They come back on when every reset has been asserted and released and the link is up, which is
  // after the first flush of both crossings. The bench's own checks stay on throughout.
  function automatic longint fold_hash(longint h, logic [511:0] value, int bits);
    for (int i = 0; i < bits; i += 8)
      h = (h ^ longint'(value[i +: 8])) * 64'h100000001B3;
    return h;
  endfunction

  initial begin
    longint h;
    $assertoff(0, dut);
    #0.01;
    h = 64'hCBF29CE484222325;
    h = fold_hash(h, tx_data, 512);
    h = fold_hash(h, {tx_valid, tx_sof, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                      s_axi_rvalid, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, apb_pready}, 11);
    h = fold_hash(h, s_axi_rdata, DATA_BITS);
    h = fold_hash(h, m_axi_wdata, DATA_BITS);
    h = fold_hash(h, {m_axi_awaddr, m_axi_araddr, apb_prdata}, 2 * ADDR_BITS + 32);
    $display("start state hash %016h", h);
  end

  initial begin
    fork
      begin
        wait (!rst_link_n);
        wait (rst_link_n);
      end
      begin
        wait (!rst_fab_n);
        wait (rst_fab_n);
      end
      begin
        wait (!presetn);
        wait (presetn);
      end
    join
    wait (u_far.is_up() && u_monitor.state == 2);
    $asserton(0, dut);
    bench_note("DUT assertions on");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", link_period))
      bench_note($sformatf("clk_link period %0.4f ns", link_period));
    rng_seed(name_hash(test_name) ^ longint'(seed));
    crc_setup();
    allow_init(CREDIT_CMD_RESET, CREDIT_DATA_RESET);
    start_clocks();
    split_tests(test_name);
    watchdog_ns = 0.0;
    foreach (test_list[i])
      case (test_list[i])
        "reset_link", "reset_sweep", "reset_overlap", "reset_handshakes", "remap", "apb": watchdog_ns += 30000.0;
        "reset_flush": watchdog_ns += 250000.0;
        "reset_overlap_orders": watchdog_ns += 50000.0;
        "reset_overlap_slow", "reset_withdraw_slow": watchdog_ns += 100000.0;
        "reset_fab_ack": watchdog_ns += 40000.0;
        "reset_fab_init": watchdog_ns += 60000.0;
        default: watchdog_ns += 15000.0;
      endcase
    fork
      begin
        #(watchdog_ns);
        bench_fail($sformatf("watchdog: run %s did not finish in %0.0f ns; %s; %s; %s", test_name, watchdog_ns,
                             u_master.pending_text(), u_slave.pending_text(), u_far.pending_text()));
        $finish;
      end
    join_none
    foreach (test_list[i]) begin
      bench_note($sformatf("test %s", test_list[i]));
      run_test(test_list[i]);
    end
    finish_run();
  end

endmodule
