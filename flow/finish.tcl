source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $signal_bottom_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
read_fast_libraries
read_constraints {slow fast}
read_guides $::env(GUIDE_FILE)

# detailed routing
set cut_keep_out [keep_cuts_off_macro_pins $block]
detailed_route -output_drc [stage_output 7_route_drc.rpt] \
  -bottom_routing_layer $signal_bottom_layer -top_routing_layer $max_routing_layer -verbose 0

# antennas
# Each repair reroutes the nets that it touched, so it ends when the check is clean.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc [stage_output 7_route_drc.rpt] \
    -bottom_routing_layer $signal_bottom_layer -top_routing_layer $max_routing_layer -verbose 0
}

release_macro_pin_cuts $cut_keep_out
run_hook finish
write_db [stage_output 7_route.odb]
write_def [stage_output 7_route.def]

# routed timing at both corners
time_routed_wires [stage_output 7_route.spef]
report_clock_slack [stage_output 7_route_clocks.rpt] {slow fast}
report_worst_paths [stage_output 7_route_paths.rpt] {slow fast}
report_design_area
