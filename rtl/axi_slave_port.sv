// AXI4 slave port toward the local fabric
//
// AW, W and AR are taken into two-entry port queues with registered ready
// outputs and passed to the outbound crossing. Every accepted request is
// recorded in a write or read outstanding table, kept in acceptance order as a
// ring of REMAP_DEPTH slots. B and R from the inbound crossing find their slot
// by comparing the ID against every live slot and taking the oldest match;
// the slot is retired when the last beat passes and freed at the handshake.
// While draining, every slot still live gets B SLVERR, or the R beats it has
// not delivered with RRESP SLVERR, oldest slot first.
module axi_slave_port
  import d2d_pkg::*;
#(
  parameter int REMAP_DEPTH = 128
) (
  input  logic                 clk_fab,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 fab_up,
  input  logic                 fab_drain,
  output logic                 slave_idle,

  input  logic [ID_BITS-1:0]   s_axi_awid,
  input  logic [ADDR_BITS-1:0] s_axi_awaddr,
  input  logic [7:0]           s_axi_awlen,
  input  logic [2:0]           s_axi_awsize,
  input  logic [1:0]           s_axi_awburst,
  input  logic                 s_axi_awlock,
  input  logic [3:0]           s_axi_awcache,
  input  logic [2:0]           s_axi_awprot,
  input  logic [3:0]           s_axi_awqos,
  input  logic [3:0]           s_axi_awregion,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,

  input  logic [DATA_BITS-1:0] s_axi_wdata,
  input  logic [STRB_BITS-1:0] s_axi_wstrb,
  input  logic                 s_axi_wlast,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,

  output logic [ID_BITS-1:0]   s_axi_bid,
  output logic [1:0]           s_axi_bresp,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,

  input  logic [ID_BITS-1:0]   s_axi_arid,
  input  logic [ADDR_BITS-1:0] s_axi_araddr,
  input  logic [7:0]           s_axi_arlen,
  input  logic [2:0]           s_axi_arsize,
  input  logic [1:0]           s_axi_arburst,
  input  logic                 s_axi_arlock,
  input  logic [3:0]           s_axi_arcache,
  input  logic [2:0]           s_axi_arprot,
  input  logic [3:0]           s_axi_arqos,
  input  logic [3:0]           s_axi_arregion,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,

  output logic [ID_BITS-1:0]   s_axi_rid,
  output logic [DATA_BITS-1:0] s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rlast,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,

  output logic                 fo_aw_valid,
  input  logic                 fo_aw_ready,
  output logic [AX_BITS-1:0]   fo_aw_msg,
  output logic                 fo_w_valid,
  input  logic                 fo_w_ready,
  output logic [W_BITS-1:0]    fo_w_msg,
  output logic                 fo_ar_valid,
  input  logic                 fo_ar_ready,
  output logic [AX_BITS-1:0]   fo_ar_msg,

  input  logic                 fi_r_valid,
  output logic                 fi_r_ready,
  input  logic [R_BITS-1:0]    fi_r_msg,
  input  logic                 fi_b_valid,
  output logic                 fi_b_ready,
  input  logic [B_BITS-1:0]    fi_b_msg
);

  localparam int DEPTH = REMAP_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int TOTAL_BITS = COUNT_BITS + 1;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic [DEPTH-1:0] lowest_slot(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] below;
    below = bits << 1;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // Oldest candidate: the lowest at or above the head, else the lowest
  function automatic logic [DEPTH-1:0] oldest_slot(input logic [DEPTH-1:0] candidates,
                                                   input logic [INDEX_BITS-1:0] head);
    logic [DEPTH-1:0] upper;
    for (int i = 0; i < DEPTH; i++) begin
      upper[i] = candidates[i] && (INDEX_BITS'(i) >= head);
    end
    return (|upper) ? lowest_slot(upper) : lowest_slot(candidates);
  endfunction

  function automatic logic [INDEX_BITS-1:0] slot_index(input logic [DEPTH-1:0] onehot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (onehot[i]) begin
        index = index | INDEX_BITS'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [INDEX_BITS-1:0] next_slot(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // Outstanding tables
  logic [DEPTH-1:0]      write_valid;
  logic [DEPTH-1:0]      write_retired;
  logic [DEPTH-1:0]      write_data_done;
  logic [ID_BITS-1:0]    write_id [DEPTH];
  logic [INDEX_BITS-1:0] write_head;
  logic [INDEX_BITS-1:0] write_tail;
  logic [INDEX_BITS-1:0] write_data_ptr;
  logic [COUNT_BITS-1:0] write_window;
  logic [TOTAL_BITS-1:0] write_total;
  logic                  write_head_advance;

  logic [DEPTH-1:0]      read_valid;
  logic [DEPTH-1:0]      read_retired;
  logic [ID_BITS-1:0]    read_id [DEPTH];
  logic [7:0]            read_len [DEPTH];
  logic [7:0]            read_delivered [DEPTH];
  logic [INDEX_BITS-1:0] read_head;
  logic [INDEX_BITS-1:0] read_tail;
  logic [COUNT_BITS-1:0] read_window;
  logic [TOTAL_BITS-1:0] read_total;
  logic                  read_head_advance;

  // Acceptance limits: the totals count every request from its handshake
  // until the head passes its slot, queued ones included.
  logic [TOTAL_BITS-1:0] write_base;
  logic [TOTAL_BITS-1:0] read_base;

  assign write_base = write_total - TOTAL_BITS'(write_head_advance);
  assign read_base = read_total - TOTAL_BITS'(read_head_advance);

  // AW ingress
  logic [AX_BITS-1:0] aw_entry [2];
  logic [AX_BITS-1:0] aw_port_msg;
  logic               aw_write_ptr;
  logic               aw_read_ptr;
  logic [1:0]         aw_count;
  logic [1:0]         aw_count_next;
  logic               aw_accept;
  logic               aw_pop;

  assign aw_port_msg = {s_axi_awregion, s_axi_awqos, s_axi_awprot, s_axi_awcache, s_axi_awlock,
                        s_axi_awburst, s_axi_awsize, s_axi_awlen, s_axi_awaddr, s_axi_awid};
  assign aw_accept = s_axi_awvalid && s_axi_awready;
  assign aw_pop = (aw_count != 2'd0) && (!fab_up || fo_aw_ready);
  assign aw_count_next = aw_count + 2'(aw_accept) - 2'(aw_pop);
  assign fo_aw_valid = (aw_count != 2'd0) && fab_up;
  assign fo_aw_msg = aw_entry[aw_read_ptr];

  always_ff @(posedge clk_fab) begin
    if (rst) begin
      aw_write_ptr <= 1'b0;
      aw_read_ptr <= 1'b0;
      aw_count <= 2'd0;
      s_axi_awready <= 1'b0;
    end else begin
      aw_write_ptr <= aw_write_ptr ^ aw_accept;
      aw_read_ptr <= aw_read_ptr ^ aw_pop;
      aw_count <= aw_count_next;
      s_axi_awready <= fab_up && (aw_count_next < 2'd2) &&
                       (aw_accept ? (write_base < TOTAL_BITS'(DEPTH - 1)) : (write_base < TOTAL_BITS'(DEPTH)));
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_aw_entry
    logic               entry_clk;
    logic [AX_BITS-1:0] entry_q;

    d2d_clock_gate u_gate (
      .clk      (clk_fab),
      .enable   ((aw_accept && aw_write_ptr == 1'(k)) || rst),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= aw_port_msg;
    end

    assign aw_entry[k] = entry_q;
  end

  // W ingress
  //
  // WREADY is registered, so it is computed for the next cycle from the
  // number of accepted AWs whose WLAST has not been accepted yet. That number
  // is kept from registered handshakes, one cycle late, and the handshakes of
  // this cycle are added in front of the flop.
  logic [W_BITS-1:0]     w_entry [2];
  logic [W_BITS-1:0]     w_port_msg;
  logic                  w_write_ptr;
  logic                  w_read_ptr;
  logic [1:0]            w_count;
  logic [1:0]            w_count_next;
  logic                  w_accept;
  logic                  w_last_accept;
  logic                  w_pop;
  logic                  w_pop_last;
  logic                  aw_accept_q;
  logic                  w_last_accept_q;
  logic [TOTAL_BITS-1:0] w_pending;
  logic [TOTAL_BITS-1:0] w_pending_next;
  logic                  w_burst_open;
  logic [COUNT_BITS-1:0] write_data_pending;
  logic                  w_recorded;

  assign w_port_msg = {s_axi_wlast, s_axi_wstrb, s_axi_wdata};
  assign w_accept = s_axi_wvalid && s_axi_wready;
  assign w_last_accept = w_accept && s_axi_wlast;
  // A W beat leaves only once its AW is recorded and sent, so WLAST always
  // finds its write slot and no W beat enters the crossing ahead of its AW.
  assign w_recorded = write_data_pending != '0;
  assign w_pop = (w_count != 2'd0) && w_recorded && (!fab_up || fo_w_ready);
  assign w_pop_last = w_pop && fo_w_msg[W_LAST_BIT];
  assign w_count_next = w_count + 2'(w_accept) - 2'(w_pop);
  assign fo_w_valid = (w_count != 2'd0) && w_recorded && fab_up;
  assign fo_w_msg = w_entry[w_read_ptr];

  assign w_pending_next = w_pending + TOTAL_BITS'(aw_accept_q) - TOTAL_BITS'(w_last_accept_q);

  always_comb begin
    if (w_pending_next >= TOTAL_BITS'(2)) begin
      w_burst_open = 1'b1;
    end else if (w_pending_next == TOTAL_BITS'(1)) begin
      w_burst_open = aw_accept || !w_last_accept;
    end else begin
      w_burst_open = aw_accept && !w_last_accept;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (rst) begin
      w_write_ptr <= 1'b0;
      w_read_ptr <= 1'b0;
      w_count <= 2'd0;
      aw_accept_q <= 1'b0;
      w_last_accept_q <= 1'b0;
      w_pending <= '0;
      s_axi_wready <= 1'b0;
    end else begin
      w_write_ptr <= w_write_ptr ^ w_accept;
      w_read_ptr <= w_read_ptr ^ w_pop;
      w_count <= w_count_next;
      aw_accept_q <= aw_accept;
      w_last_accept_q <= w_last_accept;
      w_pending <= w_pending_next;
      s_axi_wready <= (fab_up || fab_drain) && (w_count_next < 2'd2) && w_burst_open;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_w_entry
    logic              entry_clk;
    logic [W_BITS-1:0] entry_q;

    d2d_clock_gate u_gate (
      .clk      (clk_fab),
      .enable   ((w_accept && w_write_ptr == 1'(k)) || rst),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= w_port_msg;
    end

    assign w_entry[k] = entry_q;
  end

  // AR ingress
  logic [AX_BITS-1:0] ar_entry [2];
  logic [AX_BITS-1:0] ar_port_msg;
  logic               ar_write_ptr;
  logic               ar_read_ptr;
  logic [1:0]         ar_count;
  logic [1:0]         ar_count_next;
  logic               ar_accept;
  logic               ar_pop;

  assign ar_port_msg = {s_axi_arregion, s_axi_arqos, s_axi_arprot, s_axi_arcache, s_axi_arlock,
                        s_axi_arburst, s_axi_arsize, s_axi_arlen, s_axi_araddr, s_axi_arid};
  assign ar_accept = s_axi_arvalid && s_axi_arready;
  assign ar_pop = (ar_count != 2'd0) && (!fab_up || fo_ar_ready);
  assign ar_count_next = ar_count + 2'(ar_accept) - 2'(ar_pop);
  assign fo_ar_valid = (ar_count != 2'd0) && fab_up;
  assign fo_ar_msg = ar_entry[ar_read_ptr];

  always_ff @(posedge clk_fab) begin
    if (rst) begin
      ar_write_ptr <= 1'b0;
      ar_read_ptr <= 1'b0;
      ar_count <= 2'd0;
      s_axi_arready <= 1'b0;
    end else begin
      ar_write_ptr <= ar_write_ptr ^ ar_accept;
      ar_read_ptr <= ar_read_ptr ^ ar_pop;
      ar_count <= ar_count_next;
      s_axi_arready <= fab_up && (ar_count_next < 2'd2) &&
                       (ar_accept ? (read_base < TOTAL_BITS'(DEPTH - 1)) : (read_base < TOTAL_BITS'(DEPTH)));
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_ar_entry
    logic               entry_clk;
    logic [AX_BITS-1:0] entry_q;

    d2d_clock_gate u_gate (
      .clk      (clk_fab),
      .enable   ((ar_accept && ar_write_ptr == 1'(k)) || rst),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= ar_port_msg;
    end

    assign ar_entry[k] = entry_q;
  end

  // B lookup, stage A: compare the ID against every live write slot
  logic               b_in_ready;
  logic               ba_valid;
  logic [B_BITS-1:0]  ba_msg;
  logic               ba_advance;
  logic               bb_valid;
  logic               bb_free;
  logic [B_BITS-1:0]  bb_msg;
  logic [DEPTH-1:0]   bb_match;
  logic [DEPTH-1:0]   ba_match;
  logic               bb_advance;

  assign bb_free = !bb_valid || b_in_ready;
  assign ba_advance = ba_valid && bb_free;
  assign fi_b_ready = fab_up && (!ba_valid || bb_free);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ba_match[i] = write_valid[i] && !write_retired[i] && (write_id[i] == ba_msg[B_ID_LSB +: ID_BITS]);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (rst) begin
      ba_valid <= 1'b0;
      bb_valid <= 1'b0;
    end else begin
      if (fi_b_valid && fi_b_ready) begin
        ba_valid <= 1'b1;
      end else if (ba_advance) begin
        ba_valid <= 1'b0;
      end
      if (ba_advance) begin
        bb_valid <= 1'b1;
      end else if (bb_advance) begin
        bb_valid <= 1'b0;
      end
    end
  end

  logic ba_clk;
  logic bb_clk;

  d2d_clock_gate u_ba_gate (
    .clk      (clk_fab),
    .enable   ((fi_b_valid && fi_b_ready) || rst),
    .scan_en  (scan_en),
    .gated_clk(ba_clk)
  );

  d2d_clock_gate u_bb_gate (
    .clk      (clk_fab),
    .enable   (ba_advance || rst),
    .scan_en  (scan_en),
    .gated_clk(bb_clk)
  );

  always_ff @(posedge ba_clk) begin
    ba_msg <= fi_b_msg;
  end

  always_ff @(posedge bb_clk) begin
    bb_msg <= ba_msg;
    bb_match <= ba_match;
  end

  // B lookup, stage B: oldest live match. A slot retired since stage A is
  // masked again here, so back-to-back responses of one ID take successive
  // slots.
  logic [DEPTH-1:0]      bb_slot;
  logic [INDEX_BITS-1:0] bb_slot_index;

  assign bb_slot = oldest_slot(bb_match & write_valid & ~write_retired, write_head);
  assign bb_slot_index = slot_index(bb_slot);
  assign bb_advance = bb_valid && b_in_ready;

  // B drain source: B SLVERR for the oldest live write once its data is in
  logic                  b_main_valid;
  logic                  b_skid_valid;
  logic                  b_done;
  logic [INDEX_BITS-1:0] b_done_slot;
  logic                  b_drain_valid;

  assign b_drain_valid = fab_drain && !ba_valid && !bb_valid && !b_main_valid && !b_skid_valid && !b_done &&
                         write_valid[write_head] && write_data_done[write_head];

  // B egress: response, ID and slot
  localparam int B_STAGE_BITS = INDEX_BITS + B_BITS;

  logic [B_STAGE_BITS-1:0] b_main;
  logic [B_STAGE_BITS-1:0] b_skid;
  logic [B_STAGE_BITS-1:0] b_in;
  logic                    b_in_valid;
  logic                    b_in_fire;
  logic                    b_main_take;
  logic                    b_skid_take;

  always_comb begin
    if (bb_valid) begin
      b_in = {bb_slot_index, bb_msg};
    end else begin
      b_in = {write_head, RESP_SLVERR, write_id[write_head]};
    end
  end

  assign b_in_valid = bb_valid || b_drain_valid;
  assign b_in_ready = !b_skid_valid;
  assign b_in_fire = b_in_valid && b_in_ready;
  assign b_main_take = (!b_main_valid || s_axi_bready) && (b_skid_valid || b_in_fire);
  assign b_skid_take = b_in_fire && !b_main_take;

  always_ff @(posedge clk_fab) begin
    if (rst) begin
      b_main_valid <= 1'b0;
      b_skid_valid <= 1'b0;
      b_done <= 1'b0;
    end else begin
      if (b_main_take) begin
        b_main_valid <= 1'b1;
      end else if (s_axi_bready) begin
        b_main_valid <= 1'b0;
      end
      if (b_skid_take) begin
        b_skid_valid <= 1'b1;
      end else if (b_main_take) begin
        b_skid_valid <= 1'b0;
      end
      b_done <= b_main_valid && s_axi_bready;
    end
  end

  logic b_main_clk;
  logic b_skid_clk;

  d2d_clock_gate u_b_main_gate (
    .clk      (clk_fab),
    .enable   (b_main_take || rst),
    .scan_en  (scan_en),
    .gated_clk(b_main_clk)
  );

  d2d_clock_gate u_b_skid_gate (
    .clk      (clk_fab),
    .enable   (b_skid_take || rst),
    .scan_en  (scan_en),
    .gated_clk(b_skid_clk)
  );

  always_ff @(posedge b_main_clk) begin
    b_main <= b_skid_valid ? b_skid : b_in;
  end

  always_ff @(posedge b_skid_clk) begin
    b_skid <= b_in;
  end

  // The handshake frees the slot one cycle later, from a register, to keep
  // BREADY off the table enables.
  always_ff @(posedge clk_fab) begin
    b_done_slot <= b_main[B_BITS +: INDEX_BITS];
  end

  assign s_axi_bvalid = b_main_valid;
  assign s_axi_bid = b_main[B_ID_LSB +: ID_BITS];
  assign s_axi_bresp = b_main[B_RESP_LSB +: 2];

  // Write table ring
  logic aw_record;
  logic w_record;

  assign aw_record = aw_pop;
  assign w_record = w_pop_last;
  assign write_head_advance = (write_window != '0) && !write_valid[write_head];

  always_ff @(posedge clk_fab) begin
    if (rst) begin
      write_head <= '0;
      write_tail <= '0;
      write_data_ptr <= '0;
      write_window <= '0;
      write_total <= '0;
      write_data_pending <= '0;
    end else begin
      if (aw_record) begin
        write_tail <= next_slot(write_tail);
      end
      if (w_record) begin
        write_data_ptr <= next_slot(write_data_ptr);
      end
      if (write_head_advance) begin
        write_head <= next_slot(write_head);
      end
      write_window <= write_window + COUNT_BITS'(aw_record) - COUNT_BITS'(write_head_advance);
      write_total <= write_base + TOTAL_BITS'(aw_accept);
      write_data_pending <= write_data_pending + COUNT_BITS'(aw_record) - COUNT_BITS'(w_record);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_write_slot
    logic               allocate;
    logic               slot_clk;
    logic [ID_BITS-1:0] id_q;

    assign allocate = aw_record && (write_tail == INDEX_BITS'(i));

    always_ff @(posedge clk_fab) begin
      if (rst) begin
        write_valid[i] <= 1'b0;
        write_retired[i] <= 1'b0;
        write_data_done[i] <= 1'b0;
      end else begin
        if (allocate) begin
          write_valid[i] <= 1'b1;
        end else if (b_done && b_done_slot == INDEX_BITS'(i)) begin
          write_valid[i] <= 1'b0;
        end
        if (allocate) begin
          write_retired[i] <= 1'b0;
        end else if (bb_advance && bb_slot[i]) begin
          write_retired[i] <= 1'b1;
        end
        if (allocate) begin
          write_data_done[i] <= 1'b0;
        end else if (w_record && write_data_ptr == INDEX_BITS'(i)) begin
          write_data_done[i] <= 1'b1;
        end
      end
    end

    d2d_clock_gate u_gate (
      .clk      (clk_fab),
      .enable   (allocate || rst),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      id_q <= aw_entry[aw_read_ptr][AX_ID_LSB +: ID_BITS];
    end

    assign write_id[i] = id_q;
  end

  // R lookup, stage A
  logic               r_in_ready;
  logic               ra_valid;
  logic [R_BITS-1:0]  ra_msg;
  logic               ra_advance;
  logic               rb_valid;
  logic               rb_free;
  logic [R_BITS-1:0]  rb_msg;
  logic [DEPTH-1:0]   rb_match;
  logic [DEPTH-1:0]   ra_match;
  logic               rb_advance;

  assign rb_free = !rb_valid || r_in_ready;
  assign ra_advance = ra_valid && rb_free;
  assign fi_r_ready = fab_up && (!ra_valid || rb_free);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ra_match[i] = read_valid[i] && !read_retired[i] && (read_id[i] == ra_msg[R_ID_LSB +: ID_BITS]);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (rst) begin
      ra_valid <= 1'b0;
      rb_valid <= 1'b0;
    end else begin
      if (fi_r_valid && fi_r_ready) begin
        ra_valid <= 1'b1;
      end else if (ra_advance) begin
        ra_valid <= 1'b0;
      end
      if (ra_advance) begin
        rb_valid <= 1'b1;
      end else if (rb_advance) begin
        rb_valid <= 1'b0;
      end
    end
  end

  logic ra_clk;
  logic rb_clk;

  d2d_clock_gate u_ra_gate (
    .clk      (clk_fab),
    .enable   ((fi_r_valid && fi_r_ready) || rst),
    .scan_en  (scan_en),
    .gated_clk(ra_clk)
  );

  d2d_clock_gate u_rb_gate (
    .clk      (clk_fab),
    .enable   (ra_advance || rst),
    .scan_en  (scan_en),
    .gated_clk(rb_clk)
  );

  always_ff @(posedge ra_clk) begin
    ra_msg <= fi_r_msg;
  end

  always_ff @(posedge rb_clk) begin
    rb_msg <= ra_msg;
    rb_match <= ra_match;
  end

  // R lookup, stage B: the read slot is retired when its RLAST beat passes
  logic [DEPTH-1:0]      rb_slot;
  logic [INDEX_BITS-1:0] rb_slot_index;
  logic                  rb_last;

  assign rb_slot = oldest_slot(rb_match & read_valid & ~read_retired, read_head);
  assign rb_slot_index = slot_index(rb_slot);
  assign rb_last = rb_msg[R_LAST_BIT];
  assign rb_advance = rb_valid && r_in_ready;

  // R drain source: one undelivered beat of the oldest live read at a time,
  // issued when the R path is empty and the last handshake is counted.
  logic                  r_main_valid;
  logic                  r_skid_valid;
  logic                  r_done;
  logic [INDEX_BITS-1:0] r_done_slot;
  logic                  r_done_last;
  logic                  r_drain_valid;
  logic                  r_drain_last;

  assign r_drain_valid = fab_drain && !ra_valid && !rb_valid && !r_main_valid && !r_skid_valid && !r_done &&
                         read_valid[read_head];
  assign r_drain_last = read_delivered[read_head] == read_len[read_head];

  // R egress: beat and slot
  localparam int R_STAGE_BITS = INDEX_BITS + R_BITS;

  logic [R_STAGE_BITS-1:0] r_main;
  logic [R_STAGE_BITS-1:0] r_skid;
  logic [R_STAGE_BITS-1:0] r_in;
  logic [R_BITS-1:0]       r_drain_msg;
  logic                    r_in_valid;
  logic                    r_in_fire;
  logic                    r_main_take;
  logic                    r_skid_take;

  always_comb begin
    r_drain_msg = '0;
    r_drain_msg[R_ID_LSB +: ID_BITS] = read_id[read_head];
    r_drain_msg[R_RESP_LSB +: 2] = RESP_SLVERR;
    r_drain_msg[R_LAST_BIT] = r_drain_last;
    if (rb_valid) begin
      r_in = {rb_slot_index, rb_msg};
    end else begin
      r_in = {read_head, r_drain_msg};
    end
  end

  assign r_in_valid = rb_valid || r_drain_valid;
  assign r_in_ready = !r_skid_valid;
  assign r_in_fire = r_in_valid && r_in_ready;
  assign r_main_take = (!r_main_valid || s_axi_rready) && (r_skid_valid || r_in_fire);
  assign r_skid_take = r_in_fire && !r_main_take;

  always_ff @(posedge clk_fab) begin
    if (rst) begin
      r_main_valid <= 1'b0;
      r_skid_valid <= 1'b0;
      r_done <= 1'b0;
    end else begin
      if (r_main_take) begin
        r_main_valid <= 1'b1;
      end else if (s_axi_rready) begin
        r_main_valid <= 1'b0;
      end
      if (r_skid_take) begin
        r_skid_valid <= 1'b1;
      end else if (r_main_take) begin
        r_skid_valid <= 1'b0;
      end
      r_done <= r_main_valid && s_axi_rready;
    end
  end

  logic r_main_clk;
  logic r_skid_clk;

  d2d_clock_gate u_r_main_gate (
    .clk      (clk_fab),
    .enable   (r_main_take || rst),
    .scan_en  (scan_en),
    .gated_clk(r_main_clk)
  );

  d2d_clock_gate u_r_skid_gate (
    .clk      (clk_fab),
    .enable   (r_skid_take || rst),
    .scan_en  (scan_en),
    .gated_clk(r_skid_clk)
  );

  always_ff @(posedge r_main_clk) begin
    r_main <= r_skid_valid ? r_skid : r_in;
  end

  always_ff @(posedge r_skid_clk) begin
    r_skid <= r_in;
  end

  always_ff @(posedge clk_fab) begin
    r_done_slot <= r_main[R_BITS +: INDEX_BITS];
    r_done_last <= r_main[R_LAST_BIT];
  end

  assign s_axi_rvalid = r_main_valid;
  assign s_axi_rid = r_main[R_ID_LSB +: ID_BITS];
  assign s_axi_rdata = r_main[R_DATA_LSB +: DATA_BITS];
  assign s_axi_rresp = r_main[R_RESP_LSB +: 2];
  assign s_axi_rlast = r_main[R_LAST_BIT];

  // Read table ring
  logic ar_record;

  assign ar_record = ar_pop;
  assign read_head_advance = (read_window != '0) && !read_valid[read_head];

  always_ff @(posedge clk_fab) begin
    if (rst) begin
      read_head <= '0;
      read_tail <= '0;
      read_window <= '0;
      read_total <= '0;
    end else begin
      if (ar_record) begin
        read_tail <= next_slot(read_tail);
      end
      if (read_head_advance) begin
        read_head <= next_slot(read_head);
      end
      read_window <= read_window + COUNT_BITS'(ar_record) - COUNT_BITS'(read_head_advance);
      read_total <= read_base + TOTAL_BITS'(ar_accept);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_read_slot
    logic               allocate;
    logic               delivered;
    logic               request_clk;
    logic               count_clk;
    logic [ID_BITS-1:0] id_q;
    logic [7:0]         len_q;
    logic [7:0]         delivered_q;

    assign allocate = ar_record && (read_tail == INDEX_BITS'(i));
    assign delivered = r_done && (r_done_slot == INDEX_BITS'(i));

    always_ff @(posedge clk_fab) begin
      if (rst) begin
        read_valid[i] <= 1'b0;
        read_retired[i] <= 1'b0;
      end else begin
        if (allocate) begin
          read_valid[i] <= 1'b1;
        end else if (delivered && r_done_last) begin
          read_valid[i] <= 1'b0;
        end
        if (allocate) begin
          read_retired[i] <= 1'b0;
        end else if (rb_advance && rb_slot[i] && rb_last) begin
          read_retired[i] <= 1'b1;
        end
      end
    end

    d2d_clock_gate u_request_gate (
      .clk      (clk_fab),
      .enable   (allocate || rst),
      .scan_en  (scan_en),
      .gated_clk(request_clk)
    );

    d2d_clock_gate u_count_gate (
      .clk      (clk_fab),
      .enable   (allocate || delivered || rst),
      .scan_en  (scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge request_clk) begin
      id_q <= ar_entry[ar_read_ptr][AX_ID_LSB +: ID_BITS];
      len_q <= ar_entry[ar_read_ptr][AX_LEN_LSB +: 8];
    end

    always_ff @(posedge count_clk) begin
      if (allocate || rst) begin
        delivered_q <= '0;
      end else if (delivered) begin
        delivered_q <= delivered_q + 1'b1;
      end
    end

    assign read_id[i] = id_q;
    assign read_len[i] = len_q;
    assign read_delivered[i] = delivered_q;
  end

  // Idle for the flush handshake
  always_ff @(posedge clk_fab) begin
    if (rst) begin
      slave_idle <= 1'b0;
    end else begin
      slave_idle <= (write_total == '0) && (read_total == '0) && (w_count == 2'd0);
    end
  end

  // Checks
  assert property (@(posedge clk_fab) disable iff (rst) bb_valid |-> |bb_slot);
  assert property (@(posedge clk_fab) disable iff (rst) rb_valid |-> |rb_slot);
  assert property (@(posedge clk_fab) disable iff (rst)
    aw_record |-> !write_valid[write_tail]);
  assert property (@(posedge clk_fab) disable iff (rst)
    w_record |-> write_valid[write_data_ptr]);
  assert property (@(posedge clk_fab) disable iff (rst)
    ar_record |-> !read_valid[read_tail]);
  assert property (@(posedge clk_fab) disable iff (rst)
    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(r_main));
  assert property (@(posedge clk_fab) disable iff (rst)
    s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(b_main));

endmodule
