# shift clocks
# Scan shifts at 200 MHz on the three clock pins. The bypass muxes pass
# clk_sym, so the divided domains shift on clk_sym itself.
create_clock -name clk_sym -period 5000 [get_ports clk_sym]
create_clock -name clk_smp -period 5000 [get_ports clk_smp]
create_clock -name clk_fab -period 5000 [get_ports clk_fab]

# trim clock, clk_sym forwarded through the quarter-rate mux
# The front end captures trim_data on this clock at the pin.
create_generated_clock -name trim_clk -source [get_pins u_clock_reset/u_qtr_mux.u_mux/Y] -master_clock clk_sym -divide_by 1 [get_ports trim_clk]

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift mode
# Scan is on and shifting, so the bypass muxes pass clk_sym and every scan flop
# takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds the reset pins high while it shifts. In scan mode they would
# otherwise reach every register of their domain through the synchronizer bypass.
set_case_analysis 1 [get_ports {rst_sym_n rst_smp_n rst_fab_n}]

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

# ports
# Every port has half the shift period outside the block. A scan chain runs on
# one of the three shift clocks, and the chain order decides which port feeds
# which clock, so the scan ports are timed against all three.
set sym_edge [at_mean_arrival clk_sym]
set smp_edge [at_mean_arrival clk_smp]
set fab_edge [at_mean_arrival clk_fab]
set_input_delay {*}$sym_edge -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$sym_edge -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$smp_edge -max 2500 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$smp_edge -min 0 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$fab_edge -max 2500 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$fab_edge -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$sym_edge -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$sym_edge -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$smp_edge -max 2500 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$smp_edge -min 0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$fab_edge -max 2500 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$fab_edge -min 0 -add_delay [get_ports {scan_out[*]}]
set_input_delay {*}$sym_edge -max 2500 [get_ports {sym_data[*]}]
set_input_delay {*}$sym_edge -min 0 [get_ports {sym_data[*]}]
set_output_delay {*}$sym_edge -max 2500 [get_ports {tap_data[*] tap_load}]
set_output_delay {*}$sym_edge -min 0 [get_ports {tap_data[*] tap_load}]
set_input_delay {*}$smp_edge -max 2500 [get_ports {smp_valid smp_data[*] smp_time[*]}]
set_input_delay {*}$smp_edge -min 0 [get_ports {smp_valid smp_data[*] smp_time[*]}]
set_output_delay -clock trim_clk -max 2500 [get_ports {trim_data[*]}]
set_output_delay -clock trim_clk -min 0 [get_ports {trim_data[*]}]
set_input_delay {*}$fab_edge -max 2500 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_edge -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fab_edge -max 2500 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fab_edge -min 0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# crossings
# The functional crossings keep their bounds, so that no hold repair lands on
# paths between the shift clocks that only the functional mode uses.
set_max_delay 160 -ignore_clock_latency -from [get_cells u_sym_tap/stamp_gray*] -to [get_cells u_ingest/u_write.u_sync_stamp*.meta*]
set_false_path -hold -from [get_cells u_sym_tap/stamp_gray*] -to [get_cells u_ingest/u_write.u_sync_stamp*.meta*]
set_max_delay 677.6 -ignore_clock_latency -from [get_cells u_clock_reset/core_in_reset*] -to [get_cells {u_ingest/u_write.u_sync_core_reset.meta* u_host/u_core_reset_sync.meta*}]
set_false_path -hold -from [get_cells u_clock_reset/core_in_reset*] -to [get_cells {u_ingest/u_write.u_sync_core_reset.meta* u_host/u_core_reset_sync.meta*}]
set_max_delay 1355.2 -ignore_clock_latency -from [get_cells {u_ingest/u_write.write_pointer_gray* u_ingest/u_write.smp_in_reset*}] -to [get_cells {u_ingest/u_read.u_sync_write_pointer.meta* u_ingest/u_read.u_sync_smp_reset.meta*}]
set_false_path -hold -from [get_cells {u_ingest/u_write.write_pointer_gray* u_ingest/u_write.smp_in_reset*}] -to [get_cells {u_ingest/u_read.u_sync_write_pointer.meta* u_ingest/u_read.u_sync_smp_reset.meta*}]
set_max_delay 1355.2 -ignore_clock_latency -from [get_cells u_ingest/u_write.entry_*] -to [get_cells u_window/head_*]
set_false_path -hold -from [get_cells u_ingest/u_write.entry_*] -to [get_cells u_window/head_*]
set_max_delay 1355.2 -ignore_clock_latency -from [get_cells u_ingest/u_read.read_pointer_gray*] -to [get_cells u_ingest/u_write.u_sync_read_pointer.meta*]
set_false_path -hold -from [get_cells u_ingest/u_read.read_pointer_gray*] -to [get_cells u_ingest/u_write.u_sync_read_pointer.meta*]
set_max_delay 2000 -ignore_clock_latency -from [get_cells {u_host/hs_req* u_host/fab_in_reset*}] -to [get_cells {u_core_regs/u_req_sync.meta* u_core_regs/u_fab_reset_sync.meta*}]
set_false_path -hold -from [get_cells {u_host/hs_req* u_host/fab_in_reset*}] -to [get_cells {u_core_regs/u_req_sync.meta* u_core_regs/u_fab_reset_sync.meta*}]
set_max_delay 2000 -ignore_clock_latency -from [get_cells {u_host/hs_addr* u_host/hs_write* u_host/hs_wdata*}] -to [get_cells u_core_regs/access_*]
set_false_path -hold -from [get_cells {u_host/hs_addr* u_host/hs_write* u_host/hs_wdata*}] -to [get_cells u_core_regs/access_*]
set_max_delay 2000 -ignore_clock_latency -from [get_cells u_core_regs/hs_ack*] -to [get_cells u_host/u_ack_sync.meta*]
set_false_path -hold -from [get_cells u_core_regs/hs_ack*] -to [get_cells u_host/u_ack_sync.meta*]
# The bound ends at the clk_fab registers, not at every clk_fab endpoint, because a scan chain
# can end on one of these registers, and its scan_out path is no crossing.
set_max_delay 2000 -ignore_clock_latency -from [get_cells {u_core_regs/hs_rdata* u_core_regs/hs_error*}] -to [all_registers -clock clk_fab]
set_false_path -hold -from [get_cells {u_core_regs/hs_rdata* u_core_regs/hs_error*}] -to [all_registers -clock clk_fab]
