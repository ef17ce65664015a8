`timescale 1ns/1ps
// Shared testbench types, checks and scoreboard state
package d2d_bench_pkg;
  import d2d_pkg::*;

  // Outstanding-request limit of each table, the design's REMAP_DEPTH in the present top level.
  // The bench cannot read the parameter, so this must follow the top's default.
  localparam int TABLE_DEPTH = 64;

  // Failure reporting
  int error_count = 0;

  function automatic void bench_fail(string msg);
    error_count++;
    $display("BENCH FAIL %s (at %0.3f ns)", msg, $realtime);
    $error("%s", msg);
  endfunction

  function automatic void bench_note(string msg);
    $display("[%0.3f ns] %s", $realtime, msg);
  endfunction

  // Random numbers
  // The bench keeps its own generator so that a seed gives the same run in every simulator.
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned rnd32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic void rng_seed(longint unsigned seed);
    rng_state = (seed * 64'hD1342543DE82EF95) ^ 64'h9E3779B97F4A7C15;
    if (rng_state == 0)
      rng_state = 1;
    repeat (8) void'(rnd32());
  endfunction

  function automatic int rnd_range(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'(rnd32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd32() % 100) < percent;
  endfunction

  function automatic logic [255:0] rnd256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = rnd32();
    return value;
  endfunction

  // CRC-32 over one flit
  logic [31:0] crc_table [256];
  bit crc_ready = 0;

  function automatic void crc_setup();
    logic [31:0] c;
    for (int n = 0; n < 256; n++) begin
      c = n;
      repeat (8) c = c[0] ? ((c >> 1) ^ CRC_POLY_REFLECTED) : (c >> 1);
      crc_table[n] = c;
    end
    crc_ready = 1;
  endfunction

  typedef logic [2047:0] flit_t;

  localparam int CRC_POS = 3 * BEAT_BITS + CF_CRC_LSB;

  function automatic logic [31:0] flit_crc(flit_t flit);
    logic [31:0] c;
    if (!crc_ready)
      crc_setup();
    flit[CRC_POS +: 32] = '0;
    c = CRC_INIT;
    for (int i = 0; i < 256; i++)
      c = (c >> 8) ^ crc_table[c[7:0] ^ flit[8*i +: 8]];
    return c ^ CRC_XOR_OUT;
  endfunction

  function automatic bit flit_crc_good(flit_t flit);
    return flit_crc(flit) == flit[CRC_POS +: 32];
  endfunction

  function automatic flit_t flit_seal(flit_t flit);
    flit[CRC_POS +: 32] = flit_crc(flit);
    return flit;
  endfunction

  // Flit fields
  localparam int NUM_KINDS = 6;
  localparam int K_AW = 0;
  localparam int K_AR = 1;
  localparam int K_B = 2;
  localparam int K_WRES = 3;
  localparam int K_RRES = 4;
  localparam int K_SHARED = 5;

  typedef logic [NUM_KINDS-1:0][7:0] credits_t;

  function automatic logic [511:0] flit_beat(flit_t flit, int k);
    return flit[BEAT_BITS*k +: BEAT_BITS];
  endfunction

  function automatic logic [319:0] flit_slot(flit_t flit, int k);
    return flit[BEAT_BITS*k + CTRL_BITS +: SLOT_BITS];
  endfunction

  function automatic logic [1:0] flit_type(flit_t flit);
    return flit[CF_TYPE_LSB +: 2];
  endfunction

  function automatic logic flit_heard(flit_t flit);
    return flit[CF_HEARD_BIT];
  endfunction

  function automatic logic [7:0] flit_seq(flit_t flit);
    return flit[CF_SEQ_LSB +: 8];
  endfunction

  function automatic logic [7:0] flit_ack(flit_t flit);
    return flit[CF_ACK_LSB +: 8];
  endfunction

  function automatic logic [1:0] flit_nak(flit_t flit);
    return flit[CF_NAK_LSB +: 2];
  endfunction

  function automatic credits_t flit_credits(flit_t flit);
    credits_t value;
    for (int k = 0; k < NUM_KINDS; k++)
      value[k] = flit[CF_CREDIT_AW_LSB + 8*k +: 8];
    return value;
  endfunction

  function automatic flit_t flit_build(logic [1:0] flit_kind, logic heard, logic [7:0] seq,
                                       logic [7:0] ack, logic [1:0] nak, credits_t credits,
                                       logic [3:0][319:0] slots);
    flit_t flit;
    flit = '0;
    flit[CF_TYPE_LSB +: 2] = flit_kind;
    flit[CF_HEARD_BIT] = heard;
    flit[CF_SEQ_LSB +: 8] = seq;
    flit[CF_ACK_LSB +: 8] = ack;
    flit[CF_NAK_LSB +: 2] = nak;
    for (int k = 0; k < NUM_KINDS; k++)
      flit[CF_CREDIT_AW_LSB + 8*k +: 8] = credits[k];
    for (int k = 0; k < 4; k++)
      flit[BEAT_BITS*k + CTRL_BITS +: SLOT_BITS] = slots[k];
    return flit_seal(flit);
  endfunction

  function automatic string kind_name(int k);
    case (k)
      K_AW: return "AW";
      K_AR: return "AR";
      K_B: return "B";
      K_WRES: return "W reserved";
      K_RRES: return "R reserved";
      default: return "shared";
    endcase
  endfunction

  // Address request as carried in an AW or AR slot
  typedef struct packed {
    logic [3:0] region;
    logic [3:0] qos;
    logic [2:0] prot;
    logic [3:0] cache;
    logic lock;
    logic [1:0] burst;
    logic [2:0] size;
    logic [7:0] len;
    logic [47:0] addr;
    logic [11:0] id;
  } ax_t;

  typedef struct packed {
    logic last;
    logic [31:0] strb;
    logic [255:0] data;
  } w_msg_t;

  typedef struct packed {
    logic last;
    logic [1:0] resp;
    logic [11:0] id;
    logic [255:0] data;
  } r_msg_t;

  typedef struct packed {
    logic [1:0] resp;
    logic [11:0] id;
  } b_msg_t;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_EXOKAY = 2'd1;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  function automatic logic [319:0] slot_make(logic [2:0] slot_kind, logic credit_kind, logic [315:0] payload);
    return {slot_kind, credit_kind, payload};
  endfunction

  function automatic int payload_bits(logic [2:0] slot_kind);
    case (slot_kind)
      SLOT_AW, SLOT_AR: return AX_BITS;
      SLOT_W: return W_BITS;
      SLOT_R: return R_BITS;
      SLOT_B: return B_BITS;
      default: return 0;
    endcase
  endfunction

  // Slot well-formedness: known type, kind bit only on W and R, unused bits zero
  function automatic string slot_problem(logic [319:0] slot);
    logic [2:0] slot_kind;
    int width;
    slot_kind = slot[SLOT_TYPE_LSB +: 3];
    if (slot_kind > SLOT_B)
      return $sformatf("unknown slot type %0d", slot_kind);
    if (slot_kind == SLOT_EMPTY)
      return (slot == '0) ? "" : "empty slot with nonzero bits";
    if (slot[SLOT_KIND_BIT] && slot_kind != SLOT_W && slot_kind != SLOT_R)
      return "credit kind bit set on a command slot";
    width = payload_bits(slot_kind);
    for (int i = width; i < PAYLOAD_BITS; i++)
      if (slot[i])
        return $sformatf("slot type %0d has payload bit %0d set", slot_kind, i);
    return "";
  endfunction

  // Request record shared by the requester, the responder and the scoreboard
  class bench_req;
    int serial;
    int lane;
    bit write;
    ax_t ax;
    logic [255:0] wdata[$];
    logic [31:0] wstrb[$];

    // Response as the responder produced it
    logic [255:0] rdata[$];
    logic [1:0] rresp[$];
    logic [1:0] bresp;
    bit bresp_known;

    // Handle test written as an inequality, because the simulator was seen to fold away an
  // equality with null inside a larger condition
  function automatic bit is_none(bench_req r);
    return !(r != null);
  endfunction

  // Down events around the request
    int issue_downs;
    bit issue_window;
    longint issue_time;

    // Requester progress
    int beats_returned;
    bit error_seen;
    bit abandoned;
    bit done;

    // Responder progress
    bit consumed;
    int w_seen;

    // Port handshakes
    bit presented;
    bit aw_accepted;
    logic [12:0] local_id;
    int m_beats;
    bit padding_seen;
  endclass

  // Handle test written as an inequality, because the simulator was seen to fold away an
  // equality with null inside a larger condition
  function automatic bit is_none(bench_req r);
    return !(r != null);
  endfunction

  // Down events
  // A down event is a reset of either DUT domain or a restart of the far die. Requests that
  // are outstanding at one, or accepted while the link recovers from one, may be lost and
  // answered with SLVERR; every other request must complete normally.
  // Kept in a packed struct and changed by member writes only, because the simulator was seen
  // to drop plain writes whose only readers are other processes
  typedef struct packed {
    int count;
    bit window;
  } down_t;

  down_t down = '0;

  function automatic void down_open(string why);
    down.count++;
    down.window = 1;
    bench_note($sformatf("down event %0d: %s", down.count, why));
  endfunction

  function automatic void down_close();
    if (down.window)
      bench_note("link recovered");
    down.window = 0;
  endfunction

  function automatic void req_stamp(bench_req r);
    r.issue_downs = down.count;
    r.issue_window = down.window;
    r.issue_time = longint'($realtime);
  endfunction

  function automatic bit req_may_fail(bench_req r);
    return r.issue_window || (r.issue_downs != down.count);
  endfunction

  // Request lanes
  // Lane 0 carries requests from the local master (s_axi_) to the far die, lane 1 requests
  // from the far die to the local slave (m_axi_). Each lane keeps acceptance order and an
  // index by address, since every request of a lane has its own address.
  bench_req lane_aw[2][$];
  bench_req lane_ar[2][$];
  bench_req lane_aw_addr[2][logic [47:0]];
  bench_req lane_ar_addr[2][logic [47:0]];
  int lane_serial[2] = '{0, 0};

  function automatic void lane_log(bench_req r);
    if (r.write) begin
      lane_aw[r.lane].push_back(r);
      lane_aw_addr[r.lane][r.ax.addr] = r;
    end else begin
      lane_ar[r.lane].push_back(r);
      lane_ar_addr[r.lane][r.ax.addr] = r;
    end
  endfunction

  // Address of the next request of a lane: 64 KB apart, so that no two overlap
  function automatic logic [47:0] lane_address(int lane);
    lane_serial[lane]++;
    return {4'(lane + 4), 28'(lane_serial[lane]), 16'h0};
  endfunction

  // Consume the oldest record of a lane that matches an arriving request, in order.
  // Older records may only be passed over when a down event lost them.
  function automatic bench_req lane_take(int lane, bit write, ax_t ax, string who);
    bench_req r;
    forever begin
      if (write ? (lane_aw[lane].size() == 0) : (lane_ar[lane].size() == 0)) begin
        bench_fail($sformatf("%s: %s request at 0x%012h has no matching issued request", who,
                             write ? "write" : "read", ax.addr));
        return null;
      end
      r = write ? lane_aw[lane].pop_front() : lane_ar[lane].pop_front();
      if (r.ax == ax) begin
        r.consumed = 1;
        return r;
      end
      if (!req_may_fail(r)) begin
        bench_fail($sformatf("%s: %s request out of order or corrupted: got id %0h addr %012h len %0d, expected id %0h addr %012h len %0d",
                             who, write ? "write" : "read", ax.id, ax.addr, ax.len, r.ax.id, r.ax.addr, r.ax.len));
        return null;
      end
    end
  endfunction

  function automatic void lane_clear();
    for (int l = 0; l < 2; l++) begin
      lane_aw[l].delete();
      lane_ar[l].delete();
    end
  endfunction

  // Memory content that nobody wrote
  function automatic logic [255:0] memory_default(logic [47:0] addr);
    logic [255:0] value;
    logic [63:0] h;
    h = {16'h0, addr} * 64'h9E3779B97F4A7C15;
    for (int i = 0; i < 4; i++) begin
      h = h ^ (h >> 29);
      h = h * 64'hBF58476D1CE4E5B9;
      value[64*i +: 64] = h;
    end
    return value;
  endfunction

  function automatic logic [47:0] beat_address(ax_t ax, int beat);
    logic [47:0] base;
    base = {ax.addr[47:5], 5'b0};
    if (ax.burst == 2'd0)
      return base;
    return base + 48'(beat * 32);
  endfunction

endpackage
