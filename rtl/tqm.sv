module tqm #(
  parameter int LANES = 32
) (
  // north: symbol clock, symbol tap, taps
  input  logic         clk_sym,
  input  logic         rst_sym_n,
  input  logic [143:0] sym_data,
  output logic [119:0] tap_data,
  output logic         tap_load,

  // south: sampler, trims
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         smp_valid,
  input  logic [11:0]  smp_data,
  input  logic [9:0]   smp_time,
  output logic         trim_clk,
  output logic [63:0]  trim_data,

  // west: fabric, AHB-Lite, scan
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic clk_half;
  logic clk_qtr;
  logic [1:0] sym_phase;
  logic rst_sym;
  logic rst_half;
  logic rst_qtr;
  logic rst_smp;
  logic rst_fab;
  logic core_in_reset;
  logic trims_at_reset;

  // symbol tap to history and ingest
  logic hist_we;
  logic [6:0] hist_waddr;
  logic [2:0][63:0] hist_wdata;
  logic [7:0] stamp_gray;
  logic [7:0] stamp_gray_fall;
  logic ring_filled;

  // window to history
  logic [2:0] hist_re;
  logic [2:0][6:0] hist_raddr;
  logic [2:0][63:0] hist_rdata;

  // ingest to window
  logic fifo_valid;
  logic fifo_pop;
  logic [11:0] fifo_sample;
  logic [9:0] fifo_time;
  logic [7:0] fifo_stamp0;
  logic [7:0] fifo_stamp1;
  logic [2:0] fifo_lost;
  logic smp_in_reset;

  // window to banks
  logic bc_valid;
  logic bc_bank;
  logic [11:0] bc_sample;
  logic [63:0] bc_symbols;
  logic [1:0] bc_phase;
  logic [2:0] bc_eighth;
  logic window_go;
  logic win_open;
  logic window_filled;
  logic window_timed_out;

  // statistics
  logic [31:0] stat_accepted;
  logic [31:0] stat_set_aside;
  logic [31:0] stat_stale;
  logic [31:0] stat_lost;
  logic [31:0] stat_kept;
  logic [31:0] stat_open_cycles;
  logic [31:0] stat_turnaround;
  logic [7:0][31:0] stat_octant;
  logic [31:0] stat_timeouts;
  logic timeout_seen;

  // configuration and commands
  logic cfg_run;
  logic cfg_solve;
  logic [14:0] cfg_window_m1;
  logic [6:0] cfg_delay_cycles;
  logic [9:0] cfg_delay_eighths;
  logic [9:0] cfg_stamp_change;
  logic [16:0] cfg_min_count;
  logic [15:0] cfg_settle;
  logic [19:0] cfg_window_timeout;
  logic cmd_start_toggle;
  logic cmd_clear_toggle;
  logic cmd_apply;

  // bank sequencing and status
  logic banks_full;
  logic solver_ack;
  logic sweeping;
  logic bank_idle;
  logic [15:0] windows_done;

  // bank read bus
  logic acc_rd_req;
  logic [11:0] acc_rd_addr;
  logic acc_rd_valid;
  logic [63:0] acc_rd_data;

  // host paths through the solver
  logic store_req;
  logic store_write;
  logic [8:0] store_addr;
  logic [31:0] store_wdata;
  logic store_done;
  logic store_error;
  logic [31:0] store_rdata;
  logic acc_req;
  logic [12:0] acc_addr;
  logic acc_done;
  logic acc_error;
  logic [31:0] acc_rdata;
  logic solver_busy;
  logic last_flagged;
  logic last_updated;

  // taps and trims
  logic tap_part_we;
  logic [3:0] tap_part_index;
  logic [9:0] tap_part_data;
  logic trim_part_we;
  logic [2:0] trim_part_index;
  logic [7:0] trim_part_data;
  logic param_commit;

  // host to core handshake
  logic hs_req;
  logic [9:0] hs_addr;
  logic hs_write;
  logic [31:0] hs_wdata;
  logic hs_ack;
  logic [31:0] hs_rdata;
  logic hs_error;
  logic fab_in_reset;

  clock_reset u_clock_reset (
    .clk_sym         (clk_sym),
    .rst_sym_n       (rst_sym_n),
    .clk_smp         (clk_smp),
    .rst_smp_n       (rst_smp_n),
    .clk_fab         (clk_fab),
    .rst_fab_n       (rst_fab_n),
    .scan_mode       (scan_mode),
    .trims_at_reset  (trims_at_reset),
    .clk_half        (clk_half),
    .clk_qtr         (clk_qtr),
    .sym_phase       (sym_phase),
    .rst_sym         (rst_sym),
    .rst_half        (rst_half),
    .rst_qtr         (rst_qtr),
    .rst_smp         (rst_smp),
    .rst_fab         (rst_fab),
    .core_in_reset   (core_in_reset)
  );

  sym_tap u_sym_tap (
    .clk_sym         (clk_sym),
    .rst_sym         (rst_sym),
    .sym_data        (sym_data),
    .hist_we         (hist_we),
    .hist_waddr      (hist_waddr),
    .hist_wdata      (hist_wdata),
    .stamp_gray      (stamp_gray),
    .stamp_gray_fall (stamp_gray_fall),
    .ring_filled     (ring_filled)
  );

  history u_history (
    .clk_sym         (clk_sym),
    .clk_half        (clk_half),
    .scan_en         (scan_en),
    .we              (hist_we),
    .waddr           (hist_waddr),
    .wdata           (hist_wdata),
    .re              (hist_re),
    .raddr           (hist_raddr),
    .rdata           (hist_rdata)
  );

  ingest u_ingest (
    .clk_smp         (clk_smp),
    .rst_smp         (rst_smp),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_time        (smp_time),
    .stamp_gray      (stamp_gray),
    .stamp_gray_fall (stamp_gray_fall),
    .core_in_reset   (core_in_reset),
    .smp_in_reset    (smp_in_reset),
    .clk_half        (clk_half),
    .rst_half        (rst_half),
    .fifo_valid      (fifo_valid),
    .fifo_pop        (fifo_pop),
    .fifo_sample     (fifo_sample),
    .fifo_time       (fifo_time),
    .fifo_stamp0     (fifo_stamp0),
    .fifo_stamp1     (fifo_stamp1),
    .fifo_lost       (fifo_lost)
  );

  window #(
    .LANES (LANES)
  ) u_window (
    .clk_half          (clk_half),
    .rst_half          (rst_half),
    .scan_en           (scan_en),
    .fifo_valid        (fifo_valid),
    .fifo_pop          (fifo_pop),
    .fifo_sample       (fifo_sample),
    .fifo_time         (fifo_time),
    .fifo_stamp0       (fifo_stamp0),
    .fifo_stamp1       (fifo_stamp1),
    .fifo_lost         (fifo_lost),
    .ring_filled       (ring_filled),
    .hist_re           (hist_re),
    .hist_raddr        (hist_raddr),
    .hist_rdata        (hist_rdata),
    .cfg_window_m1     (cfg_window_m1),
    .cfg_delay_cycles  (cfg_delay_cycles),
    .cfg_delay_eighths (cfg_delay_eighths),
    .cfg_stamp_change  (cfg_stamp_change),
    .cfg_window_timeout (cfg_window_timeout),
    .cmd_clear_toggle  (cmd_clear_toggle),
    .window_go         (window_go),
    .win_open          (win_open),
    .window_filled     (window_filled),
    .window_timed_out  (window_timed_out),
    .bc_valid          (bc_valid),
    .bc_bank           (bc_bank),
    .bc_sample         (bc_sample),
    .bc_symbols        (bc_symbols),
    .bc_phase          (bc_phase),
    .bc_eighth         (bc_eighth),
    .stat_accepted     (stat_accepted),
    .stat_set_aside    (stat_set_aside),
    .stat_stale        (stat_stale),
    .stat_lost         (stat_lost),
    .stat_kept         (stat_kept),
    .stat_open_cycles  (stat_open_cycles),
    .stat_turnaround   (stat_turnaround),
    .stat_octant       (stat_octant),
    .stat_timeouts     (stat_timeouts),
    .timeout_seen      (timeout_seen)
  );

  banks #(
    .LANES (LANES)
  ) u_banks (
    .clk_half         (clk_half),
    .rst_half         (rst_half),
    .scan_en          (scan_en),
    .bc_valid         (bc_valid),
    .bc_bank          (bc_bank),
    .bc_sample        (bc_sample),
    .bc_symbols       (bc_symbols),
    .bc_phase         (bc_phase),
    .bc_eighth        (bc_eighth),
    .cfg_run          (cfg_run),
    .cmd_start_toggle (cmd_start_toggle),
    .window_go        (window_go),
    .window_filled    (window_filled),
    .window_timed_out (window_timed_out),
    .banks_full       (banks_full),
    .solver_ack       (solver_ack),
    .sweeping         (sweeping),
    .bank_idle        (bank_idle),
    .windows_done     (windows_done),
    .acc_rd_req       (acc_rd_req),
    .acc_rd_addr      (acc_rd_addr),
    .acc_rd_valid     (acc_rd_valid),
    .acc_rd_data      (acc_rd_data)
  );

  solver u_solver (
    .clk_qtr         (clk_qtr),
    .rst_qtr         (rst_qtr),
    .scan_en         (scan_en),
    .cfg_solve       (cfg_solve),
    .cfg_min_count   (cfg_min_count),
    .cfg_settle      (cfg_settle),
    .cmd_apply       (cmd_apply),
    .banks_full      (banks_full),
    .solver_ack      (solver_ack),
    .acc_rd_req      (acc_rd_req),
    .acc_rd_addr     (acc_rd_addr),
    .acc_rd_valid    (acc_rd_valid),
    .acc_rd_data     (acc_rd_data),
    .store_req       (store_req),
    .store_write     (store_write),
    .store_addr      (store_addr),
    .store_wdata     (store_wdata),
    .store_done      (store_done),
    .store_error     (store_error),
    .store_rdata     (store_rdata),
    .acc_req         (acc_req),
    .acc_addr        (acc_addr),
    .bank_idle       (bank_idle),
    .acc_done        (acc_done),
    .acc_error       (acc_error),
    .acc_rdata       (acc_rdata),
    .busy            (solver_busy),
    .last_flagged    (last_flagged),
    .last_updated    (last_updated),
    .tap_part_we     (tap_part_we),
    .tap_part_index  (tap_part_index),
    .tap_part_data   (tap_part_data),
    .trim_part_we    (trim_part_we),
    .trim_part_index (trim_part_index),
    .trim_part_data  (trim_part_data),
    .param_commit    (param_commit)
  );

  tap_out u_tap_out (
    .clk_qtr        (clk_qtr),
    .clk_sym        (clk_sym),
    .rst_sym        (rst_sym),
    .scan_en        (scan_en),
    .core_in_reset  (core_in_reset),
    .sym_phase      (sym_phase),
    .tap_part_we    (tap_part_we),
    .tap_part_index (tap_part_index),
    .tap_part_data  (tap_part_data),
    .param_commit   (param_commit),
    .tap_data       (tap_data),
    .tap_load       (tap_load)
  );

  trim_out u_trim_out (
    .clk_qtr         (clk_qtr),
    .rst_qtr         (rst_qtr),
    .scan_en         (scan_en),
    .trim_part_we    (trim_part_we),
    .trim_part_index (trim_part_index),
    .trim_part_data  (trim_part_data),
    .param_commit    (param_commit),
    .trim_data       (trim_data),
    .trim_clk        (trim_clk),
    .trims_at_reset  (trims_at_reset)
  );

  core_regs #(
    .LANES (LANES)
  ) u_core_regs (
    .clk_qtr           (clk_qtr),
    .rst_qtr           (rst_qtr),
    .scan_en           (scan_en),
    .fab_in_reset      (fab_in_reset),
    .hs_req            (hs_req),
    .hs_addr           (hs_addr),
    .hs_write          (hs_write),
    .hs_wdata          (hs_wdata),
    .hs_ack            (hs_ack),
    .hs_rdata          (hs_rdata),
    .hs_error          (hs_error),
    .cfg_run           (cfg_run),
    .cfg_solve         (cfg_solve),
    .cfg_window_m1     (cfg_window_m1),
    .cfg_delay_cycles  (cfg_delay_cycles),
    .cfg_delay_eighths (cfg_delay_eighths),
    .cfg_stamp_change  (cfg_stamp_change),
    .cfg_min_count     (cfg_min_count),
    .cfg_settle        (cfg_settle),
    .cfg_window_timeout (cfg_window_timeout),
    .cmd_start_toggle  (cmd_start_toggle),
    .cmd_clear_toggle  (cmd_clear_toggle),
    .cmd_apply         (cmd_apply),
    .win_open          (win_open),
    .sweeping          (sweeping),
    .bank_idle         (bank_idle),
    .solver_busy       (solver_busy),
    .last_flagged      (last_flagged),
    .last_updated      (last_updated),
    .timeout_seen      (timeout_seen),
    .windows_done      (windows_done),
    .stat_accepted     (stat_accepted),
    .stat_set_aside    (stat_set_aside),
    .stat_stale        (stat_stale),
    .stat_lost         (stat_lost),
    .stat_kept         (stat_kept),
    .stat_open_cycles  (stat_open_cycles),
    .stat_turnaround   (stat_turnaround),
    .stat_timeouts     (stat_timeouts),
    .stat_octant       (stat_octant),
    .trim_data         (trim_data),
    .tap_data          (tap_data),
    .store_req         (store_req),
    .store_write       (store_write),
    .store_addr        (store_addr),
    .store_wdata       (store_wdata),
    .store_done        (store_done),
    .store_error       (store_error),
    .store_rdata       (store_rdata),
    .acc_req           (acc_req),
    .acc_addr          (acc_addr),
    .acc_done          (acc_done),
    .acc_error         (acc_error),
    .acc_rdata         (acc_rdata)
  );

  host #(
    .LANES (LANES)
  ) u_host (
    .clk_fab       (clk_fab),
    .rst_fab       (rst_fab),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_in_reset (core_in_reset),
    .fab_in_reset  (fab_in_reset),
    .hs_req        (hs_req),
    .hs_addr       (hs_addr),
    .hs_write      (hs_write),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack),
    .hs_rdata      (hs_rdata),
    .hs_error      (hs_error)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
