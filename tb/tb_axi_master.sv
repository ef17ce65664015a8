`timescale 1ns/1ps
// Local fabric master on s_axi_ with its own response checks
module tb_axi_master
  import d2d_pkg::*;
  import d2d_bench_pkg::*;
(
  input  logic clk,
  input  logic hold,

  output logic [11:0] awid,
  output logic [47:0] awaddr,
  output logic [7:0] awlen,
  output logic [2:0] awsize,
  output logic [1:0] awburst,
  output logic awlock,
  output logic [3:0] awcache,
  output logic [2:0] awprot,
  output logic [3:0] awqos,
  output logic [3:0] awregion,
  output logic awvalid,
  input  logic awready,

  output logic [255:0] wdata,
  output logic [31:0] wstrb,
  output logic wlast,
  output logic wvalid,
  input  logic wready,

  input  logic [11:0] bid,
  input  logic [1:0] bresp,
  input  logic bvalid,
  output logic bready,

  output logic [11:0] arid,
  output logic [47:0] araddr,
  output logic [7:0] arlen,
  output logic [2:0] arsize,
  output logic [1:0] arburst,
  output logic arlock,
  output logic [3:0] arcache,
  output logic [2:0] arprot,
  output logic [3:0] arqos,
  output logic [3:0] arregion,
  output logic arvalid,
  input  logic arready,

  input  logic [11:0] rid,
  input  logic [255:0] rdata,
  input  logic [1:0] rresp,
  input  logic rlast,
  input  logic rvalid,
  output logic rready
);

  localparam int LANE = 0;

  // Settings from the test sequence, changed by member writes only
  typedef struct packed {
    bit gen_enable;
    int gen_total;
    int gen_write_percent;
    int gen_len_min;
    int gen_len_max;
    int gen_id_base;
    int gen_id_count;
    int gen_max_writes;
    int gen_max_reads;
    int gen_exclusive_percent;
    int gen_strobe_percent;
    bit gen_random_attributes;
    int aw_gap_percent;
    int w_gap_percent;
    int ar_gap_percent;
    int bready_percent;
    int rready_percent;
    bit w_before_aw;
  } settings_t;

  settings_t set = '{
    gen_enable: 0,
    gen_total: 0,
    gen_write_percent: 50,
    gen_len_min: 0,
    gen_len_max: 15,
    gen_id_base: 0,
    gen_id_count: 16,
    gen_max_writes: 8,
    gen_max_reads: 8,
    gen_exclusive_percent: 0,
    gen_strobe_percent: 10,
    gen_random_attributes: 1,
    aw_gap_percent: 0,
    w_gap_percent: 0,
    ar_gap_percent: 0,
    bready_percent: 100,
    rready_percent: 100,
    w_before_aw: 0
  };

  longint cycle = 0;
  bit trace = 0;

  initial
    trace = $test$plusargs("trace");

  // Requests waiting for their address handshake or W beats
  bench_req aw_q [$];
  bench_req w_q [$];
  bench_req ar_q [$];
  bench_req out_w [$];
  bench_req out_r [$];
  bench_req exclusive_next [$];
  bit exclusive_busy [logic [11:0]];
  bench_req aw_cur;
  bench_req ar_cur;
  int w_beat = 0;

  int issued = 0;
  int completed = 0;
  int slverr_writes = 0;
  int slverr_reads = 0;
  int partial_reads = 0;
  int exclusive_pairs_done = 0;
  int exclusive_pairs_failed = 0;
  int max_out_w = 0;
  int max_out_r = 0;

  // Throughput measurement from the first beat of the second burst
  int w_bursts = 0;
  int w_beats_measured = 0;
  longint w_first = -1;
  longint w_last = -1;
  int w_beats_at_last = 0;
  int r_bursts = 0;
  int r_beats_measured = 0;
  longint r_first = -1;
  longint r_last = -1;
  int r_beats_at_last = 0;
  bit r_in_burst = 0;
  bit w_in_burst = 0;

  initial begin
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    awlock = 0;
    awcache = '0;
    awprot = '0;
    awqos = '0;
    awregion = '0;
    wdata = '0;
    wstrb = '0;
    wlast = 0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
    arlock = 0;
    arcache = '0;
    arprot = '0;
    arqos = '0;
    arregion = '0;
  end

  function automatic int outstanding();
    return aw_q.size() + ar_q.size() + out_w.size() + out_r.size() + exclusive_next.size() + w_q.size();
  endfunction

  function automatic bit idle();
    return outstanding() == 0 && !awvalid && !arvalid && !wvalid;
  endfunction

  function automatic string pending_text();
    return $sformatf("local master: %0d of %0d issued, %0d AW and %0d AR waiting, %0d W bursts, %0d writes and %0d reads outstanding",
                     issued, set.gen_total, aw_q.size(), ar_q.size(), w_q.size(), out_w.size(), out_r.size());
  endfunction

  function automatic int rate(int beats, longint first, longint last);
    if (first < 0 || last <= first)
      return 0;
    return int'((longint'(beats) * 1000) / (last - first + 1));
  endfunction

  // Request construction
  function automatic bench_req make_request(bit write, int len, logic [11:0] id);
    bench_req r;
    r = new;
    r.lane = LANE;
    r.write = write;
    r.serial = issued;
    r.ax.id = id;
    r.ax.addr = lane_address(LANE);
    r.ax.len = 8'(len);
    r.ax.size = 3'd5;
    r.ax.burst = 2'd1;
    r.ax.lock = 0;
    r.ax.cache = set.gen_random_attributes ? 4'(rnd32()) : 4'h3;
    r.ax.prot = set.gen_random_attributes ? 3'(rnd32()) : 3'h0;
    r.ax.qos = set.gen_random_attributes ? 4'(rnd32()) : 4'h0;
    r.ax.region = set.gen_random_attributes ? 4'(rnd32()) : 4'h0;
    if (len == 0 && set.gen_random_attributes) begin
      r.ax.burst = 2'(rnd_range(0, 1));
      r.ax.addr[4:0] = 5'(rnd32());
    end
    if (write)
      for (int i = 0; i <= len; i++) begin
        r.wdata.push_back(rnd256());
        r.wstrb.push_back(chance(set.gen_strobe_percent) ? rnd32() : 32'hFFFF_FFFF);
      end
    issued++;
    return r;
  endfunction

  function automatic void queue_request(bench_req r);
    if (trace)
      bench_note($sformatf("local master: %s id %0h addr %012h len %0d lock %0d", r.write ? "write" : "read", r.ax.id,
                           r.ax.addr, r.ax.len, r.ax.lock));
    if (r.write) begin
      aw_q.push_back(r);
      w_q.push_back(r);
    end else begin
      ar_q.push_back(r);
    end
  endfunction

  // A request outside the generator, used right after a reset
  function automatic void queue_single(bit write, int len);
    queue_request(make_request(write, len, 12'(set.gen_id_base + rnd_range(0, set.gen_id_count - 1))));
  endfunction

  function automatic void generate_traffic();
    bit write;
    int writes;
    int reads;
    bench_req r;
    if (exclusive_next.size() > 0) begin
      bench_req read;
      read = exclusive_next.pop_front();
      r = make_request(1, int'(read.ax.len), read.ax.id);
      r.ax = read.ax;
      queue_request(r);
      return;
    end
    if (!set.gen_enable || issued >= set.gen_total)
      return;
    writes = aw_q.size() + out_w.size();
    reads = ar_q.size() + out_r.size();
    write = chance(set.gen_write_percent);
    if (write ? writes >= set.gen_max_writes : reads >= set.gen_max_reads)
      return;
    r = make_request(write, rnd_range(set.gen_len_min, set.gen_len_max),
                     12'(set.gen_id_base + rnd_range(0, set.gen_id_count - 1)));
    if (!write && chance(set.gen_exclusive_percent) && !exclusive_busy.exists(r.ax.id)) begin
      r.ax.lock = 1;
      r.ax.len = 8'(rnd_range(0, 3));
      r.ax.burst = 2'd1;
      r.ax.addr[4:0] = 5'd0;
      exclusive_busy[r.ax.id] = 1;
    end
    queue_request(r);
  endfunction

  function automatic bench_req find_by_id(ref bench_req list [$], input logic [11:0] id, output int index);
    for (int i = 0; i < list.size(); i++)
      if (list[i].ax.id == id) begin
        index = i;
        return list[i];
      end
    index = -1;
    return null;
  endfunction

  function automatic void abandon_all();
    foreach (out_w[i])
      out_w[i].abandoned = 1;
    foreach (out_r[i])
      out_r[i].abandoned = 1;
    aw_q.delete();
    w_q.delete();
    ar_q.delete();
    out_w.delete();
    out_r.delete();
    exclusive_next.delete();
    exclusive_busy.delete();
    aw_cur = null;
    ar_cur = null;
    w_beat = 0;
    w_in_burst = 0;
  endfunction

  function automatic void take_b();
    bench_req r;
    int index;
    r = find_by_id(out_w, bid, index);
    if (is_none(r)) begin
      bench_fail($sformatf("s_axi_: B for id %0h with no write outstanding", bid));
      return;
    end
    if (bresp == RESP_SLVERR) begin
      if (!req_may_fail(r))
        bench_fail($sformatf("s_axi_: SLVERR for write id %0h addr 0x%012h with no link-down", bid, r.ax.addr));
      slverr_writes++;
    end else if (!r.bresp_known) begin
      bench_fail($sformatf("s_axi_: B %0d for write id %0h addr 0x%012h that the far die never answered", bresp, bid,
                           r.ax.addr));
    end else if (bresp != r.bresp) begin
      bench_fail($sformatf("s_axi_: B response %0d for write id %0h addr 0x%012h, far die gave %0d", bresp, bid,
                           r.ax.addr, r.bresp));
    end
    if (r.ax.lock) begin
      if (bresp == RESP_EXOKAY)
        exclusive_pairs_done++;
      else
        exclusive_pairs_failed++;
      exclusive_busy.delete(r.ax.id);
    end
    out_w.delete(index);
    r.done = 1;
    completed++;
  endfunction

  function automatic void take_r();
    bench_req r;
    int index;
    int beat;
    r = find_by_id(out_r, rid, index);
    if (is_none(r)) begin
      bench_fail($sformatf("s_axi_: R beat for id %0h with no read outstanding", rid));
      return;
    end
    beat = r.beats_returned;
    if (rresp == RESP_SLVERR) begin
      if (!req_may_fail(r))
        bench_fail($sformatf("s_axi_: SLVERR on read id %0h addr 0x%012h with no link-down", rid, r.ax.addr));
      if (!r.error_seen && beat > 0)
        partial_reads++;
      if (!r.error_seen)
        slverr_reads++;
      r.error_seen = 1;
    end else begin
      if (r.error_seen)
        bench_fail($sformatf("s_axi_: read id %0h beat %0d is not SLVERR after an earlier SLVERR beat", rid, beat));
      else if (beat >= r.rdata.size())
        bench_fail($sformatf("s_axi_: R beat %0d of read id %0h addr 0x%012h that the far die never sent", beat, rid,
                             r.ax.addr));
      else if (rdata != r.rdata[beat] || rresp != r.rresp[beat])
        bench_fail($sformatf("s_axi_: R beat %0d of read id %0h addr 0x%012h has wrong data or response %0d", beat,
                             rid, r.ax.addr, rresp));
    end
    if (rlast != (beat == int'(r.ax.len)))
      bench_fail($sformatf("s_axi_: RLAST %0d on beat %0d of a %0d-beat read", rlast, beat, r.ax.len + 1));
    r.beats_returned++;
    if (rlast || r.beats_returned > int'(r.ax.len)) begin
      out_r.delete(index);
      r.done = 1;
      completed++;
      if (r.ax.lock && !r.error_seen && rresp == RESP_EXOKAY)
        exclusive_next.push_back(r);
      else if (r.ax.lock) begin
        exclusive_pairs_failed++;
        exclusive_busy.delete(r.ax.id);
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (hold) begin
      abandon_all();
      awvalid <= 0;
      wvalid <= 0;
      arvalid <= 0;
      bready <= 0;
      rready <= 0;
    end else begin
      // Address write channel
      if (awvalid && awready && aw_cur != null) begin
        req_stamp(aw_cur);
        lane_log(aw_cur);
        out_w.push_back(aw_cur);
        aw_cur.aw_accepted = 1;
        if (out_w.size() > max_out_w)
          max_out_w = out_w.size();
        if (out_w.size() > TABLE_DEPTH)
          bench_fail($sformatf("s_axi_: %0d writes accepted at once, the table holds %0d", out_w.size(), TABLE_DEPTH));
        aw_cur = null;
      end

      // Write data channel
      if (wvalid && wready) begin
        bench_req r;
        r = w_q[0];
        if (!r.aw_accepted)
          bench_fail($sformatf("s_axi_: W beat accepted before its AW (id %0h addr 0x%012h)", r.ax.id, r.ax.addr));
        if (!w_in_burst) begin
          w_in_burst = 1;
          if (w_bursts == 1)
            w_first = cycle;
        end
        if (w_first >= 0)
          w_beats_measured++;
        w_beat++;
        if (w_beat > int'(r.ax.len)) begin
          void'(w_q.pop_front());
          w_beat = 0;
          w_bursts++;
          w_in_burst = 0;
          if (w_bursts >= 2) begin
            w_last = cycle;
            w_beats_at_last = w_beats_measured;
          end
        end
      end

      // Address read channel
      if (arvalid && arready && ar_cur != null) begin
        req_stamp(ar_cur);
        lane_log(ar_cur);
        out_r.push_back(ar_cur);
        if (out_r.size() > max_out_r)
          max_out_r = out_r.size();
        if (out_r.size() > TABLE_DEPTH)
          bench_fail($sformatf("s_axi_: %0d reads accepted at once, the table holds %0d", out_r.size(), TABLE_DEPTH));
        ar_cur = null;
      end

      // Responses
      if (bvalid && bready)
        take_b();
      if (rvalid && rready) begin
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
        end
        take_r();
      end

      generate_traffic();

      // Drive the next transfers
      if (!awvalid || awready) begin
        if (aw_q.size() > 0 && !chance(set.aw_gap_percent)) begin
          aw_cur = aw_q.pop_front();
          awvalid <= 1;
          awid <= aw_cur.ax.id;
          awaddr <= aw_cur.ax.addr;
          awlen <= aw_cur.ax.len;
          awsize <= aw_cur.ax.size;
          awburst <= aw_cur.ax.burst;
          awlock <= aw_cur.ax.lock;
          awcache <= aw_cur.ax.cache;
          awprot <= aw_cur.ax.prot;
          awqos <= aw_cur.ax.qos;
          awregion <= aw_cur.ax.region;
          aw_cur.presented = 1;
        end else begin
          awvalid <= 0;
        end
      end

      if (!wvalid || wready) begin
        if (w_q.size() > 0 && (set.w_before_aw || w_q[0].presented) && !chance(set.w_gap_percent)) begin
          wvalid <= 1;
          wdata <= w_q[0].wdata[w_beat];
          wstrb <= w_q[0].wstrb[w_beat];
          wlast <= (w_beat == int'(w_q[0].ax.len));
        end else begin
          wvalid <= 0;
        end
      end

      if (!arvalid || arready) begin
        if (ar_q.size() > 0 && !chance(set.ar_gap_percent)) begin
          ar_cur = ar_q.pop_front();
          arvalid <= 1;
          arid <= ar_cur.ax.id;
          araddr <= ar_cur.ax.addr;
          arlen <= ar_cur.ax.len;
          arsize <= ar_cur.ax.size;
          arburst <= ar_cur.ax.burst;
          arlock <= ar_cur.ax.lock;
          arcache <= ar_cur.ax.cache;
          arprot <= ar_cur.ax.prot;
          arqos <= ar_cur.ax.qos;
          arregion <= ar_cur.ax.region;
        end else begin
          arvalid <= 0;
        end
      end

      bready <= chance(set.bready_percent);
      rready <= chance(set.rready_percent);
    end
  end

endmodule
