module lane (
  input  logic signed [11:0] sample,
  input  logic [1:0]         code,
  output logic signed [13:0] linear,
  output logic signed [15:0] squared
);

  logic signed [13:0] single;
  logic signed [13:0] triple;
  logic signed [13:0] magnitude;
  logic signed [15:0] nine;

  // level from the gray code: code[0] low for |x| = 3, code[1] low for x < 0
  assign single = 14'(sample);
  assign triple = single + (single <<< 1);
  assign magnitude = code[0] ? single : triple;
  assign linear = code[1] ? magnitude : -magnitude;

  // x * x is 1 or 9
  assign nine = 16'(sample) + (16'(sample) <<< 3);
  assign squared = code[0] ? 16'(sample) : nine;

endmodule
