module trim_out
  import tqm_pkg::*;
(
  input  logic        clk_qtr,
  input  logic        rst_qtr,
  input  logic        trim_part_we,
  input  logic [2:0]  trim_part_index,
  input  logic [7:0]  trim_part_data,
  input  logic        param_commit,
  output logic [63:0] trim_data,
  output logic        trim_clk
);

  logic [TRIMS-1:0][7:0] staging;

  always_ff @(posedge clk_qtr) begin
    for (int t = 0; t < TRIMS; t++) begin
      if (trim_part_we && trim_part_index == 3'(t)) begin
        staging[t] <= trim_part_data;
      end
    end
  end

  // load on the edge that ends the commit cycle, with the taps
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      trim_data <= {TRIMS{8'h80}};
    end else if (param_commit) begin
      trim_data <= staging;
    end
  end

  assign trim_clk = clk_qtr;

endmodule
