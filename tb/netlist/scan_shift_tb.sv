`timescale 1ns/1ps
// Scan shift through the 16 chains of the stitched netlist
module scan_shift_tb;
  `include "bridge_signals.svh"

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  int shift_edges;
  logic [31:0] lfsr [CHAINS];
  logic [CHAINS-1:0] bits;

  d2d_bridge dut (.*);

  // One pseudo-random stream per chain, so a chain fed from the wrong scan_in is seen
  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  task automatic set_clocks(logic level);
    clk_link = level;
    clk_fab = level;
    pclk = level;
  endtask

  initial begin
    if (!$value$plusargs("shift_edges=%d", shift_edges))
      shift_edges = 4096;
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0CA7);

    // Test mode with the shift enabled, functional inputs idle
    set_clocks(1'b0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    $display("SHIFT_SETUP chains=%0d edges=%0d period_ns=%0.1f", CHAINS, shift_edges, PERIOD);
    #(PERIOD);

    // Each line gives the bits taken at the edge and scan_out after it
    for (int edge_index = 0; edge_index < shift_edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      scan_in = bits;
      #(PERIOD / 2);
      set_clocks(1'b1);
      #(PERIOD / 2);
      set_clocks(1'b0);
      #(PERIOD / 4);
      $display("SHIFT %0d %b %b", edge_index, bits, scan_out);
      #(PERIOD / 4);
    end

    $display("SHIFT_END edges=%0d", shift_edges);
    $finish;
  end

endmodule
