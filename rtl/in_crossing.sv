// Inbound crossing from the link clock to the fabric clock, with the fabric
// side flush sequencer. W and R messages share one 64-entry register-file pool:
// the link side takes entries from a free list and queues their indices per
// channel, and the fabric side reads them in channel order and counts each freed
// entry per credit kind. AW, AR and B pass through 8-entry flop FIFOs, and no
// pointer is changed by a domain reset, only by fab_clear and link_clear.
module in_crossing
  import d2d_pkg::*;
(
  input  logic                   clk_fab,
  input  logic                   rst_fab,
  input  logic                   clk_link,
  input  logic                   rst_link,
  input  logic                   scan_en,

  input  logic                   li_valid,
  input  logic [2:0]             li_type,
  input  logic                   li_kind,
  input  logic [PAYLOAD_BITS-1:0] li_payload,
  output logic [7:0]             li_free_aw,
  output logic [7:0]             li_free_ar,
  output logic [7:0]             li_free_b,
  output logic [7:0]             li_free_wres,
  output logic [7:0]             li_free_rres,
  output logic [7:0]             li_free_shared,
  output logic                   li_overflow,

  output logic                   fi_aw_valid,
  input  logic                   fi_aw_ready,
  output logic [AX_BITS-1:0]     fi_aw_msg,
  output logic                   fi_w_valid,
  input  logic                   fi_w_ready,
  output logic [W_BITS-1:0]      fi_w_msg,
  output logic                   fi_ar_valid,
  input  logic                   fi_ar_ready,
  output logic [AX_BITS-1:0]     fi_ar_msg,
  output logic                   fi_r_valid,
  input  logic                   fi_r_ready,
  output logic [R_BITS-1:0]      fi_r_msg,
  output logic                   fi_b_valid,
  input  logic                   fi_b_ready,
  output logic [B_BITS-1:0]      fi_b_msg,

  input  logic                   link_up,
  input  logic                   link_req,
  input  logic                   link_clear,
  input  logic                   slave_idle,
  input  logic                   master_idle,
  output logic                   fab_up,
  output logic                   fab_drain,
  output logic                   fab_clear,
  output logic                   fab_ack,
  output logic                   fab_restart
);

  localparam int POOL_BITS = $clog2(IN_POOL_ENTRIES);
  localparam int QUEUE_PTR_BITS = POOL_BITS + 1;
  localparam int HEAD_DEPTH = 3;

  function automatic logic [6:0] gray7_to_bin(input logic [6:0] gray);
    logic [6:0] bin;
    bin[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

  function automatic logic [7:0] gray8_to_bin(input logic [7:0] gray);
    logic [7:0] bin;
    bin[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

  function automatic logic [1:0] head_index_next(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // Fabric side flush sequencer
  typedef enum logic [2:0] {
    FLUSH_RESET,
    FLUSH_DRAIN,
    FLUSH_ACKED,
    FLUSH_WAIT_UP,
    FLUSH_UP
  } flush_state_t;

  flush_state_t flush_state_q;
  flush_state_t flush_state_d;
  logic [1:0]   link_status_fab;
  logic         fab_link_up;
  logic         fab_link_req;
  logic         flush_done;
  logic         fab_clear_q;
  logic         fab_ack_q;
  logic         fab_up_q;
  logic         fab_drain_q;
  logic         fab_restart_q;

  d2d_sync #(.WIDTH(2)) u_link_status_sync (
    .clk      (clk_fab),
    .d        ({link_req, link_up}),
    .test_mode(1'b0),
    .q        (link_status_fab)
  );

  assign fab_link_up = link_status_fab[0];
  assign fab_link_req = link_status_fab[1];
  assign flush_done = fab_link_req & slave_idle & master_idle;

  always_comb begin
    flush_state_d = flush_state_q;
    case (flush_state_q)
      FLUSH_RESET: begin
        if (fab_link_req) begin
          flush_state_d = FLUSH_DRAIN;
        end
      end
      FLUSH_DRAIN: begin
        if (flush_done) begin
          flush_state_d = FLUSH_ACKED;
        end
      end
      FLUSH_ACKED: begin
        if (!fab_link_req) begin
          flush_state_d = FLUSH_WAIT_UP;
        end
      end
      FLUSH_WAIT_UP: begin
        if (fab_link_req) begin
          flush_state_d = FLUSH_DRAIN;
        end else if (fab_link_up) begin
          flush_state_d = FLUSH_UP;
        end
      end
      FLUSH_UP: begin
        if (!fab_link_up || fab_link_req) begin
          flush_state_d = FLUSH_DRAIN;
        end
      end
      default: begin
        flush_state_d = FLUSH_RESET;
      end
    endcase
  end

  // fab_ack rises on the edge that clears the pointers, one cycle after
  // fab_clear, so the link side never sees the acknowledge ahead of the clear.
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      flush_state_q <= FLUSH_RESET;
      fab_clear_q <= 1'b0;
      fab_ack_q <= 1'b0;
      fab_up_q <= 1'b0;
      fab_drain_q <= 1'b0;
      fab_restart_q <= 1'b1;
    end else begin
      flush_state_q <= flush_state_d;
      fab_clear_q <= (flush_state_q == FLUSH_DRAIN) & flush_done;
      fab_ack_q <= (flush_state_q == FLUSH_ACKED) & (flush_state_d == FLUSH_ACKED);
      fab_up_q <= flush_state_d == FLUSH_UP;
      fab_drain_q <= flush_state_d == FLUSH_DRAIN;
      fab_restart_q <= flush_state_d == FLUSH_RESET;
    end
  end

  assign fab_clear = fab_clear_q;
  assign fab_ack = fab_ack_q;
  assign fab_up = fab_up_q;
  assign fab_drain = fab_drain_q;
  assign fab_restart = fab_restart_q;

  // Link-side copies of fab pointers are held at zero for two cycles after
  // link_clear, until the synchronizers have flushed their old contents.
  // Pointers are unknown from power-up to the first clear, so the Gray step
  // assertions skip unknown values.
  logic [1:0] link_settle_q;
  logic       link_copy_clear;

  always_ff @(posedge clk_link) begin
    link_settle_q <= {link_settle_q[0], link_clear};
  end

  assign link_copy_clear = link_clear | link_settle_q[0] | link_settle_q[1];

  // Free list of pool entries
  logic [POOL_BITS-1:0] free_value [IN_POOL_ENTRIES];
  logic [POOL_BITS-1:0] free_head_q;
  logic [POOL_BITS-1:0] free_tail_q;
  logic [POOL_BITS:0]   free_count_q;
  logic                 free_pop;
  logic                 free_push;
  logic [POOL_BITS-1:0] retire_index_q;
  logic                 retire_valid_q;

  // Staging register
  logic                 li_is_data;
  logic                 stage_clk;
  logic                 stage_valid_q;
  logic                 stage_alloc_q;
  logic [2:0]           stage_type_q;
  logic                 stage_kind_q;
  logic [POOL_BITS-1:0] stage_index_q;
  logic [W_BITS-1:0]    stage_payload_q;
  logic                 data_overflow;
  logic                 overflow_q;

  assign li_is_data = li_valid & ((li_type == SLOT_W) | (li_type == SLOT_R));
  assign free_pop = li_is_data & (free_count_q != '0);
  assign data_overflow = li_is_data & (free_count_q == '0);

  always_ff @(posedge clk_link) begin
    if (rst_link || link_clear) begin
      stage_valid_q <= 1'b0;
      stage_alloc_q <= 1'b0;
    end else begin
      stage_valid_q <= li_valid;
      stage_alloc_q <= free_pop;
    end
  end

  d2d_clock_gate u_stage_gate (
    .clk      (clk_link),
    .enable   (li_valid),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_type_q <= li_type;
    stage_kind_q <= li_kind;
    stage_index_q <= free_value[free_head_q];
    stage_payload_q <= li_payload[W_BITS-1:0];
  end

  logic unused_payload;
  assign unused_payload = ^li_payload[PAYLOAD_BITS-1:W_BITS];

  // Free list pointers, with every entry put on the list by link_clear
  assign free_push = retire_valid_q;

  always_ff @(posedge clk_link) begin
    if (link_clear) begin
      free_head_q <= '0;
      free_tail_q <= '0;
      free_count_q <= (POOL_BITS + 1)'(IN_POOL_ENTRIES);
    end else begin
      if (free_pop) begin
        free_head_q <= free_head_q + 1'b1;
      end
      if (free_push) begin
        free_tail_q <= free_tail_q + 1'b1;
      end
      free_count_q <= free_count_q + (POOL_BITS + 1)'(free_push) - (POOL_BITS + 1)'(free_pop);
    end
  end

  for (genvar i = 0; i < IN_POOL_ENTRIES; i++) begin : g_free
    logic                 entry_clk;
    logic [POOL_BITS-1:0] value_q;

    d2d_clock_gate u_gate (
      .clk      (clk_link),
      .enable   (link_clear || (free_push && free_tail_q == i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (link_clear) begin
        value_q <= POOL_BITS'(i);
      end else begin
        value_q <= retire_index_q;
      end
    end

    assign free_value[i] = value_q;
  end

  // Register files, written with the staged entry
  logic                 ram_wen;
  logic [SLOT_BITS-1:0] ram_wdata;
  logic [SLOT_BITS-1:0] ram_wmask;
  logic                 ram_ren;
  logic [POOL_BITS-1:0] ram_raddr;
  logic [SLOT_BITS-1:0] ram_rdata;

  assign ram_wen = stage_alloc_q;
  assign ram_wdata[W_BITS-1:0] = stage_payload_q;
  assign ram_wdata[SLOT_BITS-1:W_BITS] = '0;
  assign ram_wmask[W_BITS-1:0] = '1;
  assign ram_wmask[SLOT_BITS-1:W_BITS] = '0;

  for (genvar m = 0; m < 5; m++) begin : g_ram
    d2d_sram_2c #(.DEPTH(IN_POOL_ENTRIES)) u_ram (
      .wclk     (clk_link),
      .wen_in   (ram_wen),
      .waddr_in (stage_index_q),
      .wdata_in (ram_wdata[m*64 +: 64]),
      .wmask_in (ram_wmask[m*64 +: 64]),
      .rclk     (clk_fab),
      .ren_in   (ram_ren),
      .raddr_in (ram_raddr),
      .rdata_out(ram_rdata[m*64 +: 64])
    );
  end

  logic unused_rdata;
  assign unused_rdata = ^ram_rdata[SLOT_BITS-1:W_BITS];

  // Order queues of {kind, index}, W in 0 and R in 1
  logic [1:0]           queue_issue;
  logic [1:0]           queue_avail;
  logic [1:0]           queue_can_issue;
  logic [POOL_BITS:0]   queue_head [2];
  logic [1:0]           retire_pending;
  logic [1:0]           retire_pick;
  logic [POOL_BITS-1:0] retire_index [2];
  logic                 retire_prefer_r_q;
  logic [1:0]           head_occupancy_q [2];
  logic                 issue_prefer_r_q;
  logic                 fab_read_open;

  assign fab_read_open = fab_up_q;

  for (genvar c = 0; c < 2; c++) begin : g_queue
    localparam logic [2:0] TYPE = (c == 0) ? SLOT_W : SLOT_R;

    // Link side write pointer
    logic [QUEUE_PTR_BITS-1:0] wr_bin_q;
    logic [QUEUE_PTR_BITS-1:0] wr_bin_d;
    logic [QUEUE_PTR_BITS-1:0] wr_gray_q;
    logic [QUEUE_PTR_BITS-1:0] wr_gray_d;
    logic                      push;

    assign push = stage_alloc_q & (stage_type_q == TYPE);

    always_comb begin
      wr_bin_d = wr_bin_q;
      if (link_clear) begin
        wr_bin_d = '0;
      end else if (push) begin
        wr_bin_d = wr_bin_q + 1'b1;
      end
    end

    assign wr_gray_d = wr_bin_d ^ (wr_bin_d >> 1);

    always_ff @(posedge clk_link) begin
      wr_bin_q <= wr_bin_d;
      wr_gray_q <= wr_gray_d;
    end

    always_ff @(posedge clk_link) begin
      wr_gray_step : assert ((^wr_gray_q === 1'bx) || link_clear || $countones(wr_gray_d ^ wr_gray_q) <= 1);
    end

    // Entries, written on the link clock and read on both clocks
    logic [POOL_BITS:0] entry_value [IN_POOL_ENTRIES];

    for (genvar i = 0; i < IN_POOL_ENTRIES; i++) begin : g_entry
      logic               entry_clk;
      logic [POOL_BITS:0] value_q;

      d2d_clock_gate u_gate (
        .clk      (clk_link),
        .enable   (push && wr_bin_q[POOL_BITS-1:0] == i),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value_q <= {stage_kind_q, stage_index_q};
      end

      assign entry_value[i] = value_q;
    end

    // Fab side read pointer
    logic [QUEUE_PTR_BITS-1:0] wr_gray_fab;
    logic [QUEUE_PTR_BITS-1:0] wr_bin_fab_q;
    logic [QUEUE_PTR_BITS-1:0] rd_bin_q;
    logic [QUEUE_PTR_BITS-1:0] rd_bin_d;
    logic [QUEUE_PTR_BITS-1:0] rd_gray_q;
    logic [QUEUE_PTR_BITS-1:0] rd_gray_d;

    d2d_sync #(.WIDTH(QUEUE_PTR_BITS)) u_wr_sync (
      .clk      (clk_fab),
      .d        (wr_gray_q),
      .test_mode(1'b0),
      .q        (wr_gray_fab)
    );

    always_ff @(posedge clk_fab) begin
      wr_bin_fab_q <= gray7_to_bin(wr_gray_fab);
    end

    assign queue_avail[c] = fab_read_open & (rd_bin_q != wr_bin_fab_q);
    assign queue_can_issue[c] = queue_avail[c] & (head_occupancy_q[c] != 2'(HEAD_DEPTH));

    // The entries at the read pointer and the next one are registered in every
    // cycle, which keeps the 64-way select off the register-file address path.
    // The pointer moves by one at most, so one of the two is the head.
    logic [POOL_BITS:0]   head_current_q;
    logic [POOL_BITS:0]   head_next_q;
    logic                 head_advanced_q;
    logic [POOL_BITS-1:0] next_index;

    assign next_index = rd_bin_q[POOL_BITS-1:0] + 1'b1;

    always_ff @(posedge clk_fab) begin
      head_current_q <= entry_value[rd_bin_q[POOL_BITS-1:0]];
      head_next_q <= entry_value[next_index];
      head_advanced_q <= queue_issue[c] & ~fab_clear_q;
    end

    assign queue_head[c] = head_advanced_q ? head_next_q : head_current_q;

    always_comb begin
      rd_bin_d = rd_bin_q;
      if (fab_clear_q) begin
        rd_bin_d = '0;
      end else if (queue_issue[c]) begin
        rd_bin_d = rd_bin_q + 1'b1;
      end
    end

    assign rd_gray_d = rd_bin_d ^ (rd_bin_d >> 1);

    always_ff @(posedge clk_fab) begin
      rd_bin_q <= rd_bin_d;
      rd_gray_q <= rd_gray_d;
    end

    always_ff @(posedge clk_fab) begin
      rd_gray_step : assert ((^rd_gray_q === 1'bx) || fab_clear_q || $countones(rd_gray_d ^ rd_gray_q) <= 1);
    end

    // Link side retire pointer follows the fab read pointer
    logic [QUEUE_PTR_BITS-1:0] rd_gray_link;
    logic [QUEUE_PTR_BITS-1:0] rd_bin_link_q;
    logic [QUEUE_PTR_BITS-1:0] retire_bin_q;

    d2d_sync #(.WIDTH(QUEUE_PTR_BITS)) u_rd_sync (
      .clk      (clk_link),
      .d        (rd_gray_q),
      .test_mode(1'b0),
      .q        (rd_gray_link)
    );

    always_ff @(posedge clk_link) begin
      if (link_copy_clear) begin
        rd_bin_link_q <= '0;
      end else begin
        rd_bin_link_q <= gray7_to_bin(rd_gray_link);
      end
    end

    assign retire_pending[c] = retire_bin_q != rd_bin_link_q;
    assign retire_index[c] = entry_value[retire_bin_q[POOL_BITS-1:0]][POOL_BITS-1:0];

    always_ff @(posedge clk_link) begin
      if (link_clear) begin
        retire_bin_q <= '0;
      end else if (retire_pick[c]) begin
        retire_bin_q <= retire_bin_q + 1'b1;
      end
    end
  end

  // Retire one entry per link cycle, alternating when both channels wait
  assign retire_pick[0] = retire_pending[0] & (~retire_pending[1] | ~retire_prefer_r_q);
  assign retire_pick[1] = retire_pending[1] & (~retire_pending[0] | retire_prefer_r_q);

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      retire_prefer_r_q <= 1'b0;
    end else if (retire_pick[0]) begin
      retire_prefer_r_q <= 1'b1;
    end else if (retire_pick[1]) begin
      retire_prefer_r_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link || link_clear) begin
      retire_valid_q <= 1'b0;
    end else begin
      retire_valid_q <= |retire_pick;
    end
  end

  always_ff @(posedge clk_link) begin
    retire_index_q <= retire_pick[1] ? retire_index[1] : retire_index[0];
  end

  // Fab side read issue, one pool entry per fab cycle. A channel issues while it
  // has fewer than three heads stored or in flight, so a read never waits on
  // the ready of this cycle.
  logic                 issue_kind;
  logic [POOL_BITS:0]   issue_entry;
  logic                 read_valid_q;
  logic                 read_is_r_q;

  assign queue_issue[0] = queue_can_issue[0] & (~queue_can_issue[1] | ~issue_prefer_r_q);
  assign queue_issue[1] = queue_can_issue[1] & (~queue_can_issue[0] | issue_prefer_r_q);
  assign issue_entry = queue_issue[1] ? queue_head[1] : queue_head[0];
  assign issue_kind = issue_entry[POOL_BITS];
  assign ram_ren = |queue_issue;
  assign ram_raddr = issue_entry[POOL_BITS-1:0];

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      issue_prefer_r_q <= 1'b0;
    end else if (queue_issue[0]) begin
      issue_prefer_r_q <= 1'b1;
    end else if (queue_issue[1]) begin
      issue_prefer_r_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (rst_fab || fab_clear_q) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= ram_ren;
    end
  end

  always_ff @(posedge clk_fab) begin
    read_is_r_q <= queue_issue[1];
  end

  // Free counts per credit kind: W reserved, R reserved, shared
  logic [2:0] kind_step;

  assign kind_step[0] = queue_issue[0] & (issue_kind == KIND_RESERVED);
  assign kind_step[1] = queue_issue[1] & (issue_kind == KIND_RESERVED);
  assign kind_step[2] = ram_ren & (issue_kind == KIND_SHARED);

  logic [7:0] kind_free [3];

  for (genvar k = 0; k < 3; k++) begin : g_kind
    logic [7:0] bin_q;
    logic [7:0] bin_d;
    logic [7:0] gray_q;
    logic [7:0] gray_d;
    logic [7:0] gray_link;
    logic [7:0] bin_link_q;

    always_comb begin
      bin_d = bin_q;
      if (fab_clear_q) begin
        bin_d = '0;
      end else if (kind_step[k]) begin
        bin_d = bin_q + 8'd1;
      end
    end

    assign gray_d = bin_d ^ (bin_d >> 1);

    always_ff @(posedge clk_fab) begin
      bin_q <= bin_d;
      gray_q <= gray_d;
    end

    always_ff @(posedge clk_fab) begin
      gray_step : assert ((^gray_q === 1'bx) || fab_clear_q || $countones(gray_d ^ gray_q) <= 1);
    end

    d2d_sync #(.WIDTH(8)) u_sync (
      .clk      (clk_link),
      .d        (gray_q),
      .test_mode(1'b0),
      .q        (gray_link)
    );

    always_ff @(posedge clk_link) begin
      if (link_copy_clear) begin
        bin_link_q <= '0;
      end else begin
        bin_link_q <= gray8_to_bin(gray_link);
      end
    end

    assign kind_free[k] = bin_link_q;
  end

  assign li_free_wres = kind_free[0];
  assign li_free_rres = kind_free[1];
  assign li_free_shared = kind_free[2];

  // Head buffers toward the ports
  logic              w_capture;
  logic              r_capture;
  logic              w_pop;
  logic              r_pop;
  logic [1:0]        w_head_count_q;
  logic [1:0]        w_head_wr_q;
  logic [1:0]        w_head_rd_q;
  logic [1:0]        r_head_count_q;
  logic [1:0]        r_head_wr_q;
  logic [1:0]        r_head_rd_q;
  logic [W_BITS-1:0] w_head_value [HEAD_DEPTH];
  logic [R_BITS-1:0] r_head_value [HEAD_DEPTH];

  assign w_capture = read_valid_q & ~read_is_r_q;
  assign r_capture = read_valid_q & read_is_r_q;

  assign fi_w_valid = fab_read_open & (w_head_count_q != 2'd0);
  assign fi_r_valid = fab_read_open & (r_head_count_q != 2'd0);
  assign fi_w_msg = (w_head_rd_q == 2'd2) ? w_head_value[2] : ((w_head_rd_q == 2'd1) ? w_head_value[1] : w_head_value[0]);
  assign fi_r_msg = (r_head_rd_q == 2'd2) ? r_head_value[2] : ((r_head_rd_q == 2'd1) ? r_head_value[1] : r_head_value[0]);
  assign w_pop = fi_w_valid & fi_w_ready;
  assign r_pop = fi_r_valid & fi_r_ready;

  always_ff @(posedge clk_fab) begin
    if (rst_fab || fab_clear_q) begin
      head_occupancy_q[0] <= 2'd0;
      head_occupancy_q[1] <= 2'd0;
      w_head_count_q <= 2'd0;
      r_head_count_q <= 2'd0;
      w_head_wr_q <= 2'd0;
      r_head_wr_q <= 2'd0;
      w_head_rd_q <= 2'd0;
      r_head_rd_q <= 2'd0;
    end else begin
      head_occupancy_q[0] <= head_occupancy_q[0] + 2'(queue_issue[0]) - 2'(w_pop);
      head_occupancy_q[1] <= head_occupancy_q[1] + 2'(queue_issue[1]) - 2'(r_pop);
      w_head_count_q <= w_head_count_q + 2'(w_capture) - 2'(w_pop);
      r_head_count_q <= r_head_count_q + 2'(r_capture) - 2'(r_pop);
      if (w_capture) begin
        w_head_wr_q <= head_index_next(w_head_wr_q);
      end
      if (r_capture) begin
        r_head_wr_q <= head_index_next(r_head_wr_q);
      end
      if (w_pop) begin
        w_head_rd_q <= head_index_next(w_head_rd_q);
      end
      if (r_pop) begin
        r_head_rd_q <= head_index_next(r_head_rd_q);
      end
    end
  end

  for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_head
    logic              w_clk;
    logic              r_clk;
    logic [W_BITS-1:0] w_value_q;
    logic [R_BITS-1:0] r_value_q;

    d2d_clock_gate u_w_gate (
      .clk      (clk_fab),
      .enable   (w_capture && w_head_wr_q == i),
      .scan_en  (scan_en),
      .gated_clk(w_clk)
    );

    always_ff @(posedge w_clk) begin
      w_value_q <= ram_rdata[W_BITS-1:0];
    end

    d2d_clock_gate u_r_gate (
      .clk      (clk_fab),
      .enable   (r_capture && r_head_wr_q == i),
      .scan_en  (scan_en),
      .gated_clk(r_clk)
    );

    always_ff @(posedge r_clk) begin
      r_value_q <= ram_rdata[R_BITS-1:0];
    end

    assign w_head_value[i] = w_value_q;
    assign r_head_value[i] = r_value_q;
  end

  // AW, AR and B flop FIFOs, whose 8-bit read pointers are the free counts
  logic [2:0] cmd_overflow;

  for (genvar c = 0; c < 3; c++) begin : g_cmd
    localparam int WIDTH = (c == 2) ? B_BITS : AX_BITS;
    localparam logic [2:0] TYPE = (c == 0) ? SLOT_AW : ((c == 1) ? SLOT_AR : SLOT_B);

    logic             pop_valid;
    logic             pop_ready;
    logic [WIDTH-1:0] pop_msg;
    logic [7:0]       free_count;

    if (c == 0) begin : g_aw
      assign fi_aw_valid = pop_valid;
      assign fi_aw_msg = pop_msg;
      assign pop_ready = fi_aw_ready;
      assign li_free_aw = free_count;
    end else if (c == 1) begin : g_ar
      assign fi_ar_valid = pop_valid;
      assign fi_ar_msg = pop_msg;
      assign pop_ready = fi_ar_ready;
      assign li_free_ar = free_count;
    end else begin : g_b
      assign fi_b_valid = pop_valid;
      assign fi_b_msg = pop_msg;
      assign pop_ready = fi_b_ready;
      assign li_free_b = free_count;
    end

    // Link side write pointer
    logic [7:0] wr_bin_q;
    logic [7:0] wr_bin_d;
    logic [7:0] wr_gray_q;
    logic [7:0] wr_gray_d;
    logic [7:0] rd_gray_link;
    logic [7:0] rd_bin_link_q;
    logic [7:0] rd_gray_q;
    logic [7:0] used;
    logic       push_request;
    logic       push;

    d2d_sync #(.WIDTH(8)) u_rd_sync (
      .clk      (clk_link),
      .d        (rd_gray_q),
      .test_mode(1'b0),
      .q        (rd_gray_link)
    );

    always_ff @(posedge clk_link) begin
      if (link_copy_clear) begin
        rd_bin_link_q <= '0;
      end else begin
        rd_bin_link_q <= gray8_to_bin(rd_gray_link);
      end
    end

    assign free_count = rd_bin_link_q;
    assign used = wr_bin_q - rd_bin_link_q;
    assign push_request = stage_valid_q & (stage_type_q == TYPE);
    assign push = push_request & (used != 8'(CMD_FIFO_DEPTH));
    assign cmd_overflow[c] = push_request & (used == 8'(CMD_FIFO_DEPTH));

    always_comb begin
      wr_bin_d = wr_bin_q;
      if (link_clear) begin
        wr_bin_d = '0;
      end else if (push) begin
        wr_bin_d = wr_bin_q + 8'd1;
      end
    end

    assign wr_gray_d = wr_bin_d ^ (wr_bin_d >> 1);

    always_ff @(posedge clk_link) begin
      wr_bin_q <= wr_bin_d;
      wr_gray_q <= wr_gray_d;
    end

    always_ff @(posedge clk_link) begin
      wr_gray_step : assert ((^wr_gray_q === 1'bx) || link_clear || $countones(wr_gray_d ^ wr_gray_q) <= 1);
    end

    // Entries, written on the link clock and read on the fabric clock
    logic [WIDTH-1:0] entry_value [CMD_FIFO_DEPTH];

    for (genvar i = 0; i < CMD_FIFO_DEPTH; i++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] value_q;

      d2d_clock_gate u_gate (
        .clk      (clk_link),
        .enable   (push && wr_bin_q[2:0] == i),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value_q <= stage_payload_q[WIDTH-1:0];
      end

      assign entry_value[i] = value_q;
    end

    // Fab side read pointer
    logic [7:0] wr_gray_fab;
    logic [7:0] wr_bin_fab_q;
    logic [7:0] rd_bin_q;
    logic [7:0] rd_bin_d;
    logic [7:0] rd_gray_d;
    logic       pop;

    d2d_sync #(.WIDTH(8)) u_wr_sync (
      .clk      (clk_fab),
      .d        (wr_gray_q),
      .test_mode(1'b0),
      .q        (wr_gray_fab)
    );

    always_ff @(posedge clk_fab) begin
      wr_bin_fab_q <= gray8_to_bin(wr_gray_fab);
    end

    assign pop_valid = fab_read_open & (rd_bin_q != wr_bin_fab_q);
    assign pop_msg = entry_value[rd_bin_q[2:0]];
    assign pop = pop_valid & pop_ready;

    always_comb begin
      rd_bin_d = rd_bin_q;
      if (fab_clear_q) begin
        rd_bin_d = '0;
      end else if (pop) begin
        rd_bin_d = rd_bin_q + 8'd1;
      end
    end

    assign rd_gray_d = rd_bin_d ^ (rd_bin_d >> 1);

    always_ff @(posedge clk_fab) begin
      rd_bin_q <= rd_bin_d;
      rd_gray_q <= rd_gray_d;
    end

    always_ff @(posedge clk_fab) begin
      rd_gray_step : assert ((^rd_gray_q === 1'bx) || fab_clear_q || $countones(rd_gray_d ^ rd_gray_q) <= 1);
    end
  end

  // Sticky overflow of a message that found no room
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      overflow_q <= 1'b0;
    end else if (data_overflow || (|cmd_overflow)) begin
      overflow_q <= 1'b1;
    end
  end

  assign li_overflow = overflow_q;

endmodule
