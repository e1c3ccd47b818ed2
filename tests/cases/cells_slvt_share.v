// expect: CELLS FAIL SLVT share
// Three of the four cells are SLVT, 75% against 28%.
module tqm (a, y);
  input a;
  output y;
  wire [2:0] n;
  INVx1_ASAP7_75t_SL first (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL second (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL third (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_R fourth (.A(n[2]), .Y(y));
endmodule
