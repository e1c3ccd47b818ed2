module tqm_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  // A kit cell carries the clock so that the generated clock of the
  // constraints has a leaf pin (u_mux/Y) with a fixed name in the flat layout.
  // Simulation needs the kit's Verilog model of the AO cells.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (!scan_mode),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
