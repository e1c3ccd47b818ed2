module ingest (
  input  logic        clk_smp,
  input  logic        rst_smp,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [11:0] smp_data,
  input  logic [9:0]  smp_time,
  input  logic [7:0]  stamp_gray,
  input  logic [7:0]  stamp_gray_fall,
  input  logic        core_in_reset,
  output logic        smp_in_reset,
  input  logic        clk_half,
  input  logic        rst_half,
  output logic        fifo_valid,
  input  logic        fifo_pop,
  output logic [11:0] fifo_sample,
  output logic [9:0]  fifo_time,
  output logic [7:0]  fifo_stamp0,
  output logic [7:0]  fifo_stamp1,
  output logic [2:0]  fifo_lost
);

  logic [3:0] write_pointer_gray;
  logic [3:0] read_pointer_gray;
  logic [7:0][11:0] entry_sample;
  logic [7:0][9:0] entry_time;
  logic [7:0][7:0] entry_stamp0;
  logic [7:0][7:0] entry_stamp1;
  logic [7:0][2:0] entry_lost;

  ingest_write u_write (
    .clk_smp            (clk_smp),
    .rst_smp            (rst_smp),
    .scan_en          (scan_en),
    .core_in_reset      (core_in_reset),
    .smp_valid          (smp_valid),
    .smp_data           (smp_data),
    .smp_time           (smp_time),
    .stamp_gray         (stamp_gray),
    .stamp_gray_fall    (stamp_gray_fall),
    .read_pointer_gray  (read_pointer_gray),
    .smp_in_reset       (smp_in_reset),
    .write_pointer_gray (write_pointer_gray),
    .entry_sample       (entry_sample),
    .entry_time         (entry_time),
    .entry_stamp0       (entry_stamp0),
    .entry_stamp1       (entry_stamp1),
    .entry_lost         (entry_lost)
  );

  ingest_read u_read (
    .clk_half           (clk_half),
    .rst_half           (rst_half),
    .smp_in_reset       (smp_in_reset),
    .write_pointer_gray (write_pointer_gray),
    .entry_sample       (entry_sample),
    .entry_time         (entry_time),
    .entry_stamp0       (entry_stamp0),
    .entry_stamp1       (entry_stamp1),
    .entry_lost         (entry_lost),
    .read_pointer_gray  (read_pointer_gray),
    .fifo_valid         (fifo_valid),
    .fifo_pop           (fifo_pop),
    .fifo_sample        (fifo_sample),
    .fifo_time          (fifo_time),
    .fifo_stamp0        (fifo_stamp0),
    .fifo_stamp1        (fifo_stamp1),
    .fifo_lost          (fifo_lost)
  );

endmodule
