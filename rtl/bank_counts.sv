module bank_counts (
  input  logic        clk_half,

  input  logic        clear,
  input  logic        count_valid,
  input  logic        count_bank,
  input  logic [1:0]  count_phase,
  input  logic [2:0]  count_eighth,

  input  logic        read,
  input  logic [5:0]  read_bin,
  output logic [15:0] read_data
);

  logic [15:0] counts [64];
  logic [5:0]  bin;
  logic [15:0] value;

  // one mux serves both the increment and the bus read, which never meet
  assign bin = count_valid ? {count_bank, count_phase, count_eighth} : read_bin;
  assign value = counts[bin];

  always_ff @(posedge clk_half) begin
    if (clear) begin
      for (int i = 0; i < 64; i++) begin
        counts[i] <= '0;
      end
    end else if (count_valid) begin
      counts[bin] <= value + 16'd1;
    end
    read_data <= read ? value : '0;
  end

endmodule
