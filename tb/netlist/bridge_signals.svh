// Signals of d2d_bridge for the netlist testbenches, inputs at idle
  logic clk_link = 1'b0;
  logic rst_link_n = 1'b1;
  logic clk_fab = 1'b0;
  logic rst_fab_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;

  // PHY
  logic tx_valid;
  logic tx_sof;
  logic [511:0] tx_data;
  logic rx_valid = 1'b0;
  logic rx_sof = 1'b0;
  logic [511:0] rx_data = '0;

  // s_axi_
  logic [11:0] s_axi_awid = '0;
  logic [47:0] s_axi_awaddr = '0;
  logic [7:0] s_axi_awlen = '0;
  logic [2:0] s_axi_awsize = '0;
  logic [1:0] s_axi_awburst = 2'b01;
  logic s_axi_awlock = 1'b0;
  logic [3:0] s_axi_awcache = '0;
  logic [2:0] s_axi_awprot = '0;
  logic [3:0] s_axi_awqos = '0;
  logic [3:0] s_axi_awregion = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [255:0] s_axi_wdata = '0;
  logic [31:0] s_axi_wstrb = '0;
  logic s_axi_wlast = 1'b0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [11:0] s_axi_bid;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_arid = '0;
  logic [47:0] s_axi_araddr = '0;
  logic [7:0] s_axi_arlen = '0;
  logic [2:0] s_axi_arsize = '0;
  logic [1:0] s_axi_arburst = 2'b01;
  logic s_axi_arlock = 1'b0;
  logic [3:0] s_axi_arcache = '0;
  logic [2:0] s_axi_arprot = '0;
  logic [3:0] s_axi_arqos = '0;
  logic [3:0] s_axi_arregion = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_rid;
  logic [255:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rlast;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;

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
  logic m_axi_awready = 1'b1;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b1;
  logic [12:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;
  logic m_axi_bvalid = 1'b0;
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
  logic m_axi_arready = 1'b1;
  logic [12:0] m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Scan
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
