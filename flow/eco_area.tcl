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
remove_fillers
time_routed_wires [stage_output 9_area_start.spef]
set start_area [cell_area $block]
set cells [cell_places $block]
set nets [net_pins $block]
global_route -start_incremental

# hold cells that hold no longer needs
# Hold was repaired at the tree, at global routing and on the extracted wires. A cell whose
# output has more hold slack, in every mode and corner, than the margin and the fast delay of
# the largest hold cell is taken out; the slack is read again after each removal. A property
# query reads only the first scene of a mode, so the slack comes from a path of each scene.
proc worst_hold {pin} {
  set worst ""
  foreach mode {func shift} {
    set_mode $mode
    foreach corner {slow fast} {
      set paths [find_timing_paths -through $pin -path_delay min -scenes ${corner}_$mode]
      if {[llength $paths] == 0} {
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  set_mode func
  return $worst
}
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [lindex [split [$inst getName] /] end]] && [string match HB* [[$inst getMaster] getName]]} {
    lappend hold_cells [list [$inst getName] [worst_hold [get_pins [$inst getName]/Y]]]
  }
}
set released 0
foreach entry [lsort -real -decreasing -index 1 $hold_cells] {
  set name [lindex $entry 0]
  set slack [worst_hold [get_pins $name/Y]]
  if {$slack ne "" && $slack >= $hold_margin + $eco_hold_release} {
    remove_buffers $name
    incr released
  }
}
puts [format "eco area: %d of %d hold cells taken out, cell area %.1f um2" $released [llength $hold_cells] [cell_area $block]]

# cells that setup slack lets shrink, where hold cells were not enough
if {$start_area - [cell_area $block] < $eco_area_target} {
  repair_timing -recover_power 100 -skip_vt_swap -setup_margin $eco_recover_margin
}
puts [format "eco area: cell area %.1f um2, %.1f um2 recovered" [cell_area $block] [expr {$start_area - [cell_area $block]}]]

place_and_route_changes $block $cells $nets [stage_output 9_area_drc.rpt]
run_hook eco_area
write_db [stage_output 9_area.odb]
write_def [stage_output 9_area.def]

time_routed_wires [stage_output 9_area.spef]
report_clock_slack [stage_output 9_area_clocks.rpt] {slow fast}
report_worst_paths [stage_output 9_area_paths.rpt] {slow fast}
report_design_area
