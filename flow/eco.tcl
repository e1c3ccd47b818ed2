source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/hold.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_bottom_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
read_fast_libraries
read_constraints {slow fast}

# timing on the routed wires
time_routed_wires [stage_output 8_eco_start.spef]

# repair, and route what it changed
# The routed clock arrivals differ from the estimates that the tree stage repaired by, so some
# hold ends and the scan ports miss by up to 160 ps once the wires are extracted.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $block
adopt_cells $block
detailed_placement
check_placement
global_route -end_incremental
set cut_keep_out [keep_cuts_off_macro_pins $block]
detailed_route -output_drc [stage_output 8_eco_drc.rpt] \
  -bottom_routing_layer $signal_bottom_layer -top_routing_layer $max_routing_layer -verbose 0
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc [stage_output 8_eco_drc.rpt] \
    -bottom_routing_layer $signal_bottom_layer -top_routing_layer $max_routing_layer -verbose 0
}
release_macro_pin_cuts $cut_keep_out

# fill
filler_placement $fill_cells
global_connect
check_placement

run_hook eco
write_db [stage_output final.odb]
write_def [stage_output final.def]
write_verilog [stage_output final.v]

# final timing at both corners
time_routed_wires [stage_output final.spef]
report_clock_slack [stage_output 8_eco_clocks.rpt] {slow fast}
report_worst_paths [stage_output 8_eco_paths.rpt] {slow fast}
report_clock_latency -digits 1 > [stage_output 8_eco_latency.rpt]
report_clock_skew -digits 1 > [stage_output 8_eco_skew.rpt]
report_design_area
