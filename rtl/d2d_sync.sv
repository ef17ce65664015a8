// Two-flop synchronizer, or reset synchronizer when RESET_SYNC = 1
module d2d_sync #(
  parameter int WIDTH = 1,
  parameter bit RESET_SYNC = 1'b0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  input  logic             test_mode,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic [WIDTH-1:0] stage1_d;

  // The reset form takes an active-low port and gives an active-high reset.
  // Its flops have no asynchronous reset, so the asserted value shifts in and
  // reaches q within two edges.
  if (RESET_SYNC) begin : g_reset
    assign stage1_d = ~d;
  end else begin : g_data
    assign stage1_d = d;
  end

  always_ff @(posedge clk) begin
    stage1_q <= stage1_d;
    stage2_q <= stage1_q;
  end

  // Bypass in test mode so the tester controls the reset directly. The select is
  // one AND-OR cell of the kit, because synthesis gave the plain mux a consensus
  // term that leaves the raw reset on the output whatever test_mode is.
  if (RESET_SYNC) begin : g_bypass
    logic [WIDTH-1:0] bypass_d;
    logic             normal_mode;

    assign bypass_d = ~d;
    assign normal_mode = ~test_mode;

    for (genvar i = 0; i < WIDTH; i++) begin : g_select
      AO22x1_ASAP7_75t_R u_select (
        .A1(test_mode),
        .A2(bypass_d[i]),
        .B1(normal_mode),
        .B2(stage2_q[i]),
        .Y (q[i])
      );
    end
  end else begin : g_direct
    logic unused_test_mode;
    assign unused_test_mode = test_mode;
    assign q = stage2_q;
  end

endmodule
