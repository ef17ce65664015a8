// Flit, slot and message layout shared by every unit
package d2d_pkg;

  // Link beat and flit
  localparam int BEAT_BITS = 512;
  localparam int BEATS_PER_FLIT = 4;
  localparam int SLOT_BITS = 320;
  localparam int CTRL_BITS = 192;
  localparam int PAYLOAD_BITS = 316;

  // Slot types, held in slot bits [319:317]
  localparam logic [2:0] SLOT_EMPTY = 3'd0;
  localparam logic [2:0] SLOT_AW = 3'd1;
  localparam logic [2:0] SLOT_W = 3'd2;
  localparam logic [2:0] SLOT_AR = 3'd3;
  localparam logic [2:0] SLOT_R = 3'd4;
  localparam logic [2:0] SLOT_B = 3'd5;

  // Slot layout: {type[2:0], kind, payload[315:0]}
  localparam int SLOT_TYPE_LSB = 317;
  localparam int SLOT_KIND_BIT = 316;

  // Credit kind of a W or R message
  localparam logic KIND_RESERVED = 1'b0;
  localparam logic KIND_SHARED = 1'b1;

  // AXI widths
  localparam int ADDR_BITS = 48;
  localparam int ID_BITS = 12;
  localparam int LOCAL_ID_BITS = 13;
  localparam int DATA_BITS = 256;
  localparam int STRB_BITS = 32;

  // AW and AR payload
  localparam int AX_ID_LSB = 0;
  localparam int AX_ADDR_LSB = 12;
  localparam int AX_LEN_LSB = 60;
  localparam int AX_SIZE_LSB = 68;
  localparam int AX_BURST_LSB = 71;
  localparam int AX_LOCK_BIT = 73;
  localparam int AX_CACHE_LSB = 74;
  localparam int AX_PROT_LSB = 78;
  localparam int AX_QOS_LSB = 81;
  localparam int AX_REGION_LSB = 85;
  localparam int AX_BITS = 89;

  // W payload
  localparam int W_DATA_LSB = 0;
  localparam int W_STRB_LSB = 256;
  localparam int W_LAST_BIT = 288;
  localparam int W_BITS = 289;

  // R payload
  localparam int R_DATA_LSB = 0;
  localparam int R_ID_LSB = 256;
  localparam int R_RESP_LSB = 268;
  localparam int R_LAST_BIT = 270;
  localparam int R_BITS = 271;

  // B payload
  localparam int B_ID_LSB = 0;
  localparam int B_RESP_LSB = 12;
  localparam int B_BITS = 14;

  // Flit types, beat 0 control bits [1:0]
  localparam logic [1:0] FLIT_INIT = 2'd1;
  localparam logic [1:0] FLIT_DATA = 2'd2;
  localparam logic [1:0] FLIT_CTRL = 2'd3;

  // Beat 0 control field positions, within the 192 control bits
  localparam int CF_TYPE_LSB = 0;
  localparam int CF_HEARD_BIT = 2;
  localparam int CF_SEQ_LSB = 3;
  localparam int CF_ACK_LSB = 11;
  localparam int CF_NAK_LSB = 19;
  localparam int CF_CREDIT_AW_LSB = 21;
  localparam int CF_CREDIT_AR_LSB = 29;
  localparam int CF_CREDIT_B_LSB = 37;
  localparam int CF_CREDIT_WRES_LSB = 45;
  localparam int CF_CREDIT_RRES_LSB = 53;
  localparam int CF_CREDIT_SHARED_LSB = 61;

  // Sampled fields: ACK, NAK count and the six credit counts
  localparam int CF_SAMPLED_LSB = 11;
  localparam int CF_SAMPLED_BITS = 58;

  // Beat 3 control bits [191:160]
  localparam int CF_CRC_LSB = 160;

  // CRC-32, IEEE 802.3, reflected
  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB88320;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_XOR_OUT = 32'hFFFFFFFF;

  // Replay buffer
  localparam int REPLAY_FLITS = 32;
  localparam int SEQ_BITS = 8;

  // Crossing sizes
  localparam int CMD_FIFO_DEPTH = 8;
  localparam int OUT_W_ENTRIES = 32;
  localparam int OUT_R_ENTRIES = 32;
  localparam int IN_POOL_ENTRIES = 64;

  // Credit limits at reset
  localparam int RESET_CREDIT_AW = 8;
  localparam int RESET_CREDIT_AR = 8;
  localparam int RESET_CREDIT_B = 8;
  localparam int RESET_CREDIT_WRES = 8;
  localparam int RESET_CREDIT_RRES = 8;
  localparam int RESET_CREDIT_SHARED = 48;
  localparam int RESET_REPLAY_TIMEOUT = 512;

endpackage
