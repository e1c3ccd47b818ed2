module ingest_read (
  input  logic             clk_half,
  input  logic             rst_half,
  input  logic             smp_in_reset,
  input  logic [3:0]       write_pointer_gray,
  input  logic [7:0][11:0] entry_sample,
  input  logic [7:0][9:0]  entry_time,
  input  logic [7:0][7:0]  entry_stamp0,
  input  logic [7:0][7:0]  entry_stamp1,
  input  logic [7:0][2:0]  entry_lost,
  output logic [3:0]       read_pointer_gray,
  output logic             fifo_valid,
  input  logic             fifo_pop,
  output logic [11:0]      fifo_sample,
  output logic [9:0]       fifo_time,
  output logic [7:0]       fifo_stamp0,
  output logic [7:0]       fifo_stamp1,
  output logic [2:0]       fifo_lost
);

  logic [3:0] write_pointer_synced;
  logic smp_reset_seen;
  logic flush;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic pop;

  // synchronizers
  tqm_sync #(
    .WIDTH (4)
  ) u_sync_write_pointer (
    .clk (clk_half),
    .d   (write_pointer_gray),
    .q   (write_pointer_synced)
  );

  tqm_sync u_sync_smp_reset (
    .clk (clk_half),
    .d   (smp_in_reset),
    .q   (smp_reset_seen)
  );

  // empty and pop
  assign flush = rst_half || smp_reset_seen;

  for (genvar b = 0; b < 4; b++) begin : g_pointer
    assign write_pointer[b] = ^write_pointer_synced[3:b];
  end

  assign fifo_valid = !flush && (write_pointer != read_pointer);
  assign pop = fifo_valid && fifo_pop;
  assign read_pointer_next = read_pointer + {3'd0, pop};

  always_ff @(posedge clk_half) begin
    if (flush) begin
      read_pointer <= 4'd0;
      read_pointer_gray <= 4'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // head of the fifo
  assign fifo_sample = entry_sample[read_pointer[2:0]];
  assign fifo_time = entry_time[read_pointer[2:0]];
  assign fifo_stamp0 = entry_stamp0[read_pointer[2:0]];
  assign fifo_stamp1 = entry_stamp1[read_pointer[2:0]];
  assign fifo_lost = entry_lost[read_pointer[2:0]];

endmodule
