// AXI4 master port toward the local fabric
//
// Requests from the inbound crossing pass the write and read remap tables and
// leave on m_axi_ from port registers with a skid register behind each. W
// beats of a burst are presented once its AW is presented, never waiting for
// AWREADY. B and R get their far IDs back from the tables and go to the
// outbound crossing. While draining, started bursts are padded with WSTRB 0
// and every response is taken and dropped until the tables are empty.
module axi_master_port
  import d2d_pkg::*;
#(
  parameter int REMAP_DEPTH = 128,
  parameter int BURST_DEPTH = 4
) (
  input  logic                     clk_fab,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     fab_up,
  input  logic                     fab_drain,
  output logic                     master_idle,

  input  logic                     fi_aw_valid,
  output logic                     fi_aw_ready,
  input  logic [AX_BITS-1:0]       fi_aw_msg,
  input  logic                     fi_w_valid,
  output logic                     fi_w_ready,
  input  logic [W_BITS-1:0]        fi_w_msg,
  input  logic                     fi_ar_valid,
  output logic                     fi_ar_ready,
  input  logic [AX_BITS-1:0]       fi_ar_msg,

  output logic                     fo_r_valid,
  input  logic                     fo_r_ready,
  output logic [R_BITS-1:0]        fo_r_msg,
  output logic                     fo_b_valid,
  input  logic                     fo_b_ready,
  output logic [B_BITS-1:0]        fo_b_msg,

  output logic [LOCAL_ID_BITS-1:0] m_axi_awid,
  output logic [ADDR_BITS-1:0]     m_axi_awaddr,
  output logic [7:0]               m_axi_awlen,
  output logic [2:0]               m_axi_awsize,
  output logic [1:0]               m_axi_awburst,
  output logic                     m_axi_awlock,
  output logic [3:0]               m_axi_awcache,
  output logic [2:0]               m_axi_awprot,
  output logic [3:0]               m_axi_awqos,
  output logic [3:0]               m_axi_awregion,
  output logic                     m_axi_awvalid,
  input  logic                     m_axi_awready,

  output logic [DATA_BITS-1:0]     m_axi_wdata,
  output logic [STRB_BITS-1:0]     m_axi_wstrb,
  output logic                     m_axi_wlast,
  output logic                     m_axi_wvalid,
  input  logic                     m_axi_wready,

  input  logic [LOCAL_ID_BITS-1:0] m_axi_bid,
  input  logic [1:0]               m_axi_bresp,
  input  logic                     m_axi_bvalid,
  output logic                     m_axi_bready,

  output logic [LOCAL_ID_BITS-1:0] m_axi_arid,
  output logic [ADDR_BITS-1:0]     m_axi_araddr,
  output logic [7:0]               m_axi_arlen,
  output logic [2:0]               m_axi_arsize,
  output logic [1:0]               m_axi_arburst,
  output logic                     m_axi_arlock,
  output logic [3:0]               m_axi_arcache,
  output logic [2:0]               m_axi_arprot,
  output logic [3:0]               m_axi_arqos,
  output logic [3:0]               m_axi_arregion,
  output logic                     m_axi_arvalid,
  input  logic                     m_axi_arready,

  input  logic [LOCAL_ID_BITS-1:0] m_axi_rid,
  input  logic [DATA_BITS-1:0]     m_axi_rdata,
  input  logic [1:0]               m_axi_rresp,
  input  logic                     m_axi_rlast,
  input  logic                     m_axi_rvalid,
  output logic                     m_axi_rready
);

  // Request stage contents: local ID and the message above its ID field
  localparam int AX_REST_BITS = AX_BITS - AX_ADDR_LSB;
  localparam int AX_STAGE_BITS = LOCAL_ID_BITS + AX_REST_BITS;
  localparam int R_IN_BITS = LOCAL_ID_BITS + DATA_BITS + 3;
  localparam int B_IN_BITS = LOCAL_ID_BITS + 2;
  localparam int BURST_INDEX_BITS = $clog2(BURST_DEPTH);
  localparam int BURST_COUNT_BITS = $clog2(BURST_DEPTH + 1);

  // Write remap table
  logic                     write_map_in_ready;
  logic                     write_map_valid;
  logic                     write_map_ready;
  logic [LOCAL_ID_BITS-1:0] write_map_local_id;
  logic [AX_REST_BITS-1:0]  write_map_msg;
  logic                     write_release_valid;
  logic [LOCAL_ID_BITS-1:0] write_release_local_id;
  logic [ID_BITS-1:0]       write_release_far_id;
  logic                     write_map_idle;

  assign fi_aw_ready = fab_up && write_map_in_ready;

  id_remap #(
    .DEPTH       (REMAP_DEPTH),
    .PAYLOAD_BITS(AX_REST_BITS)
  ) u_write_remap (
    .clk             (clk_fab),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (fi_aw_valid && fab_up),
    .in_ready        (write_map_in_ready),
    .in_far_id       (fi_aw_msg[AX_ID_LSB +: ID_BITS]),
    .in_exclusive    (fi_aw_msg[AX_LOCK_BIT]),
    .in_payload      (fi_aw_msg[AX_BITS-1:AX_ADDR_LSB]),
    .out_valid       (write_map_valid),
    .out_ready       (write_map_ready),
    .out_local_id    (write_map_local_id),
    .out_payload     (write_map_msg),
    .release_valid   (write_release_valid),
    .release_local_id(write_release_local_id),
    .release_far_id  (write_release_far_id),
    .idle            (write_map_idle)
  );

  // Read remap table
  logic                     read_map_in_ready;
  logic                     read_map_valid;
  logic                     read_map_ready;
  logic [LOCAL_ID_BITS-1:0] read_map_local_id;
  logic [AX_REST_BITS-1:0]  read_map_msg;
  logic                     read_release_valid;
  logic [LOCAL_ID_BITS-1:0] read_release_local_id;
  logic [ID_BITS-1:0]       read_release_far_id;
  logic                     read_map_idle;

  assign fi_ar_ready = fab_up && read_map_in_ready;

  id_remap #(
    .DEPTH       (REMAP_DEPTH),
    .PAYLOAD_BITS(AX_REST_BITS)
  ) u_read_remap (
    .clk             (clk_fab),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (fi_ar_valid && fab_up),
    .in_ready        (read_map_in_ready),
    .in_far_id       (fi_ar_msg[AX_ID_LSB +: ID_BITS]),
    .in_exclusive    (fi_ar_msg[AX_LOCK_BIT]),
    .in_payload      (fi_ar_msg[AX_BITS-1:AX_ADDR_LSB]),
    .out_valid       (read_map_valid),
    .out_ready       (read_map_ready),
    .out_local_id    (read_map_local_id),
    .out_payload     (read_map_msg),
    .release_valid   (read_release_valid),
    .release_local_id(read_release_local_id),
    .release_far_id  (read_release_far_id),
    .idle            (read_map_idle)
  );

  // Burst queue: AWLEN of each presented AW whose W beats are not all taken
  logic [7:0]                burst_len [BURST_DEPTH];
  logic [BURST_INDEX_BITS-1:0] burst_write_ptr;
  logic [BURST_INDEX_BITS-1:0] burst_read_ptr;
  logic [BURST_COUNT_BITS-1:0] burst_count;
  logic                      burst_room;
  logic                      burst_push;
  logic                      burst_pop;
  logic [7:0]                burst_push_len;

  assign burst_room = burst_count < BURST_COUNT_BITS'(BURST_DEPTH);

  // AW egress
  logic                     aw_main_valid;
  logic                     aw_skid_valid;
  logic [AX_STAGE_BITS-1:0] aw_main;
  logic [AX_STAGE_BITS-1:0] aw_skid;
  logic [AX_STAGE_BITS-1:0] aw_in;
  logic                     aw_in_fire;
  logic                     aw_main_take;
  logic                     aw_skid_take;

  assign aw_in = {write_map_local_id, write_map_msg};
  assign write_map_ready = !aw_skid_valid;
  assign aw_in_fire = write_map_valid && !aw_skid_valid;

  // The next AW is presented only while the burst queue has room for it.
  assign aw_main_take = (!aw_main_valid || m_axi_awready) && (aw_skid_valid || aw_in_fire) && burst_room;
  assign aw_skid_take = aw_in_fire && !aw_main_take;

  always_ff @(posedge clk_fab) begin
    if (rst) begin
      aw_main_valid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      if (aw_main_take) begin
        aw_main_valid <= 1'b1;
      end else if (m_axi_awready) begin
        aw_main_valid <= 1'b0;
      end
      if (aw_skid_take) begin
        aw_skid_valid <= 1'b1;
      end else if (aw_main_take) begin
        aw_skid_valid <= 1'b0;
      end
    end
  end

  logic aw_main_clk;
  logic aw_skid_clk;

  d2d_clock_gate u_aw_main_gate (
    .clk      (clk_fab),
    .enable   (aw_main_take || rst),
    .scan_en  (scan_en),
    .gated_clk(aw_main_clk)
  );

  d2d_clock_gate u_aw_skid_gate (
    .clk      (clk_fab),
    .enable   (aw_skid_take || rst),
    .scan_en  (scan_en),
    .gated_clk(aw_skid_clk)
  );

  always_ff @(posedge aw_main_clk) begin
    aw_main <= aw_skid_valid ? aw_skid : aw_in;
  end

  always_ff @(posedge aw_skid_clk) begin
    aw_skid <= aw_in;
  end

  assign m_axi_awvalid = aw_main_valid;
  assign {m_axi_awid, m_axi_awregion, m_axi_awqos, m_axi_awprot, m_axi_awcache, m_axi_awlock,
          m_axi_awburst, m_axi_awsize, m_axi_awlen, m_axi_awaddr} = aw_main;

  assign burst_push = aw_main_take;
  assign burst_push_len = aw_skid_valid ? aw_skid[AX_LEN_LSB - AX_ADDR_LSB +: 8] : aw_in[AX_LEN_LSB - AX_ADDR_LSB +: 8];

  // AR egress
  logic                     ar_main_valid;
  logic                     ar_skid_valid;
  logic [AX_STAGE_BITS-1:0] ar_main;
  logic [AX_STAGE_BITS-1:0] ar_skid;
  logic [AX_STAGE_BITS-1:0] ar_in;
  logic                     ar_in_fire;
  logic                     ar_main_take;
  logic                     ar_skid_take;

  assign ar_in = {read_map_local_id, read_map_msg};
  assign read_map_ready = !ar_skid_valid;
  assign ar_in_fire = read_map_valid && !ar_skid_valid;
  assign ar_main_take = (!ar_main_valid || m_axi_arready) && (ar_skid_valid || ar_in_fire);
  assign ar_skid_take = ar_in_fire && !ar_main_take;

  always_ff @(posedge clk_fab) begin
    if (rst) begin
      ar_main_valid <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else begin
      if (ar_main_take) begin
        ar_main_valid <= 1'b1;
      end else if (m_axi_arready) begin
        ar_main_valid <= 1'b0;
      end
      if (ar_skid_take) begin
        ar_skid_valid <= 1'b1;
      end else if (ar_main_take) begin
        ar_skid_valid <= 1'b0;
      end
    end
  end

  logic ar_main_clk;
  logic ar_skid_clk;

  d2d_clock_gate u_ar_main_gate (
    .clk      (clk_fab),
    .enable   (ar_main_take || rst),
    .scan_en  (scan_en),
    .gated_clk(ar_main_clk)
  );

  d2d_clock_gate u_ar_skid_gate (
    .clk      (clk_fab),
    .enable   (ar_skid_take || rst),
    .scan_en  (scan_en),
    .gated_clk(ar_skid_clk)
  );

  always_ff @(posedge ar_main_clk) begin
    ar_main <= ar_skid_valid ? ar_skid : ar_in;
  end

  always_ff @(posedge ar_skid_clk) begin
    ar_skid <= ar_in;
  end

  assign m_axi_arvalid = ar_main_valid;
  assign {m_axi_arid, m_axi_arregion, m_axi_arqos, m_axi_arprot, m_axi_arcache, m_axi_arlock,
          m_axi_arburst, m_axi_arsize, m_axi_arlen, m_axi_araddr} = ar_main;

  // W source: inbound beats, or padding beats while draining
  logic [7:0]        burst_beat;
  logic [7:0]        burst_head_len;
  logic              burst_active;
  logic              w_source_valid;
  logic              w_source_last;
  logic [W_BITS-1:0] w_in;
  logic              w_skid_valid;
  logic              w_in_fire;

  assign burst_head_len = burst_len[burst_read_ptr];
  assign burst_active = burst_count != '0;
  assign w_source_last = burst_beat == burst_head_len;
  assign w_source_valid = burst_active && (fab_up ? fi_w_valid : fab_drain);
  assign fi_w_ready = fab_up && burst_active && !w_skid_valid;
  assign w_in_fire = w_source_valid && !w_skid_valid;

  // WLAST comes from our own beat count, so m_axi_ bursts are always whole.
  always_comb begin
    w_in = '0;
    if (fab_up) begin
      w_in[W_DATA_LSB +: DATA_BITS] = fi_w_msg[W_DATA_LSB +: DATA_BITS];
      w_in[W_STRB_LSB +: STRB_BITS] = fi_w_msg[W_STRB_LSB +: STRB_BITS];
    end
    w_in[W_LAST_BIT] = w_source_last;
  end

  assign burst_pop = w_in_fire && w_source_last;

  always_ff @(posedge clk_fab) begin
    if (rst) begin
      burst_beat <= '0;
    end else if (burst_pop) begin
      burst_beat <= '0;
    end else if (w_in_fire) begin
      burst_beat <= burst_beat + 1'b1;
    end
  end

  // Burst queue pointers
  always_ff @(posedge clk_fab) begin
    if (rst) begin
      burst_write_ptr <= '0;
      burst_read_ptr <= '0;
      burst_count <= '0;
    end else begin
      if (burst_push) begin
        burst_write_ptr <= burst_write_ptr + 1'b1;
      end
      if (burst_pop) begin
        burst_read_ptr <= burst_read_ptr + 1'b1;
      end
      if (burst_push && !burst_pop) begin
        burst_count <= burst_count + 1'b1;
      end else if (burst_pop && !burst_push) begin
        burst_count <= burst_count - 1'b1;
      end
    end
  end

  for (genvar k = 0; k < BURST_DEPTH; k++) begin : g_burst
    logic       burst_clk;
    logic [7:0] len_q;

    d2d_clock_gate u_burst_gate (
      .clk      (clk_fab),
      .enable   ((burst_push && burst_write_ptr == BURST_INDEX_BITS'(k)) || rst),
      .scan_en  (scan_en),
      .gated_clk(burst_clk)
    );

    always_ff @(posedge burst_clk) begin
      len_q <= burst_push_len;
    end

    assign burst_len[k] = len_q;
  end

  // W egress
  logic              w_main_valid;
  logic [W_BITS-1:0] w_main;
  logic [W_BITS-1:0] w_skid;
  logic              w_main_take;
  logic              w_skid_take;

  assign w_main_take = (!w_main_valid || m_axi_wready) && (w_skid_valid || w_in_fire);
  assign w_skid_take = w_in_fire && !w_main_take;

  always_ff @(posedge clk_fab) begin
    if (rst) begin
      w_main_valid <= 1'b0;
      w_skid_valid <= 1'b0;
    end else begin
      if (w_main_take) begin
        w_main_valid <= 1'b1;
      end else if (m_axi_wready) begin
        w_main_valid <= 1'b0;
      end
      if (w_skid_take) begin
        w_skid_valid <= 1'b1;
      end else if (w_main_take) begin
        w_skid_valid <= 1'b0;
      end
    end
  end

  logic w_main_clk;
  logic w_skid_clk;

  d2d_clock_gate u_w_main_gate (
    .clk      (clk_fab),
    .enable   (w_main_take || rst),
    .scan_en  (scan_en),
    .gated_clk(w_main_clk)
  );

  d2d_clock_gate u_w_skid_gate (
    .clk      (clk_fab),
    .enable   (w_skid_take || rst),
    .scan_en  (scan_en),
    .gated_clk(w_skid_clk)
  );

  // WLAST alone is reset, so that it is never unknown while WVALID is low
  always_ff @(posedge w_main_clk) begin
    w_main <= w_skid_valid ? w_skid : w_in;
    if (rst) begin
      w_main[W_LAST_BIT] <= 1'b0;
    end
  end

  always_ff @(posedge w_skid_clk) begin
    w_skid <= w_in;
  end

  assign m_axi_wvalid = w_main_valid;
  assign m_axi_wdata = w_main[W_DATA_LSB +: DATA_BITS];
  assign m_axi_wstrb = w_main[W_STRB_LSB +: STRB_BITS];
  assign m_axi_wlast = w_main[W_LAST_BIT];

  // B ingress: two port registers, BREADY registered
  logic [B_IN_BITS-1:0] b_entry [2];
  logic                 b_write_ptr;
  logic                 b_read_ptr;
  logic [1:0]           b_count;
  logic                 b_accept;
  logic                 b_pop;
  logic [B_IN_BITS-1:0] b_head;
  logic                 fo_b_in_ready;

  assign b_accept = m_axi_bvalid && m_axi_bready;
  assign b_head = b_entry[b_read_ptr];

  // Responses are dropped whenever the link is not up.
  assign b_pop = (b_count != 2'd0) && (!fab_up || fo_b_in_ready);

  always_ff @(posedge clk_fab) begin
    if (rst) begin
      b_write_ptr <= 1'b0;
      b_read_ptr <= 1'b0;
      b_count <= 2'd0;
      m_axi_bready <= 1'b0;
    end else begin
      b_write_ptr <= b_write_ptr ^ b_accept;
      b_read_ptr <= b_read_ptr ^ b_pop;
      b_count <= b_count + 2'(b_accept) - 2'(b_pop);
      m_axi_bready <= (b_count + 2'(b_accept) - 2'(b_pop)) < 2'd2;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_b_entry
    logic                 b_clk;
    logic [B_IN_BITS-1:0] entry_q;

    d2d_clock_gate u_b_gate (
      .clk      (clk_fab),
      .enable   ((b_accept && b_write_ptr == 1'(k)) || rst),
      .scan_en  (scan_en),
      .gated_clk(b_clk)
    );

    always_ff @(posedge b_clk) begin
      entry_q <= {m_axi_bresp, m_axi_bid};
    end

    assign b_entry[k] = entry_q;
  end

  assign write_release_valid = b_pop;
  assign write_release_local_id = b_head[LOCAL_ID_BITS-1:0];

  // B to the outbound crossing
  logic                 fo_b_main_valid;
  logic                 fo_b_skid_valid;
  logic [B_BITS-1:0]    fo_b_main;
  logic [B_BITS-1:0]    fo_b_skid;
  logic [B_BITS-1:0]    fo_b_in;
  logic                 fo_b_in_fire;
  logic                 fo_b_main_take;
  logic                 fo_b_skid_take;

  assign fo_b_in = {b_head[LOCAL_ID_BITS +: 2], write_release_far_id};
  assign fo_b_in_ready = !fo_b_skid_valid;
  assign fo_b_in_fire = b_pop && fab_up;
  assign fo_b_main_take = (!fo_b_main_valid || fo_b_ready) && (fo_b_skid_valid || fo_b_in_fire);
  assign fo_b_skid_take = fo_b_in_fire && !fo_b_main_take;

  always_ff @(posedge clk_fab) begin
    if (rst || !fab_up) begin
      fo_b_main_valid <= 1'b0;
      fo_b_skid_valid <= 1'b0;
    end else begin
      if (fo_b_main_take) begin
        fo_b_main_valid <= 1'b1;
      end else if (fo_b_ready) begin
        fo_b_main_valid <= 1'b0;
      end
      if (fo_b_skid_take) begin
        fo_b_skid_valid <= 1'b1;
      end else if (fo_b_main_take) begin
        fo_b_skid_valid <= 1'b0;
      end
    end
  end

  logic fo_b_main_clk;
  logic fo_b_skid_clk;

  d2d_clock_gate u_fo_b_main_gate (
    .clk      (clk_fab),
    .enable   (fo_b_main_take || rst),
    .scan_en  (scan_en),
    .gated_clk(fo_b_main_clk)
  );

  d2d_clock_gate u_fo_b_skid_gate (
    .clk      (clk_fab),
    .enable   (fo_b_skid_take || rst),
    .scan_en  (scan_en),
    .gated_clk(fo_b_skid_clk)
  );

  always_ff @(posedge fo_b_main_clk) begin
    fo_b_main <= fo_b_skid_valid ? fo_b_skid : fo_b_in;
  end

  always_ff @(posedge fo_b_skid_clk) begin
    fo_b_skid <= fo_b_in;
  end

  assign fo_b_valid = fo_b_main_valid;
  assign fo_b_msg = fo_b_main;

  // R ingress: two port registers, RREADY registered
  logic [R_IN_BITS-1:0] r_entry [2];
  logic                 r_write_ptr;
  logic                 r_read_ptr;
  logic [1:0]           r_count;
  logic                 r_accept;
  logic                 r_pop;
  logic [R_IN_BITS-1:0] r_head;
  logic                 fo_r_in_ready;

  assign r_accept = m_axi_rvalid && m_axi_rready;
  assign r_head = r_entry[r_read_ptr];
  assign r_pop = (r_count != 2'd0) && (!fab_up || fo_r_in_ready);

  always_ff @(posedge clk_fab) begin
    if (rst) begin
      r_write_ptr <= 1'b0;
      r_read_ptr <= 1'b0;
      r_count <= 2'd0;
      m_axi_rready <= 1'b0;
    end else begin
      r_write_ptr <= r_write_ptr ^ r_accept;
      r_read_ptr <= r_read_ptr ^ r_pop;
      r_count <= r_count + 2'(r_accept) - 2'(r_pop);
      m_axi_rready <= (r_count + 2'(r_accept) - 2'(r_pop)) < 2'd2;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_r_entry
    logic                 r_clk;
    logic [R_IN_BITS-1:0] entry_q;

    d2d_clock_gate u_r_gate (
      .clk      (clk_fab),
      .enable   ((r_accept && r_write_ptr == 1'(k)) || rst),
      .scan_en  (scan_en),
      .gated_clk(r_clk)
    );

    always_ff @(posedge r_clk) begin
      entry_q <= {m_axi_rlast, m_axi_rresp, m_axi_rdata, m_axi_rid};
    end

    assign r_entry[k] = entry_q;
  end

  logic r_head_last;

  assign r_head_last = r_head[R_IN_BITS-1];
  assign read_release_valid = r_pop && r_head_last;
  assign read_release_local_id = r_head[LOCAL_ID_BITS-1:0];

  // R to the outbound crossing
  logic              fo_r_main_valid;
  logic              fo_r_skid_valid;
  logic [R_BITS-1:0] fo_r_main;
  logic [R_BITS-1:0] fo_r_skid;
  logic [R_BITS-1:0] fo_r_in;
  logic              fo_r_in_fire;
  logic              fo_r_main_take;
  logic              fo_r_skid_take;

  // The far ID of an entry holds while its count is above zero, so every
  // beat of a burst reads the same far ID.
  always_comb begin
    fo_r_in = '0;
    fo_r_in[R_DATA_LSB +: DATA_BITS] = r_head[LOCAL_ID_BITS +: DATA_BITS];
    fo_r_in[R_ID_LSB +: ID_BITS] = read_release_far_id;
    fo_r_in[R_RESP_LSB +: 2] = r_head[LOCAL_ID_BITS + DATA_BITS +: 2];
    fo_r_in[R_LAST_BIT] = r_head_last;
  end

  assign fo_r_in_ready = !fo_r_skid_valid;
  assign fo_r_in_fire = r_pop && fab_up;
  assign fo_r_main_take = (!fo_r_main_valid || fo_r_ready) && (fo_r_skid_valid || fo_r_in_fire);
  assign fo_r_skid_take = fo_r_in_fire && !fo_r_main_take;

  always_ff @(posedge clk_fab) begin
    if (rst || !fab_up) begin
      fo_r_main_valid <= 1'b0;
      fo_r_skid_valid <= 1'b0;
    end else begin
      if (fo_r_main_take) begin
        fo_r_main_valid <= 1'b1;
      end else if (fo_r_ready) begin
        fo_r_main_valid <= 1'b0;
      end
      if (fo_r_skid_take) begin
        fo_r_skid_valid <= 1'b1;
      end else if (fo_r_main_take) begin
        fo_r_skid_valid <= 1'b0;
      end
    end
  end

  logic fo_r_main_clk;
  logic fo_r_skid_clk;

  d2d_clock_gate u_fo_r_main_gate (
    .clk      (clk_fab),
    .enable   (fo_r_main_take || rst),
    .scan_en  (scan_en),
    .gated_clk(fo_r_main_clk)
  );

  d2d_clock_gate u_fo_r_skid_gate (
    .clk      (clk_fab),
    .enable   (fo_r_skid_take || rst),
    .scan_en  (scan_en),
    .gated_clk(fo_r_skid_clk)
  );

  always_ff @(posedge fo_r_main_clk) begin
    fo_r_main <= fo_r_skid_valid ? fo_r_skid : fo_r_in;
  end

  always_ff @(posedge fo_r_skid_clk) begin
    fo_r_skid <= fo_r_in;
  end

  assign fo_r_valid = fo_r_main_valid;
  assign fo_r_msg = fo_r_main;

  // Idle for the flush handshake
  always_ff @(posedge clk_fab) begin
    if (rst) begin
      master_idle <= 1'b0;
    end else begin
      master_idle <= write_map_idle && read_map_idle && !burst_active && !w_main_valid && !w_skid_valid;
    end
  end

  // Checks
  assert property (@(posedge clk_fab) disable iff (rst)
    m_axi_awvalid && !m_axi_awready |=> m_axi_awvalid && $stable(aw_main));
  assert property (@(posedge clk_fab) disable iff (rst)
    m_axi_wvalid && !m_axi_wready |=> m_axi_wvalid && $stable(w_main));
  assert property (@(posedge clk_fab) disable iff (rst)
    m_axi_arvalid && !m_axi_arready |=> m_axi_arvalid && $stable(ar_main));

endmodule
