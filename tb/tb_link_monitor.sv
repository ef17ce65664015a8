`timescale 1ns/1ps
// Checks on the DUT's PHY ports: framing, flit format, sequence, replay and the NAK loop
module tb_link_monitor
  import d2d_pkg::*;
  import d2d_bench_pkg::*;
(
  input  logic clk,
  input  logic rst_link_n,
  input  logic rst_fab_n,
  input  logic tx_valid,
  input  logic tx_sof,
  input  logic [511:0] tx_data,
  input  logic rx_valid,
  input  logic rx_sof,
  input  logic [511:0] rx_data
);

  localparam int M_DOWN = 0;
  localparam int M_INIT = 1;
  localparam int M_UP = 2;

  localparam int NAK_LOOP_LIMIT = 10;
  localparam int INIT_GAP_LIMIT = 60;
  localparam int UP_IDLE_LIMIT = 68;
  localparam int RESTART_IDLE_LIMIT = 200;
  localparam int RESET_GRACE = 4;
  localparam int ACK_LAG = 64;

  // INIT credit sets that the DUT may advertise
  credits_t init_allowed [$];
  credits_t last_init = '0;

  longint cycle = 0;
  int state = M_DOWN;
  // Link-up evidence, cleared by the test sequence at each down event through member writes
  typedef struct packed {
    bit heardable;
    bit up_possible;
    bit saw_init_since_trigger;
    bit recovered;
  } evidence_t;

  evidence_t evidence = '0;
  longint reset_low_cycle = -1000;
  int reset_low_run = 0;

  // A fabric restart during INIT is acted on once the link side reaches up, which can take it
  // straight down again without a DATA or CTRL flit. It then stays quiet for 128 link cycles and
  // runs a new flush before INIT resumes (interface, "Resets alone and together" and "Reset and
  // drain"), so one INIT gap of up to RESTART_IDLE_LIMIT is allowed after each rst_fab_n.
  bit fab_restart_pending = 0;

  // Transmit side
  flit_t tx_flit;
  int tx_count = 0;
  int tx_idle = 0;
  bit last_was_init = 0;
  bit have_highest = 0;
  logic [7:0] highest = 0;
  logic [7:0] previous_seq = 0;
  logic [3:0][319:0] sent_slots [256];

  // Receive side as the DUT sees it
  flit_t rx_flit;
  int rx_count = 0;
  logic [7:0] ack_delivered = 8'hFF;
  logic [1:0] nak_delivered = 0;
  longint ack_cycle [16];
  logic [7:0] ack_value [16];
  int ack_head = 0;

  // Recent flits on tx_, for failure messages
  string tx_history [$];

  // Open NAK loop checks
  longint nak_deadline [$];
  logic [7:0] nak_seq [$];
  longint nak_start [$];

  // Statistics
  int nak_loops_checked = 0;
  int nak_loop_worst = 0;
  int replays_seen = 0;
  int flits_seen [4] = '{0, 0, 0, 0};
  int ups_seen = 0;
  int rx_data_flits = 0;
  int seq_errors_expected = 0;
  int nak_changes = 0;
  logic [7:0] dut_expected = 0;
  // Distance from the expected number of the latest out-of-sequence DATA flits, by count
  logic [7:0] miss_distance [64];
  longint first_sent [256];
  longint last_replay_cycle = -1;
  logic [7:0] last_replay_seq = 0;

  initial begin
    for (int i = 0; i < 16; i++) begin
      ack_cycle[i] = -100000;
      ack_value[i] = 8'hFF;
    end
  end

  function automatic void note_down();
    evidence.saw_init_since_trigger = 0;
    evidence.recovered = 0;
    evidence.heardable = 0;
    evidence.up_possible = 0;
    nak_deadline.delete();
    nak_seq.delete();
    nak_start.delete();
  endfunction

  // The DUT starts a session when it starts sending INIT: sequence, ACK and NAK state restart
  function automatic void new_session();
    have_highest = 0;
    dut_expected = 0;
    ack_delivered = 8'hFF;
    nak_delivered = 0;
    nak_deadline.delete();
    nak_seq.delete();
    nak_start.delete();
    for (int i = 0; i < 16; i++) begin
      ack_cycle[i] = -100000;
      ack_value[i] = 8'hFF;
    end
  endfunction

  function automatic int init_gap_limit();
    return fab_restart_pending ? RESTART_IDLE_LIMIT : INIT_GAP_LIMIT;
  endfunction

  function automatic int init_stop_limit();
    return fab_restart_pending ? RESTART_IDLE_LIMIT : UP_IDLE_LIMIT;
  endfunction

  function automatic bit reset_recent();
    return !rst_link_n || (cycle - reset_low_cycle) <= RESET_GRACE + 2;
  endfunction

  // ACK that the DUT has had time to act on
  function automatic logic [7:0] ack_settled();
    longint best_cycle;
    logic [7:0] best;
    best_cycle = -1000000;
    best = 8'hFF;
    for (int i = 0; i < 16; i++)
      if (ack_cycle[i] <= cycle - ACK_LAG && ack_cycle[i] > best_cycle) begin
        best_cycle = ack_cycle[i];
        best = ack_value[i];
      end
    return best;
  endfunction

  function automatic bit credits_allowed(credits_t credits);
    foreach (init_allowed[i])
      if (init_allowed[i] == credits)
        return 1;
    return 0;
  endfunction

  // Format of every transmitted flit
  function automatic void check_format(flit_t flit);
    logic [1:0] flit_kind;
    int messages;
    flit_kind = flit_type(flit);
    if (!flit_crc_good(flit))
      bench_fail($sformatf("tx_: %0s flit with a bad CRC (sent %08h, computed %08h)",
                           flit_kind == FLIT_DATA ? "DATA" : flit_kind == FLIT_CTRL ? "CTRL" : "INIT",
                           flit[CRC_POS +: 32], flit_crc(flit)));
    if (flit_kind != FLIT_INIT && flit_kind != FLIT_DATA && flit_kind != FLIT_CTRL)
      bench_fail($sformatf("tx_: flit of unknown type %0d", flit_kind));
    if (flit[CTRL_BITS-1:69] != '0)
      bench_fail("tx_: beat 0 control bits 191:69 are not zero");
    if (flit_kind != FLIT_DATA && flit_seq(flit) != 0)
      bench_fail("tx_: sequence field set on a flit that is not DATA");
    for (int k = 1; k < 3; k++)
      if (flit[BEAT_BITS*k +: CTRL_BITS] != '0)
        bench_fail($sformatf("tx_: control bits of beat %0d are not zero", k));
    if (flit[BEAT_BITS*3 +: CF_CRC_LSB] != '0)
      bench_fail("tx_: control bits 159:0 of beat 3 are not zero");
    messages = 0;
    for (int k = 0; k < 4; k++) begin
      string problem;
      logic [319:0] slot;
      slot = flit_slot(flit, k);
      problem = slot_problem(slot);
      if (problem != "")
        bench_fail($sformatf("tx_: slot %0d: %s", k, problem));
      if (slot[SLOT_TYPE_LSB +: 3] != SLOT_EMPTY)
        messages++;
    end
    if (flit_kind == FLIT_DATA && messages == 0)
      bench_fail("tx_: DATA flit without a message");
    if (flit_kind != FLIT_DATA && messages != 0)
      bench_fail("tx_: INIT or CTRL flit carrying a message");
  endfunction

  function automatic void check_data(flit_t flit);
    logic [7:0] s;
    logic [3:0][319:0] slots;
    s = flit_seq(flit);
    for (int k = 0; k < 4; k++)
      slots[k] = flit_slot(flit, k);
    if (!have_highest) begin
      if (s != 0)
        bench_fail($sformatf("tx_: first DATA flit after link-up has sequence %0d", s));
      have_highest = 1;
      highest = s;
      sent_slots[s] = slots;
      first_sent[s] = cycle;
    end else if (s == highest + 8'd1) begin
      // A replay ends early when an ACK has retired every flit that it had still to send
      if (previous_seq != highest && ack_delivered != highest)
        bench_fail($sformatf("tx_: new DATA flit %0d sent before the replay reached %0d", s, highest));
      if (int'(8'(s - ack_delivered)) > REPLAY_FLITS)
        bench_fail($sformatf("tx_: DATA flit %0d sent with %0d flits unacknowledged", s, int'(8'(s - ack_delivered))));
      highest = s;
      sent_slots[s] = slots;
      first_sent[s] = cycle;
    end else begin
      int age;
      logic [7:0] settled;
      age = int'(8'(highest - s));
      replays_seen++;
      last_replay_cycle = cycle;
      last_replay_seq = s;
      if (age >= REPLAY_FLITS)
        bench_fail($sformatf("tx_: DATA flit %0d is neither new (%0d) nor in the replay window", s, highest + 8'd1));
      else if (sent_slots[s] != slots)
        bench_fail($sformatf("tx_: replayed DATA flit %0d differs from the original", s));
      settled = ack_settled();
      if (s != previous_seq + 8'd1 && int'(8'(s - settled)) > int'(8'(highest - settled)))
        bench_fail($sformatf("tx_: replay restarts at %0d, which was acknowledged (%0d) long before", s, settled));
    end
    previous_seq = s;
  endfunction

  function automatic void tx_flit_done(flit_t flit);
    logic [1:0] flit_kind;
    flit_kind = flit_type(flit);
    flits_seen[flit_kind]++;
    check_format(flit);
    if (flit_kind == FLIT_INIT) begin
      last_init = flit_credits(flit);
      if (state != M_INIT)
        new_session();
      if (!credits_allowed(flit_credits(flit)))
        bench_fail($sformatf("tx_: INIT advertises credits %012h, not the configured limits", flit_credits(flit)));
      if (flit_heard(flit) && !evidence.heardable && !reset_recent())
        bench_fail("tx_: INIT with heard set before any INIT reached the DUT");
      state = M_INIT;
      evidence.saw_init_since_trigger = 1;
    end else begin
      if (state != M_UP) begin
        if (!evidence.up_possible)
          bench_fail($sformatf("tx_: %s flit while the link is down", flit_kind == FLIT_DATA ? "DATA" : "CTRL"));
        state = M_UP;
        fab_restart_pending = 0;
        ups_seen++;
        if (evidence.saw_init_since_trigger)
          evidence.recovered = 1;
      end
      if (flit_kind == FLIT_DATA)
        check_data(flit);
    end
  endfunction

  function automatic void rx_flit_done(flit_t flit);
    logic [1:0] flit_kind;
    if (!flit_crc_good(flit))
      return;
    flit_kind = flit_type(flit);
    if (flit_kind == FLIT_INIT) begin
      evidence.heardable = 1;
      if (flit_heard(flit))
        evidence.up_possible = 1;
      return;
    end
    if (evidence.heardable)
      evidence.up_possible = 1;
    if (!evidence.up_possible || state == M_DOWN)
      return;
    if (flit_kind == FLIT_DATA) begin
      rx_data_flits++;
      if (flit_seq(flit) == dut_expected) begin
        dut_expected++;
      end else begin
        miss_distance[seq_errors_expected % 64] = flit_seq(flit) - dut_expected;
        seq_errors_expected++;
      end
    end
    if (flit_nak(flit) != nak_delivered) begin
      nak_changes++;
      nak_delivered = flit_nak(flit);
      if (state == M_UP && have_highest && flit_ack(flit) != highest && !down.window) begin
        nak_deadline.push_back(cycle + NAK_LOOP_LIMIT);
        nak_seq.push_back(flit_ack(flit) + 8'd1);
        nak_start.push_back(cycle);
      end
    end
    if (flit_ack(flit) != ack_delivered) begin
      ack_delivered = flit_ack(flit);
      ack_cycle[ack_head] = cycle;
      ack_value[ack_head] = ack_delivered;
      ack_head = (ack_head + 1) % 16;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Reset
    if (!rst_link_n) begin
      reset_low_cycle = cycle;
      reset_low_run++;
      if (reset_low_run > RESET_GRACE && tx_valid)
        bench_fail("tx_: tx_valid high while rst_link_n is asserted");
      if (reset_low_run == RESET_GRACE) begin
        state = M_DOWN;
        new_session();
      end
    end else begin
      reset_low_run = 0;
    end

    if (!rst_fab_n)
      fab_restart_pending = 1;

    // Transmit framing
    if (tx_valid) begin
      if (tx_sof) begin
        if (tx_count != 0 && !reset_recent())
          bench_fail($sformatf("tx_: new flit after %0d beats of the previous one", tx_count));
        if (tx_data[1:0] == FLIT_INIT && last_was_init && state == M_INIT && tx_idle > init_gap_limit() &&
            !reset_recent())
          bench_fail($sformatf("tx_: %0d idle cycles between INIT flits", tx_idle));
        if (tx_data[1:0] == FLIT_INIT && last_was_init && state == M_INIT && tx_idle > INIT_GAP_LIMIT)
          fab_restart_pending = 0;
        tx_flit[511:0] = tx_data;
        tx_count = 1;
        tx_idle = 0;
        tx_history.push_back($sformatf("%0d:%0s%0d", cycle,
                                       tx_data[1:0] == FLIT_DATA ? "D" : tx_data[1:0] == FLIT_CTRL ? "C" : "I",
                                       tx_data[CF_SEQ_LSB +: 8]));
        if (tx_history.size() > 12)
          void'(tx_history.pop_front());
        if (tx_data[1:0] == FLIT_DATA)
          check_sof_nak(tx_data);
      end else if (tx_count > 0) begin
        tx_flit[BEAT_BITS*tx_count +: BEAT_BITS] = tx_data;
        tx_count++;
        if (tx_count == 4) begin
          tx_count = 0;
          tx_flit_done(tx_flit);
          last_was_init = flit_type(tx_flit) == FLIT_INIT;
        end
      end else if (!reset_recent()) begin
        bench_fail("tx_: beat without tx_sof outside a flit");
      end
    end else begin
      if (tx_count != 0 && !reset_recent())
        bench_fail($sformatf("tx_: flit cut off after %0d beats", tx_count));
      tx_count = 0;
      tx_idle++;
      if (state == M_UP && tx_idle > UP_IDLE_LIMIT && !down.window && rst_link_n)
        bench_fail($sformatf("tx_: more than %0d idle cycles without a flit while up", UP_IDLE_LIMIT));
      if (state == M_INIT && last_was_init && tx_idle > init_stop_limit() && !reset_recent())
        bench_fail($sformatf("tx_: INIT flits stopped for more than %0d cycles before link-up", init_stop_limit()));
    end

    // Receive side
    if (rx_valid) begin
      if (rx_sof) begin
        rx_flit[511:0] = rx_data;
        rx_count = 1;
      end else if (rx_count > 0) begin
        rx_flit[BEAT_BITS*rx_count +: BEAT_BITS] = rx_data;
        rx_count++;
        if (rx_count == 4) begin
          rx_count = 0;
          if (rst_link_n)
            rx_flit_done(rx_flit);
        end
      end
    end else begin
      rx_count = 0;
    end

    // NAK loop deadlines
    foreach (nak_deadline[i])
      if (cycle > nak_deadline[i] && !down.window && rst_link_n)
        bench_fail($sformatf("NAK loop: no replay of DATA flit %0d on tx_ within %0d link cycles of the NAK on rx_ at cycle %0d (tx_ flits, cycle:type seq: %s)",
                             nak_seq[i], NAK_LOOP_LIMIT, nak_start[i], history_text()));
  end

  function automatic string history_text();
    string text;
    text = "";
    foreach (tx_history[i])
      text = {text, " ", tx_history[i]};
    return text;
  endfunction

  // Beat 0 of a replayed flit satisfies the loop as soon as it is on the port
  function automatic void check_sof_nak(logic [511:0] beat0);
    logic [7:0] s;
    s = beat0[CF_SEQ_LSB +: 8];
    for (int i = nak_seq.size() - 1; i >= 0; i--)
      if (nak_seq[i] == s) begin
        int latency;
        latency = int'(cycle - nak_start[i]);
        if (latency > NAK_LOOP_LIMIT)
          bench_fail($sformatf("NAK loop: DATA flit %0d replayed on tx_ %0d link cycles after the NAK on rx_ at cycle %0d, limit %0d",
                               nak_seq[i], latency, nak_start[i], NAK_LOOP_LIMIT));
        if (latency > nak_loop_worst)
          nak_loop_worst = latency;
        nak_loops_checked++;
        nak_deadline.delete(i);
        nak_seq.delete(i);
        nak_start.delete(i);
      end
  endfunction

endmodule
