`timescale 1ns/1ps
// Local fabric slave and memory on m_axi_, with the remap and exclusive checks
module tb_axi_slave
  import d2d_pkg::*;
  import d2d_bench_pkg::*;
(
  input  logic clk,
  input  logic hold,

  input  logic [12:0] awid,
  input  logic [47:0] awaddr,
  input  logic [7:0] awlen,
  input  logic [2:0] awsize,
  input  logic [1:0] awburst,
  input  logic awlock,
  input  logic [3:0] awcache,
  input  logic [2:0] awprot,
  input  logic [3:0] awqos,
  input  logic [3:0] awregion,
  input  logic awvalid,
  output logic awready,

  input  logic [255:0] wdata,
  input  logic [31:0] wstrb,
  input  logic wlast,
  input  logic wvalid,
  output logic wready,

  output logic [12:0] bid,
  output logic [1:0] bresp,
  output logic bvalid,
  input  logic bready,

  input  logic [12:0] arid,
  input  logic [47:0] araddr,
  input  logic [7:0] arlen,
  input  logic [2:0] arsize,
  input  logic [1:0] arburst,
  input  logic arlock,
  input  logic [3:0] arcache,
  input  logic [2:0] arprot,
  input  logic [3:0] arqos,
  input  logic [3:0] arregion,
  input  logic arvalid,
  output logic arready,

  output logic [12:0] rid,
  output logic [255:0] rdata,
  output logic [1:0] rresp,
  output logic rlast,
  output logic rvalid,
  input  logic rready
);

  localparam int LANE = 1;
  localparam int AW_WAIT_LIMIT = 256;

  // Settings from the test sequence, changed by member writes only
  typedef struct packed {
    int awready_percent;
    int wready_percent;
    int arready_percent;
    bit awready_with_wvalid;
    int b_latency_min;
    int b_latency_max;
    int r_latency_min;
    int r_latency_max;
    int bvalid_gap_percent;
    int rvalid_gap_percent;
    bit interleave;
    bit hold_b;
    bit hold_r;
    int pass_min;
    int pass_max;
  } settings_t;

  settings_t set = '{
    awready_percent: 100,
    wready_percent: 100,
    arready_percent: 100,
    awready_with_wvalid: 0,
    b_latency_min: 1,
    b_latency_max: 4,
    r_latency_min: 1,
    r_latency_max: 4,
    bvalid_gap_percent: 0,
    rvalid_gap_percent: 0,
    interleave: 0,
    hold_b: 0,
    hold_r: 0,
    pass_min: 1,
    pass_max: 0
  };

  longint cycle = 0;
  bit trace = 0;

  initial
    trace = $test$plusargs("trace");
  logic awready_reg = 0;
  logic wready_reg = 0;
  bit w_head_aw_taken = 1;
  assign awready = set.awready_with_wvalid ? (awready_reg && wvalid) : awready_reg;

  // A slave that waits for WVALID to take an AW must not take the W beats of that burst before its
  // AW, or it would wait for ever on a burst whose beats are all gone.
  assign wready = set.awready_with_wvalid ? (wready_reg && (w_head_aw_taken || awready)) : wready_reg;

  // Write jobs in AW order, from presentation on
  bench_req wjobs [$];
  bench_req aw_seen;
  bench_req ar_seen;
  bit aw_open = 0;
  bit ar_open = 0;
  int aw_wait = 0;

  typedef struct {
    bench_req req;
    logic [12:0] local_id;
    longint ready;
    logic [1:0] resp;
  } resp_t;

  resp_t pending_b [$];
  resp_t pending_r [$];
  resp_t b_cur;
  bit b_busy = 0;
  resp_t r_active [$];
  int r_beat [$];
  int r_choice = -1;

  logic [255:0] memory [logic [47:0]];
  logic [47:0] exclusive_addr [logic [12:0]];

  // Remap tables as seen at the port: 0 write, 1 read
  int count_local [2][logic [12:0]];
  logic [11:0] far_of_local [2][logic [12:0]];
  int count_far [2][logic [11:0]];
  int exclusive_far [2][logic [11:0]];
  logic [12:0] local_of_far [2][logic [11:0]];
  int outstanding [2] = '{0, 0};
  int max_outstanding [2] = '{0, 0};

  // Statistics
  int writes_done = 0;
  int reads_done = 0;
  int padded_writes = 0;
  int w_before_awready = 0;
  int exclusive_okay = 0;
  int exclusive_fail = 0;
  int shared_local_ids = 0;

  // Throughput measurement from the first beat of the second burst
  int w_bursts = 0;
  int w_beats_measured = 0;
  longint w_first = -1;
  longint w_last = -1;
  int w_beats_at_last = 0;
  bit w_in_burst = 0;
  int r_bursts = 0;
  int r_beats_measured = 0;
  longint r_first = -1;
  longint r_last = -1;
  int r_beats_at_last = 0;
  bit r_in_burst = 0;

  initial begin
    arready = 0;
    bvalid = 0;
    rvalid = 0;
    bid = '0;
    bresp = '0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
  end

  function automatic bit idle();
    return wjobs.size() == 0 && pending_b.size() == 0 && pending_r.size() == 0 && r_active.size() == 0 &&
           !b_busy && outstanding[0] == 0 && outstanding[1] == 0;
  endfunction

  function automatic string pending_text();
    return $sformatf("local slave: %0d write jobs, %0d B and %0d R pending, %0d writes and %0d reads outstanding",
                     wjobs.size(), pending_b.size() + b_busy, pending_r.size() + r_active.size(), outstanding[0],
                     outstanding[1]);
  endfunction

  function automatic int rate(int beats, longint first, longint last);
    if (first < 0 || last <= first)
      return 0;
    return int'((longint'(beats) * 1000) / (last - first + 1));
  endfunction

  function automatic void clear_all();
    wjobs.delete();
    pending_b.delete();
    pending_r.delete();
    r_active.delete();
    r_beat.delete();
    r_choice = -1;
    b_busy = 0;
    aw_seen = null;
    ar_seen = null;
    aw_open = 0;
    ar_open = 0;
    aw_wait = 0;
    exclusive_addr.delete();
    for (int t = 0; t < 2; t++) begin
      count_local[t].delete();
      far_of_local[t].delete();
      count_far[t].delete();
      exclusive_far[t].delete();
      local_of_far[t].delete();
      outstanding[t] = 0;
    end
    w_in_burst = 0;
  endfunction

  // A request as it first appears on the port
  function automatic bench_req present(int table_index, ax_t ax, logic [12:0] local_id);
    bench_req r;
    logic [11:0] far;
    string what;
    what = table_index == 0 ? "write" : "read";
    if (table_index == 0 ? !lane_aw_addr[LANE].exists(ax.addr) : !lane_ar_addr[LANE].exists(ax.addr)) begin
      bench_fail($sformatf("m_axi_: %s at 0x%012h that the far die never issued", what, ax.addr));
      return null;
    end
    r = table_index == 0 ? lane_aw_addr[LANE][ax.addr] : lane_ar_addr[LANE][ax.addr];
    if (r.presented) begin
      bench_fail($sformatf("m_axi_: %s at 0x%012h presented twice", what, ax.addr));
      return null;
    end
    r.presented = 1;
    far = r.ax.id;
    ax.id = far;
    if (ax != r.ax)
      bench_fail($sformatf("m_axi_: %s at 0x%012h differs from the far die's request (len %0d/%0d size %0d burst %0d lock %0d)",
                           what, ax.addr, ax.len, r.ax.len, ax.size, ax.burst, ax.lock));
    if (r.issue_downs != down.count && !down.window)
      bench_fail($sformatf("m_axi_: %s at 0x%012h from before a link-down presented after recovery", what, ax.addr));

    // Remap rules
    if (r.ax.lock) begin
      if (local_id != {1'b1, far})
        bench_fail($sformatf("m_axi_: exclusive %s of far id %0h carries id %0h, expected %0h", what, far, local_id,
                             {1'b1, far}));
      if (count_far[table_index].exists(far) && count_far[table_index][far] > 0)
        bench_fail($sformatf("m_axi_: exclusive %s of far id %0h issued while %0d requests of that id are outstanding",
                             what, far, count_far[table_index][far]));
    end else begin
      if (local_id[12])
        bench_fail($sformatf("m_axi_: normal %s carries the exclusive id %0h", what, local_id));
      if (exclusive_far[table_index].exists(far) && exclusive_far[table_index][far] > 0)
        bench_fail($sformatf("m_axi_: %s of far id %0h issued while an exclusive of that id is outstanding", what, far));
      if (count_far[table_index].exists(far) && count_far[table_index][far] - exclusive_far[table_index][far] > 0) begin
        if (local_of_far[table_index][far] != local_id)
          bench_fail($sformatf("m_axi_: far id %0h outstanding on local id %0h but a new %s uses %0h", far,
                               local_of_far[table_index][far], what, local_id));
        else
          shared_local_ids++;
      end
    end
    if (count_local[table_index].exists(local_id) && count_local[table_index][local_id] > 0 &&
        far_of_local[table_index][local_id] != far)
      bench_fail($sformatf("m_axi_: local id %0h holds far id %0h and is reused for far id %0h", local_id,
                           far_of_local[table_index][local_id], far));
    r.local_id = local_id;
    return r;
  endfunction

  function automatic void table_add(int table_index, bench_req r);
    logic [12:0] l;
    logic [11:0] far;
    l = r.local_id;
    far = r.ax.id;
    if (!count_local[table_index].exists(l))
      count_local[table_index][l] = 0;
    count_local[table_index][l]++;
    far_of_local[table_index][l] = far;
    if (!count_far[table_index].exists(far)) begin
      count_far[table_index][far] = 0;
      exclusive_far[table_index][far] = 0;
    end
    count_far[table_index][far]++;
    if (r.ax.lock)
      exclusive_far[table_index][far]++;
    else
      local_of_far[table_index][far] = l;
    outstanding[table_index]++;
    if (outstanding[table_index] > max_outstanding[table_index])
      max_outstanding[table_index] = outstanding[table_index];
    if (outstanding[table_index] > TABLE_DEPTH)
      bench_fail($sformatf("m_axi_: %0d %s requests outstanding, the remap table holds %0d", outstanding[table_index],
                           table_index == 0 ? "write" : "read", TABLE_DEPTH));
  endfunction

  function automatic void table_release(int table_index, bench_req r, logic [12:0] l);
    if (!count_local[table_index].exists(l) || count_local[table_index][l] == 0) begin
      bench_fail($sformatf("m_axi_: response bookkeeping for id %0h without a request", l));
      return;
    end
    count_local[table_index][l]--;
    count_far[table_index][r.ax.id]--;
    if (r.ax.lock)
      exclusive_far[table_index][r.ax.id]--;
    outstanding[table_index]--;
  endfunction

  function automatic void finish_write(bench_req r);
    resp_t p;
    bit do_write;
    bit all_padding;
    p.resp = RESP_OKAY;
    do_write = 1;
    if (r.ax.lock) begin
      if (exclusive_addr.exists(r.local_id) && exclusive_addr[r.local_id] == r.ax.addr) begin
        p.resp = RESP_EXOKAY;
        exclusive_okay++;
      end else begin
        do_write = 0;
        exclusive_fail++;
      end
      exclusive_addr.delete(r.local_id);
    end
    if (do_write) begin
      foreach (exclusive_addr[id])
        if (exclusive_addr[id] == r.ax.addr)
          exclusive_addr.delete(id);
    end
    p.req = r;
    p.local_id = r.local_id;
    p.ready = cycle + rnd_range(set.b_latency_min, set.b_latency_max);
    pending_b.push_back(p);
    writes_done++;
  endfunction

  function automatic void take_w();
    bench_req r;
    int i;
    bit real_beat;
    r = null;
    foreach (wjobs[j])
      if (is_none(r) && wjobs[j].m_beats <= int'(wjobs[j].ax.len))
        r = wjobs[j];
    if (is_none(r)) begin
      bench_fail("m_axi_: W beat with no AW presented");
      return;
    end
    i = r.m_beats;
    real_beat = (wdata == r.wdata[i] && wstrb == r.wstrb[i]);
    if (real_beat && !r.padding_seen) begin
      logic [47:0] a;
      logic [255:0] value;
      a = beat_address(r.ax, i);
      value = memory.exists(a) ? memory[a] : memory_default(a);
      for (int b = 0; b < 32; b++)
        if (wstrb[b])
          value[8*b +: 8] = wdata[8*b +: 8];
      if (!r.ax.lock)
        memory[a] = value;
      else
        r.rdata.push_back(value);
    end else if (wstrb == '0 && req_may_fail(r)) begin
      if (!r.padding_seen)
        padded_writes++;
      r.padding_seen = 1;
    end else begin
      bench_fail($sformatf("m_axi_: W beat %0d of write id %0h (far %0h) addr 0x%012h has wrong data or strobes%s", i,
                           r.local_id, r.ax.id, r.ax.addr, r.padding_seen ? " after padding" : ""));
    end
    if (wlast != (i == int'(r.ax.len)))
      bench_fail($sformatf("m_axi_: WLAST %0d on beat %0d of a %0d-beat write", wlast, i, r.ax.len + 1));
    r.m_beats++;
  endfunction

  // Exclusive writes are applied only once the monitor has passed them
  function automatic void commit_exclusive(bench_req r, logic [1:0] resp);
    if (resp != RESP_EXOKAY)
      return;
    for (int i = 0; i < r.rdata.size(); i++)
      memory[beat_address(r.ax, i)] = r.rdata[i];
    r.rdata.delete();
  endfunction

  function automatic void complete_writes();
    while (wjobs.size() > 0 && wjobs[0].aw_accepted && wjobs[0].m_beats > int'(wjobs[0].ax.len)) begin
      bench_req r;
      r = wjobs.pop_front();
      finish_write(r);
      commit_exclusive(r, pending_b[pending_b.size() - 1].resp);
    end
  endfunction

  function automatic void accept_ar(bench_req r);
    resp_t p;
    if (r.ax.lock)
      exclusive_addr[r.local_id] = r.ax.addr;
    p.req = r;
    p.local_id = r.local_id;
    p.resp = r.ax.lock ? RESP_EXOKAY : RESP_OKAY;
    p.ready = cycle + rnd_range(set.r_latency_min, set.r_latency_max);
    pending_r.push_back(p);
  endfunction

  // Held responses of local IDs from pass_min to pass_max still go out
  function automatic bit held(bit hold, logic [12:0] l);
    return hold && !(int'(l) >= set.pass_min && int'(l) <= set.pass_max);
  endfunction

  function automatic bit id_blocked(ref resp_t list [$], input int upto, input logic [12:0] l);
    for (int j = 0; j < upto; j++)
      if (list[j].local_id == l)
        return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (hold) begin
      clear_all();
      awready_reg <= 0;
      wready_reg <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
    end else begin
      bit head_taken;

      // Address write channel
      if (trace && awvalid)
        bench_note($sformatf("m_axi_: AW valid, seen %0d ready %0d addr %012h", aw_seen != null, awready, awaddr));
      if (awvalid && !aw_open) begin
        ax_t ax;
        ax = '{region: awregion, qos: awqos, prot: awprot, cache: awcache, lock: awlock, burst: awburst,
               size: awsize, len: awlen, addr: awaddr, id: 12'(awid)};
        if (trace)
          bench_note($sformatf("m_axi_: AW presented, id %0h addr %012h", awid, awaddr));
        aw_seen = present(0, ax, awid);
        aw_open = 1;
        if (aw_seen != null)
          wjobs.push_back(aw_seen);
        aw_wait = 0;
      end
      if (awvalid && awready && aw_open) begin
        aw_open = 0;
        if (trace)
          bench_note($sformatf("m_axi_: AW taken, id %0h addr %012h", awid, awaddr));
        if (aw_seen != null) begin
          aw_seen.aw_accepted = 1;
          table_add(0, aw_seen);
        end
        aw_seen = null;
      end else if (awvalid && aw_open && set.awready_with_wvalid) begin
        bit oldest;
        oldest = 1;
        foreach (wjobs[j])
          if (wjobs[j] != aw_seen && wjobs[j].m_beats <= int'(wjobs[j].ax.len))
            oldest = 0;
        if (oldest && !wvalid)
          aw_wait++;
        else
          aw_wait = 0;
        if (aw_wait > AW_WAIT_LIMIT)
          bench_fail($sformatf("m_axi_: AWVALID held %0d cycles without WVALID for its burst", aw_wait));
      end

      // Write data channel
      if (wvalid) begin
        bit any;
        any = 0;
        foreach (wjobs[j])
          if (!any && wjobs[j].m_beats <= int'(wjobs[j].ax.len)) begin
            any = 1;
            if (!wjobs[j].aw_accepted && !(awvalid && awready))
              w_before_awready++;
          end
        if (!any)
          bench_fail("m_axi_: WVALID with no AW presented for it");
      end
      if (wvalid && wready) begin
        take_w();
        if (!w_in_burst) begin
          w_in_burst = 1;
          if (w_bursts == 1)
            w_first = cycle;
        end
        if (w_first >= 0)
          w_beats_measured++;
        if (wlast) begin
          w_bursts++;
          w_in_burst = 0;
          if (w_bursts >= 2) begin
            w_last = cycle;
            w_beats_at_last = w_beats_measured;
          end
        end
      end
      complete_writes();

      // Address read channel
      if (arvalid && !ar_open) begin
        ax_t ax;
        ax = '{region: arregion, qos: arqos, prot: arprot, cache: arcache, lock: arlock, burst: arburst,
               size: arsize, len: arlen, addr: araddr, id: 12'(arid)};
        ar_seen = present(1, ax, arid);
        ar_open = 1;
      end
      if (arvalid && arready && ar_open) begin
        ar_open = 0;
        if (ar_seen != null) begin
          table_add(1, ar_seen);
          accept_ar(ar_seen);
        end
        ar_seen = null;
      end

      // Write response channel
      if (bvalid && bready) begin
        b_cur.req.bresp = b_cur.resp;
        b_cur.req.bresp_known = 1;
        table_release(0, b_cur.req, b_cur.local_id);
        b_busy = 0;
      end
      if (!b_busy) begin
        for (int i = 0; i < pending_b.size(); i++)
          if (!b_busy && pending_b[i].ready <= cycle && !held(set.hold_b, pending_b[i].local_id) &&
              !id_blocked(pending_b, i, pending_b[i].local_id)) begin
            b_cur = pending_b[i];
            pending_b.delete(i);
            b_busy = 1;
          end
      end
      if (!bvalid || bready) begin
        if (b_busy && !chance(set.bvalid_gap_percent)) begin
          bvalid <= 1;
          bid <= b_cur.local_id;
          bresp <= b_cur.resp;
        end else begin
          bvalid <= 0;
        end
      end

      // Read data channel
      if (rvalid && rready) begin
        resp_t p;
        int beat;
        logic [47:0] a;
        p = r_active[r_choice];
        beat = r_beat[r_choice];
        a = beat_address(p.req.ax, beat);
        p.req.rdata.push_back(rdata);
        p.req.rresp.push_back(rresp);
        if (!r_in_burst) begin
          r_in_burst = 1;
          if (r_bursts == 1)
            r_first = cycle;
        end
        if (r_first >= 0)
          r_beats_measured++;
        if (rlast) begin
          r_bursts++;
          r_in_burst = 0;
          if (r_bursts >= 2) begin
            r_last = cycle;
            r_beats_at_last = r_beats_measured;
          end
          table_release(1, p.req, p.local_id);
          r_active.delete(r_choice);
          r_beat.delete(r_choice);
          reads_done++;
        end else begin
          r_beat[r_choice] = beat + 1;
        end
        r_choice = -1;
      end
      for (int i = 0; i < pending_r.size(); i++)
        if (pending_r[i].ready <= cycle && !held(set.hold_r, pending_r[i].local_id) &&
            !id_blocked(pending_r, i, pending_r[i].local_id) &&
            !id_blocked(r_active, r_active.size(), pending_r[i].local_id)) begin
          r_active.push_back(pending_r[i]);
          r_beat.push_back(0);
          pending_r.delete(i);
          break;
        end
      if (!rvalid || rready) begin
        if (r_active.size() > 0 && !chance(set.rvalid_gap_percent)) begin
          resp_t p;
          int beat;
          logic [47:0] a;
          r_choice = set.interleave ? rnd_range(0, r_active.size() - 1) : 0;
          p = r_active[r_choice];
          beat = r_beat[r_choice];
          a = beat_address(p.req.ax, beat);
          rvalid <= 1;
          rid <= p.local_id;
          rdata <= memory.exists(a) ? memory[a] : memory_default(a);
          rresp <= p.resp;
          rlast <= (beat == int'(p.req.ax.len));
        end else begin
          rvalid <= 0;
        end
      end

      // Nonblocking like the ready registers: wready reads this flag, and the DUT samples wready
      // on the same edge, so a blocking update races the DUT's load enable
      head_taken = 1;
      foreach (wjobs[j])
        if (wjobs[j].m_beats <= int'(wjobs[j].ax.len)) begin
          head_taken = wjobs[j].aw_accepted;
          break;
        end
      w_head_aw_taken <= head_taken;
      awready_reg <= chance(set.awready_percent);
      wready_reg <= chance(set.wready_percent);
      arready <= chance(set.arready_percent);
    end
  end

endmodule
