source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/hold.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The port budgets count from the tree's mean arrival, so the constraints are read once the
# tree stands, in a session of their own.
set ::clock_tree_built 1
read_fast_libraries
read_constraints {slow fast}
estimate_parasitics -placement
report_clock_slack [stage_output 5_tree_clocks.rpt] {slow fast}

# setup and hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_hold $block
adopt_cells $block
detailed_placement
check_placement
estimate_parasitics -placement

run_hook clock_repair
report_clock_slack [stage_output 5_repair_clocks.rpt] {slow fast}
report_worst_paths [stage_output 5_repair_paths.rpt] {slow fast}
report_design_area
write_db [stage_output 5_repair.odb]
write_def [stage_output 5_repair.def]
