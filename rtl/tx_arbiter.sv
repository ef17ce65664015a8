// Transmit arbiter and TX port stage of the link layer.
// At each flit boundary the issue stage starts an INIT flit while link control asks for one, else a
// DATA flit from the replay buffer (replayed flits come first because they precede the new ones in
// sequence order), else a CTRL flit when the far side needs fresh ACK, NAK or credit values. The
// sampled fields are taken at that boundary and their CRC contribution is ready long before beat 3.
// Replay data goes from the buffer output through one AND and one XOR into the port register.
module tx_arbiter
  import d2d_pkg::*;
(
  input  logic                 clk_link,
  input  logic                 rst,
  input  logic                 scan_en,

  // Link control
  input  logic                 link_up,
  input  logic                 init_send,
  input  logic                 init_heard,
  input  logic                 init_start,
  input  logic [3:0]           size_aw,
  input  logic [3:0]           size_ar,
  input  logic [3:0]           size_b,
  input  logic [6:0]           size_wres,
  input  logic [6:0]           size_rres,
  input  logic [6:0]           size_shared,

  // Inbound crossing, entries freed
  input  logic [7:0]           li_free_aw,
  input  logic [7:0]           li_free_ar,
  input  logic [7:0]           li_free_b,
  input  logic [7:0]           li_free_wres,
  input  logic [7:0]           li_free_rres,
  input  logic [7:0]           li_free_shared,

  // Receive checker
  input  logic [7:0]           rx_local_ack,
  input  logic [1:0]           rx_local_nak,
  input  logic                 rx_ctrl_request,

  // Replay buffer
  input  logic                 send_ready,
  input  logic [4:0]           send_slot,
  output logic                 send_take,
  output logic                 rd_en,
  output logic [6:0]           rd_addr,
  input  logic [BEAT_BITS-1:0] rd_data,
  input  logic                 evt_nak_replay,

  // TX port
  output logic                 tx_valid,
  output logic                 tx_sof,
  output logic [BEAT_BITS-1:0] tx_data
);

  localparam int GEN_BITS = CF_SAMPLED_LSB + CF_SAMPLED_BITS;

  // Credit fields to send
  logic [7:0] credit_aw_q;
  logic [7:0] credit_ar_q;
  logic [7:0] credit_b_q;
  logic [7:0] credit_wres_q;
  logic [7:0] credit_rres_q;
  logic [7:0] credit_shared_q;

  always_ff @(posedge clk_link) begin
    if (rst) begin
      credit_aw_q <= 8'd0;
      credit_ar_q <= 8'd0;
      credit_b_q <= 8'd0;
      credit_wres_q <= 8'd0;
      credit_rres_q <= 8'd0;
      credit_shared_q <= 8'd0;
    end else begin
      credit_aw_q <= {4'd0, size_aw} + li_free_aw;
      credit_ar_q <= {4'd0, size_ar} + li_free_ar;
      credit_b_q <= {4'd0, size_b} + li_free_b;
      credit_wres_q <= {1'b0, size_wres} + li_free_wres;
      credit_rres_q <= {1'b0, size_rres} + li_free_rres;
      credit_shared_q <= {1'b0, size_shared} + li_free_shared;
    end
  end

  logic [CF_SAMPLED_BITS-1:0] sampled_now;

  assign sampled_now = {credit_shared_q, credit_rres_q, credit_wres_q, credit_b_q, credit_ar_q,
                        credit_aw_q, rx_local_nak, rx_local_ack};

  // Issue stage
  logic       issue_valid_q;
  logic [1:0] issue_type_q;
  logic [1:0] issue_beat_q;
  logic [4:0] issue_slot_q;
  logic       issue_heard_q;
  logic       boundary;
  logic       ctrl_needed;
  logic       start_init;
  logic       start_data;
  logic       start_ctrl;
  logic       start;

  assign boundary = ~issue_valid_q | (issue_beat_q == 2'd3);

  // The first INIT waits out the cycle of init_start, in which the credit fields still hold the
  // previous session's sizes.
  assign start_init = boundary & init_send & ~init_start;
  assign start_data = boundary & ~init_send & link_up & send_ready;
  assign start_ctrl = boundary & ~init_send & link_up & ~send_ready & ctrl_needed;
  assign start = start_init | start_data | start_ctrl;

  always_ff @(posedge clk_link) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
      issue_type_q <= 2'd0;
      issue_beat_q <= 2'd0;
      issue_slot_q <= 5'd0;
      issue_heard_q <= 1'b0;
    end else if (start) begin
      issue_valid_q <= 1'b1;
      issue_type_q <= start_init ? FLIT_INIT : (start_data ? FLIT_DATA : FLIT_CTRL);
      issue_beat_q <= 2'd0;
      issue_slot_q <= send_slot;
      issue_heard_q <= start_init & init_heard;
    end else begin
      // A started flit always sends its four beats, also when the link goes down under it,
      // because the far side takes beats in fours.
      issue_valid_q <= issue_valid_q & ~boundary;
      issue_beat_q <= issue_beat_q + 2'd1;
    end
  end

  assign send_take = start_data;
  assign rd_en = issue_valid_q & (issue_type_q == FLIT_DATA);
  assign rd_addr = {issue_slot_q, issue_beat_q};

  // Sampled fields, taken when a flit starts
  logic                       sample_clk;
  logic [CF_SAMPLED_BITS-1:0] sample_q;

  d2d_clock_gate u_sample_gate (
    .clk      (clk_link),
    .enable   (start | rst),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (rst) begin
      sample_q <= '0;
    end else begin
      sample_q <= sampled_now;
    end
  end

  // CRC of the generated fields
  // A DATA flit adds only the sampled fields to its stored CRC. A CTRL or INIT flit has nothing stored,
  // so its whole CRC comes from the header bits, the initial value and the final xor.
  logic                issue_data;
  logic [GEN_BITS-1:0] issue_fields;
  logic [31:0]         fields_crc;
  logic                fix_clk;
  logic [31:0]         crc_fix_q;

  assign issue_data = issue_type_q == FLIT_DATA;

  always_comb begin
    issue_fields = '0;
    issue_fields[CF_SAMPLED_LSB +: CF_SAMPLED_BITS] = sample_q;
    if (~issue_data) begin
      issue_fields[CF_TYPE_LSB +: 2] = issue_type_q;
      issue_fields[CF_HEARD_BIT] = issue_heard_q;
    end
  end

  crc32_beat #(
    .DATA_BITS(GEN_BITS),
    .TAIL_BITS(BEATS_PER_FLIT * BEAT_BITS - GEN_BITS)
  ) u_fields_crc (
    .crc_in (issue_data ? 32'd0 : CRC_INIT),
    .beat   (issue_fields),
    .crc_out(fields_crc)
  );

  d2d_clock_gate u_fix_gate (
    .clk      (clk_link),
    .enable   ((issue_valid_q & (issue_beat_q == 2'd0)) | rst),
    .scan_en  (scan_en),
    .gated_clk(fix_clk)
  );

  always_ff @(posedge fix_clk) begin
    if (rst) begin
      crc_fix_q <= 32'd0;
    end else begin
      crc_fix_q <= issue_data ? fields_crc : fields_crc ^ CRC_XOR_OUT;
    end
  end

  // Buffer read stage
  logic       read_valid_q;
  logic [1:0] read_type_q;
  logic [1:0] read_beat_q;
  logic       read_heard_q;

  always_ff @(posedge clk_link) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      read_type_q <= 2'd0;
      read_beat_q <= 2'd0;
      read_heard_q <= 1'b0;
    end else begin
      read_valid_q <= issue_valid_q;
      read_type_q <= issue_type_q;
      read_beat_q <= issue_beat_q;
      read_heard_q <= issue_heard_q;
    end
  end

  // Port stage
  logic                 read_data;
  logic                 port_send;
  logic [GEN_BITS-1:0]  read_fields;
  logic [BEAT_BITS-1:0] port_beat;
  logic                 port_clk;

  assign read_data = read_type_q == FLIT_DATA;
  assign port_send = read_valid_q;

  always_comb begin
    read_fields = '0;
    read_fields[CF_SAMPLED_LSB +: CF_SAMPLED_BITS] = sample_q;
    if (~read_data) begin
      read_fields[CF_TYPE_LSB +: 2] = read_type_q;
      read_fields[CF_HEARD_BIT] = read_heard_q;
    end
  end

  always_comb begin
    port_beat = rd_data & {BEAT_BITS{read_data}};
    if (read_beat_q == 2'd0) begin
      port_beat[GEN_BITS-1:0] = port_beat[GEN_BITS-1:0] ^ read_fields;
    end
    if (read_beat_q == 2'd3) begin
      port_beat[CF_CRC_LSB +: 32] = port_beat[CF_CRC_LSB +: 32] ^ crc_fix_q;
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst) begin
      tx_valid <= 1'b0;
      tx_sof <= 1'b0;
    end else begin
      tx_valid <= port_send;
      tx_sof <= port_send & (read_beat_q == 2'd0);
    end
  end

  d2d_clock_gate u_port_gate (
    .clk      (clk_link),
    .enable   (port_send | rst),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      tx_data <= '0;
    end else begin
      tx_data <= port_beat;
    end
  end

  // CTRL scheduling
  // Every flit that samples the fields answers a pending request, because the far side uses the
  // control fields of every good flit, DATA included.
  logic       dirty_q;
  logic       request_q;
  logic [5:0] idle_q;
  logic       idle_due;

  assign idle_due = idle_q == 6'd63;
  assign ctrl_needed = dirty_q | request_q;

  always_ff @(posedge clk_link) begin
    if (rst | ~link_up) begin
      dirty_q <= 1'b0;
      request_q <= 1'b0;
      idle_q <= 6'd0;
    end else begin
      dirty_q <= sampled_now != sample_q;
      request_q <= (request_q & ~(start_data | start_ctrl)) | rx_ctrl_request | evt_nak_replay | idle_due;
      idle_q <= issue_valid_q ? 6'd0 : idle_q + {5'd0, ~idle_due};
    end
  end

endmodule
