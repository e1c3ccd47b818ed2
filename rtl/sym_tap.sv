module sym_tap (
  input  logic             clk_sym,
  input  logic             rst_sym,
  input  logic [143:0]     sym_data,
  output logic             hist_we,
  output logic [6:0]       hist_waddr,
  output logic [2:0][63:0] hist_wdata,
  output logic [7:0]       stamp_gray,
  output logic [7:0]       stamp_gray_fall,
  output logic             ring_filled
);

  logic [143:0] symbols;
  logic [7:0] cycle;
  logic [7:0] cycle_next;

  // symbol register and cycle count
  assign cycle_next = rst_sym ? 8'd0 : cycle + 8'd1;

  always_ff @(posedge clk_sym) begin
    symbols <= sym_data;
    cycle <= cycle_next;
  end

  // gray stamps for the ingest synchronizers
  always_ff @(posedge clk_sym) begin
    stamp_gray <= cycle_next ^ (cycle_next >> 1);
  end

  always_ff @(negedge clk_sym) begin
    stamp_gray_fall <= stamp_gray;
  end

  // ring write, registered beside the macros
  always_ff @(posedge clk_sym) begin
    if (rst_sym) begin
      hist_we <= 1'b0;
    end else begin
      hist_we <= 1'b1;
    end
  end

  always_ff @(posedge clk_sym) begin
    hist_waddr <= cycle[6:0];
    for (int m = 0; m < 3; m++) begin
      hist_wdata[m] <= {8'h00, cycle, symbols[48*m +: 48]};
    end
  end

  // the count reaches 128 on the edge that writes the last ring word
  always_ff @(posedge clk_sym) begin
    if (rst_sym) begin
      ring_filled <= 1'b0;
    end else if (cycle[7]) begin
      ring_filled <= 1'b1;
    end
  end

endmodule
