module bank_counts (
  input  logic        clk_half,
  input  logic        scan_en,

  input  logic        clear,
  input  logic        count_valid,
  input  logic        count_bank,
  input  logic [1:0]  count_phase,
  input  logic [2:0]  count_eighth,

  input  logic        read,
  input  logic        read_done,
  input  logic [5:0]  read_bin,
  output logic [15:0] read_data
);

  logic [15:0] counts [64];
  logic [5:0]  bin;
  logic [15:0] value;

  // one mux serves both the increment and the bus read, which never meet
  assign bin = count_valid ? {count_bank, count_phase, count_eighth} : read_bin;
  assign value = counts[bin];

  // counters in groups of eight, one gate for the bins of a bank and phase
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic clk_group;
    logic [15:0] group_counts [8];

    tqm_clock_gate u_gate_counts (
      .clk         (clk_half),
      .enable      (clear || (count_valid && bin[5:3] == 3'(g))),
      .test_enable (scan_en),
      .gated_clk   (clk_group)
    );

    always_ff @(posedge clk_group) begin
      for (int e = 0; e < 8; e++) begin
        if (clear) begin
          group_counts[e] <= '0;
        end else if (bin[2:0] == 3'(e)) begin
          group_counts[e] <= value + 16'd1;
        end
      end
    end

    for (genvar e = 0; e < 8; e++) begin : g_bin
      assign counts[8*g + e] = group_counts[e];
    end
  end

  // Read data is zero except in the cycle after a count read, so it is
  // loaded on a read and once more in the cycle after any read of the bus.
  // The sweep of every window start and reset also clears it.
  logic clk_read;

  tqm_clock_gate u_gate_read_data (
    .clk         (clk_half),
    .enable      (clear || read || read_done),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_data <= read ? value : '0;
  end

endmodule
