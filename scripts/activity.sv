module activity;

  timeunit 1ns;
  timeprecision 1ps;

  import tqm_model::*;

  // the enable duties, with the bench inside
  enable_duty duty ();

  // Each accumulator macro is counted at its own pins, on its own clocks. The
  // macro reads or writes on an edge that finds its enable high.
  for (genvar g = 0; g < 8; g++) begin : g_tile
    enable_count #($sformatf("accumulator macro read, tile %0d bank 0", g), "clk_half", 0) u_read0 (
      duty.bench.dut.u_banks.g_tile[g].u_tile.u_rmw_bank0.u_regfile.u_macro.rclk,
      duty.bench.dut.u_banks.g_tile[g].u_tile.u_rmw_bank0.u_regfile.u_macro.ren_in);
    enable_count #($sformatf("accumulator macro write, tile %0d bank 0", g), "clk_half", 0) u_write0 (
      duty.bench.dut.u_banks.g_tile[g].u_tile.u_rmw_bank0.u_regfile.u_macro.wclk,
      duty.bench.dut.u_banks.g_tile[g].u_tile.u_rmw_bank0.u_regfile.u_macro.wen_in);
    enable_count #($sformatf("accumulator macro read, tile %0d bank 1", g), "clk_half", 0) u_read1 (
      duty.bench.dut.u_banks.g_tile[g].u_tile.u_rmw_bank1.u_regfile.u_macro.rclk,
      duty.bench.dut.u_banks.g_tile[g].u_tile.u_rmw_bank1.u_regfile.u_macro.ren_in);
    enable_count #($sformatf("accumulator macro write, tile %0d bank 1", g), "clk_half", 0) u_write1 (
      duty.bench.dut.u_banks.g_tile[g].u_tile.u_rmw_bank1.u_regfile.u_macro.wclk,
      duty.bench.dut.u_banks.g_tile[g].u_tile.u_rmw_bank1.u_regfile.u_macro.wen_in);
  end

  // every release of rst_sym_n starts a sweep
  int releases = 0;
  logic sym_reset_previous = 1'bx;

  always @(duty.bench.rst_sym_n) begin
    if (duty.bench.rst_sym_n === 1'b1 && sym_reset_previous === 1'b0) releases++;
    sym_reset_previous = duty.bench.rst_sym_n;
  end

  // ACC_DATA reads of the host, from the bench's own record of each transfer
  logic [12:0] acc_address = '0;
  int host_reads [2][8];

  initial begin
    foreach (host_reads[b, m]) host_reads[b][m] = 0;
  end

  always @(negedge duty.bench.rst_sym_n) begin
    acc_address = '0;
  end

  always @(negedge duty.bench.bus_busy) begin
    if (!duty.bench.bus_aborted && !duty.bench.bus_error) begin
      if (duty.bench.bus_write && duty.bench.bus_address == REG_ACC_ADDR) begin
        acc_address = duty.bench.bus_wdata[12:0];
      end
      if (!duty.bench.bus_write && duty.bench.bus_address == REG_ACC_DATA && !acc_address[12]) begin
        host_reads[acc_address[10]][acc_address[9:7]]++;
      end
    end
  end

  // Expected counts follow from the bench: every window that it completed
  // kept W samples in each bank, and the solver read 32 words of macro 0 of
  // each bank for it. A bus read holds for one clk_qtr cycle, two macro reads.
  function automatic longint expected_reads(int tile, int bank);
    longint windows;
    longint kept;
    longint bus_reads;
    windows = duty.bench.windows_done;
    kept = windows * longint'(duty.bench.model.window_m1 + 1);
    bus_reads = host_reads[bank][tile] + ((tile == 0) ? 32 * windows : 0);
    return 4 * kept + 2 * bus_reads;
  endfunction

  function automatic longint expected_writes();
    longint windows;
    longint kept;
    windows = duty.bench.windows_done;
    kept = windows * longint'(duty.bench.model.window_m1 + 1);
    return 4 * kept + 128 * (releases + windows);
  endfunction

  final begin
    int host_total;
    host_total = 0;
    foreach (host_reads[b, m]) host_total += host_reads[b][m];
    $display("MACRO SOURCES windows %0d W %0d releases %0d host reads %0d", duty.bench.windows_done,
             duty.bench.model.window_m1 + 1, releases, host_total);
  end

  for (genvar g = 0; g < 8; g++) begin : g_report
    final begin
      $display("MACRO tile %0d bank 0 reads %0d %0d writes %0d %0d", g, expected_reads(g, 0), g_tile[g].u_read0.high,
               expected_writes(), g_tile[g].u_write0.high);
      $display("MACRO tile %0d bank 1 reads %0d %0d writes %0d %0d", g, expected_reads(g, 1), g_tile[g].u_read1.high,
               expected_writes(), g_tile[g].u_write1.high);
    end
  end

endmodule
