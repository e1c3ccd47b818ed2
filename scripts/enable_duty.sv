module enable_duty;

  timeunit 1ns;
  timeprecision 1ps;

  tqm_tb bench ();

  // clocks and resets of the block
  wire clk_sym = bench.dut.clk_sym;
  wire clk_half = bench.dut.clk_half;
  wire clk_qtr = bench.dut.clk_qtr;
  wire clk_smp = bench.dut.clk_smp;
  wire clk_fab = bench.dut.clk_fab;
  wire rst_half = bench.dut.rst_half;

  // A gated group is read at its gate's enable pin, a group left ungated at
  // the condition on which its flops load.

  // window pipeline
  enable_count #("window head", "clk_half", 41) u_head (clk_half, bench.dut.u_window.u_gate_head.enable);
  enable_count #("window stage 1", "clk_half", 30) u_stage1 (clk_half,
    bench.dut.u_window.u_gate_stage1.enable);
  enable_count #("window stage 2", "clk_half", 48) u_stage2 (clk_half,
    bench.dut.u_window.u_gate_stage2.enable);
  enable_count #("window stage 3", "clk_half", 217) u_stage3 (clk_half,
    bench.dut.u_window.u_gate_stage3.enable);
  enable_count #("window broadcast", "clk_half", 82) u_broadcast (clk_half,
    bench.dut.u_window.u_gate_broadcast.enable);
  enable_count #("window events", "clk_half", 7) u_events (clk_half, bench.dut.u_window.head_valid);
  enable_count #("window bank choice", "clk_half", 16) u_bank_choice (clk_half,
    bench.dut.u_window.u_gate_bank.enable);
  enable_count #("window open count", "clk_half", 20) u_open_count (clk_half,
    bench.dut.u_window.window_go || bench.dut.u_window.win_open);

  // window statistics
  wire stat_clear = rst_half || bench.dut.u_window.u_stats.clear;

  enable_count #("statistics accepted", "clk_half", 32) u_accepted (clk_half,
    bench.dut.u_window.u_stats.u_gate_accepted.enable);
  enable_count #("statistics set aside", "clk_half", 32) u_set_aside (clk_half,
    bench.dut.u_window.u_stats.u_gate_set_aside.enable);
  enable_count #("statistics stale", "clk_half", 32) u_stale (clk_half,
    bench.dut.u_window.u_stats.u_gate_stale.enable);
  enable_count #("statistics lost", "clk_half", 32) u_lost (clk_half,
    bench.dut.u_window.u_stats.u_gate_lost.enable);
  enable_count #("statistics kept", "clk_half", 32) u_kept (clk_half,
    bench.dut.u_window.u_stats.u_gate_kept.enable);
  enable_count #("statistics open cycles", "clk_half", 32) u_open_cycles (clk_half,
    stat_clear || bench.dut.u_window.win_open);
  enable_count #("statistics octants together", "clk_half", 256) u_octants (clk_half,
    stat_clear || (bench.dut.u_window.u_stats.event_popped && bench.dut.u_window.u_stats.event_split));

  for (genvar o = 0; o < 8; o++) begin : g_octant
    enable_count #($sformatf("statistics octant %0d", o), "clk_half", 32) u_octant (clk_half,
      bench.dut.u_window.u_stats.g_octant[o].u_gate_octant.enable);
  end

  enable_count #("statistics time-outs", "clk_half", 33) u_timeouts (clk_half,
    bench.dut.u_window.u_stats.u_gate_timeouts.enable);
  enable_count #("statistics turnaround", "clk_half", 32) u_turnaround (clk_half,
    bench.dut.u_window.u_stats.u_gate_turnaround.enable);
  enable_count #("statistics since kept", "clk_half", 32) u_since_kept (clk_half, 1'b1);

  // banks
  enable_count #("banks centre broadcast", "clk_half", 82) u_centre (clk_half,
    bench.dut.u_banks.u_gate_centre.enable);
  enable_count #("banks read request", "clk_half", 12) u_request (clk_half, bench.dut.u_banks.acc_rd_req);
  enable_count #("banks count bins", "clk_half", 18) u_count_bins (clk_half,
    bench.dut.u_banks.u_gate_count_bin.enable);
  enable_count #("banks read reply", "clk_half", 64) u_reply (clk_half,
    bench.dut.u_banks.u_gate_reply.enable);
  enable_count #("bank control windows done", "clk_half", 16) u_windows_done (clk_half,
    bench.dut.u_banks.u_bank_control.u_gate_windows.enable);
  enable_count #("bank control drain", "clk_half", 6) u_drain (clk_half,
    bench.dut.u_banks.u_bank_control.state == 3'd4 || bench.dut.u_banks.u_bank_control.state == 3'd5);
  enable_count #("bin count read data", "clk_half", 16) u_count_read (clk_half,
    bench.dut.u_banks.u_bank_counts.u_gate_read_data.enable);

  // bin counters, one by one, by four and by eight
  wire [5:0] count_bin = bench.dut.u_banks.u_bank_counts.bin;
  wire count_clear = bench.dut.u_banks.u_bank_counts.clear;
  wire count_valid = bench.dut.u_banks.u_bank_counts.count_valid;

  for (genvar g = 0; g < 8; g++) begin : g_count8
    enable_count #($sformatf("bin counters %0d to %0d", 8 * g, 8 * g + 7), "clk_half", 128) u_count (clk_half,
      bench.dut.u_banks.u_bank_counts.g_group[g].u_gate_counts.enable);
  end

  for (genvar g = 0; g < 16; g++) begin : g_count4
    enable_count #($sformatf("bin counters %0d to %0d", 4 * g, 4 * g + 3), "clk_half", 64) u_count (clk_half,
      count_clear || (count_valid && count_bin[5:2] == 4'(g)));
  end

  for (genvar i = 0; i < 64; i++) begin : g_count1
    enable_count #($sformatf("bin counter %0d", i), "clk_half", 16) u_count (clk_half,
      count_clear || (count_valid && count_bin == 6'(i)));
  end

  // bank tiles: all eight see the same samples, and bus reads differ by tile
  enable_count #("tile hop (each tile)", "clk_half", 26) u_hop (clk_half,
    bench.dut.u_banks.g_tile[0].u_tile.u_gate_hop.enable);

  for (genvar b = 0; b < 2; b++) begin : g_slots
    enable_count #($sformatf("tile slots of bank %0d (each tile)", b), "clk_half", 125) u_slots (clk_half,
      bench.dut.u_banks.g_tile[0].u_tile.g_bank[b].g_slots[0].u_gate_products.enable);
  end

  for (genvar g = 0; g < 8; g++) begin : g_read_data
    enable_count #($sformatf("tile %0d read data", g), "clk_half", 64) u_read_data (clk_half,
      bench.dut.u_banks.g_tile[g].u_tile.u_gate_read_data.enable);
  end

  // accumulator read-modify-write of tile 0, which also takes the solver's reads
  enable_count #("rmw read stage, bank 0", "clk_half", 37) u_rmw_read (clk_half,
    bench.dut.u_banks.g_tile[0].u_tile.u_rmw_bank0.op_valid || bench.dut.u_banks.g_tile[0].u_tile.u_rmw_bank0.bus_read);
  enable_count #("rmw macro stage, bank 0", "clk_half", 37) u_rmw_macro (clk_half,
    bench.dut.u_banks.g_tile[0].u_tile.u_rmw_bank0.read_enable);
  enable_count #("rmw data stage, bank 0", "clk_half", 101) u_rmw_data (clk_half,
    bench.dut.u_banks.g_tile[0].u_tile.u_rmw_bank0.macro_op || bench.dut.u_banks.g_tile[0].u_tile.u_rmw_bank0.macro_bus);
  enable_count #("rmw write stage, bank 0", "clk_half", 71) u_rmw_write (clk_half,
    bench.dut.u_banks.g_tile[0].u_tile.u_rmw_bank0.data_op || bench.dut.u_banks.g_tile[0].u_tile.u_rmw_bank0.sweep_write);
  enable_count #("rmw read stage, bank 1", "clk_half", 37) u_rmw_read1 (clk_half,
    bench.dut.u_banks.g_tile[0].u_tile.u_rmw_bank1.op_valid || bench.dut.u_banks.g_tile[0].u_tile.u_rmw_bank1.bus_read);

  // macros
  for (genvar m = 0; m < 3; m++) begin : g_history
    enable_count #($sformatf("history macro %0d read", m), "clk_half", 0) u_read (clk_half,
      bench.dut.u_history.g_chunk[m].u_regfile.g_read_gate.u_gate_read.enable);
  end

  enable_count #("accumulator macro read, bank 0", "clk_half", 0) u_acc_read (clk_half,
    bench.dut.u_banks.g_tile[0].u_tile.u_rmw_bank0.read_enable);
  enable_count #("accumulator macro write, bank 0", "clk_half", 0) u_acc_write (clk_half,
    bench.dut.u_banks.g_tile[0].u_tile.u_rmw_bank0.write_enable);
  enable_count #("solver store macro", "clk_qtr", 0) u_store (clk_qtr,
    bench.dut.u_solver.u_store.u_gate_access.enable);

  // solver datapath
  wire take_result = bench.dut.u_solver.take_result;

  enable_count #("solver bus data", "clk_qtr", 64) u_bus_data (clk_qtr,
    bench.dut.u_solver.u_gate_bus_data.enable);
  enable_count #("solver store read data", "clk_qtr", 32) u_store_rdata (clk_qtr,
    bench.dut.u_solver.u_gate_store_rdata.enable);
  enable_count #("solver bank read data", "clk_qtr", 32) u_acc_rdata (clk_qtr,
    bench.dut.u_solver.u_gate_acc_rdata.enable);
  enable_count #("solver linear first", "clk_qtr", 32) u_linear_first (clk_qtr,
    bench.dut.u_solver.u_gate_linear_first.enable);
  enable_count #("solver linear sum", "clk_qtr", 33) u_linear_sum (clk_qtr,
    bench.dut.u_solver.u_gate_linear_sum.enable);
  enable_count #("solver bin magnitude", "clk_qtr", 50) u_magnitude (clk_qtr,
    bench.dut.u_solver.u_gate_magnitude.enable);
  enable_count #("solver bin count", "clk_qtr", 17) u_bin_count (clk_qtr,
    bench.dut.u_solver.u_gate_bin_count.enable);
  enable_count #("solver collect counts", "clk_qtr", 16) u_collect (clk_qtr,
    bench.dut.u_solver.pass_start || bench.dut.u_solver.collect_request || take_result);

  for (genvar d = 0; d < 2; d++) begin : g_divider
    enable_count #($sformatf("divider %0d operands", d), "clk_qtr", 20) u_operands (clk_qtr,
      bench.dut.u_solver.g_divider[d].u_divider.u_gate_operands.enable);
    enable_count #($sformatf("divider %0d steps", d), "clk_qtr", 36) u_steps (clk_qtr,
      bench.dut.u_solver.g_divider[d].u_divider.u_gate_steps.enable);
  end

  enable_count #("solver quotient", "clk_qtr", 16) u_quotient (clk_qtr,
    bench.dut.u_solver.u_gate_quotient.enable);
  enable_count #("solver profile", "clk_qtr", 86) u_profile (clk_qtr,
    bench.dut.u_solver.u_gate_profile.enable);
  enable_count #("solver totals", "clk_qtr", 42) u_totals (clk_qtr, bench.dut.u_solver.u_gate_totals.enable);
  enable_count #("solver error chain", "clk_qtr", 160) u_error_chain (clk_qtr,
    bench.dut.u_solver.u_gate_error_chain.enable);
  enable_count #("solver gain high", "clk_qtr", 32) u_gain_high (clk_qtr,
    bench.dut.u_solver.u_gate_gain_high.enable);
  enable_count #("solver operands", "clk_qtr", 66) u_operands (clk_qtr,
    bench.dut.u_solver.u_gate_operands.enable);
  enable_count #("multiplier partial products", "clk_qtr", 97) u_partial (clk_qtr,
    bench.dut.u_solver.u_multiplier.u_gate_partial.enable);
  enable_count #("multiplier product", "clk_qtr", 64) u_product (clk_qtr,
    bench.dut.u_solver.u_multiplier.u_gate_product.enable);
  enable_count #("solver accumulator", "clk_qtr", 64) u_accumulator (clk_qtr,
    bench.dut.u_solver.u_gate_accumulator.enable);
  enable_count #("solver parameter word", "clk_qtr", 64) u_param_word (clk_qtr,
    bench.dut.u_solver.u_gate_param_word.enable);
  enable_count #("solver step delta", "clk_qtr", 17) u_step_delta (clk_qtr,
    bench.dut.u_solver.u_gate_step_delta.enable);
  enable_count #("solver value sum", "clk_qtr", 18) u_value_sum (clk_qtr,
    bench.dut.u_solver.u_gate_value_sum.enable);
  enable_count #("solver trim and tap parts", "clk_qtr", 25) u_parts (clk_qtr,
    bench.dut.u_solver.u_gate_parts.enable);
  enable_count #("solver store port", "clk_qtr", 72) u_store_port (clk_qtr,
    bench.dut.u_solver.u_gate_store_port.enable);
  enable_count #("solver settle count", "clk_qtr", 16) u_settle (clk_qtr,
    bench.dut.u_solver.u_gate_settle.enable);

  // registers, taps and trims
  enable_count #("core configuration", "clk_qtr", 110) u_configuration (clk_qtr,
    bench.dut.u_core_regs.u_gate_registers.enable);
  enable_count #("core access", "clk_qtr", 43) u_access (clk_qtr, bench.dut.u_core_regs.u_gate_access.enable);
  enable_count #("core read data", "clk_qtr", 33) u_core_read (clk_qtr,
    bench.dut.u_core_regs.u_gate_read_data.enable);
  enable_count #("tap staging", "clk_qtr", 120) u_tap_staging (clk_qtr,
    bench.dut.u_tap_out.u_gate_staging.enable);
  enable_count #("trim staging", "clk_qtr", 64) u_trim_staging (clk_qtr,
    bench.dut.u_trim_out.u_gate_staging.enable);
  enable_count #("trim register", "clk_qtr", 64) u_trim (clk_qtr, bench.dut.u_trim_out.u_gate_trims.enable);
  enable_count #("tap register", "clk_sym", 120) u_tap (clk_sym, bench.dut.u_tap_out.u_gate_taps.enable);

  // symbol tap
  enable_count #("symbol register", "clk_sym", 144) u_symbols (clk_sym, 1'b1);
  enable_count #("ring write address and data", "clk_sym", 199) u_ring_write (clk_sym,
    bench.dut.u_sym_tap.hist_we);

  // ingest write side
  enable_count #("ingest input data", "clk_smp", 22) u_ingest_input (clk_smp, bench.dut.smp_valid);

  for (genvar k = 0; k < 8; k++) begin : g_entry
    enable_count #($sformatf("fifo entry %0d", k), "clk_smp", 41) u_entry (clk_smp,
      bench.dut.u_ingest.u_write.g_entry[k].u_gate_entry.enable);
  end

  // host
  enable_count #("host write data", "clk_fab", 32) u_host_wdata (clk_fab,
    bench.dut.u_host.u_gate_write_data.enable);
  enable_count #("host read data", "clk_fab", 32) u_host_rdata (clk_fab,
    bench.dut.u_host.u_gate_read_data.enable);
  enable_count #("host address", "clk_fab", 13) u_host_address (clk_fab, bench.dut.u_host.accept);

endmodule
