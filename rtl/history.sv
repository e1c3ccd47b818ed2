module history (
  input  logic             clk_sym,
  input  logic             clk_half,
  input  logic             scan_en,
  input  logic             we,
  input  logic [6:0]       waddr,
  input  logic [2:0][63:0] wdata,
  input  logic [2:0]       re,
  input  logic [2:0][6:0]  raddr,
  output logic [2:0][63:0] rdata
);

  // the ring is written every symbol cycle, so only the read clocks are gated
  for (genvar m = 0; m < 3; m++) begin : g_chunk
    tqm_regfile_128x64 #(
      .READ_GATE (1'b1)
    ) u_regfile (
      .wclk      (clk_sym),
      .we        (we),
      .waddr     (waddr),
      .wdata     (wdata[m]),
      .rclk      (clk_half),
      .re        (re[m]),
      .raddr     (raddr[m]),
      .rdata     (rdata[m]),
      .scan_en (scan_en)
    );
  end

endmodule
