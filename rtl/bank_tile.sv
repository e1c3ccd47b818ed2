module bank_tile #(
  parameter int LANES = 32,
  parameter int TILE = 0
) (
  input  logic        clk_half,
  input  logic        rst_half,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic        sample_bank,
  input  logic [11:0] sample,
  input  logic [7:0]  symbols,
  input  logic [1:0]  phase,
  input  logic [2:0]  eighth,

  input  logic        sweep_write,
  input  logic [6:0]  sweep_word,

  input  logic        rd_req,
  input  logic [11:0] rd_addr,
  output logic [63:0] rd_data
);

  localparam int TILE_LANES = LANES / 8;
  localparam int PASSES = 4 / TILE_LANES;

  logic        hop_valid;
  logic        hop_bank;
  logic [11:0] hop_sample;
  logic [7:0]  hop_symbols;
  logic [1:0]  hop_phase;
  logic [2:0]  hop_eighth;

  logic [PASSES-1:0] pass_live;
  logic [TILE_LANES-1:0][1:0] lane_code;
  logic signed [13:0] lane_linear [TILE_LANES];
  logic signed [15:0] lane_squared [TILE_LANES];

  // packed, so that the bits behind each pass's clock gate are plain registers
  logic [1:0][3:0][13:0] slot_linear;
  logic [1:0][3:0][15:0] slot_squared;
  logic [1:0][1:0] hold_phase;
  logic [1:0][2:0] hold_eighth;
  logic [3:0]  op_slot [2];

  logic [1:0]  op_valid;
  logic [6:0]  op_word [2];
  logic signed [13:0] op_linear [2];
  logic signed [15:0] op_squared [2];

  logic [1:0]  bus_read;
  logic [1:0]  bus_valid;
  logic [63:0] bus_data [2];

  // stage 6: broadcast hop into the tile
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      hop_valid <= 1'b0;
    end else begin
      hop_valid <= sample_valid;
    end
  end

  logic clk_hop;

  tqm_clock_gate u_gate_hop (
    .clk         (clk_half),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_hop)
  );

  always_ff @(posedge clk_hop) begin
    hop_bank <= sample_bank;
    hop_sample <= sample;
    hop_symbols <= symbols;
    hop_phase <= phase;
    hop_eighth <= eighth;
  end

  // passes over the tile's four lags when lanes are shared
  assign pass_live[0] = hop_valid;

  // Assertions wait until the domain's own reset has been asserted on four
  // edges in a row. A start from random state can show the reset for a single
  // edge before the reset pins have reached this domain.
  logic [2:0] half_reset_edges = '0;
  logic half_reset_seen;

  always_ff @(posedge clk_half) begin
    if (!half_reset_seen) begin
      half_reset_edges <= rst_half ? half_reset_edges + 3'd1 : 3'd0;
    end
  end

  assign half_reset_seen = half_reset_edges == 3'd4;

  for (genvar q = 1; q < PASSES; q++) begin : g_pass
    always_ff @(posedge clk_half) begin
      if (rst_half) begin
        pass_live[q] <= 1'b0;
      end else begin
        pass_live[q] <= pass_live[q-1];
      end
    end

    // the hop register must hold until the last pass has read it
    passes_done: assert property (@(posedge clk_half) disable iff (rst_half || !half_reset_seen)
      sample_valid |-> !pass_live[q-1]);
  end

  always_comb begin
    for (int l = 0; l < TILE_LANES; l++) begin
      lane_code[l] = hop_symbols[2*l +: 2];
      for (int q = 1; q < PASSES; q++) begin
        if (pass_live[q]) begin
          lane_code[l] = hop_symbols[2*(q*TILE_LANES + l) +: 2];
        end
      end
    end
  end

  for (genvar l = 0; l < TILE_LANES; l++) begin : g_lane
    lane u_lane (
      .sample  (hop_sample),
      .code    (lane_code[l]),
      .linear  (lane_linear[l]),
      .squared (lane_squared[l])
    );
  end

  // stage 7: products held per bank until its operations have taken them,
  // one gate for each pass of the bank, the first also taking the bin
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar q = 0; q < PASSES; q++) begin : g_slots
      logic clk_products;

      tqm_clock_gate u_gate_products (
        .clk         (clk_half),
        .enable      (pass_live[q] && hop_bank == b[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_products)
      );

      always_ff @(posedge clk_products) begin
        for (int l = 0; l < TILE_LANES; l++) begin
          slot_linear[b][q * TILE_LANES + l] <= lane_linear[l];
          slot_squared[b][q * TILE_LANES + l] <= lane_squared[l];
        end
      end

      if (q == 0) begin : g_bin
        always_ff @(posedge clk_products) begin
          hold_phase[b] <= hop_phase;
          hold_eighth[b] <= hop_eighth;
        end
      end
    end
  end

  // one operation a cycle per bank, lags 4g to 4g+3 in order
  always_ff @(posedge clk_half) begin
    for (int b = 0; b < 2; b++) begin
      if (rst_half) begin
        op_slot[b] <= '0;
      end else if (hop_valid && hop_bank == b[0]) begin
        op_slot[b] <= 4'b0001;
      end else begin
        op_slot[b] <= op_slot[b] << 1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_spacing
    bank_spacing: assert property (@(posedge clk_half) disable iff (rst_half || !half_reset_seen)
      hop_valid && hop_bank == b[0] |-> op_slot[b][2:0] == '0);
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      op_valid[b] = |op_slot[b];
      op_word[b] = '0;
      op_linear[b] = '0;
      op_squared[b] = '0;
      for (int t = 0; t < 4; t++) begin
        if (op_slot[b][t]) begin
          op_word[b] = {t[1:0], hold_phase[b] - t[1:0], hold_eighth[b]};
          op_linear[b] = slot_linear[b][t];
          op_squared[b] = slot_squared[b][t];
        end
      end
    end
  end

  // bus reads of this tile's macros
  for (genvar b = 0; b < 2; b++) begin : g_bus
    assign bus_read[b] = rd_req && !rd_addr[11] && rd_addr[10] == b[0] && rd_addr[9:7] == TILE[2:0];
  end

  bank_rmw u_rmw_bank0 (
    .clk_half    (clk_half),
    .rst_half    (rst_half),
    .scan_en   (scan_en),
    .op_valid    (op_valid[0]),
    .op_word     (op_word[0]),
    .op_linear   (op_linear[0]),
    .op_squared  (op_squared[0]),
    .sweep_write (sweep_write),
    .sweep_word  (sweep_word),
    .bus_read    (bus_read[0]),
    .bus_word    (rd_addr[6:0]),
    .bus_valid   (bus_valid[0]),
    .bus_data    (bus_data[0])
  );

  bank_rmw u_rmw_bank1 (
    .clk_half    (clk_half),
    .rst_half    (rst_half),
    .scan_en   (scan_en),
    .op_valid    (op_valid[1]),
    .op_word     (op_word[1]),
    .op_linear   (op_linear[1]),
    .op_squared  (op_squared[1]),
    .sweep_write (sweep_write),
    .sweep_word  (sweep_word),
    .bus_read    (bus_read[1]),
    .bus_word    (rd_addr[6:0]),
    .bus_valid   (bus_valid[1]),
    .bus_data    (bus_data[1])
  );

  // Read return, one register per tile. It is zero except in the cycle after
  // a reply, so it is loaded on a reply and once more to return to zero, and
  // in reset, which clears it from any power-up state.
  logic read_returned;
  logic clk_read_data;

  always_ff @(posedge clk_half) begin
    read_returned <= |bus_valid;
  end

  tqm_clock_gate u_gate_read_data (
    .clk         (clk_half),
    .enable      (rst_half || |bus_valid || read_returned),
    .test_enable (scan_en),
    .gated_clk   (clk_read_data)
  );

  always_ff @(posedge clk_read_data) begin
    rd_data <= ({64{bus_valid[0]}} & bus_data[0]) | ({64{bus_valid[1]}} & bus_data[1]);
  end

endmodule
