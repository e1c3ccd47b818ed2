module solver_multiplier (
  input  logic        clk_qtr,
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

  assign multiplicand_signed = signed'(multiplicand);
  assign multiplier_low = signed'({1'b0, multiplier[15:0]});
  assign multiplier_high = signed'(multiplier[31:16]);

  always_ff @(posedge clk_qtr) begin
    partial_low <= multiplicand_signed * multiplier_low;
    partial_high <= multiplicand_signed * multiplier_high;
  end

  // stage 2: join the halves
  always_ff @(posedge clk_qtr) begin
    product <= {partial_high, 16'd0} + {{15{partial_low[48]}}, partial_low};
  end

endmodule
