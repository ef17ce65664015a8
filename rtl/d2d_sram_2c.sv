// Two-clock register-file macro, 64 bits wide, 64 or 128 entries
module d2d_sram_2c #(
  parameter int DEPTH = 64,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 wclk,
  input  logic                 wen_in,
  input  logic [ADDR_BITS-1:0] waddr_in,
  input  logic [63:0]          wdata_in,
  input  logic [63:0]          wmask_in,
  input  logic                 rclk,
  input  logic                 ren_in,
  input  logic [ADDR_BITS-1:0] raddr_in,
  output logic [63:0]          rdata_out
);

  if (DEPTH == 128) begin : g_128
    fakeregfile_128x64 u_macro (
      .wclk     (wclk),
      .wen_in   (wen_in),
      .waddr_in (waddr_in),
      .wdata_in (wdata_in),
      .wmask_in (wmask_in),
      .rclk     (rclk),
      .ren_in   (ren_in),
      .raddr_in (raddr_in),
      .rdata_out(rdata_out)
    );
  end else begin : g_64
    fakeregfile_64x64 u_macro (
      .wclk     (wclk),
      .wen_in   (wen_in),
      .waddr_in (waddr_in),
      .wdata_in (wdata_in),
      .wmask_in (wmask_in),
      .rclk     (rclk),
      .ren_in   (ren_in),
      .raddr_in (raddr_in),
      .rdata_out(rdata_out)
    );
  end

endmodule
