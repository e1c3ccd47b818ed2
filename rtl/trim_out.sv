module trim_out
  import tqm_pkg::*;
(
  input  logic        clk_qtr,
  input  logic        rst_qtr,
  input  logic        scan_en,
  input  logic        trim_part_we,
  input  logic [2:0]  trim_part_index,
  input  logic [7:0]  trim_part_data,
  input  logic        param_commit,
  output logic [63:0] trim_data,
  output logic        trim_clk,
  output logic        trims_at_reset
);

  logic [TRIMS-1:0][7:0] staging;

  logic clk_staging;
  logic clk_trims;

  // staging, written in parts behind one gate
  tqm_clock_gate u_gate_staging (
    .clk         (clk_qtr),
    .enable      (trim_part_we),
    .test_enable (scan_en),
    .gated_clk   (clk_staging)
  );

  always_ff @(posedge clk_staging) begin
    for (int t = 0; t < TRIMS; t++) begin
      if (trim_part_index == 3'(t)) begin
        staging[t] <= trim_part_data;
      end
    end
  end

  // load on the edge that ends the commit cycle, with the taps
  tqm_clock_gate u_gate_trims (
    .clk         (clk_qtr),
    .enable      (rst_qtr || param_commit),
    .test_enable (scan_en),
    .gated_clk   (clk_trims)
  );

  always_ff @(posedge clk_trims) begin
    trim_data <= rst_qtr ? {TRIMS{8'h80}} : staging;
  end

  assign trim_clk = clk_qtr;

  // for the reset sequencer, which holds the divider only once this is seen
  assign trims_at_reset = trim_data == {TRIMS{8'h80}};

endmodule
