module tqm_regfile_128x64 #(
  parameter bit READ_GATE = 1'b0
) (
  input  logic        wclk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        scan_en
);

  logic read_clk;

  // The macro does nothing on a read clock edge with its read enable low and
  // keeps its read data, so a gate closed on those edges changes nothing.
  if (READ_GATE) begin : g_read_gate
    tqm_clock_gate u_gate_read (
      .clk         (rclk),
      .enable      (re),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );
  end else begin : g_read_clock
    assign read_clk = rclk;
  end

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
