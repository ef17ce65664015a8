`timescale 1ns/1ps
// AXI4 handshake and burst rules on one port
module tb_axi_checker #(
  parameter int ID_BITS = 12,
  parameter string NAME = "axi"
) (
  input  logic clk,
  input  logic hold,

  input  logic [ID_BITS-1:0] awid,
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
  input  logic awready,

  input  logic [255:0] wdata,
  input  logic [31:0] wstrb,
  input  logic wlast,
  input  logic wvalid,
  input  logic wready,

  input  logic [ID_BITS-1:0] bid,
  input  logic [1:0] bresp,
  input  logic bvalid,
  input  logic bready,

  input  logic [ID_BITS-1:0] arid,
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
  input  logic arready,

  input  logic [ID_BITS-1:0] rid,
  input  logic [255:0] rdata,
  input  logic [1:0] rresp,
  input  logic rlast,
  input  logic rvalid,
  input  logic rready
);
  import d2d_bench_pkg::*;

  // Channel payloads, held for the stability rule
  typedef logic [ID_BITS+48+8+3+2+1+4+3+4+4-1:0] ax_bits_t;

  ax_bits_t aw_bits;
  ax_bits_t ar_bits;
  ax_bits_t aw_held;
  ax_bits_t ar_held;
  logic [288:0] w_held;
  logic [ID_BITS+1:0] b_held;
  logic [ID_BITS+258:0] r_held;
  bit aw_wait = 0;
  bit w_wait = 0;
  bit b_wait = 0;
  bit ar_wait = 0;
  bit r_wait = 0;

  // Burst bookkeeping
  int aw_lens [$];
  int w_counts [$];
  int writes_complete = 0;
  int b_count = 0;
  int w_count = 0;
  int writes_open [logic [ID_BITS-1:0]];
  int writes_done [logic [ID_BITS-1:0]];
  int read_lens [logic [ID_BITS-1:0]][$];
  int read_beats [logic [ID_BITS-1:0]];

  assign aw_bits = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos, awregion};
  assign ar_bits = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos, arregion};

  function automatic void clear_all();
    aw_wait = 0;
    w_wait = 0;
    b_wait = 0;
    ar_wait = 0;
    r_wait = 0;
    aw_lens.delete();
    w_counts.delete();
    w_count = 0;
    writes_complete = 0;
    b_count = 0;
    writes_open.delete();
    writes_done.delete();
    read_lens.delete();
    read_beats.delete();
  endfunction

  // Pair finished W bursts with their AWs in order
  function automatic void match_bursts();
    while (aw_lens.size() > 0 && w_counts.size() > 0) begin
      int len;
      int count;
      len = aw_lens.pop_front();
      count = w_counts.pop_front();
      if (count != len + 1)
        bench_fail($sformatf("%s: W burst of %0d beats for AWLEN %0d", NAME, count, len));
      writes_complete++;
    end
  endfunction

  always @(posedge clk) begin
    if (hold) begin
      clear_all();
    end else begin
      // Valid held until ready, payload stable meanwhile
      if (aw_wait && (!awvalid || aw_bits != aw_held))
        bench_fail($sformatf("%s: AW dropped or changed before AWREADY", NAME));
      if (w_wait && (!wvalid || {wlast, wstrb, wdata} != w_held))
        bench_fail($sformatf("%s: W dropped or changed before WREADY", NAME));
      if (b_wait && (!bvalid || {bid, bresp} != b_held))
        bench_fail($sformatf("%s: B dropped or changed before BREADY", NAME));
      if (ar_wait && (!arvalid || ar_bits != ar_held))
        bench_fail($sformatf("%s: AR dropped or changed before ARREADY", NAME));
      if (r_wait && (!rvalid || {rid, rresp, rlast, rdata} != r_held))
        bench_fail($sformatf("%s: R dropped or changed before RREADY", NAME));
      aw_wait = awvalid && !awready;
      w_wait = wvalid && !wready;
      b_wait = bvalid && !bready;
      ar_wait = arvalid && !arready;
      r_wait = rvalid && !rready;
      aw_held = aw_bits;
      w_held = {wlast, wstrb, wdata};
      b_held = {bid, bresp};
      ar_held = ar_bits;
      r_held = {rid, rresp, rlast, rdata};

      // Write bursts
      if (awvalid && awready) begin
        aw_lens.push_back(int'(awlen));
        if (!writes_open.exists(awid))
          writes_open[awid] = 0;
        writes_open[awid]++;
        match_bursts();
      end
      if (wvalid && wready) begin
        w_count++;
        if (w_count > 256)
          bench_fail($sformatf("%s: W burst longer than 256 beats without WLAST", NAME));
        if (wlast) begin
          w_counts.push_back(w_count);
          w_count = 0;
          match_bursts();
        end else if (aw_lens.size() > w_counts.size() && w_count > aw_lens[w_counts.size()] + 1) begin
          bench_fail($sformatf("%s: W burst runs past AWLEN %0d without WLAST", NAME, aw_lens[w_counts.size()]));
        end
      end
      if (bvalid && bready) begin
        b_count++;
        if (b_count > writes_complete)
          bench_fail($sformatf("%s: B for id %0h before the last W beat of its write", NAME, bid));
        if (!writes_open.exists(bid) || writes_open[bid] == 0)
          bench_fail($sformatf("%s: B for id %0h with no write outstanding", NAME, bid));
        else
          writes_open[bid]--;
      end

      // Read bursts
      if (arvalid && arready)
        read_lens[arid].push_back(int'(arlen));
      if (rvalid && rready) begin
        if (!read_lens.exists(rid) || read_lens[rid].size() == 0) begin
          bench_fail($sformatf("%s: R beat for id %0h with no read outstanding", NAME, rid));
        end else begin
          int beat;
          beat = read_beats.exists(rid) ? read_beats[rid] : 0;
          if (rlast != (beat == read_lens[rid][0]))
            bench_fail($sformatf("%s: RLAST %0d on beat %0d of a %0d-beat read for id %0h", NAME, rlast, beat,
                                 read_lens[rid][0] + 1, rid));
          if (rlast || beat >= read_lens[rid][0]) begin
            void'(read_lens[rid].pop_front());
            read_beats[rid] = 0;
          end else begin
            read_beats[rid] = beat + 1;
          end
        end
      end
    end
  end

endmodule
