// Haridwar-D2D: one link of the AXI die-to-die bridge.
// Local AXI requests enter s_axi_ on the fabric clock, cross into the link clock
// through the outbound crossing and leave as flits on tx_. Flits from the far die
// arrive on rx_, are checked and replayed on error, and reach m_axi_ through the
// inbound crossing and the remap tables.
module d2d_bridge
  import d2d_pkg::*;
#(
  parameter int REMAP_DEPTH = 64
) (
  // Clocks and resets
  input  logic clk_link,
  input  logic rst_link_n,
  input  logic clk_fab,
  input  logic rst_fab_n,
  input  logic pclk,
  input  logic presetn,

  // PHY transmit
  output logic tx_valid,
  output logic tx_sof,
  output logic [BEAT_BITS-1:0] tx_data,

  // PHY receive
  input  logic rx_valid,
  input  logic rx_sof,
  input  logic [BEAT_BITS-1:0] rx_data,

  // AXI4 slave
  input  logic [ID_BITS-1:0] s_axi_awid,
  input  logic [ADDR_BITS-1:0] s_axi_awaddr,
  input  logic [7:0] s_axi_awlen,
  input  logic [2:0] s_axi_awsize,
  input  logic [1:0] s_axi_awburst,
  input  logic s_axi_awlock,
  input  logic [3:0] s_axi_awcache,
  input  logic [2:0] s_axi_awprot,
  input  logic [3:0] s_axi_awqos,
  input  logic [3:0] s_axi_awregion,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [DATA_BITS-1:0] s_axi_wdata,
  input  logic [STRB_BITS-1:0] s_axi_wstrb,
  input  logic s_axi_wlast,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [ID_BITS-1:0] s_axi_bid,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [ID_BITS-1:0] s_axi_arid,
  input  logic [ADDR_BITS-1:0] s_axi_araddr,
  input  logic [7:0] s_axi_arlen,
  input  logic [2:0] s_axi_arsize,
  input  logic [1:0] s_axi_arburst,
  input  logic s_axi_arlock,
  input  logic [3:0] s_axi_arcache,
  input  logic [2:0] s_axi_arprot,
  input  logic [3:0] s_axi_arqos,
  input  logic [3:0] s_axi_arregion,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [ID_BITS-1:0] s_axi_rid,
  output logic [DATA_BITS-1:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rlast,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,

  // AXI4 master
  output logic [LOCAL_ID_BITS-1:0] m_axi_awid,
  output logic [ADDR_BITS-1:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_awlock,
  output logic [3:0] m_axi_awcache,
  output logic [2:0] m_axi_awprot,
  output logic [3:0] m_axi_awqos,
  output logic [3:0] m_axi_awregion,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [DATA_BITS-1:0] m_axi_wdata,
  output logic [STRB_BITS-1:0] m_axi_wstrb,
  output logic m_axi_wlast,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  input  logic [LOCAL_ID_BITS-1:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  output logic [LOCAL_ID_BITS-1:0] m_axi_arid,
  output logic [ADDR_BITS-1:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic m_axi_arlock,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  output logic [3:0] m_axi_arqos,
  output logic [3:0] m_axi_arregion,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic [LOCAL_ID_BITS-1:0] m_axi_rid,
  input  logic [DATA_BITS-1:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  // APB4
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // Scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched in the layout; the outputs stand tied low until then
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // Reset synchronizers
  logic rst_link;
  logic rst_fab;
  logic rst_apb;

  d2d_sync #(
    .RESET_SYNC(1'b1)
  ) u_rst_link_sync (
    .clk      (clk_link),
    .d        (rst_link_n),
    .test_mode(test_mode),
    .q        (rst_link)
  );

  d2d_sync #(
    .RESET_SYNC(1'b1)
  ) u_rst_fab_sync (
    .clk      (clk_fab),
    .d        (rst_fab_n),
    .test_mode(test_mode),
    .q        (rst_fab)
  );

  d2d_sync #(
    .RESET_SYNC(1'b1)
  ) u_rst_apb_sync (
    .clk      (pclk),
    .d        (presetn),
    .test_mode(test_mode),
    .q        (rst_apb)
  );

  // Outbound crossing, fabric side
  logic                fo_aw_valid;
  logic                fo_aw_ready;
  logic [AX_BITS-1:0]  fo_aw_msg;
  logic                fo_w_valid;
  logic                fo_w_ready;
  logic [W_BITS-1:0]   fo_w_msg;
  logic                fo_ar_valid;
  logic                fo_ar_ready;
  logic [AX_BITS-1:0]  fo_ar_msg;
  logic                fo_r_valid;
  logic                fo_r_ready;
  logic [R_BITS-1:0]   fo_r_msg;
  logic                fo_b_valid;
  logic                fo_b_ready;
  logic [B_BITS-1:0]   fo_b_msg;

  // Outbound crossing, link side
  logic                lo_aw_valid;
  logic                lo_aw_pop;
  logic [AX_BITS-1:0]  lo_aw_msg;
  logic                lo_ar_valid;
  logic                lo_ar_pop;
  logic [AX_BITS-1:0]  lo_ar_msg;
  logic                lo_b_valid;
  logic                lo_b_pop;
  logic [B_BITS-1:0]   lo_b_msg;
  logic                lo_w_valid;
  logic                lo_w_pop;
  logic [W_BITS-1:0]   lo_w_msg;
  logic                lo_r_valid;
  logic                lo_r_pop;
  logic [R_BITS-1:0]   lo_r_msg;

  // Inbound crossing, link side
  logic                    li_valid;
  logic [2:0]              li_type;
  logic                    li_kind;
  logic [PAYLOAD_BITS-1:0] li_payload;
  logic [7:0]              li_free_aw;
  logic [7:0]              li_free_ar;
  logic [7:0]              li_free_b;
  logic [7:0]              li_free_wres;
  logic [7:0]              li_free_rres;
  logic [7:0]              li_free_shared;
  logic                    li_overflow;

  // Inbound crossing, fabric side
  logic                fi_aw_valid;
  logic                fi_aw_ready;
  logic [AX_BITS-1:0]  fi_aw_msg;
  logic                fi_w_valid;
  logic                fi_w_ready;
  logic [W_BITS-1:0]   fi_w_msg;
  logic                fi_ar_valid;
  logic                fi_ar_ready;
  logic [AX_BITS-1:0]  fi_ar_msg;
  logic                fi_r_valid;
  logic                fi_r_ready;
  logic [R_BITS-1:0]   fi_r_msg;
  logic                fi_b_valid;
  logic                fi_b_ready;
  logic [B_BITS-1:0]   fi_b_msg;

  // Flush handshake
  logic link_up;
  logic link_req;
  logic link_clear;
  logic fab_up;
  logic fab_drain;
  logic fab_clear;
  logic fab_ack;
  logic fab_restart;
  logic slave_idle;
  logic master_idle;

  // Link control
  logic       init_send;
  logic       init_heard;
  logic       init_start;
  logic [3:0] size_aw;
  logic [3:0] size_ar;
  logic [3:0] size_b;
  logic [6:0] size_wres;
  logic [6:0] size_rres;
  logic [6:0] size_shared;

  // Received control fields
  logic       flit_good;
  logic [1:0] flit_type;
  logic       flit_heard;
  logic       rx_ctrl_valid;
  logic       rx_ctrl_acks;
  logic [7:0] rx_far_ack;
  logic [1:0] rx_far_nak;
  logic [7:0] rx_far_credit_aw;
  logic [7:0] rx_far_credit_ar;
  logic [7:0] rx_far_credit_b;
  logic [7:0] rx_far_credit_wres;
  logic [7:0] rx_far_credit_rres;
  logic [7:0] rx_far_credit_shared;
  logic [7:0] rx_local_ack;
  logic [1:0] rx_local_nak;
  logic       rx_ctrl_request;
  logic                 acc_valid;
  logic                 acc_window;
  logic [SLOT_BITS-1:0] acc_slot;

  // Replay buffer traffic
  logic                 replay_wr_valid;
  logic [6:0]           replay_wr_addr;
  logic [BEAT_BITS-1:0] replay_wr_data;
  logic                 replay_flit_done;
  logic [SEQ_BITS-1:0]  oldest_seq;
  logic                 send_ready;
  logic [4:0]           send_slot;
  logic                 send_take;
  logic                 replay_rd_en;
  logic [6:0]           replay_rd_addr;
  logic [BEAT_BITS-1:0] replay_rd_data;

  // Configuration and events
  logic [3:0]  cfg_credit_aw;
  logic [3:0]  cfg_credit_ar;
  logic [3:0]  cfg_credit_b;
  logic [6:0]  cfg_credit_wres;
  logic [6:0]  cfg_credit_rres;
  logic [6:0]  cfg_credit_shared;
  logic [15:0] cfg_replay_timeout;
  logic evt_crc_error;
  logic evt_seq_error;
  logic evt_nak_replay;
  logic evt_timeout_replay;
  logic evt_link_restart;

  // Fabric side
  axi_slave_port #(
    .REMAP_DEPTH(REMAP_DEPTH)
  ) u_axi_slave_port (
    .clk_fab         (clk_fab),
    .rst             (rst_fab),
    .scan_en         (scan_en),
    .fab_up          (fab_up),
    .fab_drain       (fab_drain),
    .slave_idle      (slave_idle),
    .s_axi_awid      (s_axi_awid),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awlen     (s_axi_awlen),
    .s_axi_awsize    (s_axi_awsize),
    .s_axi_awburst   (s_axi_awburst),
    .s_axi_awlock    (s_axi_awlock),
    .s_axi_awcache   (s_axi_awcache),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_awqos     (s_axi_awqos),
    .s_axi_awregion  (s_axi_awregion),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_arid      (s_axi_arid),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arlen     (s_axi_arlen),
    .s_axi_arsize    (s_axi_arsize),
    .s_axi_arburst   (s_axi_arburst),
    .s_axi_arlock    (s_axi_arlock),
    .s_axi_arcache   (s_axi_arcache),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_arqos     (s_axi_arqos),
    .s_axi_arregion  (s_axi_arregion),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wlast     (s_axi_wlast),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bid       (s_axi_bid),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_rid       (s_axi_rid),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rlast     (s_axi_rlast),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .fo_aw_valid     (fo_aw_valid),
    .fo_aw_ready     (fo_aw_ready),
    .fo_aw_msg       (fo_aw_msg),
    .fo_w_valid      (fo_w_valid),
    .fo_w_ready      (fo_w_ready),
    .fo_w_msg        (fo_w_msg),
    .fo_ar_valid     (fo_ar_valid),
    .fo_ar_ready     (fo_ar_ready),
    .fo_ar_msg       (fo_ar_msg),
    .fi_r_valid      (fi_r_valid),
    .fi_r_ready      (fi_r_ready),
    .fi_r_msg        (fi_r_msg),
    .fi_b_valid      (fi_b_valid),
    .fi_b_ready      (fi_b_ready),
    .fi_b_msg        (fi_b_msg)
  );

  axi_master_port #(
    .REMAP_DEPTH(REMAP_DEPTH)
  ) u_axi_master_port (
    .clk_fab         (clk_fab),
    .rst             (rst_fab),
    .scan_en         (scan_en),
    .fab_up          (fab_up),
    .fab_drain       (fab_drain),
    .master_idle     (master_idle),
    .fi_aw_valid     (fi_aw_valid),
    .fi_aw_ready     (fi_aw_ready),
    .fi_aw_msg       (fi_aw_msg),
    .fi_w_valid      (fi_w_valid),
    .fi_w_ready      (fi_w_ready),
    .fi_w_msg        (fi_w_msg),
    .fi_ar_valid     (fi_ar_valid),
    .fi_ar_ready     (fi_ar_ready),
    .fi_ar_msg       (fi_ar_msg),
    .fo_r_valid      (fo_r_valid),
    .fo_r_ready      (fo_r_ready),
    .fo_r_msg        (fo_r_msg),
    .fo_b_valid      (fo_b_valid),
    .fo_b_ready      (fo_b_ready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awlock    (m_axi_awlock),
    .m_axi_awcache   (m_axi_awcache),
    .m_axi_awprot    (m_axi_awprot),
    .m_axi_awqos     (m_axi_awqos),
    .m_axi_awregion  (m_axi_awregion),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arlock    (m_axi_arlock),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_arqos     (m_axi_arqos),
    .m_axi_arregion  (m_axi_arregion),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .fo_b_msg        (fo_b_msg)
  );

  // Crossings
  out_crossing u_out_crossing (
    .clk_fab    (clk_fab),
    .rst_fab    (rst_fab),
    .clk_link   (clk_link),
    .rst_link   (rst_link),
    .scan_en    (scan_en),
    .fab_clear  (fab_clear),
    .link_clear (link_clear),
    .fo_aw_valid(fo_aw_valid),
    .fo_aw_ready(fo_aw_ready),
    .fo_aw_msg  (fo_aw_msg),
    .fo_w_valid (fo_w_valid),
    .fo_w_ready (fo_w_ready),
    .fo_w_msg   (fo_w_msg),
    .fo_ar_valid(fo_ar_valid),
    .fo_ar_ready(fo_ar_ready),
    .fo_ar_msg  (fo_ar_msg),
    .fo_r_valid (fo_r_valid),
    .fo_r_ready (fo_r_ready),
    .fo_r_msg   (fo_r_msg),
    .fo_b_valid (fo_b_valid),
    .fo_b_ready (fo_b_ready),
    .fo_b_msg   (fo_b_msg),
    .lo_aw_valid(lo_aw_valid),
    .lo_aw_pop  (lo_aw_pop),
    .lo_aw_msg  (lo_aw_msg),
    .lo_ar_valid(lo_ar_valid),
    .lo_ar_pop  (lo_ar_pop),
    .lo_ar_msg  (lo_ar_msg),
    .lo_b_valid (lo_b_valid),
    .lo_b_pop   (lo_b_pop),
    .lo_b_msg   (lo_b_msg),
    .lo_w_valid (lo_w_valid),
    .lo_w_pop   (lo_w_pop),
    .lo_w_msg   (lo_w_msg),
    .lo_r_valid (lo_r_valid),
    .lo_r_pop   (lo_r_pop),
    .lo_r_msg   (lo_r_msg)
  );

  in_crossing u_in_crossing (
    .clk_fab       (clk_fab),
    .rst_fab       (rst_fab),
    .clk_link      (clk_link),
    .rst_link      (rst_link),
    .scan_en       (scan_en),
    .li_valid      (li_valid),
    .li_type       (li_type),
    .li_kind       (li_kind),
    .li_payload    (li_payload),
    .li_free_aw    (li_free_aw),
    .li_free_ar    (li_free_ar),
    .li_free_b     (li_free_b),
    .li_free_wres  (li_free_wres),
    .li_free_rres  (li_free_rres),
    .li_free_shared(li_free_shared),
    .li_overflow   (li_overflow),
    .fi_aw_valid   (fi_aw_valid),
    .fi_aw_ready   (fi_aw_ready),
    .fi_aw_msg     (fi_aw_msg),
    .fi_w_valid    (fi_w_valid),
    .fi_w_ready    (fi_w_ready),
    .fi_w_msg      (fi_w_msg),
    .fi_ar_valid   (fi_ar_valid),
    .fi_ar_ready   (fi_ar_ready),
    .fi_ar_msg     (fi_ar_msg),
    .fi_r_valid    (fi_r_valid),
    .fi_r_ready    (fi_r_ready),
    .fi_r_msg      (fi_r_msg),
    .fi_b_valid    (fi_b_valid),
    .fi_b_ready    (fi_b_ready),
    .fi_b_msg      (fi_b_msg),
    .link_up       (link_up),
    .link_req      (link_req),
    .link_clear    (link_clear),
    .slave_idle    (slave_idle),
    .master_idle   (master_idle),
    .fab_up        (fab_up),
    .fab_drain     (fab_drain),
    .fab_clear     (fab_clear),
    .fab_ack       (fab_ack),
    .fab_restart   (fab_restart)
  );

  // Link control
  link_ctrl u_link_ctrl (
    .clk_link         (clk_link),
    .rst              (rst_link),
    .scan_en          (scan_en),
    .cfg_credit_aw    (cfg_credit_aw),
    .cfg_credit_ar    (cfg_credit_ar),
    .cfg_credit_b     (cfg_credit_b),
    .cfg_credit_wres  (cfg_credit_wres),
    .cfg_credit_rres  (cfg_credit_rres),
    .cfg_credit_shared(cfg_credit_shared),
    .fab_ack          (fab_ack),
    .fab_restart      (fab_restart),
    .flit_good        (flit_good),
    .flit_type        (flit_type),
    .flit_heard       (flit_heard),
    .link_up          (link_up),
    .link_req         (link_req),
    .link_clear       (link_clear),
    .init_send        (init_send),
    .init_heard       (init_heard),
    .init_start       (init_start),
    .size_aw          (size_aw),
    .size_ar          (size_ar),
    .size_b           (size_b),
    .size_wres        (size_wres),
    .size_rres        (size_rres),
    .size_shared      (size_shared),
    .evt_link_restart (evt_link_restart)
  );

  // Receive path
  rx_checker u_rx_checker (
    .clk_link            (clk_link),
    .rst                 (rst_link),
    .scan_en             (scan_en),
    .rx_valid            (rx_valid),
    .rx_sof              (rx_sof),
    .rx_data             (rx_data),
    .link_up             (link_up),
    .init_heard          (init_heard),
    .flit_good           (flit_good),
    .flit_type           (flit_type),
    .flit_heard          (flit_heard),
    .rx_ctrl_valid       (rx_ctrl_valid),
    .rx_ctrl_acks        (rx_ctrl_acks),
    .rx_ctrl_heard       (),
    .rx_far_ack          (rx_far_ack),
    .rx_far_nak          (rx_far_nak),
    .rx_far_credit_aw    (rx_far_credit_aw),
    .rx_far_credit_ar    (rx_far_credit_ar),
    .rx_far_credit_b     (rx_far_credit_b),
    .rx_far_credit_wres  (rx_far_credit_wres),
    .rx_far_credit_rres  (rx_far_credit_rres),
    .rx_far_credit_shared(rx_far_credit_shared),
    .rx_local_ack        (rx_local_ack),
    .rx_local_nak        (rx_local_nak),
    .rx_ctrl_request     (rx_ctrl_request),
    .evt_crc_error       (evt_crc_error),
    .evt_seq_error       (evt_seq_error),
    .acc_valid           (acc_valid),
    .acc_window          (acc_window),
    .acc_slot            (acc_slot)
  );

  rx_unpacker u_rx_unpacker (
    .clk_link  (clk_link),
    .rst       (rst_link),
    .scan_en   (scan_en),
    .acc_valid (acc_valid),
    .acc_window(acc_window),
    .acc_slot  (acc_slot),
    .li_valid  (li_valid),
    .li_type   (li_type),
    .li_kind   (li_kind),
    .li_payload(li_payload)
  );

  // Transmit path
  tx_packer u_tx_packer (
    .clk_link            (clk_link),
    .rst                 (rst_link),
    .scan_en             (scan_en),
    .link_up             (link_up),
    .init_start          (init_start),
    .lo_aw_valid         (lo_aw_valid),
    .lo_aw_pop           (lo_aw_pop),
    .lo_aw_msg           (lo_aw_msg),
    .lo_ar_valid         (lo_ar_valid),
    .lo_ar_pop           (lo_ar_pop),
    .lo_ar_msg           (lo_ar_msg),
    .lo_b_valid          (lo_b_valid),
    .lo_b_pop            (lo_b_pop),
    .lo_b_msg            (lo_b_msg),
    .lo_w_valid          (lo_w_valid),
    .lo_w_pop            (lo_w_pop),
    .lo_w_msg            (lo_w_msg),
    .lo_r_valid          (lo_r_valid),
    .lo_r_pop            (lo_r_pop),
    .lo_r_msg            (lo_r_msg),
    .rx_ctrl_valid       (rx_ctrl_valid),
    .rx_far_credit_aw    (rx_far_credit_aw),
    .rx_far_credit_ar    (rx_far_credit_ar),
    .rx_far_credit_b     (rx_far_credit_b),
    .rx_far_credit_wres  (rx_far_credit_wres),
    .rx_far_credit_rres  (rx_far_credit_rres),
    .rx_far_credit_shared(rx_far_credit_shared),
    .oldest_seq          (oldest_seq),
    .wr_valid            (replay_wr_valid),
    .wr_addr             (replay_wr_addr),
    .wr_data             (replay_wr_data),
    .flit_done           (replay_flit_done)
  );

  replay_ctrl u_replay_ctrl (
    .clk_link          (clk_link),
    .rst               (rst_link),
    .scan_en           (scan_en),
    .link_up           (link_up),
    .init_start        (init_start),
    .cfg_replay_timeout(cfg_replay_timeout),
    .rx_ctrl_valid     (rx_ctrl_valid),
    .rx_ctrl_acks      (rx_ctrl_acks),
    .rx_far_ack        (rx_far_ack),
    .rx_far_nak        (rx_far_nak),
    .wr_valid          (replay_wr_valid),
    .wr_addr           (replay_wr_addr),
    .wr_data           (replay_wr_data),
    .flit_done         (replay_flit_done),
    .oldest_seq        (oldest_seq),
    .send_ready        (send_ready),
    .send_slot         (send_slot),
    .send_take         (send_take),
    .rd_en             (replay_rd_en),
    .rd_addr           (replay_rd_addr),
    .rd_data           (replay_rd_data),
    .evt_nak_replay    (evt_nak_replay),
    .evt_timeout_replay(evt_timeout_replay)
  );

  tx_arbiter u_tx_arbiter (
    .clk_link       (clk_link),
    .rst            (rst_link),
    .scan_en        (scan_en),
    .link_up        (link_up),
    .init_send      (init_send),
    .init_heard     (init_heard),
    .init_start     (init_start),
    .size_aw        (size_aw),
    .size_ar        (size_ar),
    .size_b         (size_b),
    .size_wres      (size_wres),
    .size_rres      (size_rres),
    .size_shared    (size_shared),
    .li_free_aw     (li_free_aw),
    .li_free_ar     (li_free_ar),
    .li_free_b      (li_free_b),
    .li_free_wres   (li_free_wres),
    .li_free_rres   (li_free_rres),
    .li_free_shared (li_free_shared),
    .rx_local_ack   (rx_local_ack),
    .rx_local_nak   (rx_local_nak),
    .rx_ctrl_request(rx_ctrl_request),
    .send_ready     (send_ready),
    .send_slot      (send_slot),
    .send_take      (send_take),
    .rd_en          (replay_rd_en),
    .rd_addr        (replay_rd_addr),
    .rd_data        (replay_rd_data),
    .evt_nak_replay (evt_nak_replay),
    .tx_valid       (tx_valid),
    .tx_sof         (tx_sof),
    .tx_data        (tx_data)
  );

  // Registers
  apb_regs u_apb_regs (
    .pclk              (pclk),
    .rst_apb           (rst_apb),
    .clk_link          (clk_link),
    .rst_link          (rst_link),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .cfg_credit_aw     (cfg_credit_aw),
    .cfg_credit_ar     (cfg_credit_ar),
    .cfg_credit_b      (cfg_credit_b),
    .cfg_credit_wres   (cfg_credit_wres),
    .cfg_credit_rres   (cfg_credit_rres),
    .cfg_credit_shared (cfg_credit_shared),
    .cfg_replay_timeout(cfg_replay_timeout),
    .stat_link_up      (link_up),
    .stat_overflow     (li_overflow),
    .stat_draining     (fab_drain),
    .evt_crc_error     (evt_crc_error),
    .evt_seq_error     (evt_seq_error),
    .evt_nak_replay    (evt_nak_replay),
    .evt_timeout_replay(evt_timeout_replay),
    .evt_link_restart  (evt_link_restart)
  );

endmodule
