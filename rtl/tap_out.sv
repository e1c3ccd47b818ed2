module tap_out
  import tqm_pkg::*;
(
  input  logic         clk_qtr,
  input  logic         clk_sym,
  input  logic         rst_sym,
  input  logic         scan_en,
  input  logic         core_in_reset,
  input  logic [1:0]   sym_phase,
  input  logic         tap_part_we,
  input  logic [3:0]   tap_part_index,
  input  logic [9:0]   tap_part_data,
  input  logic         param_commit,
  output logic [119:0] tap_data,
  output logic         tap_load
);

  logic [TAPS-1:0][9:0] staging;
  logic load_edge;

  // staging, written in parts behind one gate
  logic clk_staging;

  tqm_clock_gate u_gate_staging (
    .clk         (clk_qtr),
    .enable      (tap_part_we),
    .test_enable (scan_en),
    .gated_clk   (clk_staging)
  );

  always_ff @(posedge clk_staging) begin
    for (int t = 0; t < TAPS; t++) begin
      if (tap_part_index == 4'(t)) begin
        staging[t] <= tap_part_data;
      end
    end
  end

  // sym_phase is 1 in the last symbol cycle of each clk_qtr cycle, so the load
  // lands on the clk_qtr edge that ends the commit cycle. param_commit only
  // changes on that edge, so a flop that takes it one symbol cycle ahead holds
  // the load for the whole last cycle. The gate's enable then comes from a
  // register of its own tree rather than across from clk_qtr.
  always_ff @(posedge clk_sym) begin
    load_edge <= param_commit && sym_phase == 2'd0;
  end

  // The tap register stays in reset until the clk_qtr domain has left it,
  // because param_commit holds no defined value before its first clk_qtr edge.
  logic tap_reset;
  logic clk_taps;

  assign tap_reset = rst_sym || core_in_reset;

  always_ff @(posedge clk_sym) begin
    if (tap_reset) begin
      tap_load <= 1'b0;
    end else begin
      tap_load <= load_edge;
    end
  end

  tqm_clock_gate u_gate_taps (
    .clk         (clk_sym),
    .enable      (tap_reset || load_edge),
    .test_enable (scan_en),
    .gated_clk   (clk_taps)
  );

  always_ff @(posedge clk_taps) begin
    tap_data <= tap_reset ? '0 : staging;
  end

endmodule
