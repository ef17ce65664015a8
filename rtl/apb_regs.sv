// APB4 register block with the crossings of its values to the link clock.
// A four-phase handshake started from pclk runs continuously. Each round copies
// the configuration to stable link-domain registers and brings back a snapshot
// of the link-domain event counters and status. The link side of the handshake
// and the configuration copy follow the APB reset, not the link reset, so a link
// reset keeps the configured limits.
module apb_regs
  import d2d_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_apb,
  input  logic        clk_link,
  input  logic        rst_link,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [3:0]  cfg_credit_aw,
  output logic [3:0]  cfg_credit_ar,
  output logic [3:0]  cfg_credit_b,
  output logic [6:0]  cfg_credit_wres,
  output logic [6:0]  cfg_credit_rres,
  output logic [6:0]  cfg_credit_shared,
  output logic [15:0] cfg_replay_timeout,

  input  logic        stat_link_up,
  input  logic        stat_overflow,
  input  logic        evt_crc_error,
  input  logic        evt_seq_error,
  input  logic        evt_nak_replay,
  input  logic        evt_timeout_replay,
  input  logic        evt_link_restart,
  input  logic        stat_draining
);

  localparam int CFG_BITS = 49;
  localparam int STAT_BITS = 82;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CREDIT_CMD = 10'h001;
  localparam logic [9:0] REG_CREDIT_DATA = 10'h002;
  localparam logic [9:0] REG_REPLAY_TIMEOUT = 10'h003;
  localparam logic [9:0] REG_STATUS = 10'h004;
  localparam logic [9:0] REG_CRC_ERRORS = 10'h005;
  localparam logic [9:0] REG_SEQ_ERRORS = 10'h006;
  localparam logic [9:0] REG_NAK_REPLAYS = 10'h007;
  localparam logic [9:0] REG_TIMEOUT_REPLAYS = 10'h008;
  localparam logic [9:0] REG_LINK_RESTARTS = 10'h009;

  localparam logic [31:0] ID_VALUE = 32'h4432_4442;

  localparam logic [CFG_BITS-1:0] CFG_RESET = {
    16'(RESET_REPLAY_TIMEOUT),
    7'(RESET_CREDIT_SHARED),
    7'(RESET_CREDIT_RRES),
    7'(RESET_CREDIT_WRES),
    4'(RESET_CREDIT_B),
    4'(RESET_CREDIT_AR),
    4'(RESET_CREDIT_AW)
  };

  // Configuration registers (pclk)
  logic [3:0]  credit_aw_q;
  logic [3:0]  credit_ar_q;
  logic [3:0]  credit_b_q;
  logic [6:0]  credit_wres_q;
  logic [6:0]  credit_rres_q;
  logic [6:0]  credit_shared_q;
  logic [15:0] replay_timeout_q;

  // Status copies (pclk)
  logic [STAT_BITS-1:0] stat_copy_q;
  logic                 draining_pclk;

  logic [15:0] crc_errors;
  logic [15:0] seq_errors;
  logic [15:0] nak_replays;
  logic [15:0] timeout_replays;
  logic [15:0] link_restarts;
  logic        link_up_copy;
  logic        overflow_copy;

  assign {overflow_copy, link_up_copy, link_restarts, timeout_replays, nak_replays, seq_errors, crc_errors} = stat_copy_q;

  d2d_sync u_draining_sync (
    .clk      (pclk),
    .d        (stat_draining),
    .test_mode(1'b0),
    .q        (draining_pclk)
  );

  // Address decode and read mux
  logic        access;
  logic [9:0]  word;
  logic        mapped;
  logic [31:0] read_value;

  // A transfer is served in its first access cycle and completes with one wait state. An access
  // phase that began while the block was in reset is served once the reset ends.
  assign access = apb_psel & apb_penable & ~apb_pready;
  assign word = apb_paddr[11:2];

  always_comb begin
    mapped = (apb_paddr[1:0] == 2'b00);
    read_value = '0;
    case (word)
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_CREDIT_CMD: begin
        read_value = {12'd0, credit_b_q, 4'd0, credit_ar_q, 4'd0, credit_aw_q};
      end
      REG_CREDIT_DATA: begin
        read_value = {9'd0, credit_shared_q, 1'b0, credit_rres_q, 1'b0, credit_wres_q};
      end
      REG_REPLAY_TIMEOUT: begin
        read_value = {16'd0, replay_timeout_q};
      end
      REG_STATUS: begin
        read_value = {29'd0, overflow_copy, draining_pclk, link_up_copy};
      end
      REG_CRC_ERRORS: begin
        read_value = {16'd0, crc_errors};
      end
      REG_SEQ_ERRORS: begin
        read_value = {16'd0, seq_errors};
      end
      REG_NAK_REPLAYS: begin
        read_value = {16'd0, nak_replays};
      end
      REG_TIMEOUT_REPLAYS: begin
        read_value = {16'd0, timeout_replays};
      end
      REG_LINK_RESTARTS: begin
        read_value = {16'd0, link_restarts};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // Byte merge of a write and range checks
  logic [31:0] merged;
  logic        cmd_ok;
  logic        data_ok;
  logic        timeout_ok;
  logic [8:0]  data_sum;
  logic        write_ok;
  logic        write_cmd;
  logic        write_data;
  logic        write_timeout;

  for (genvar b = 0; b < 4; b++) begin : g_merge
    assign merged[b*8 +: 8] = apb_pstrb[b] ? apb_pwdata[b*8 +: 8] : read_value[b*8 +: 8];
  end

  logic unused_merged;
  assign unused_merged = ^merged[31:23];

  assign cmd_ok = (merged[3:0] >= 4'd1) && (merged[3:0] <= 4'd8)
               && (merged[11:8] >= 4'd1) && (merged[11:8] <= 4'd8)
               && (merged[19:16] >= 4'd1) && (merged[19:16] <= 4'd8);
  assign data_sum = 9'(merged[6:0]) + 9'(merged[14:8]) + 9'(merged[22:16]);
  assign data_ok = (merged[6:0] != 7'd0) && (merged[14:8] != 7'd0) && (data_sum <= 9'd64);
  assign timeout_ok = merged[15:0] >= 16'd64;

  always_comb begin
    write_ok = 1'b0;
    if (mapped) begin
      case (word)
        REG_CREDIT_CMD: begin
          write_ok = cmd_ok;
        end
        REG_CREDIT_DATA: begin
          write_ok = data_ok;
        end
        REG_REPLAY_TIMEOUT: begin
          write_ok = timeout_ok;
        end
        default: begin
          write_ok = 1'b0;
        end
      endcase
    end
  end

  assign write_cmd = access & apb_pwrite & write_ok & (word == REG_CREDIT_CMD);
  assign write_data = access & apb_pwrite & write_ok & (word == REG_CREDIT_DATA);
  assign write_timeout = access & apb_pwrite & write_ok & (word == REG_REPLAY_TIMEOUT);

  logic cmd_clk;
  logic data_clk;
  logic timeout_clk;

  d2d_clock_gate u_cmd_gate (
    .clk      (pclk),
    .enable   (rst_apb | write_cmd),
    .scan_en  (scan_en),
    .gated_clk(cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    if (rst_apb) begin
      credit_aw_q <= 4'(RESET_CREDIT_AW);
      credit_ar_q <= 4'(RESET_CREDIT_AR);
      credit_b_q <= 4'(RESET_CREDIT_B);
    end else begin
      credit_aw_q <= merged[3:0];
      credit_ar_q <= merged[11:8];
      credit_b_q <= merged[19:16];
    end
  end

  d2d_clock_gate u_data_gate (
    .clk      (pclk),
    .enable   (rst_apb | write_data),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst_apb) begin
      credit_wres_q <= 7'(RESET_CREDIT_WRES);
      credit_rres_q <= 7'(RESET_CREDIT_RRES);
      credit_shared_q <= 7'(RESET_CREDIT_SHARED);
    end else begin
      credit_wres_q <= merged[6:0];
      credit_rres_q <= merged[14:8];
      credit_shared_q <= merged[22:16];
    end
  end

  d2d_clock_gate u_timeout_gate (
    .clk      (pclk),
    .enable   (rst_apb | write_timeout),
    .scan_en  (scan_en),
    .gated_clk(timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (rst_apb) begin
      replay_timeout_q <= 16'(RESET_REPLAY_TIMEOUT);
    end else begin
      replay_timeout_q <= merged[15:0];
    end
  end

  // APB response
  logic        ready_q;
  logic        slverr_q;
  logic [31:0] prdata_q;

  always_ff @(posedge pclk) begin
    if (rst_apb) begin
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      ready_q <= access;
      if (access) begin
        slverr_q <= apb_pwrite ? ~write_ok : ~mapped;
        prdata_q <= (apb_pwrite || !mapped) ? 32'd0 : read_value;
      end
    end
  end

  assign apb_pready = ready_q;
  assign apb_pslverr = slverr_q;
  assign apb_prdata = prdata_q;

  // Handshake, pclk side: the bus loads on the edge that raises the request, and the link side reads
  // it only after the request's two-flop synchronizer, over a path bounded to one link period.
  typedef enum logic [1:0] {
    HS_IDLE,
    HS_LOAD,
    HS_REQUEST,
    HS_RELEASE
  } handshake_state_t;

  handshake_state_t hs_state_q;
  logic             request_q;
  logic             ack_q;
  logic             ack_pclk;
  logic             cfg_load;
  logic             stat_capture;
  logic             cfg_bus_clk;
  logic             stat_copy_clk;
  logic [CFG_BITS-1:0] cfg_bus_q;
  logic [STAT_BITS-1:0] stat_snapshot_q;

  d2d_sync u_ack_sync (
    .clk      (pclk),
    .d        (ack_q),
    .test_mode(1'b0),
    .q        (ack_pclk)
  );

  assign cfg_load = hs_state_q == HS_LOAD;
  assign stat_capture = (hs_state_q == HS_REQUEST) & ack_pclk;

  always_ff @(posedge pclk) begin
    if (rst_apb) begin
      hs_state_q <= HS_IDLE;
      request_q <= 1'b0;
    end else begin
      case (hs_state_q)
        HS_IDLE: begin
          if (!ack_pclk) begin
            hs_state_q <= HS_LOAD;
          end
        end
        HS_LOAD: begin
          hs_state_q <= HS_REQUEST;
          request_q <= 1'b1;
        end
        HS_REQUEST: begin
          if (ack_pclk) begin
            hs_state_q <= HS_RELEASE;
            request_q <= 1'b0;
          end
        end
        default: begin
          if (!ack_pclk) begin
            hs_state_q <= HS_LOAD;
          end
        end
      endcase
    end
  end

  d2d_clock_gate u_cfg_bus_gate (
    .clk      (pclk),
    .enable   (rst_apb | cfg_load),
    .scan_en  (scan_en),
    .gated_clk(cfg_bus_clk)
  );

  always_ff @(posedge cfg_bus_clk) begin
    if (rst_apb) begin
      cfg_bus_q <= CFG_RESET;
    end else begin
      cfg_bus_q <= {replay_timeout_q, credit_shared_q, credit_rres_q, credit_wres_q, credit_b_q, credit_ar_q, credit_aw_q};
    end
  end

  d2d_clock_gate u_stat_copy_gate (
    .clk      (pclk),
    .enable   (rst_apb | stat_capture),
    .scan_en  (scan_en),
    .gated_clk(stat_copy_clk)
  );

  always_ff @(posedge stat_copy_clk) begin
    if (rst_apb) begin
      stat_copy_q <= '0;
    end else begin
      stat_copy_q <= stat_snapshot_q;
    end
  end

  // Handshake, link side
  logic                request_link;
  logic                apb_reset_link;
  logic                capture;
  logic                cfg_clk;
  logic                snapshot_clk;
  logic [CFG_BITS-1:0] cfg_q;
  logic [4:0]          event_pulse;
  logic [15:0]         count_value [5];

  d2d_sync #(.WIDTH(2)) u_request_sync (
    .clk      (clk_link),
    .d        ({rst_apb, request_q}),
    .test_mode(1'b0),
    .q        ({apb_reset_link, request_link})
  );

  // Requests are ignored during the APB reset, because the pclk side may
  // reload the bus while the request is still seen here.
  assign capture = request_link & ~ack_q & ~apb_reset_link;

  always_ff @(posedge clk_link) begin
    if (apb_reset_link) begin
      ack_q <= 1'b0;
    end else if (capture) begin
      ack_q <= 1'b1;
    end else if (!request_link) begin
      ack_q <= 1'b0;
    end
  end

  d2d_clock_gate u_cfg_gate (
    .clk      (clk_link),
    .enable   (apb_reset_link | capture),
    .scan_en  (scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (apb_reset_link) begin
      cfg_q <= CFG_RESET;
    end else begin
      cfg_q <= cfg_bus_q;
    end
  end

  assign {cfg_replay_timeout, cfg_credit_shared, cfg_credit_rres, cfg_credit_wres, cfg_credit_b, cfg_credit_ar, cfg_credit_aw} = cfg_q;

  // Event counters, saturating
  assign event_pulse = {evt_link_restart, evt_timeout_replay, evt_nak_replay, evt_seq_error, evt_crc_error};

  for (genvar e = 0; e < 5; e++) begin : g_counter
    logic        count_clk;
    logic [15:0] count_q;

    d2d_clock_gate u_gate (
      .clk      (clk_link),
      .enable   (rst_link | (event_pulse[e] & (count_q != 16'hFFFF))),
      .scan_en  (scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst_link) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 16'd1;
      end
    end

    assign count_value[e] = count_q;
  end

  d2d_clock_gate u_snapshot_gate (
    .clk      (clk_link),
    .enable   (capture),
    .scan_en  (scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    stat_snapshot_q <= {stat_overflow, stat_link_up, count_value[4], count_value[3], count_value[2], count_value[1], count_value[0]};
  end

endmodule
