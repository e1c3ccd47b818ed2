// expect: GATE COPIES FAIL: copy u_gate_copy2: ENA comes from enable_inverted, its gate's from enable
// Copy 1 takes the gate's enable through two inverters in series, as timing repair leaves them,
// and may be merged. Copy 2 takes it through one inverter, so it gates the clock on the
// opposite enable and must not be merged.
module tqm (clk, enable, test_enable, data, out_gate, out_first, out_second);
  input clk;
  input enable;
  input test_enable;
  input data;
  output out_gate;
  output out_first;
  output out_second;
  wire enable_inverted;
  wire enable_again;
  wire gated;
  wire gated_copy1;
  wire gated_copy2;
  INVx1_ASAP7_75t_R rebuffer1 (.A(enable),
    .Y(enable_inverted));
  INVx1_ASAP7_75t_R rebuffer2 (.A(enable_inverted),
    .Y(enable_again));
  ICGx1_ASAP7_75t_R u_gate (.ENA(enable),
    .SE(test_enable),
    .CLK(clk),
    .GCLK(gated));
  ICGx1_ASAP7_75t_R u_gate_copy1 (.ENA(enable_again),
    .SE(test_enable),
    .CLK(clk),
    .GCLK(gated_copy1));
  ICGx1_ASAP7_75t_R u_gate_copy2 (.ENA(enable_inverted),
    .SE(test_enable),
    .CLK(clk),
    .GCLK(gated_copy2));
  DFFHQNx1_ASAP7_75t_R first (.CLK(gated),
    .D(data),
    .QN(out_gate));
  DFFHQNx1_ASAP7_75t_R second (.CLK(gated_copy1),
    .D(data),
    .QN(out_first));
  DFFHQNx1_ASAP7_75t_R third (.CLK(gated_copy2),
    .D(data),
    .QN(out_second));
endmodule
