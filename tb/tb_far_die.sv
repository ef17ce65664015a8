`timescale 1ns/1ps
// Behavioural far die: link layer, request generator and memory-backed responder
module tb_far_die
  import d2d_pkg::*;
  import d2d_bench_pkg::*;
#(
  parameter int LANE_GEN = 1,
  parameter int LANE_SERVE = 0,
  parameter string NAME = "far die"
) (
  input  logic clk,
  input  logic rx_valid,
  input  logic rx_sof,
  input  logic [511:0] rx_data,
  output logic tx_valid,
  output logic tx_sof,
  output logic [511:0] tx_data
);

  localparam int S_DRAIN = 0;
  localparam int S_INIT = 1;
  localparam int S_UP = 2;

  // Settings and requests from the test sequence
  // They sit in one packed struct and are changed by member writes only, because the simulator
  // was seen to drop plain writes into this module from the sequence's process.
  typedef struct packed {
    credits_t size_cfg;
    int replay_timeout;
    int ctrl_idle_limit;
    int init_gap_min;
    int init_gap_max;
    int peer_restart_drain;
    bit hold;
    bit init_deaf;
    int consume_latency;
    bit [NUM_KINDS-1:0] withhold;
    int resp_latency_min;
    int resp_latency_max;
    bit resp_interleave;
    bit resp_hold_r;
    bit resp_hold_b;
    bit gen_enable;
    int gen_total;
    int gen_write_percent;
    int gen_len_min;
    int gen_len_max;
    int gen_id_base;
    int gen_id_count;
    bit gen_id_sequential;
    int gen_max_writes;
    int gen_max_reads;
    int gen_exclusive_percent;
    int gen_gap_percent;
    int gen_strobe_percent;
    bit gen_random_attributes;
    bit reserved_check;
    bit restart_request;
    int restart_drain;
    int ahead_distance;
  } settings_t;

  settings_t set = '{
    size_cfg: {8'd48, 8'd8, 8'd8, 8'd8, 8'd8, 8'd8},
    replay_timeout: 512,
    ctrl_idle_limit: 48,
    init_gap_min: 2,
    init_gap_max: 40,
    peer_restart_drain: 20,
    hold: 0,
    init_deaf: 0,
    consume_latency: 4,
    withhold: '0,
    resp_latency_min: 2,
    resp_latency_max: 12,
    resp_interleave: 0,
    resp_hold_r: 0,
    resp_hold_b: 0,
    gen_enable: 0,
    gen_total: 0,
    gen_write_percent: 50,
    gen_len_min: 0,
    gen_len_max: 15,
    gen_id_base: 0,
    gen_id_count: 16,
    gen_id_sequential: 0,
    gen_max_writes: 8,
    gen_max_reads: 8,
    gen_exclusive_percent: 0,
    gen_gap_percent: 0,
    gen_strobe_percent: 10,
    gen_random_attributes: 1,
    reserved_check: 0,
    restart_request: 0,
    restart_drain: 0,
    ahead_distance: 0
  };

  localparam int RESERVED_LAG = 150;

  // Link state
  int state = S_DRAIN;
  int drain_left = 16;
  bit heard = 0;
  int init_wait = 0;
  longint cycle = 0;

  logic [7:0] next_seq = 0;
  logic [7:0] far_ack = 8'hFF;
  logic [7:0] replay_ptr = 0;
  logic [1:0] far_nak_seen = 0;
  int timeout_count = 0;
  logic [3:0][319:0] replay_slots [32];

  credits_t peer_credit;
  credits_t peer_size;
  int sent [NUM_KINDS];
  int round_robin = 0;

  logic [7:0] rx_expected = 0;
  bit dropping = 0;
  logic [1:0] my_nak = 0;
  int size_now [NUM_KINDS];
  int used [NUM_KINDS];
  int freed [NUM_KINDS];
  int received [NUM_KINDS];

  bit ctrl_pending = 0;
  bit first_ctrl = 0;
  int idle_count = 0;
  logic [57:0] last_sent_fields = '0;

  // Transmit flit in progress
  flit_t tx_flit;
  int tx_beat = 4;

  // Receive assembly
  flit_t rx_flit;
  int rx_count = 0;

  // Statistics
  int ups = 0;
  int restarts = 0;
  int crc_bad = 0;
  int seq_bad = 0;
  int nak_rewinds = 0;
  int timeout_rewinds = 0;
  int flits_sent [4] = '{0, 0, 0, 0};
  int replays_sent = 0;

  // Requests sent with no credit behind them, to overflow the peer's inbound crossing. They are
  // not counted as sent, so the credit view of the generator stays that of the peer.
  ax_t stray_ar_q [$];
  int stray_sent = 0;

  function automatic void queue_stray_ar(ax_t ax);
    stray_ar_q.push_back(ax);
  endfunction

  // DATA flits sent with a sequence number ahead of the one due
  int ahead_sent = 0;

  // AR messages at addresses that no lane issues, so that a delivered slot shows at m_axi_
  function automatic logic [3:0][319:0] ahead_slots();
    logic [3:0][319:0] slots;
    ax_t ax;
    for (int s = 0; s < 4; s++) begin
      ax = '0;
      ax.id = 12'hEA0 + 12'(s);
      ax.addr = {4'hE, 28'(4 * ahead_sent + s), 16'h0};
      ax.size = 3'd5;
      ax.burst = 2'd1;
      slots[s] = slot_make(SLOT_AR, 1'b0, 316'(ax));
    end
    return slots;
  endfunction
  int truncated = 0;
  int exclusive_pairs_done = 0;
  int exclusive_pairs_failed = 0;

  // History of advertised reserved credits
  longint adv_cycle [64];
  credits_t adv_credit [64];
  int adv_head = 0;

  // Inbound message queues
  typedef struct {
    logic [319:0] slot;
    int kind;
    longint arrive;
  } inbound_t;

  inbound_t in_aw [$];
  inbound_t in_w [$];
  inbound_t in_ar [$];
  inbound_t in_r [$];
  inbound_t in_b [$];

  // Generator queues and outstanding requests
  ax_t gen_aw_q [$];
  w_msg_t gen_w_q [$];
  ax_t gen_ar_q [$];
  bench_req gen_out_w [$];
  bench_req gen_out_r [$];
  bench_req gen_exclusive_next [$];
  bit exclusive_busy [logic [11:0]];
  int gen_issued = 0;
  int gen_completed = 0;
  int gen_errors = 0;

  // Responder state
  bench_req write_jobs [$];
  logic [255:0] memory [logic [47:0]];
  logic [47:0] exclusive_addr [logic [11:0]];

  typedef struct {
    bench_req req;
    longint ready;
  } pending_t;

  pending_t pending_b [$];
  pending_t pending_r [$];
  b_msg_t resp_b_q [$];
  bench_req active_r [$];
  int active_r_beat [$];

  initial begin
    tx_valid = 0;
    tx_sof = 0;
    tx_data = '0;
    for (int k = 0; k < NUM_KINDS; k++) begin
      sent[k] = 0;
      used[k] = 0;
      freed[k] = 0;
      received[k] = 0;
      size_now[k] = int'(set.size_cfg[k]);
    end
    peer_credit = '0;
    peer_size = '0;
    for (int i = 0; i < 64; i++) begin
      adv_cycle[i] = -1000000;
      adv_credit[i] = '0;
    end
  end

  // Queries for the test sequence
  function automatic bit is_up();
    return state == S_UP;
  endfunction

  function automatic int gen_outstanding();
    return gen_out_w.size() + gen_out_r.size() + gen_exclusive_next.size();
  endfunction

  function automatic bit gen_idle();
    return gen_outstanding() == 0 && gen_aw_q.size() == 0 && gen_w_q.size() == 0 && gen_ar_q.size() == 0;
  endfunction

  function automatic bit responder_idle();
    return write_jobs.size() == 0 && pending_b.size() == 0 && pending_r.size() == 0 &&
           resp_b_q.size() == 0 && active_r.size() == 0 && in_aw.size() == 0 && in_w.size() == 0 &&
           in_ar.size() == 0;
  endfunction

  function automatic bit link_idle();
    return replay_ptr == next_seq && far_ack == next_seq - 8'd1;
  endfunction

  function automatic string pending_text();
    return $sformatf("%s: state %0d, generator %0d of %0d issued, %0d writes and %0d reads outstanding, %0d write jobs, %0d B and %0d R pending, unacked %0d",
                     NAME, state, gen_issued, set.gen_total, gen_out_w.size(), gen_out_r.size(), write_jobs.size(),
                     pending_b.size() + resp_b_q.size(), pending_r.size() + active_r.size(), unacked());
  endfunction

  // Session control
  function automatic void clear_session();
    in_aw.delete();
    in_w.delete();
    in_ar.delete();
    in_r.delete();
    in_b.delete();
    gen_aw_q.delete();
    gen_w_q.delete();
    gen_ar_q.delete();
    foreach (gen_out_w[i])
      gen_out_w[i].abandoned = 1;
    foreach (gen_out_r[i])
      gen_out_r[i].abandoned = 1;
    gen_out_w.delete();
    gen_out_r.delete();
    gen_exclusive_next.delete();
    exclusive_busy.delete();
    write_jobs.delete();
    pending_b.delete();
    pending_r.delete();
    resp_b_q.delete();
    active_r.delete();
    active_r_beat.delete();
    exclusive_addr.delete();
    rx_count = 0;
  endfunction

  function automatic void restart(int drain_cycles, string why);
    if (state == S_UP)
      bench_note($sformatf("%s goes down: %s", NAME, why));
    restarts++;
    state = S_DRAIN;
    drain_left = drain_cycles;
    clear_session();
  endfunction

  function automatic void start_init();
    state = S_INIT;
    heard = 0;
    init_wait = 0;
    next_seq = 0;
    far_ack = 8'hFF;
    replay_ptr = 0;
    far_nak_seen = 0;
    timeout_count = 0;
    rx_expected = 0;
    dropping = 0;
    my_nak = 0;
    ctrl_pending = 0;
    idle_count = 0;
    peer_credit = '0;
    peer_size = '0;
    for (int k = 0; k < NUM_KINDS; k++) begin
      sent[k] = 0;
      used[k] = 0;
      freed[k] = 0;
      received[k] = 0;
      size_now[k] = int'(set.size_cfg[k]);
    end
  endfunction

  function automatic void go_up();
    state = S_UP;
    ups++;
    idle_count = 0;
    ctrl_pending = 1;
    first_ctrl = 1;
    bench_note($sformatf("%s link up", NAME));
  endfunction

  // Credit and window arithmetic
  function automatic int unacked();
    return int'(8'(next_seq - far_ack - 8'd1));
  endfunction

  function automatic bit peer_avail(int k);
    return 8'(peer_credit[k] - 8'(sent[k])) != 0;
  endfunction

  function automatic credits_t my_credits();
    credits_t value;
    for (int k = 0; k < NUM_KINDS; k++)
      value[k] = 8'(size_now[k] + freed[k]);
    return value;
  endfunction

  function automatic logic [57:0] my_fields();
    return {my_credits(), my_nak, 8'(rx_expected - 8'd1)};
  endfunction

  function automatic int slot_credit_kind(logic [319:0] slot);
    case (slot[SLOT_TYPE_LSB +: 3])
      SLOT_AW: return K_AW;
      SLOT_AR: return K_AR;
      SLOT_B: return K_B;
      SLOT_W: return slot[SLOT_KIND_BIT] ? K_SHARED : K_WRES;
      SLOT_R: return slot[SLOT_KIND_BIT] ? K_SHARED : K_RRES;
      default: return -1;
    endcase
  endfunction

  // Reserved credit that the peer must have seen at least RESERVED_LAG cycles ago
  function automatic int advertised_before(int k, longint when);
    int best;
    longint best_cycle;
    best = -1;
    best_cycle = -1;
    for (int i = 0; i < 64; i++)
      if (adv_cycle[i] <= when && adv_cycle[i] > best_cycle) begin
        best_cycle = adv_cycle[i];
        best = int'(adv_credit[i][k]);
      end
    return best;
  endfunction

  // Receive path
  function automatic void accept_slot(logic [319:0] slot);
    string problem;
    int k;
    inbound_t entry;
    problem = slot_problem(slot);
    if (problem != "") begin
      bench_fail($sformatf("%s received a malformed slot: %s", NAME, problem));
      return;
    end
    if (slot[SLOT_TYPE_LSB +: 3] == SLOT_EMPTY)
      return;
    k = slot_credit_kind(slot);
    if (set.reserved_check && k == K_SHARED) begin
      int reserved_kind;
      int advertised;
      reserved_kind = (slot[SLOT_TYPE_LSB +: 3] == SLOT_W) ? K_WRES : K_RRES;
      advertised = advertised_before(reserved_kind, cycle - RESERVED_LAG);
      if (advertised >= 0 && 8'(advertised - received[reserved_kind]) != 0 &&
          8'(advertised - received[reserved_kind]) < 8'd128)
        bench_fail($sformatf("%s: peer spent a shared credit on %s while a %s credit had been free for %0d cycles",
                             NAME, slot[SLOT_TYPE_LSB +: 3] == SLOT_W ? "W" : "R", kind_name(reserved_kind),
                             RESERVED_LAG));
    end
    received[k]++;
    used[k]++;
    if (used[k] > size_now[k])
      bench_fail($sformatf("%s: peer overran its %s credits (%0d entries in use of %0d)", NAME, kind_name(k),
                           used[k], size_now[k]));
    entry.slot = slot;
    entry.kind = k;
    entry.arrive = cycle;
    case (slot[SLOT_TYPE_LSB +: 3])
      SLOT_AW: in_aw.push_back(entry);
      SLOT_W: in_w.push_back(entry);
      SLOT_AR: in_ar.push_back(entry);
      SLOT_R: in_r.push_back(entry);
      default: in_b.push_back(entry);
    endcase
  endfunction

  function automatic void use_control(flit_t flit);
    logic [7:0] ack;
    int delta;
    credits_t credit;
    ack = flit_ack(flit);
    delta = int'(8'(ack - far_ack));
    if (delta > unacked()) begin
      bench_fail($sformatf("%s: peer acknowledged sequence %0d, but only up to %0d was sent", NAME, ack,
                           8'(next_seq - 8'd1)));
    end else if (delta > 0) begin
      far_ack = ack;
      timeout_count = 0;
      if (int'(8'(replay_ptr - far_ack - 8'd1)) > unacked())
        replay_ptr = far_ack + 8'd1;
    end
    if (flit_nak(flit) != far_nak_seen) begin
      far_nak_seen = flit_nak(flit);
      replay_ptr = far_ack + 8'd1;
      ctrl_pending = 1;
      nak_rewinds++;
    end
    credit = flit_credits(flit);
    for (int k = 0; k < NUM_KINDS; k++) begin
      if (8'(credit[k] - peer_credit[k]) >= 8'd128)
        bench_fail($sformatf("%s: peer %s credit count went back from %0d to %0d", NAME, kind_name(k),
                             peer_credit[k], credit[k]));
      if (int'(8'(credit[k] - 8'(sent[k]))) > int'(peer_size[k]))
        bench_fail($sformatf("%s: peer returned %s credits it never received (count %0d, sent %0d, size %0d)",
                             NAME, kind_name(k), credit[k], 8'(sent[k]), peer_size[k]));
      peer_credit[k] = credit[k];
    end
  endfunction

  function automatic void receive_flit(flit_t flit);
    logic [1:0] flit_kind;
    if (!flit_crc_good(flit)) begin
      crc_bad++;
      if (state == S_UP && !dropping) begin
        my_nak++;
        dropping = 1;
      end
      return;
    end
    flit_kind = flit_type(flit);
    if (flit_kind == FLIT_INIT) begin
      if (state == S_UP) begin
        if (!flit_heard(flit)) begin
          if (!down.window)
            bench_fail($sformatf("%s: peer restarted the link with no reset or restart behind it", NAME));
          restart(set.peer_restart_drain, "peer sent INIT with heard clear");
        end
      end else if (state == S_INIT && !set.init_deaf) begin
        heard = 1;
        peer_size = flit_credits(flit);
        peer_credit = peer_size;
        if (flit_heard(flit))
          go_up();
      end
      return;
    end
    if (flit_kind != FLIT_DATA && flit_kind != FLIT_CTRL)
      return;
    if (state == S_INIT && heard) begin
      go_up();
      return;
    end
    if (state != S_UP)
      return;
    use_control(flit);
    if (flit_kind == FLIT_DATA) begin
      int diff;
      diff = int'(8'(flit_seq(flit) - rx_expected));
      if (diff == 0) begin
        for (int k = 0; k < 4; k++)
          accept_slot(flit_slot(flit, k));
        rx_expected++;
        dropping = 0;
      end else if (diff < 128) begin
        seq_bad++;
        if (!dropping) begin
          my_nak++;
          dropping = 1;
        end
      end else begin
        seq_bad++;
        ctrl_pending = 1;
      end
    end
  endfunction

  // Responder
  function automatic void serve_aw(ax_t ax);
    bench_req r;
    r = lane_take(LANE_SERVE, 1, ax, NAME);
    if (r != null)
      write_jobs.push_back(r);
  endfunction

  function automatic void finish_write(bench_req r);
    pending_t p;
    bit do_write;
    logic [1:0] resp;
    resp = RESP_OKAY;
    do_write = 1;
    if (r.ax.lock) begin
      if (exclusive_addr.exists(r.ax.id) && exclusive_addr[r.ax.id] == r.ax.addr)
        resp = RESP_EXOKAY;
      else
        do_write = 0;
      exclusive_addr.delete(r.ax.id);
    end
    if (do_write) begin
      for (int i = 0; i <= int'(r.ax.len); i++) begin
        logic [47:0] a;
        logic [255:0] value;
        a = beat_address(r.ax, i);
        value = memory.exists(a) ? memory[a] : memory_default(a);
        for (int b = 0; b < 32; b++)
          if (r.wstrb[i][b])
            value[8*b +: 8] = r.wdata[i][8*b +: 8];
        memory[a] = value;
      end
      foreach (exclusive_addr[id])
        if (exclusive_addr[id] == r.ax.addr)
          exclusive_addr.delete(id);
    end
    r.bresp = resp;
    r.bresp_known = 1;
    p.req = r;
    p.ready = cycle + rnd_range(set.resp_latency_min, set.resp_latency_max);
    pending_b.push_back(p);
  endfunction

  function automatic bit serve_w(w_msg_t w);
    bench_req r;
    int i;
    if (write_jobs.size() == 0)
      return 0;
    r = write_jobs[0];
    i = r.w_seen;
    if (i >= r.wdata.size()) begin
      bench_fail($sformatf("%s: more W beats than AWLEN+1 for write 0x%012h", NAME, r.ax.addr));
      return 1;
    end
    if (w.data != r.wdata[i] || w.strb != r.wstrb[i])
      bench_fail($sformatf("%s: W beat %0d of write id %0h addr 0x%012h carries wrong data or strobes", NAME, i,
                           r.ax.id, r.ax.addr));
    if (w.last != (i == int'(r.ax.len)))
      bench_fail($sformatf("%s: WLAST %0d on beat %0d of a %0d-beat write", NAME, w.last, i, r.ax.len + 1));
    r.w_seen++;
    if (r.w_seen == int'(r.ax.len) + 1) begin
      void'(write_jobs.pop_front());
      finish_write(r);
    end
    return 1;
  endfunction

  function automatic void serve_ar(ax_t ax);
    bench_req r;
    pending_t p;
    r = lane_take(LANE_SERVE, 0, ax, NAME);
    if (is_none(r))
      return;
    for (int i = 0; i <= int'(ax.len); i++) begin
      logic [47:0] a;
      a = beat_address(ax, i);
      r.rdata.push_back(memory.exists(a) ? memory[a] : memory_default(a));
      r.rresp.push_back(ax.lock ? RESP_EXOKAY : RESP_OKAY);
    end
    if (ax.lock)
      exclusive_addr[ax.id] = ax.addr;
    p.req = r;
    p.ready = cycle + rnd_range(set.resp_latency_min, set.resp_latency_max);
    pending_r.push_back(p);
  endfunction

  // Move responses that are due, keeping per-ID order
  function automatic void release_responses();
    for (int i = 0; i < pending_b.size(); i++) begin
      bit blocked;
      blocked = 0;
      for (int j = 0; j < i; j++)
        if (pending_b[j].req.ax.id == pending_b[i].req.ax.id)
          blocked = 1;
      if (!blocked && pending_b[i].ready <= cycle && !set.resp_hold_b) begin
        b_msg_t b;
        b.id = pending_b[i].req.ax.id;
        b.resp = pending_b[i].req.bresp;
        resp_b_q.push_back(b);
        pending_b.delete(i);
        break;
      end
    end
    for (int i = 0; i < pending_r.size(); i++) begin
      bit blocked;
      blocked = 0;
      for (int j = 0; j < i; j++)
        if (pending_r[j].req.ax.id == pending_r[i].req.ax.id)
          blocked = 1;
      foreach (active_r[j])
        if (active_r[j].ax.id == pending_r[i].req.ax.id)
          blocked = 1;
      if (!blocked && pending_r[i].ready <= cycle && !set.resp_hold_r) begin
        active_r.push_back(pending_r[i].req);
        active_r_beat.push_back(0);
        pending_r.delete(i);
        break;
      end
    end
  endfunction

  // Generator
  // Sequential IDs count up from the base, starting again with each new request total
  int gen_id_next = 0;
  int gen_id_last_total = -1;

  function automatic ax_t gen_ax(bit write, int len);
    ax_t ax;
    if (set.gen_id_sequential) begin
      if (set.gen_total != gen_id_last_total)
        gen_id_next = 0;
      gen_id_last_total = set.gen_total;
      ax.id = 12'(set.gen_id_base + gen_id_next % set.gen_id_count);
      gen_id_next++;
    end else begin
      ax.id = 12'(set.gen_id_base + rnd_range(0, set.gen_id_count - 1));
    end
    ax.addr = lane_address(LANE_GEN);
    ax.len = 8'(len);
    ax.size = 3'd5;
    ax.burst = 2'd1;
    ax.lock = 0;
    ax.cache = set.gen_random_attributes ? 4'(rnd32()) : 4'h3;
    ax.prot = set.gen_random_attributes ? 3'(rnd32()) : 3'h0;
    ax.qos = set.gen_random_attributes ? 4'(rnd32()) : 4'h0;
    ax.region = set.gen_random_attributes ? 4'(rnd32()) : 4'h0;
    if (len == 0 && set.gen_random_attributes) begin
      ax.burst = 2'(rnd_range(0, 1));
      ax.addr[4:0] = 5'(rnd32());
    end
    return ax;
  endfunction

  function automatic bench_req gen_request(bit write, ax_t ax);
    bench_req r;
    r = new;
    r.serial = gen_issued;
    r.lane = LANE_GEN;
    r.write = write;
    r.ax = ax;
    if (write)
      for (int i = 0; i <= int'(ax.len); i++) begin
        w_msg_t w;
        w.data = rnd256();
        w.strb = chance(set.gen_strobe_percent) ? rnd32() : 32'hFFFF_FFFF;
        w.last = (i == int'(ax.len));
        r.wdata.push_back(w.data);
        r.wstrb.push_back(w.strb);
        gen_w_q.push_back(w);
      end
    req_stamp(r);
    lane_log(r);
    if (write) begin
      gen_aw_q.push_back(ax);
      gen_out_w.push_back(r);
    end else begin
      gen_ar_q.push_back(ax);
      gen_out_r.push_back(r);
    end
    gen_issued++;
    return r;
  endfunction

  function automatic void generate_traffic();
    bit write;
    ax_t ax;
    if (!set.gen_enable || state != S_UP)
      return;
    if (gen_exclusive_next.size() > 0 && gen_out_w.size() < set.gen_max_writes) begin
      bench_req read;
      read = gen_exclusive_next.pop_front();
      void'(gen_request(1, read.ax));
      return;
    end
    if (gen_issued >= set.gen_total || chance(set.gen_gap_percent))
      return;
    write = chance(set.gen_write_percent);
    if (write ? gen_out_w.size() >= set.gen_max_writes : gen_out_r.size() >= set.gen_max_reads)
      return;
    ax = gen_ax(write, rnd_range(set.gen_len_min, set.gen_len_max));
    if (!write && chance(set.gen_exclusive_percent) && !exclusive_busy.exists(ax.id)) begin
      ax.lock = 1;
      ax.len = 8'(rnd_range(0, 3));
      ax.burst = 2'd1;
      ax.addr[4:0] = 5'd0;
      exclusive_busy[ax.id] = 1;
    end
    void'(gen_request(write, ax));
  endfunction

  function automatic bench_req gen_find(ref bench_req list [$], input logic [11:0] id, output int index);
    for (int i = 0; i < list.size(); i++)
      if (list[i].ax.id == id) begin
        index = i;
        return list[i];
      end
    index = -1;
    return null;
  endfunction

  function automatic void gen_take_r(r_msg_t m);
    bench_req r;
    int index;
    int beat;
    r = gen_find(gen_out_r, m.id, index);
    if (is_none(r)) begin
      bench_fail($sformatf("%s: R beat for id %0h with no read outstanding", NAME, m.id));
      return;
    end
    beat = r.beats_returned;
    if (beat >= r.rdata.size())
      bench_fail($sformatf("%s: R beat %0d of read id %0h addr 0x%012h that the slave never returned", NAME, beat,
                           m.id, r.ax.addr));
    else if (m.data != r.rdata[beat] || m.resp != r.rresp[beat])
      bench_fail($sformatf("%s: R beat %0d of read id %0h addr 0x%012h has wrong data or response %0d", NAME, beat,
                           m.id, r.ax.addr, m.resp));
    if (m.last != (beat == int'(r.ax.len)))
      bench_fail($sformatf("%s: RLAST %0d on beat %0d of a %0d-beat read", NAME, m.last, beat, r.ax.len + 1));
    r.beats_returned++;
    if (m.last || r.beats_returned > int'(r.ax.len)) begin
      gen_out_r.delete(index);
      r.done = 1;
      gen_completed++;
      if (r.ax.lock) begin
        if (m.resp == RESP_EXOKAY) begin
          gen_exclusive_next.push_back(r);
        end else begin
          exclusive_pairs_failed++;
          exclusive_busy.delete(r.ax.id);
        end
      end
    end
  endfunction

  function automatic void gen_take_b(b_msg_t m);
    bench_req r;
    int index;
    r = gen_find(gen_out_w, m.id, index);
    if (is_none(r)) begin
      bench_fail($sformatf("%s: B for id %0h with no write outstanding", NAME, m.id));
      return;
    end
    if (!r.bresp_known)
      bench_fail($sformatf("%s: B for write id %0h addr 0x%012h before the slave answered it", NAME, m.id, r.ax.addr));
    else if (m.resp != r.bresp)
      bench_fail($sformatf("%s: B response %0d for write id %0h addr 0x%012h, slave gave %0d", NAME, m.resp, m.id,
                           r.ax.addr, r.bresp));
    gen_out_w.delete(index);
    r.done = 1;
    gen_completed++;
    if (r.ax.lock) begin
      if (m.resp == RESP_EXOKAY)
        exclusive_pairs_done++;
      else
        exclusive_pairs_failed++;
      exclusive_busy.delete(r.ax.id);
    end
  endfunction

  // Inbound consumption, one message per queue and cycle
  function automatic bit due(ref inbound_t q [$], input int k);
    return q.size() > 0 && q[0].arrive + set.consume_latency <= cycle && !set.withhold[q[0].kind];
  endfunction

  function automatic void free_entry(int k);
    used[k]--;
    freed[k]++;
  endfunction

  function automatic void consume();
    if (due(in_aw, K_AW)) begin
      serve_aw(ax_t'(in_aw[0].slot[AX_BITS-1:0]));
      free_entry(in_aw[0].kind);
      void'(in_aw.pop_front());
    end
    if (due(in_w, K_WRES)) begin
      if (serve_w(w_msg_t'(in_w[0].slot[W_BITS-1:0]))) begin
        free_entry(in_w[0].kind);
        void'(in_w.pop_front());
      end
    end
    if (due(in_ar, K_AR)) begin
      serve_ar(ax_t'(in_ar[0].slot[AX_BITS-1:0]));
      free_entry(in_ar[0].kind);
      void'(in_ar.pop_front());
    end
    if (due(in_r, K_RRES)) begin
      gen_take_r(r_msg_t'(in_r[0].slot[R_BITS-1:0]));
      free_entry(in_r[0].kind);
      void'(in_r.pop_front());
    end
    if (due(in_b, K_B)) begin
      gen_take_b(b_msg_t'(in_b[0].slot[B_BITS-1:0]));
      free_entry(in_b[0].kind);
      void'(in_b.pop_front());
    end
  endfunction

  // Transmit path
  function automatic bit r_pick(output r_msg_t m);
    int choice;
    bench_req r;
    int beat;
    if (active_r.size() == 0)
      return 0;
    choice = set.resp_interleave ? rnd_range(0, active_r.size() - 1) : 0;
    r = active_r[choice];
    beat = active_r_beat[choice];
    m.data = r.rdata[beat];
    m.resp = r.rresp[beat];
    m.id = r.ax.id;
    m.last = (beat == int'(r.ax.len));
    if (m.last) begin
      active_r.delete(choice);
      active_r_beat.delete(choice);
    end else begin
      active_r_beat[choice] = beat + 1;
    end
    return 1;
  endfunction

  function automatic bit data_kind(int reserved_kind, output logic kind, output int k);
    if (peer_avail(reserved_kind)) begin
      kind = KIND_RESERVED;
      k = reserved_kind;
      return 1;
    end
    if (peer_avail(K_SHARED)) begin
      kind = KIND_SHARED;
      k = K_SHARED;
      return 1;
    end
    return 0;
  endfunction

  function automatic bit pick_slot(output logic [319:0] slot);
    logic kind;
    int k;
    if (stray_ar_q.size() > 0) begin
      slot = slot_make(SLOT_AR, 1'b0, 316'(stray_ar_q.pop_front()));
      stray_sent++;
      return 1;
    end
    for (int n = 0; n < 5; n++) begin
      int channel;
      channel = (round_robin + n) % 5;
      case (channel)
        0: if (gen_aw_q.size() > 0 && peer_avail(K_AW)) begin
          slot = slot_make(SLOT_AW, 1'b0, 316'(gen_aw_q.pop_front()));
          sent[K_AW]++;
          round_robin = channel + 1;
          return 1;
        end
        1: if (gen_w_q.size() > 0 && data_kind(K_WRES, kind, k)) begin
          slot = slot_make(SLOT_W, kind, 316'(gen_w_q.pop_front()));
          sent[k]++;
          round_robin = channel + 1;
          return 1;
        end
        2: if (gen_ar_q.size() > 0 && peer_avail(K_AR)) begin
          slot = slot_make(SLOT_AR, 1'b0, 316'(gen_ar_q.pop_front()));
          sent[K_AR]++;
          round_robin = channel + 1;
          return 1;
        end
        3: if (active_r.size() > 0 && data_kind(K_RRES, kind, k)) begin
          r_msg_t m;
          void'(r_pick(m));
          slot = slot_make(SLOT_R, kind, 316'(m));
          sent[k]++;
          round_robin = channel + 1;
          return 1;
        end
        default: if (resp_b_q.size() > 0 && peer_avail(K_B)) begin
          slot = slot_make(SLOT_B, 1'b0, 316'(resp_b_q.pop_front()));
          sent[K_B]++;
          round_robin = channel + 1;
          return 1;
        end
      endcase
    end
    slot = '0;
    return 0;
  endfunction

  function automatic flit_t make_flit(logic [1:0] flit_kind, logic [7:0] seq, logic [3:0][319:0] slots);
    logic [57:0] fields;
    fields = my_fields();
    last_sent_fields = fields;
    ctrl_pending = 0;
    idle_count = 0;
    adv_cycle[adv_head] = cycle;
    adv_credit[adv_head] = my_credits();
    adv_head = (adv_head + 1) % 64;
    flits_sent[flit_kind]++;
    return flit_build(flit_kind, flit_kind == FLIT_INIT ? heard : 1'b0, flit_kind == FLIT_DATA ? seq : 8'd0,
                      fields[7:0], fields[9:8], fields[57:10], slots);
  endfunction

  function automatic bit next_flit(output flit_t flit);
    logic [3:0][319:0] slots;
    slots = '0;
    case (state)
      S_DRAIN: begin
        if (drain_left > 0)
          drain_left--;
        else if (!set.hold)
          start_init();
        return 0;
      end
      S_INIT: begin
        if (init_wait > 0) begin
          init_wait--;
          return 0;
        end
        init_wait = rnd_range(set.init_gap_min, set.init_gap_max);
        flit = make_flit(FLIT_INIT, 8'd0, slots);
        return 1;
      end
      default: begin
        // The first flit after link-up is a CTRL flit, so that the peer, which ignores the
        // content of the flit that brings it up, loses no DATA
        if (first_ctrl) begin
          first_ctrl = 0;
          flit = make_flit(FLIT_CTRL, 8'd0, slots);
          return 1;
        end
        if (replay_ptr != next_seq) begin
          flit = make_flit(FLIT_DATA, replay_ptr, replay_slots[replay_ptr[4:0]]);
          replay_ptr++;
          replays_sent++;
          return 1;
        end
        if (unacked() < REPLAY_FLITS) begin
          int count;
          count = 0;
          for (int s = 0; s < 4; s++)
            if (pick_slot(slots[s]))
              count++;
          if (count > 0) begin
            replay_slots[next_seq[4:0]] = slots;
            // A flit ahead of sequence goes out in place of this one, which stays in the replay
            // buffer, so the peer recovers only through a replay from here
            if (set.ahead_distance != 0) begin
              flit = make_flit(FLIT_DATA, next_seq + 8'(set.ahead_distance), ahead_slots());
              set.ahead_distance = 0;
              ahead_sent++;
            end else begin
              flit = make_flit(FLIT_DATA, next_seq, slots);
            end
            next_seq++;
            replay_ptr = next_seq;
            return 1;
          end
        end
        if (ctrl_pending || my_fields() != last_sent_fields || idle_count >= set.ctrl_idle_limit) begin
          flit = make_flit(FLIT_CTRL, 8'd0, slots);
          return 1;
        end
        idle_count++;
        return 0;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    flit_t flit;
    cycle++;

    // Restart asked for by the test sequence
    if (set.restart_request) begin
      set.restart_request = 0;
      restart(set.restart_drain, "restart requested");
    end

    // Receive
    if (rx_valid) begin
      if (rx_sof) begin
        if (rx_count != 0)
          truncated++;
        rx_flit[511:0] = rx_data;
        rx_count = 1;
      end else if (rx_count > 0) begin
        rx_flit[BEAT_BITS*rx_count +: BEAT_BITS] = rx_data;
        rx_count++;
        if (rx_count == 4) begin
          rx_count = 0;
          receive_flit(rx_flit);
        end
      end else begin
        truncated++;
      end
    end else if (rx_count != 0) begin
      truncated++;
      rx_count = 0;
    end

    // Replay timeout
    if (state == S_UP && unacked() > 0) begin
      timeout_count++;
      if (timeout_count >= set.replay_timeout) begin
        timeout_count = 0;
        replay_ptr = far_ack + 8'd1;
        timeout_rewinds++;
      end
    end else begin
      timeout_count = 0;
    end

    // Fabric side
    if (state == S_UP) begin
      consume();
      release_responses();
      generate_traffic();
    end

    // Transmit
    if (tx_beat < 4) begin
      tx_valid <= 1;
      tx_sof <= 0;
      tx_data <= tx_flit[BEAT_BITS*tx_beat +: BEAT_BITS];
      tx_beat++;
    end else if (next_flit(flit)) begin
      tx_flit = flit;
      tx_valid <= 1;
      tx_sof <= 1;
      tx_data <= flit[511:0];
      tx_beat = 1;
    end else begin
      tx_valid <= 0;
      tx_sof <= 0;
      tx_data <= '0;
    end
  end

endmodule
