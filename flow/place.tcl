source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# first placement, for the scan order
global_placement -density $place_density -skip_io

# scan chains and their enable tree
stitch_scan_chains $block [stage_output scan_chains.txt]
build_enable_tree $block BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R 24
adopt_cells $block
read_constraints

# timing-driven placement at the slow corner
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0 -skip_initial_place
estimate_parasitics -placement
repair_design
adopt_cells $block
repair_timing -setup -setup_margin $setup_margin
adopt_cells $block
detailed_placement
check_placement
estimate_parasitics -placement

run_hook place
report_clock_slack [stage_output 4_place_clocks.rpt]
report_worst_paths [stage_output 4_place_paths.rpt]
report_design_area
write_db [stage_output 4_place.odb]
write_def [stage_output 4_place.def]
write_verilog [stage_output 4_place.v]
