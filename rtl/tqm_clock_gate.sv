module tqm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit's integrated clock gate, so that synthesis keeps it whole and the
  // layout finds it by this instance name. Simulation needs the kit's Verilog
  // model of the sequential cells.
  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
