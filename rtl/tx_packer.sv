// Transmit packer of the link layer.
// A DATA flit is built in a frame of four cycles, one slot per cycle, and a frame starts only when a
// message can leave the outbound crossing, so every flit carries at least one. Each cycle the heads
// that have a far credit compete in round robin, and a slot with no winner stays empty. The beats run
// through the CRC in order and are written into the replay buffer one cycle later, beat 3 with the
// stored CRC, in which the sampled fields count as zero.
module tx_packer
  import d2d_pkg::*;
(
  input  logic                 clk_link,
  input  logic                 rst,
  input  logic                 scan_en,

  // Link control
  input  logic                 link_up,
  input  logic                 init_start,

  // Outbound crossing heads
  input  logic                 lo_aw_valid,
  output logic                 lo_aw_pop,
  input  logic [AX_BITS-1:0]   lo_aw_msg,
  input  logic                 lo_ar_valid,
  output logic                 lo_ar_pop,
  input  logic [AX_BITS-1:0]   lo_ar_msg,
  input  logic                 lo_b_valid,
  output logic                 lo_b_pop,
  input  logic [B_BITS-1:0]    lo_b_msg,
  input  logic                 lo_w_valid,
  output logic                 lo_w_pop,
  input  logic [W_BITS-1:0]    lo_w_msg,
  input  logic                 lo_r_valid,
  output logic                 lo_r_pop,
  input  logic [R_BITS-1:0]    lo_r_msg,

  // Far credits, cumulative
  input  logic                 rx_ctrl_valid,
  input  logic [7:0]           rx_far_credit_aw,
  input  logic [7:0]           rx_far_credit_ar,
  input  logic [7:0]           rx_far_credit_b,
  input  logic [7:0]           rx_far_credit_wres,
  input  logic [7:0]           rx_far_credit_rres,
  input  logic [7:0]           rx_far_credit_shared,

  // Replay window
  input  logic [SEQ_BITS-1:0]  oldest_seq,

  // Replay buffer write
  output logic                 wr_valid,
  output logic [6:0]           wr_addr,
  output logic [BEAT_BITS-1:0] wr_data,
  output logic                 flit_done
);

  localparam int CHANNELS = 5;
  localparam int CH_AW = 0;
  localparam int CH_W = 1;
  localparam int CH_AR = 2;
  localparam int CH_R = 3;
  localparam int CH_B = 4;

  localparam int KINDS = 6;
  localparam int K_AW = 0;
  localparam int K_AR = 1;
  localparam int K_B = 2;
  localparam int K_WRES = 3;
  localparam int K_RRES = 4;
  localparam int K_SHARED = 5;

  // Far credit counts
  logic                 far_clk;
  logic [7:0]           far_credit_q [KINDS];
  logic [7:0]           far_credit_in [KINDS];

  assign far_credit_in[K_AW] = rx_far_credit_aw;
  assign far_credit_in[K_AR] = rx_far_credit_ar;
  assign far_credit_in[K_B] = rx_far_credit_b;
  assign far_credit_in[K_WRES] = rx_far_credit_wres;
  assign far_credit_in[K_RRES] = rx_far_credit_rres;
  assign far_credit_in[K_SHARED] = rx_far_credit_shared;

  d2d_clock_gate u_far_gate (
    .clk      (clk_link),
    .enable   (rx_ctrl_valid | init_start | rst),
    .scan_en  (scan_en),
    .gated_clk(far_clk)
  );

  // A received INIT holds the far sizes, so it wins over the clear at init_start.
  always_ff @(posedge far_clk) begin
    for (int k = 0; k < KINDS; k++) begin
      if (rst) begin
        far_credit_q[k] <= 8'd0;
      end else if (rx_ctrl_valid) begin
        far_credit_q[k] <= far_credit_in[k];
      end else begin
        far_credit_q[k] <= 8'd0;
      end
    end
  end

  // Sent counts and credit flags
  // The flags look at the registered far counts, one cycle behind the received flit, and both
  // differences are formed before the spend is known, so the spend only picks one of them.
  logic [7:0] sent_q [KINDS];
  logic [KINDS-1:0] spend;
  logic [KINDS-1:0] avail_q;

  always_ff @(posedge clk_link) begin
    for (int k = 0; k < KINDS; k++) begin
      if (rst | init_start) begin
        sent_q[k] <= 8'd0;
        avail_q[k] <= 1'b0;
      end else begin
        sent_q[k] <= spend[k] ? sent_q[k] + 8'd1 : sent_q[k];
        avail_q[k] <= spend[k] ? (far_credit_q[k] - sent_q[k] != 8'd1) : (far_credit_q[k] != sent_q[k]);
      end
    end
  end

  // Channel requests
  logic [CHANNELS-1:0] head_valid;
  logic [CHANNELS-1:0] eligible;

  assign head_valid[CH_AW] = lo_aw_valid;
  assign head_valid[CH_W] = lo_w_valid;
  assign head_valid[CH_AR] = lo_ar_valid;
  assign head_valid[CH_R] = lo_r_valid;
  assign head_valid[CH_B] = lo_b_valid;

  assign eligible[CH_AW] = head_valid[CH_AW] & avail_q[K_AW];
  assign eligible[CH_W] = head_valid[CH_W] & (avail_q[K_WRES] | avail_q[K_SHARED]);
  assign eligible[CH_AR] = head_valid[CH_AR] & avail_q[K_AR];
  assign eligible[CH_R] = head_valid[CH_R] & (avail_q[K_RRES] | avail_q[K_SHARED]);
  assign eligible[CH_B] = head_valid[CH_B] & avail_q[K_B];

  // Frame control
  logic                frame_active_q;
  logic [1:0]          frame_beat_q;
  logic [SEQ_BITS-1:0] frame_seq_q;
  logic [SEQ_BITS-1:0] next_seq_q;
  logic                window_open_q;
  logic                any_eligible;
  logic                frame_start;
  logic                take;
  logic [SEQ_BITS-1:0] window_used;

  assign any_eligible = |eligible;
  assign frame_start = ~frame_active_q & link_up & window_open_q & any_eligible;
  assign take = (frame_start | frame_active_q) & link_up & any_eligible;
  assign window_used = next_seq_q - oldest_seq;

  always_ff @(posedge clk_link) begin
    if (rst | init_start) begin
      frame_active_q <= 1'b0;
      frame_beat_q <= 2'd0;
      frame_seq_q <= '0;
      next_seq_q <= '0;
      window_open_q <= 1'b0;
    end else begin
      window_open_q <= window_used < SEQ_BITS'(REPLAY_FLITS);
      if (frame_start) begin
        frame_active_q <= 1'b1;
        frame_beat_q <= 2'd1;
        frame_seq_q <= next_seq_q;
        next_seq_q <= next_seq_q + 1'b1;
      end else if (frame_active_q) begin
        frame_active_q <= frame_beat_q != 2'd3;
        frame_beat_q <= frame_beat_q + 2'd1;
      end
    end
  end

  // Round robin grant
  // The mask holds the channels after the last grant, and the lowest of them that is eligible wins.
  logic [CHANNELS-1:0] after_last_q;
  logic [CHANNELS-1:0] eligible_after;
  logic [CHANNELS-1:0] grant_after;
  logic [CHANNELS-1:0] grant_first;
  logic [CHANNELS-1:0] grant;
  logic [CHANNELS-1:0] pop;

  assign eligible_after = eligible & after_last_q;
  assign grant_after = eligible_after & (~eligible_after + 1'b1);
  assign grant_first = eligible & (~eligible + 1'b1);
  assign grant = (|eligible_after) ? grant_after : grant_first;

  always_ff @(posedge clk_link) begin
    if (rst) begin
      after_last_q <= '1;
    end else if (take) begin
      after_last_q <= ~(grant | (grant - 1'b1));
    end
  end

  assign pop = grant & {CHANNELS{take}};

  assign lo_aw_pop = pop[CH_AW];
  assign lo_w_pop = pop[CH_W];
  assign lo_ar_pop = pop[CH_AR];
  assign lo_r_pop = pop[CH_R];
  assign lo_b_pop = pop[CH_B];

  // Credit spend, reserved before shared
  logic w_kind;
  logic r_kind;

  assign w_kind = avail_q[K_WRES] ? KIND_RESERVED : KIND_SHARED;
  assign r_kind = avail_q[K_RRES] ? KIND_RESERVED : KIND_SHARED;

  assign spend[K_AW] = pop[CH_AW];
  assign spend[K_AR] = pop[CH_AR];
  assign spend[K_B] = pop[CH_B];
  assign spend[K_WRES] = pop[CH_W] & avail_q[K_WRES];
  assign spend[K_RRES] = pop[CH_R] & avail_q[K_RRES];
  assign spend[K_SHARED] = (pop[CH_W] & ~avail_q[K_WRES]) | (pop[CH_R] & ~avail_q[K_RRES]);

  // Slot select
  // The staged slot keeps only the payload bits that a message can set, since W is the widest.
  localparam int STAGED_BITS = 4 + W_BITS;

  logic [STAGED_BITS-1:0] slot;

  always_comb begin
    slot = '0;
    if (pop[CH_AW]) begin
      slot = slot | {SLOT_AW, 1'b0, W_BITS'(lo_aw_msg)};
    end
    if (pop[CH_W]) begin
      slot = slot | {SLOT_W, w_kind, W_BITS'(lo_w_msg)};
    end
    if (pop[CH_AR]) begin
      slot = slot | {SLOT_AR, 1'b0, W_BITS'(lo_ar_msg)};
    end
    if (pop[CH_R]) begin
      slot = slot | {SLOT_R, r_kind, W_BITS'(lo_r_msg)};
    end
    if (pop[CH_B]) begin
      slot = slot | {SLOT_B, 1'b0, W_BITS'(lo_b_msg)};
    end
  end

  // Slot stage
  logic                 load_slot;
  logic                 slot_clk;
  logic                 slot_valid_q;
  logic [1:0]           slot_beat_q;
  logic [SEQ_BITS-1:0]  slot_seq_q;
  logic [STAGED_BITS-1:0] slot_q;

  assign load_slot = frame_start | frame_active_q;

  always_ff @(posedge clk_link) begin
    if (rst | init_start) begin
      slot_valid_q <= 1'b0;
      slot_beat_q <= 2'd0;
      slot_seq_q <= '0;
    end else begin
      slot_valid_q <= load_slot;
      slot_beat_q <= frame_active_q ? frame_beat_q : 2'd0;
      slot_seq_q <= frame_active_q ? frame_seq_q : next_seq_q;
    end
  end

  d2d_clock_gate u_slot_gate (
    .clk      (clk_link),
    .enable   (load_slot | rst),
    .scan_en  (scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      slot_q <= '0;
    end else begin
      slot_q <= slot;
    end
  end

  // Stored CRC
  // Beat 0 carries the flit type and sequence number, and its sampled fields are left at zero. Each
  // beat's own term is registered first, and the running state only adds the 512-bit advance of the
  // previous state, so the wide XOR tree and the state loop sit in different cycles.
  logic [CTRL_BITS-1:0] slot_control;
  logic [31:0]          beat_term;

  always_comb begin
    slot_control = '0;
    if (slot_beat_q == 2'd0) begin
      slot_control[CF_TYPE_LSB +: 2] = FLIT_DATA;
      slot_control[CF_SEQ_LSB +: SEQ_BITS] = slot_seq_q;
    end
  end

  crc32_beat u_beat_crc (
    .crc_in ((slot_beat_q == 2'd0) ? CRC_INIT : 32'd0),
    .beat   ({slot_q[STAGED_BITS-1 -: 4], (PAYLOAD_BITS - W_BITS)'(0), slot_q[W_BITS-1:0], slot_control}),
    .crc_out(beat_term)
  );

  // Write stage
  logic                 write_clk;
  logic                 write_valid_q;
  logic [1:0]           write_beat_q;
  logic [SEQ_BITS-1:0]  write_seq_q;
  logic [STAGED_BITS-1:0] write_slot_q;
  logic [31:0]          beat_term_q;
  logic [31:0]          state_q;
  logic [31:0]          state_advance;
  logic [31:0]          state_now;
  logic [CTRL_BITS-1:0] write_control;

  always_ff @(posedge clk_link) begin
    if (rst | init_start) begin
      write_valid_q <= 1'b0;
      write_beat_q <= 2'd0;
      write_seq_q <= '0;
    end else begin
      write_valid_q <= slot_valid_q;
      write_beat_q <= slot_beat_q;
      write_seq_q <= slot_seq_q;
    end
  end

  d2d_clock_gate u_write_gate (
    .clk      (clk_link),
    .enable   (slot_valid_q | rst),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_slot_q <= '0;
      beat_term_q <= 32'd0;
    end else begin
      write_slot_q <= slot_q;
      beat_term_q <= beat_term;
    end
  end

  crc32_beat #(
    .DATA_BITS(1),
    .TAIL_BITS(BEAT_BITS - 1)
  ) u_state_crc (
    .crc_in (state_q),
    .beat   (1'b0),
    .crc_out(state_advance)
  );

  assign state_now = ((write_beat_q == 2'd0) ? 32'd0 : state_advance) ^ beat_term_q;

  logic state_clk;

  d2d_clock_gate u_state_gate (
    .clk      (clk_link),
    .enable   (write_valid_q | rst),
    .scan_en  (scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      state_q <= 32'd0;
    end else begin
      state_q <= state_now;
    end
  end

  always_comb begin
    write_control = '0;
    if (write_beat_q == 2'd0) begin
      write_control[CF_TYPE_LSB +: 2] = FLIT_DATA;
      write_control[CF_SEQ_LSB +: SEQ_BITS] = write_seq_q;
    end
    if (write_beat_q == 2'd3) begin
      write_control[CF_CRC_LSB +: 32] = state_now ^ CRC_XOR_OUT;
    end
  end

  logic [SLOT_BITS-1:0] write_slot;

  assign write_slot = {write_slot_q[STAGED_BITS-1 -: 4], (PAYLOAD_BITS - W_BITS)'(0), write_slot_q[W_BITS-1:0]};

  assign wr_valid = write_valid_q;
  assign wr_addr = {write_seq_q[4:0], write_beat_q};
  assign wr_data = {write_slot, write_control};
  assign flit_done = write_valid_q & (write_beat_q == 2'd3);

endmodule
