# symbol clock
create_clock -name clk_sym -period 677.6 [get_ports clk_sym]
set_clock_uncertainty -setup 20.4 [get_clocks clk_sym]
set_clock_uncertainty -hold 8 [get_clocks clk_sym]

# half rate, generated on the bypass mux output
# clk_half is the inverse of divider bit 0 and rises with clk_qtr on the edge into count 2.
create_generated_clock -name clk_half -source [get_ports clk_sym] -edges {1 3 5} [get_pins u_clock_reset/u_half_mux.u_mux/Y]
set_clock_uncertainty -setup 40.7 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

# quarter rate, generated on the bypass mux output
# clk_qtr is divider bit 1, so each of its rising edges meets a rising edge of clk_half.
create_generated_clock -name clk_qtr -source [get_ports clk_sym] -edges {1 5 9} [get_pins u_clock_reset/u_qtr_mux.u_mux/Y]
set_clock_uncertainty -setup 81.4 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

# trim clock, clk_qtr forwarded to the front end
# The front end captures trim_data on this clock at the pin.
create_generated_clock -name trim_clk -source [get_pins u_clock_reset/u_qtr_mux.u_mux/Y] -master_clock clk_qtr -divide_by 1 [get_ports trim_clk]
set_clock_uncertainty -setup 81.4 [get_clocks trim_clk]
set_clock_uncertainty -hold 8 [get_clocks trim_clk]

# sampler clock
create_clock -name clk_smp -period 3200 [get_ports clk_smp]
set_clock_uncertainty -setup 96 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

# fabric clock
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# functional mode
# Scan is off, so the bypass muxes pass the divider, the reset synchronizers drive
# their domains and the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# Scan inputs are tied low outside test, so their paths to the scan flops are not timed here.
set_case_analysis 0 [get_ports {scan_in[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# symbol tap and taps
set sym_edge [at_mean_arrival clk_sym]
set_input_delay {*}$sym_edge -max 305 [get_ports {sym_data[*]}]
set_input_delay {*}$sym_edge -min 0 [get_ports {sym_data[*]}]
set_output_delay {*}$sym_edge -max 270 [get_ports {tap_data[*] tap_load}]
set_output_delay {*}$sym_edge -min 0 [get_ports {tap_data[*] tap_load}]

# sampler
# The front end launches the samples on the clk_smp that it forwards, so the
# budget counts from the clock edge at the pin, like the trims.
set_input_delay -clock clk_smp -max 1440 [get_ports {smp_valid smp_data[*] smp_time[*]}]
set_input_delay -clock clk_smp -min 200 [get_ports {smp_valid smp_data[*] smp_time[*]}]

# trims
set_output_delay -clock trim_clk -max 1080 [get_ports {trim_data[*]}]
set_output_delay -clock trim_clk -min 0 [get_ports {trim_data[*]}]

# AHB-Lite
set fab_edge [at_mean_arrival clk_fab]
set_input_delay {*}$fab_edge -max 1100 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_edge -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fab_edge -max 1100 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fab_edge -min 0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# reset pins
# Each reset pin is asynchronous and clears the first stages of its synchronizer.
# The bound keeps the pin's wire within one period of that clock.
set_max_delay 677.6 -ignore_clock_latency -from [get_ports rst_sym_n] -to [get_cells u_clock_reset/u_sym_reset.clear_n*]
set_false_path -hold -from [get_ports rst_sym_n] -to [get_cells u_clock_reset/u_sym_reset.clear_n*]
set_max_delay 3200 -ignore_clock_latency -from [get_ports rst_smp_n] -to [get_cells u_clock_reset/u_smp_reset.clear_n*]
set_false_path -hold -from [get_ports rst_smp_n] -to [get_cells u_clock_reset/u_smp_reset.clear_n*]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_fab_n] -to [get_cells u_clock_reset/u_fab_reset.clear_n*]
set_false_path -hold -from [get_ports rst_fab_n] -to [get_cells u_clock_reset/u_fab_reset.clear_n*]

# stamp counts, clk_sym to clk_smp
# The Gray count bits must change in step at the first synchronizer stages, so
# each path, clock-to-output and setup included, is bounded far below a quarter symbol period.
set_max_delay 160 -ignore_clock_latency -from [get_cells u_sym_tap/stamp_gray*] -to [get_cells u_ingest/u_write.u_sync_stamp*.meta*]
set_false_path -hold -from [get_cells u_sym_tap/stamp_gray*] -to [get_cells u_ingest/u_write.u_sync_stamp*.meta*]

# core in reset, clk_sym to clk_smp and clk_fab
# A level into two-flop synchronizers, bounded by the faster clock's period.
set_max_delay 677.6 -ignore_clock_latency -from [get_cells u_clock_reset/core_in_reset*] -to [get_cells {u_ingest/u_write.u_sync_core_reset.meta* u_host/u_core_reset_sync.meta*}]
set_false_path -hold -from [get_cells u_clock_reset/core_in_reset*] -to [get_cells {u_ingest/u_write.u_sync_core_reset.meta* u_host/u_core_reset_sync.meta*}]

# sample fifo, clk_smp to clk_half
# The write pointer is Gray coded and the sampler reset flag is a level, both
# into two-flop synchronizers bounded by the faster clock's period.
set_max_delay 1355.2 -ignore_clock_latency -from [get_cells {u_ingest/u_write.write_pointer_gray* u_ingest/u_write.smp_in_reset*}] -to [get_cells {u_ingest/u_read.u_sync_write_pointer.meta* u_ingest/u_read.u_sync_smp_reset.meta*}]
set_false_path -hold -from [get_cells {u_ingest/u_write.write_pointer_gray* u_ingest/u_write.smp_in_reset*}] -to [get_cells {u_ingest/u_read.u_sync_write_pointer.meta* u_ingest/u_read.u_sync_smp_reset.meta*}]
# A fifo word is written on the edge that advances the write pointer and is
# read no earlier than two clk_half edges after the pointer is seen, so one
# clk_half period bounds the word through the read mux into the window unit.
set_max_delay 1355.2 -ignore_clock_latency -from [get_cells u_ingest/u_write.entry_*] -to [get_cells u_window/head_*]
set_false_path -hold -from [get_cells u_ingest/u_write.entry_*] -to [get_cells u_window/head_*]

# sample fifo, clk_half to clk_smp
# The read pointer is Gray coded into a two-flop synchronizer.
set_max_delay 1355.2 -ignore_clock_latency -from [get_cells u_ingest/u_read.read_pointer_gray*] -to [get_cells u_ingest/u_write.u_sync_read_pointer.meta*]
set_false_path -hold -from [get_cells u_ingest/u_read.read_pointer_gray*] -to [get_cells u_ingest/u_write.u_sync_read_pointer.meta*]

# host request, clk_fab to clk_qtr
# Request and fabric reset are levels into two-flop synchronizers.
set_max_delay 2000 -ignore_clock_latency -from [get_cells {u_host/hs_req* u_host/fab_in_reset*}] -to [get_cells {u_core_regs/u_req_sync.meta* u_core_regs/u_fab_reset_sync.meta*}]
set_false_path -hold -from [get_cells {u_host/hs_req* u_host/fab_in_reset*}] -to [get_cells {u_core_regs/u_req_sync.meta* u_core_regs/u_fab_reset_sync.meta*}]
# Address, direction and write data are held while the request is high and are
# taken two clk_qtr edges after it is seen, so one clk_fab period bounds them.
set_max_delay 2000 -ignore_clock_latency -from [get_cells {u_host/hs_addr* u_host/hs_write* u_host/hs_wdata*}] -to [get_cells u_core_regs/access_*]
set_false_path -hold -from [get_cells {u_host/hs_addr* u_host/hs_write* u_host/hs_wdata*}] -to [get_cells u_core_regs/access_*]

# core acknowledge, clk_qtr to clk_fab
# The acknowledge is a level into a two-flop synchronizer.
set_max_delay 2000 -ignore_clock_latency -from [get_cells u_core_regs/hs_ack*] -to [get_cells u_host/u_ack_sync.meta*]
set_false_path -hold -from [get_cells u_core_regs/hs_ack*] -to [get_cells u_host/u_ack_sync.meta*]
# Read data and error are held while the acknowledge is high and are used two
# clk_fab edges after it is seen.
# The bound ends at the clk_fab registers, not at every clk_fab endpoint, because a scan chain
# can end on one of these registers, and its scan_out path is no crossing.
set_max_delay 2000 -ignore_clock_latency -from [get_cells {u_core_regs/hs_rdata* u_core_regs/hs_error*}] -to [all_registers -clock clk_fab]
set_false_path -hold -from [get_cells {u_core_regs/hs_rdata* u_core_regs/hs_error*}] -to [all_registers -clock clk_fab]
