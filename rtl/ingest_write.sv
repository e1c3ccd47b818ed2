module ingest_write (
  input  logic           clk_smp,
  input  logic           rst_smp,
  input  logic           scan_en,
  input  logic           core_in_reset,
  input  logic           smp_valid,
  input  logic [11:0]    smp_data,
  input  logic [9:0]     smp_time,
  input  logic [7:0]     stamp_gray,
  input  logic [7:0]     stamp_gray_fall,
  input  logic [3:0]     read_pointer_gray,
  output logic           smp_in_reset,
  output logic [3:0]     write_pointer_gray,
  output logic [7:0][11:0] entry_sample,
  output logic [7:0][9:0]  entry_time,
  output logic [7:0][7:0]  entry_stamp0,
  output logic [7:0][7:0]  entry_stamp1,
  output logic [7:0][2:0]  entry_lost
);

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    for (int b = 0; b < 8; b++) begin
      gray_to_binary[b] = ^(gray >> b);
    end
  endfunction

  logic [7:0] stamp0_synced;
  logic [7:0] stamp1_synced;
  logic core_reset_seen;
  logic [3:0] read_pointer_synced;
  logic hold;
  logic reset_settled;
  logic blocked;
  logic ignore_read_pointer;
  logic in_valid;
  logic [11:0] in_sample;
  logic [9:0] in_time;
  logic [7:0] in_stamp0_gray;
  logic [7:0] in_stamp1_gray;
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] read_pointer_binary;
  logic [3:0] read_pointer;
  logic full;
  logic write;
  logic [2:0] lost_count;

  // synchronizers
  tqm_sync #(
    .WIDTH (8)
  ) u_sync_stamp0 (
    .clk (clk_smp),
    .d   (stamp_gray),
    .q   (stamp0_synced)
  );

  tqm_sync #(
    .WIDTH (8)
  ) u_sync_stamp1 (
    .clk (clk_smp),
    .d   (stamp_gray_fall),
    .q   (stamp1_synced)
  );

  tqm_sync u_sync_core_reset (
    .clk (clk_smp),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  tqm_sync #(
    .WIDTH (4)
  ) u_sync_read_pointer (
    .clk (clk_smp),
    .d   (read_pointer_gray),
    .q   (read_pointer_synced)
  );

  // input register
  always_ff @(posedge clk_smp) begin
    in_valid <= smp_valid;
    in_sample <= smp_data;
    in_time <= smp_time;
    in_stamp0_gray <= stamp0_synced;
    in_stamp1_gray <= stamp1_synced;
  end

  // reset entry and exit
  assign hold = rst_smp || core_reset_seen;

  always_ff @(posedge clk_smp) begin
    smp_in_reset <= hold;
    reset_settled <= smp_in_reset;
  end

  assign blocked = hold || smp_in_reset;

  // The read side's pointer is taken as zero until two cycles after exit,
  // because a short reset can end before its cleared pointer has come back.
  assign ignore_read_pointer = smp_in_reset || reset_settled;

  // pointers
  for (genvar b = 0; b < 4; b++) begin : g_pointer
    assign read_pointer_binary[b] = ^read_pointer_synced[3:b];
  end

  assign read_pointer = ignore_read_pointer ? 4'd0 : read_pointer_binary;
  assign full = (write_pointer ^ 4'b1000) == read_pointer;
  assign write = in_valid && !full && !blocked;
  assign write_pointer_next = write_pointer + {3'd0, write};

  // The pointer is cleared two cycles after entry, once the read side has
  // been told, and this relies on a hold of at least two cycles.
  always_ff @(posedge clk_smp) begin
    if (smp_in_reset && reset_settled) begin
      write_pointer <= 4'd0;
      write_pointer_gray <= 4'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // lost samples
  always_ff @(posedge clk_smp) begin
    if (blocked) begin
      lost_count <= 3'd0;
    end else if (in_valid && full) begin
      if (lost_count != 3'd7) begin
        lost_count <= lost_count + 3'd1;
      end
    end else if (write) begin
      lost_count <= 3'd0;
    end
  end

  // fifo words, one gate for each entry
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic clk_entry;

    tqm_clock_gate u_gate_entry (
      .clk         (clk_smp),
      .enable      (write && write_pointer[2:0] == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry_sample[k] <= in_sample;
      entry_time[k] <= in_time;
      entry_stamp0[k] <= gray_to_binary(in_stamp0_gray);
      entry_stamp1[k] <= gray_to_binary(in_stamp1_gray);
      entry_lost[k] <= lost_count;
    end
  end

endmodule
