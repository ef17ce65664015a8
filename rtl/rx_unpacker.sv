// Register stage from accepted slots to the inbound crossing
module rx_unpacker
  import d2d_pkg::*;
(
  input  logic                    clk_link,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    acc_valid,
  input  logic                    acc_window,
  input  logic [SLOT_BITS-1:0]    acc_slot,

  output logic                    li_valid,
  output logic [2:0]              li_type,
  output logic                    li_kind,
  output logic [PAYLOAD_BITS-1:0] li_payload
);

  logic message_clk;

  always_ff @(posedge clk_link) begin
    li_valid <= acc_valid & ~rst;
  end

  // The gate opens in every cycle that can release a slot, so the message
  // register may also take slots that fail the check. li_valid qualifies it.
  d2d_clock_gate u_message_gate (
    .clk      (clk_link),
    .enable   (acc_window | rst),
    .scan_en  (scan_en),
    .gated_clk(message_clk)
  );

  // Reset only opens the gate, since the message needs no reset value
  always_ff @(posedge message_clk) begin
    li_type <= acc_slot[SLOT_TYPE_LSB +: 3];
    li_kind <= acc_slot[SLOT_KIND_BIT];
    li_payload <= acc_slot[PAYLOAD_BITS-1:0];
  end

endmodule
