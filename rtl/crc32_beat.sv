// CRC-32 (IEEE 802.3, reflected) advance over DATA_BITS input bits, then TAIL_BITS zero bits
//
// Bit 0 of the beat enters the register first. The state is the raw shift register with no final xor,
// so a flit check chains instances from 0xFFFFFFFF and inverts the last state. With crc_in tied to zero
// and TAIL_BITS set to the flit bits that follow a field, the output is that field's linear
// contribution to the flit CRC. The matrix is worked out at elaboration, so the module is a flat XOR
// network and constant inputs fold away.
module crc32_beat #(
  parameter int DATA_BITS = 512,
  parameter int TAIL_BITS = 0
) (
  input  logic [31:0]          crc_in,
  input  logic [DATA_BITS-1:0] beat,
  output logic [31:0]          crc_out
);

  localparam int INPUT_BITS = DATA_BITS + 32;
  localparam logic [31:0] POLY = d2d_pkg::CRC_POLY_REFLECTED;

  // Each row lists the inputs {crc_in, beat} that one output bit depends on
  function automatic logic [32*INPUT_BITS-1:0] crc_matrix();
    logic [32*INPUT_BITS-1:0] rows;
    logic [INPUT_BITS-1:0] feedback;
    logic [INPUT_BITS-1:0] unit;

    for (int j = 0; j < 32; j++) begin
      unit = '0;
      unit[DATA_BITS+j] = 1'b1;
      rows[j*INPUT_BITS +: INPUT_BITS] = unit;
    end

    for (int i = 0; i < DATA_BITS + TAIL_BITS; i++) begin
      feedback = rows[0 +: INPUT_BITS];
      if (i < DATA_BITS)
        feedback[i] = ~feedback[i];
      rows = rows >> INPUT_BITS;
      for (int j = 0; j < 32; j++)
        if (POLY[j])
          rows[j*INPUT_BITS +: INPUT_BITS] = rows[j*INPUT_BITS +: INPUT_BITS] ^ feedback;
    end

    return rows;
  endfunction

  localparam logic [32*INPUT_BITS-1:0] MATRIX = crc_matrix();

  logic [INPUT_BITS-1:0] inputs;

  assign inputs = {crc_in, beat};

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign crc_out[j] = ^(inputs & MATRIX[j*INPUT_BITS +: INPUT_BITS]);
  end

endmodule
