source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/hold.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_bottom_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
read_fast_libraries
read_constraints {slow fast}

# global routing
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [stage_output 6_congestion.rpt]
estimate_parasitics -global_routing
report_clock_slack [stage_output 6_groute_clocks.rpt] {slow fast}

# repair on routed estimates
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $block
adopt_cells $block
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file [stage_output 6_congestion_repair.rpt]
estimate_parasitics -global_routing

repair_antennas
check_antennas

run_hook route
report_clock_slack [stage_output 6_groute_repaired_clocks.rpt] {slow fast}
write_guides [stage_output 6_groute.guide]
write_db [stage_output 6_groute.odb]
write_def [stage_output 6_groute.def]
