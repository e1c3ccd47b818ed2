module tqm_ram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        scan_en
);

  logic access_clk;

  // The macro does nothing on an edge with its chip enable low and keeps its
  // read data, so a gate closed on those edges changes nothing.
  tqm_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (access_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
