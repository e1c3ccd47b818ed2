module enable_count #(
  parameter string GROUP = "",
  parameter string CLOCK = "",
  parameter int FLOPS = 0
) (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint high = 0;

  // The enable is taken before the edge, as the gate's latch holds it. An
  // unknown enable (a flop not yet loaded since power-up) does not count.
  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1) begin
      high++;
    end
  end

  final begin
    $display("DUTY %8s %6d %9d %9d %6.3f  %s", CLOCK, FLOPS, cycles, high,
             cycles == 0 ? 0.0 : real'(high) / real'(cycles), GROUP);
  end

endmodule
