module banks #(
  parameter int LANES = 32
) (
  input  logic        clk_half,
  input  logic        rst_half,
  input  logic        scan_en,

  input  logic        bc_valid,
  input  logic        bc_bank,
  input  logic [11:0] bc_sample,
  input  logic [63:0] bc_symbols,
  input  logic [1:0]  bc_phase,
  input  logic [2:0]  bc_eighth,

  input  logic        cfg_run,
  input  logic        cmd_start_toggle,
  output logic        window_go,
  input  logic        window_filled,
  input  logic        window_timed_out,
  output logic        banks_full,
  input  logic        solver_ack,
  output logic        sweeping,
  output logic        bank_idle,
  output logic [15:0] windows_done,

  input  logic        acc_rd_req,
  input  logic [11:0] acc_rd_addr,
  output logic        acc_rd_valid,
  output logic [63:0] acc_rd_data
);

  logic        centre_valid;
  logic        centre_bank;
  logic [11:0] centre_sample;
  logic [63:0] centre_symbols;
  logic [1:0]  centre_phase;
  logic [2:0]  centre_eighth;

  logic [6:0]  sweep_word;

  logic        request_valid;
  logic [11:0] request_addr;
  logic [3:0]  reply_valid;
  logic [2:0]  count_read;
  logic [5:0]  count_bin [3];
  logic [15:0] count_data;
  logic [63:0] tile_data [8];
  logic [63:0] reply_data;

  // stage 5: broadcast register at the centre
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= bc_valid;
    end
  end

  logic clk_centre;

  tqm_clock_gate u_gate_centre (
    .clk         (clk_half),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_centre)
  );

  always_ff @(posedge clk_centre) begin
    centre_bank <= bc_bank;
    centre_sample <= bc_sample;
    centre_symbols <= bc_symbols;
    centre_phase <= bc_phase;
    centre_eighth <= bc_eighth;
  end

  bank_control u_bank_control (
    .clk_half         (clk_half),
    .rst_half         (rst_half),
    .scan_en        (scan_en),
    .cfg_run          (cfg_run),
    .cmd_start_toggle (cmd_start_toggle),
    .window_go        (window_go),
    .window_filled    (window_filled),
    .window_timed_out (window_timed_out),
    .banks_full       (banks_full),
    .solver_ack       (solver_ack),
    .sweeping         (sweeping),
    .sweep_word       (sweep_word),
    .bank_idle        (bank_idle),
    .windows_done     (windows_done)
  );

  // bank read bus request
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= acc_rd_req;
    end
    request_addr <= acc_rd_addr;
  end

  for (genvar g = 0; g < 8; g++) begin : g_tile
    bank_tile #(
      .LANES (LANES),
      .TILE  (g)
    ) u_tile (
      .clk_half     (clk_half),
      .rst_half     (rst_half),
      .scan_en    (scan_en),
      .sample_valid (centre_valid),
      .sample_bank  (centre_bank),
      .sample       (centre_sample),
      .symbols      (centre_symbols[8*g +: 8]),
      .phase        (centre_phase),
      .eighth       (centre_eighth),
      .sweep_write  (sweeping),
      .sweep_word   (sweep_word),
      .rd_req       (request_valid),
      .rd_addr      (request_addr),
      .rd_data      (tile_data[g])
    );
  end

  // count reads wait to meet the tiles' replies
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      reply_valid <= '0;
      count_read <= '0;
    end else begin
      reply_valid <= {reply_valid[2:0], request_valid};
      count_read <= {count_read[1:0], request_valid && request_addr[11]};
    end
  end

  // The bins shift only while a read is in the first three stages, which
  // still moves each read's bin along with it.
  logic clk_count_bin;

  tqm_clock_gate u_gate_count_bin (
    .clk         (clk_half),
    .enable      (request_valid || reply_valid[0] || reply_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_count_bin)
  );

  always_ff @(posedge clk_count_bin) begin
    count_bin[0] <= {request_addr[10], request_addr[4:0]};
    count_bin[1] <= count_bin[0];
    count_bin[2] <= count_bin[1];
  end

  bank_counts u_bank_counts (
    .clk_half     (clk_half),
    .scan_en    (scan_en),
    .clear        (sweeping),
    .count_valid  (centre_valid),
    .count_bank   (centre_bank),
    .count_phase  (centre_phase),
    .count_eighth (centre_eighth),
    .read         (count_read[2]),
    .read_done    (reply_valid[3]),
    .read_bin     (count_bin[2]),
    .read_data    (count_data)
  );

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

  // reads come only while the banks are idle or full
  count_read_alone: assert property (@(posedge clk_half) disable iff (rst_half || !half_reset_seen)
    count_read[2] |-> !centre_valid && !sweeping);

  // read reply
  always_comb begin
    reply_data = {48'd0, count_data};
    for (int g = 0; g < 8; g++) begin
      reply_data = reply_data | tile_data[g];
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      acc_rd_valid <= 1'b0;
    end else begin
      acc_rd_valid <= reply_valid[3];
    end
  end

  logic clk_reply;

  tqm_clock_gate u_gate_reply (
    .clk         (clk_half),
    .enable      (reply_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_reply)
  );

  always_ff @(posedge clk_reply) begin
    acc_rd_data <= reply_data;
  end

endmodule
