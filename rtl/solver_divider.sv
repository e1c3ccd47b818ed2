module solver_divider (
  input  logic        clk_qtr,
  input  logic        rst_qtr,
  input  logic        scan_en,
  input  logic        start,
  input  logic [32:0] magnitude,
  input  logic        negative,
  input  logic [16:0] divisor,
  output logic        done,
  output logic [15:0] quotient
);

  logic        active;
  logic [2:0]  pairs_left;
  logic [16:0] remainder;
  logic [15:0] shift;
  logic [16:0] divisor_held;
  logic        negative_held;
  logic        overflow;
  logic        zero;

  // two restoring steps per cycle
  logic [16:0] remainder_in;
  logic [1:0]  dividend_bits;
  logic [17:0] trial_first;
  logic        bit_first;
  logic [16:0] remainder_first;
  logic [17:0] trial_second;
  logic        bit_second;
  logic [16:0] remainder_second;
  logic [16:0] divisor_in;

  assign remainder_in = start ? magnitude[32:16] : remainder;
  assign dividend_bits = start ? magnitude[15:14] : shift[15:14];
  assign divisor_in = start ? divisor : divisor_held;

  assign trial_first = {remainder_in, dividend_bits[1]};
  assign bit_first = trial_first >= {1'b0, divisor_in};
  assign remainder_first = bit_first ? trial_first[16:0] - divisor_in : trial_first[16:0];

  assign trial_second = {remainder_first, dividend_bits[0]};
  assign bit_second = trial_second >= {1'b0, divisor_in};
  assign remainder_second = bit_second ? trial_second[16:0] - divisor_in : trial_second[16:0];

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  // operands, held for the whole division
  logic clk_operands;

  tqm_clock_gate u_gate_operands (
    .clk         (clk_qtr),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (clk_operands)
  );

  always_ff @(posedge clk_operands) begin
    divisor_held <= divisor;
    negative_held <= negative;
    overflow <= magnitude[32:16] >= divisor;
    zero <= divisor == 17'd0;
  end

  // steps
  logic clk_steps;

  tqm_clock_gate u_gate_steps (
    .clk         (clk_qtr),
    .enable      (start || (active && pairs_left != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (clk_steps)
  );

  always_ff @(posedge clk_steps) begin
    pairs_left <= start ? 3'd7 : pairs_left - 3'd1;
    remainder <= remainder_second;
    shift <= start ? {magnitude[13:0], bit_first, bit_second} : {shift[13:0], bit_first, bit_second};
  end

  assign done = active && pairs_left == 3'd0;

  // saturate to 16 bits signed, zero for an empty bin
  logic saturate;

  assign saturate = overflow || shift[15];

  always_comb begin
    if (zero) begin
      quotient = 16'd0;
    end else if (saturate) begin
      quotient = negative_held ? 16'h8000 : 16'h7fff;
    end else if (negative_held) begin
      quotient = -shift;
    end else begin
      quotient = shift;
    end
  end

  // Assertions wait until the domain's own reset has been asserted on four
  // edges in a row. A start from random state can show the reset for a single
  // edge before the reset pins have reached this domain.
  logic [2:0] qtr_reset_edges = '0;
  logic qtr_reset_seen;

  always_ff @(posedge clk_qtr) begin
    if (!qtr_reset_seen) begin
      qtr_reset_edges <= rst_qtr ? qtr_reset_edges + 3'd1 : 3'd0;
    end
  end

  assign qtr_reset_seen = qtr_reset_edges == 3'd4;

  start_while_busy : assert property (@(posedge clk_qtr) disable iff (rst_qtr || !qtr_reset_seen) start |-> !active || done);

endmodule
