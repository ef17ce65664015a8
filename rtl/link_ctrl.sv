// Link bring-up and take-down.
// After reset, or when the link leaves UP, we first flush both crossings with
// the fabric side (request, acknowledge, clear, release) and only then start
// sending INIT. INIT goes out with heard = 0 until any INIT arrives, then with
// heard = 1 until an INIT with heard = 1 or any good non-INIT flit arrives, and
// the link is up. An up link restarts on INIT with heard = 0 or on a fabric
// restart.
module link_ctrl
  import d2d_pkg::*;
(
  input  logic       clk_link,
  input  logic       rst,
  input  logic       scan_en,

  // Credit limits from the registers
  input  logic [3:0] cfg_credit_aw,
  input  logic [3:0] cfg_credit_ar,
  input  logic [3:0] cfg_credit_b,
  input  logic [6:0] cfg_credit_wres,
  input  logic [6:0] cfg_credit_rres,
  input  logic [6:0] cfg_credit_shared,

  // Fabric side of the flush, fabric clock
  input  logic       fab_ack,
  input  logic       fab_restart,

  // Check result of the received flit
  input  logic       flit_good,
  input  logic [1:0] flit_type,
  input  logic       flit_heard,

  // Link state
  output logic       link_up,
  output logic       link_req,
  output logic       link_clear,
  output logic       init_send,
  output logic       init_heard,
  output logic       init_start,

  // Credit limits for this link session
  output logic [3:0] size_aw,
  output logic [3:0] size_ar,
  output logic [3:0] size_b,
  output logic [6:0] size_wres,
  output logic [6:0] size_rres,
  output logic [6:0] size_shared,

  output logic       evt_link_restart
);

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_REQUEST,
    FLUSH_CLEAR,
    FLUSH_RELEASE,
    INIT_UNHEARD,
    INIT_HEARD,
    UP
  } state_t;

  state_t state_q;
  state_t state_next;

  // Fabric handshake synchronizer
  logic fab_ack_sync;
  logic fab_restart_sync;

  d2d_sync #(
    .WIDTH(2)
  ) u_fab_sync (
    .clk      (clk_link),
    .d        ({fab_restart, fab_ack}),
    .test_mode(1'b0),
    .q        ({fab_restart_sync, fab_ack_sync})
  );

  // Quiet time after going down
  // An INIT that the far side sent before our reset can still be in flight. We stay down for
  // DOWN_CYCLES, longer than a link round trip, so that no INIT of the far side's old session
  // brings the new one up.
  localparam int DOWN_CYCLES = 128;

  logic [7:0] down_count_q;
  logic       down_done;

  assign down_done = down_count_q == 8'(DOWN_CYCLES);

  // Settle time before a new flush request
  // A reset can withdraw our request after the fabric side has taken it, and its acknowledge of
  // that old request can still arrive a few cycles after the reset ends (4 link and 3 fabric
  // cycles at most). Taken as the acknowledge of a new request, it would finish our handshake
  // while the fabric side waits in its drain. We request only after ACK_SETTLE_CYCLES, so a late
  // acknowledge is seen first and waited out.
  localparam int ACK_SETTLE_CYCLES = 16;

  logic ack_settled;

  assign ack_settled = down_count_q >= 8'(ACK_SETTLE_CYCLES);

  // A fabric restart that sends us back to FLUSH_IDLE starts the count again: the fabric side
  // can acknowledge the withdrawn request out of its reset, and the new request must wait that out.
  logic restart_idle;

  assign restart_idle = (state_next == FLUSH_IDLE) & (state_q != FLUSH_IDLE);

  always_ff @(posedge clk_link) begin
    if (rst | (state_q == UP) | restart_idle) begin
      down_count_q <= '0;
    end else if (!down_done) begin
      down_count_q <= down_count_q + 8'd1;
    end
  end

  // Received flit classes
  logic heard_init;
  logic unheard_init;
  logic other_flit;
  logic init_begin;

  assign heard_init = flit_good & (flit_type == FLIT_INIT) & flit_heard;
  assign unheard_init = flit_good & (flit_type == FLIT_INIT) & ~flit_heard;
  assign other_flit = flit_good & ((flit_type == FLIT_DATA) | (flit_type == FLIT_CTRL));

  // Next state
  always_comb begin
    state_next = state_q;
    case (state_q)
      FLUSH_IDLE: begin
        if (!fab_ack_sync & ack_settled) begin
          state_next = FLUSH_REQUEST;
        end
      end
      FLUSH_REQUEST: begin
        if (fab_ack_sync) begin
          state_next = FLUSH_CLEAR;
        end
      end
      // A fabric reset right after our request can acknowledge it on its reset edge and then,
      // out of reset, take the request's tail as a new one and wait in its drain. Its restart
      // level shows that reset, so we start the flush again rather than come up without it.
      FLUSH_CLEAR: begin
        if (fab_restart_sync) begin
          state_next = FLUSH_IDLE;
        end else begin
          state_next = FLUSH_RELEASE;
        end
      end
      FLUSH_RELEASE: begin
        if (fab_restart_sync) begin
          state_next = FLUSH_IDLE;
        end else if (!fab_ack_sync & down_done) begin
          state_next = INIT_UNHEARD;
        end
      end
      // The two bits of the fabric synchronizer can resolve a link cycle apart, so the acknowledge
      // can fall before the restart of the same fabric reset shows, and we leave FLUSH_RELEASE
      // without it. A restart seen while we send INIT starts the flush again. In the heard state
      // a good DATA or CTRL flit is taken as the link comes up, so the restart waits out its
      // check cycle as in UP.
      INIT_UNHEARD: begin
        if (fab_restart_sync) begin
          state_next = FLUSH_IDLE;
        end else if (heard_init | unheard_init) begin
          state_next = INIT_HEARD;
        end
      end
      INIT_HEARD: begin
        if (fab_restart_sync & ~flit_good) begin
          state_next = FLUSH_IDLE;
        end else if (heard_init | other_flit) begin
          state_next = UP;
        end
      end
      // A fabric restart waits out a good flit's check cycle, so that fields
      // given as the link goes down are never those of a DATA or CTRL flit.
      // The restart level stays high until our flush request reaches it.
      UP: begin
        if (unheard_init | (fab_restart_sync & ~flit_good)) begin
          state_next = FLUSH_IDLE;
        end
      end
      default: begin
        state_next = FLUSH_IDLE;
      end
    endcase
  end

  assign init_begin = (state_q == FLUSH_RELEASE) & (state_next == INIT_UNHEARD);

  // State and registered outputs
  always_ff @(posedge clk_link) begin
    if (rst) begin
      state_q <= FLUSH_IDLE;
      link_up <= 1'b0;
      link_req <= 1'b0;
      link_clear <= 1'b0;
      init_send <= 1'b0;
      init_heard <= 1'b0;
      init_start <= 1'b0;
      evt_link_restart <= 1'b0;
    end else begin
      state_q <= state_next;
      link_up <= state_next == UP;
      link_req <= (state_next == FLUSH_REQUEST) | (state_next == FLUSH_CLEAR);
      link_clear <= state_next == FLUSH_CLEAR;
      init_send <= (state_next == INIT_UNHEARD) | (state_next == INIT_HEARD);
      init_heard <= state_next == INIT_HEARD;
      init_start <= init_begin;
      evt_link_restart <= (state_q == UP) & (state_next != UP);
    end
  end

  // Credit limits, latched as INIT starts
  logic size_clk;

  d2d_clock_gate u_size_gate (
    .clk      (clk_link),
    .enable   (init_begin | rst),
    .scan_en  (scan_en),
    .gated_clk(size_clk)
  );

  always_ff @(posedge size_clk) begin
    if (rst) begin
      size_aw <= 4'(RESET_CREDIT_AW);
      size_ar <= 4'(RESET_CREDIT_AR);
      size_b <= 4'(RESET_CREDIT_B);
      size_wres <= 7'(RESET_CREDIT_WRES);
      size_rres <= 7'(RESET_CREDIT_RRES);
      size_shared <= 7'(RESET_CREDIT_SHARED);
    end else begin
      size_aw <= cfg_credit_aw;
      size_ar <= cfg_credit_ar;
      size_b <= cfg_credit_b;
      size_wres <= cfg_credit_wres;
      size_rres <= cfg_credit_rres;
      size_shared <= cfg_credit_shared;
    end
  end

endmodule
