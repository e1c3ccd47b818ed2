module solver_multiplier (
  input  logic        clk_qtr,
  input  logic        scan_en,
  input  logic        operand_valid,
  input  logic        partial_valid,
  input  logic [31:0] multiplicand,
  input  logic [31:0] multiplier,
  output logic [63:0] product
);

  // stage 1: two 32 x 16 partial products
  logic signed [31:0] multiplicand_signed;
  logic signed [16:0] multiplier_low;
  logic signed [15:0] multiplier_high;
  logic signed [48:0] partial_low;
  logic signed [47:0] partial_high;
  logic clk_partial;

  assign multiplicand_signed = signed'(multiplicand);
  assign multiplier_low = signed'({1'b0, multiplier[15:0]});
  assign multiplier_high = signed'(multiplier[31:16]);

  tqm_clock_gate u_gate_partial (
    .clk         (clk_qtr),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_partial)
  );

  always_ff @(posedge clk_partial) begin
    partial_low <= multiplicand_signed * multiplier_low;
    partial_high <= multiplicand_signed * multiplier_high;
  end

  // stage 2: join the halves
  logic clk_product;

  tqm_clock_gate u_gate_product (
    .clk         (clk_qtr),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  always_ff @(posedge clk_product) begin
    product <= {partial_high, 16'd0} + {{15{partial_low[48]}}, partial_low};
  end

endmodule
