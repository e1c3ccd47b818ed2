source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/hold.tcl
source $flow_dir/eco_settings.tcl
source $flow_dir/eco_common.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_bottom_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
read_fast_libraries
read_constraints {slow fast}

# timing on the routed wires
time_routed_wires [stage_output 9_eco_start.spef]
report_clock_slack [stage_output 9_eco_start_clocks.rpt] {slow fast}
set cells [cell_places $block]
set nets [net_pins $block]

# repair, and route what it changed
# The new nets came from synthesis unbuffered, so limits are repaired before setup and hold.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $block
adopt_cells $block
place_and_route_changes $block $cells $nets [stage_output 9_eco_drc.rpt]

# fill
filler_placement $fill_cells
global_connect
check_placement

run_hook eco_timing
write_db [stage_output final.odb]
write_def [stage_output final.def]
write_verilog [stage_output final.v]

# final timing at both corners
time_routed_wires [stage_output final.spef]
report_clock_slack [stage_output 9_eco_clocks.rpt] {slow fast}
report_worst_paths [stage_output 9_eco_paths.rpt] {slow fast}
report_clock_latency -digits 1 > [stage_output 9_eco_latency.rpt]
report_clock_skew -digits 1 > [stage_output 9_eco_skew.rpt]
report_design_area
