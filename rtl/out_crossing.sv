// Outbound crossing from the fabric clock to the link clock. W and R beats share
// five 64x64 register files, split into 32-entry W and R regions with their own
// Gray pointers, and AW, AR and B pass through 8-entry flop FIFOs. The link side
// prefetches up to three heads per register-file channel, so either channel can
// be popped in every link cycle. No pointer is changed by a domain reset, only
// by fab_clear and link_clear.
module out_crossing
  import d2d_pkg::*;
(
  input  logic                clk_fab,
  input  logic                rst_fab,
  input  logic                clk_link,
  input  logic                rst_link,
  input  logic                scan_en,
  input  logic                fab_clear,
  input  logic                link_clear,

  input  logic                fo_aw_valid,
  output logic                fo_aw_ready,
  input  logic [AX_BITS-1:0]  fo_aw_msg,
  input  logic                fo_w_valid,
  output logic                fo_w_ready,
  input  logic [W_BITS-1:0]   fo_w_msg,
  input  logic                fo_ar_valid,
  output logic                fo_ar_ready,
  input  logic [AX_BITS-1:0]  fo_ar_msg,
  input  logic                fo_r_valid,
  output logic                fo_r_ready,
  input  logic [R_BITS-1:0]   fo_r_msg,
  input  logic                fo_b_valid,
  output logic                fo_b_ready,
  input  logic [B_BITS-1:0]   fo_b_msg,

  output logic                lo_aw_valid,
  input  logic                lo_aw_pop,
  output logic [AX_BITS-1:0]  lo_aw_msg,
  output logic                lo_ar_valid,
  input  logic                lo_ar_pop,
  output logic [AX_BITS-1:0]  lo_ar_msg,
  output logic                lo_b_valid,
  input  logic                lo_b_pop,
  output logic [B_BITS-1:0]   lo_b_msg,
  output logic                lo_w_valid,
  input  logic                lo_w_pop,
  output logic [W_BITS-1:0]   lo_w_msg,
  output logic                lo_r_valid,
  input  logic                lo_r_pop,
  output logic [R_BITS-1:0]   lo_r_msg
);

  localparam int REGION_PTR_BITS = $clog2(OUT_W_ENTRIES) + 1;
  localparam int HEAD_DEPTH = 3;

  function automatic logic [3:0] gray4_to_bin(input logic [3:0] gray);
    logic [3:0] bin;
    bin[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

  function automatic logic [5:0] gray6_to_bin(input logic [5:0] gray);
    logic [5:0] bin;
    bin[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

  function automatic logic [1:0] head_index_next(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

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

  // AW, AR and B flop FIFOs
  for (genvar c = 0; c < 3; c++) begin : g_cmd
    localparam int WIDTH = (c == 2) ? B_BITS : AX_BITS;

    logic             push_valid;
    logic             push_ready;
    logic [WIDTH-1:0] push_msg;
    logic             pop_request;
    logic             pop_valid;
    logic [WIDTH-1:0] pop_msg;

    if (c == 0) begin : g_aw
      assign push_valid = fo_aw_valid;
      assign push_msg = fo_aw_msg;
      assign fo_aw_ready = push_ready;
      assign pop_request = lo_aw_pop;
      assign lo_aw_valid = pop_valid;
      assign lo_aw_msg = pop_msg;
    end else if (c == 1) begin : g_ar
      assign push_valid = fo_ar_valid;
      assign push_msg = fo_ar_msg;
      assign fo_ar_ready = push_ready;
      assign pop_request = lo_ar_pop;
      assign lo_ar_valid = pop_valid;
      assign lo_ar_msg = pop_msg;
    end else begin : g_b
      assign push_valid = fo_b_valid;
      assign push_msg = fo_b_msg;
      assign fo_b_ready = push_ready;
      assign pop_request = lo_b_pop;
      assign lo_b_valid = pop_valid;
      assign lo_b_msg = pop_msg;
    end

    // Fab side write pointer
    logic [3:0] wr_bin_q;
    logic [3:0] wr_bin_d;
    logic [3:0] wr_gray_q;
    logic [3:0] wr_gray_d;
    logic [3:0] rd_gray_fab;
    logic [3:0] rd_bin_fab_q;
    logic [3:0] rd_gray_q;
    logic       push;

    assign push_ready = (wr_bin_q ^ rd_bin_fab_q) != 4'b1000;
    assign push = push_valid & push_ready;

    always_comb begin
      wr_bin_d = wr_bin_q;
      if (fab_clear) begin
        wr_bin_d = '0;
      end else if (push) begin
        wr_bin_d = wr_bin_q + 4'd1;
      end
    end

    assign wr_gray_d = wr_bin_d ^ (wr_bin_d >> 1);

    always_ff @(posedge clk_fab) begin
      wr_bin_q <= wr_bin_d;
      wr_gray_q <= wr_gray_d;
    end

    always_ff @(posedge clk_fab) begin
      wr_gray_step : assert ((^wr_gray_q === 1'bx) || fab_clear || $countones(wr_gray_d ^ wr_gray_q) <= 1);
    end

    d2d_sync #(.WIDTH(4)) u_rd_sync (
      .clk      (clk_fab),
      .d        (rd_gray_q),
      .test_mode(1'b0),
      .q        (rd_gray_fab)
    );

    always_ff @(posedge clk_fab) begin
      rd_bin_fab_q <= gray4_to_bin(rd_gray_fab);
    end

    // Entries, written on the fabric clock and read on the link clock
    logic [WIDTH-1:0] entry_value [8];

    for (genvar i = 0; i < 8; i++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] value_q;

      d2d_clock_gate u_gate (
        .clk      (clk_fab),
        .enable   (push && wr_bin_q[2:0] == i),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value_q <= push_msg;
      end

      assign entry_value[i] = value_q;
    end

    // Link side read pointer
    logic [3:0] wr_gray_link;
    logic [3:0] wr_bin_link_q;
    logic [3:0] rd_bin_q;
    logic [3:0] rd_bin_d;
    logic [3:0] rd_gray_d;
    logic       pop;

    d2d_sync #(.WIDTH(4)) u_wr_sync (
      .clk      (clk_link),
      .d        (wr_gray_q),
      .test_mode(1'b0),
      .q        (wr_gray_link)
    );

    always_ff @(posedge clk_link) begin
      if (link_copy_clear) begin
        wr_bin_link_q <= '0;
      end else begin
        wr_bin_link_q <= gray4_to_bin(wr_gray_link);
      end
    end

    assign pop_valid = rd_bin_q != wr_bin_link_q;
    assign pop_msg = entry_value[rd_bin_q[2:0]];
    assign pop = pop_request & pop_valid;

    always_comb begin
      rd_bin_d = rd_bin_q;
      if (link_clear) begin
        rd_bin_d = '0;
      end else if (pop) begin
        rd_bin_d = rd_bin_q + 4'd1;
      end
    end

    assign rd_gray_d = rd_bin_d ^ (rd_bin_d >> 1);

    always_ff @(posedge clk_link) begin
      rd_bin_q <= rd_bin_d;
      rd_gray_q <= rd_gray_d;
    end

    always_ff @(posedge clk_link) begin
      rd_gray_step : assert ((^rd_gray_q === 1'bx) || link_clear || $countones(rd_gray_d ^ rd_gray_q) <= 1);
    end
  end

  // Fab side holding registers for W and R
  logic              w_hold_valid_q;
  logic [W_BITS-1:0] w_hold_q;
  logic              w_hold_clk;
  logic              w_load;
  logic              r_hold_valid_q;
  logic [R_BITS-1:0] r_hold_q;
  logic              r_hold_clk;
  logic              r_load;

  // Fab side region write pointers and read pointer copies
  logic [REGION_PTR_BITS-1:0] w_wr_bin_q;
  logic [REGION_PTR_BITS-1:0] w_wr_bin_d;
  logic [REGION_PTR_BITS-1:0] w_wr_gray_q;
  logic [REGION_PTR_BITS-1:0] w_wr_gray_d;
  logic [REGION_PTR_BITS-1:0] r_wr_bin_q;
  logic [REGION_PTR_BITS-1:0] r_wr_bin_d;
  logic [REGION_PTR_BITS-1:0] r_wr_gray_q;
  logic [REGION_PTR_BITS-1:0] r_wr_gray_d;
  logic [REGION_PTR_BITS-1:0] w_rd_gray_fab;
  logic [REGION_PTR_BITS-1:0] r_rd_gray_fab;
  logic [REGION_PTR_BITS-1:0] w_rd_bin_fab_q;
  logic [REGION_PTR_BITS-1:0] r_rd_bin_fab_q;
  logic [REGION_PTR_BITS-1:0] w_rd_gray_q;
  logic [REGION_PTR_BITS-1:0] r_rd_gray_q;

  logic w_room;
  logic r_room;
  logic w_want;
  logic r_want;
  logic grant_w;
  logic grant_r;
  logic prefer_r_q;

  // Write port arbitration
  assign w_room = (w_wr_bin_q ^ w_rd_bin_fab_q) != {1'b1, {(REGION_PTR_BITS - 1){1'b0}}};
  assign r_room = (r_wr_bin_q ^ r_rd_bin_fab_q) != {1'b1, {(REGION_PTR_BITS - 1){1'b0}}};
  assign w_want = w_hold_valid_q & w_room;
  assign r_want = r_hold_valid_q & r_room;
  assign grant_w = w_want & (~r_want | ~prefer_r_q);
  assign grant_r = r_want & (~w_want | prefer_r_q);

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      prefer_r_q <= 1'b0;
    end else if (grant_w) begin
      prefer_r_q <= 1'b1;
    end else if (grant_r) begin
      prefer_r_q <= 1'b0;
    end
  end

  assign fo_w_ready = ~w_hold_valid_q | grant_w;
  assign fo_r_ready = ~r_hold_valid_q | grant_r;
  assign w_load = fo_w_valid & fo_w_ready;
  assign r_load = fo_r_valid & fo_r_ready;

  always_ff @(posedge clk_fab) begin
    if (rst_fab || fab_clear) begin
      w_hold_valid_q <= 1'b0;
      r_hold_valid_q <= 1'b0;
    end else begin
      w_hold_valid_q <= w_load | (w_hold_valid_q & ~grant_w);
      r_hold_valid_q <= r_load | (r_hold_valid_q & ~grant_r);
    end
  end

  d2d_clock_gate u_w_hold_gate (
    .clk      (clk_fab),
    .enable   (w_load),
    .scan_en  (scan_en),
    .gated_clk(w_hold_clk)
  );

  always_ff @(posedge w_hold_clk) begin
    w_hold_q <= fo_w_msg;
  end

  d2d_clock_gate u_r_hold_gate (
    .clk      (clk_fab),
    .enable   (r_load),
    .scan_en  (scan_en),
    .gated_clk(r_hold_clk)
  );

  always_ff @(posedge r_hold_clk) begin
    r_hold_q <= fo_r_msg;
  end

  // Region write pointers
  always_comb begin
    w_wr_bin_d = w_wr_bin_q;
    r_wr_bin_d = r_wr_bin_q;
    if (fab_clear) begin
      w_wr_bin_d = '0;
      r_wr_bin_d = '0;
    end else begin
      if (grant_w) begin
        w_wr_bin_d = w_wr_bin_q + 1'b1;
      end
      if (grant_r) begin
        r_wr_bin_d = r_wr_bin_q + 1'b1;
      end
    end
  end

  assign w_wr_gray_d = w_wr_bin_d ^ (w_wr_bin_d >> 1);
  assign r_wr_gray_d = r_wr_bin_d ^ (r_wr_bin_d >> 1);

  always_ff @(posedge clk_fab) begin
    w_wr_bin_q <= w_wr_bin_d;
    w_wr_gray_q <= w_wr_gray_d;
    r_wr_bin_q <= r_wr_bin_d;
    r_wr_gray_q <= r_wr_gray_d;
  end

  always_ff @(posedge clk_fab) begin
    w_wr_gray_step : assert ((^w_wr_gray_q === 1'bx) || fab_clear || $countones(w_wr_gray_d ^ w_wr_gray_q) <= 1);
    r_wr_gray_step : assert ((^r_wr_gray_q === 1'bx) || fab_clear || $countones(r_wr_gray_d ^ r_wr_gray_q) <= 1);
  end

  d2d_sync #(.WIDTH(REGION_PTR_BITS)) u_w_rd_sync (
    .clk      (clk_fab),
    .d        (w_rd_gray_q),
    .test_mode(1'b0),
    .q        (w_rd_gray_fab)
  );

  d2d_sync #(.WIDTH(REGION_PTR_BITS)) u_r_rd_sync (
    .clk      (clk_fab),
    .d        (r_rd_gray_q),
    .test_mode(1'b0),
    .q        (r_rd_gray_fab)
  );

  always_ff @(posedge clk_fab) begin
    w_rd_bin_fab_q <= gray6_to_bin(w_rd_gray_fab);
    r_rd_bin_fab_q <= gray6_to_bin(r_rd_gray_fab);
  end

  // Register files, W region in entries 0 to 31 and R region in 32 to 63
  logic                      ram_wen;
  logic [5:0]                ram_waddr;
  logic [SLOT_BITS-1:0]      ram_wdata;
  logic [SLOT_BITS-1:0]      ram_wmask;
  logic                      ram_ren;
  logic [5:0]                ram_raddr;
  logic [SLOT_BITS-1:0]      ram_rdata;

  assign ram_wen = grant_w | grant_r;
  assign ram_waddr = grant_r ? {1'b1, r_wr_bin_q[4:0]} : {1'b0, w_wr_bin_q[4:0]};
  assign ram_wdata[W_BITS-1:0] = grant_r ? {{(W_BITS - R_BITS){1'b0}}, r_hold_q} : w_hold_q;
  assign ram_wdata[SLOT_BITS-1:W_BITS] = '0;
  assign ram_wmask[W_BITS-1:0] = '1;
  assign ram_wmask[SLOT_BITS-1:W_BITS] = '0;

  for (genvar m = 0; m < 5; m++) begin : g_ram
    d2d_sram_2c #(.DEPTH(64)) u_ram (
      .wclk     (clk_fab),
      .wen_in   (ram_wen),
      .waddr_in (ram_waddr),
      .wdata_in (ram_wdata[m*64 +: 64]),
      .wmask_in (ram_wmask[m*64 +: 64]),
      .rclk     (clk_link),
      .ren_in   (ram_ren),
      .raddr_in (ram_raddr),
      .rdata_out(ram_rdata[m*64 +: 64])
    );
  end

  // Link side region read pointers
  logic [REGION_PTR_BITS-1:0] w_wr_gray_link;
  logic [REGION_PTR_BITS-1:0] r_wr_gray_link;
  logic [REGION_PTR_BITS-1:0] w_wr_bin_link_q;
  logic [REGION_PTR_BITS-1:0] r_wr_bin_link_q;
  logic [REGION_PTR_BITS-1:0] w_rd_bin_q;
  logic [REGION_PTR_BITS-1:0] w_rd_bin_d;
  logic [REGION_PTR_BITS-1:0] w_rd_gray_d;
  logic [REGION_PTR_BITS-1:0] r_rd_bin_q;
  logic [REGION_PTR_BITS-1:0] r_rd_bin_d;
  logic [REGION_PTR_BITS-1:0] r_rd_gray_d;

  d2d_sync #(.WIDTH(REGION_PTR_BITS)) u_w_wr_sync (
    .clk      (clk_link),
    .d        (w_wr_gray_q),
    .test_mode(1'b0),
    .q        (w_wr_gray_link)
  );

  d2d_sync #(.WIDTH(REGION_PTR_BITS)) u_r_wr_sync (
    .clk      (clk_link),
    .d        (r_wr_gray_q),
    .test_mode(1'b0),
    .q        (r_wr_gray_link)
  );

  always_ff @(posedge clk_link) begin
    if (link_copy_clear) begin
      w_wr_bin_link_q <= '0;
      r_wr_bin_link_q <= '0;
    end else begin
      w_wr_bin_link_q <= gray6_to_bin(w_wr_gray_link);
      r_wr_bin_link_q <= gray6_to_bin(r_wr_gray_link);
    end
  end

  // A prefetch read is issued while the channel has fewer than three heads
  // stored or in flight, so the count never waits on the pop of this cycle.
  logic       w_avail;
  logic       r_avail;
  logic       w_can_issue;
  logic       r_can_issue;
  logic       issue_w;
  logic       issue_r;
  logic       issue_prefer_r_q;
  logic [1:0] w_occupancy_q;
  logic [1:0] r_occupancy_q;
  logic       read_valid_q;
  logic       read_is_r_q;
  logic       w_pop;
  logic       r_pop;

  assign w_avail = w_rd_bin_q != w_wr_bin_link_q;
  assign r_avail = r_rd_bin_q != r_wr_bin_link_q;
  assign w_can_issue = w_avail & (w_occupancy_q != 2'(HEAD_DEPTH));
  assign r_can_issue = r_avail & (r_occupancy_q != 2'(HEAD_DEPTH));
  assign issue_w = w_can_issue & (~r_can_issue | ~issue_prefer_r_q);
  assign issue_r = r_can_issue & (~w_can_issue | issue_prefer_r_q);

  assign ram_ren = issue_w | issue_r;
  assign ram_raddr = issue_r ? {1'b1, r_rd_bin_q[4:0]} : {1'b0, w_rd_bin_q[4:0]};

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      issue_prefer_r_q <= 1'b0;
    end else if (issue_w) begin
      issue_prefer_r_q <= 1'b1;
    end else if (issue_r) begin
      issue_prefer_r_q <= 1'b0;
    end
  end

  always_comb begin
    w_rd_bin_d = w_rd_bin_q;
    r_rd_bin_d = r_rd_bin_q;
    if (link_clear) begin
      w_rd_bin_d = '0;
      r_rd_bin_d = '0;
    end else begin
      if (issue_w) begin
        w_rd_bin_d = w_rd_bin_q + 1'b1;
      end
      if (issue_r) begin
        r_rd_bin_d = r_rd_bin_q + 1'b1;
      end
    end
  end

  assign w_rd_gray_d = w_rd_bin_d ^ (w_rd_bin_d >> 1);
  assign r_rd_gray_d = r_rd_bin_d ^ (r_rd_bin_d >> 1);

  always_ff @(posedge clk_link) begin
    w_rd_bin_q <= w_rd_bin_d;
    w_rd_gray_q <= w_rd_gray_d;
    r_rd_bin_q <= r_rd_bin_d;
    r_rd_gray_q <= r_rd_gray_d;
  end

  always_ff @(posedge clk_link) begin
    w_rd_gray_step : assert ((^w_rd_gray_q === 1'bx) || link_clear || $countones(w_rd_gray_d ^ w_rd_gray_q) <= 1);
    r_rd_gray_step : assert ((^r_rd_gray_q === 1'bx) || link_clear || $countones(r_rd_gray_d ^ r_rd_gray_q) <= 1);
  end

  always_ff @(posedge clk_link) begin
    if (rst_link || link_clear) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= ram_ren;
    end
  end

  always_ff @(posedge clk_link) begin
    read_is_r_q <= issue_r;
  end

  // Head buffers
  logic [1:0]        w_head_count_q;
  logic [1:0]        w_head_wr_q;
  logic [1:0]        w_head_rd_q;
  logic [W_BITS-1:0] w_head_value [HEAD_DEPTH];
  logic [1:0]        r_head_count_q;
  logic [1:0]        r_head_wr_q;
  logic [1:0]        r_head_rd_q;
  logic [R_BITS-1:0] r_head_value [HEAD_DEPTH];
  logic              w_capture;
  logic              r_capture;

  assign w_capture = read_valid_q & ~read_is_r_q;
  assign r_capture = read_valid_q & read_is_r_q;

  assign lo_w_valid = w_head_count_q != 2'd0;
  assign lo_r_valid = r_head_count_q != 2'd0;
  assign lo_w_msg = (w_head_rd_q == 2'd2) ? w_head_value[2] : ((w_head_rd_q == 2'd1) ? w_head_value[1] : w_head_value[0]);
  assign lo_r_msg = (r_head_rd_q == 2'd2) ? r_head_value[2] : ((r_head_rd_q == 2'd1) ? r_head_value[1] : r_head_value[0]);
  assign w_pop = lo_w_pop & lo_w_valid;
  assign r_pop = lo_r_pop & lo_r_valid;

  always_ff @(posedge clk_link) begin
    if (rst_link || link_clear) begin
      w_occupancy_q <= 2'd0;
      r_occupancy_q <= 2'd0;
      w_head_count_q <= 2'd0;
      r_head_count_q <= 2'd0;
      w_head_wr_q <= 2'd0;
      r_head_wr_q <= 2'd0;
      w_head_rd_q <= 2'd0;
      r_head_rd_q <= 2'd0;
    end else begin
      w_occupancy_q <= w_occupancy_q + 2'(issue_w) - 2'(w_pop);
      r_occupancy_q <= r_occupancy_q + 2'(issue_r) - 2'(r_pop);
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
      .clk      (clk_link),
      .enable   (w_capture && w_head_wr_q == i),
      .scan_en  (scan_en),
      .gated_clk(w_clk)
    );

    always_ff @(posedge w_clk) begin
      w_value_q <= ram_rdata[W_BITS-1:0];
    end

    d2d_clock_gate u_r_gate (
      .clk      (clk_link),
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

  logic unused_rdata;
  assign unused_rdata = ^ram_rdata[SLOT_BITS-1:W_BITS];

endmodule
