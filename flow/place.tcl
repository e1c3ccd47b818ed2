source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# new cells join the region in which they stand
proc adopt_cells {block} {
  set fences {}
  foreach fence [$block getRegions] {
    foreach box [$fence getBoundaries] {
      lappend fences [list [$box xMin] [$box xMax] $fence]
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    set region [$inst getRegion]
    if {($region ne "NULL" && $region ne "") || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [flop_location $inst] x y
    foreach fence $fences {
      lassign $fence low high region
      if {$x >= $low && $x < $high} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  puts "place: $count new cells joined their regions"
}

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

proc report_clock_slack {file} {
  set report [open $file w]
  puts $report [format "%-10s %-6s %10s %10s %8s" clock mode period slack share]
  set modes [expr {[env_or SDC_SHIFT ""] ne "" ? {func shift} : {func}}]
  foreach mode $modes {
    set scene_option {}
    if {[llength $modes] > 1} {
      set_mode $mode
      set scene_option [list -scenes slow_$mode]
    }
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set period [get_property $clock period]
      set ends [find_timing_paths -path_delay max -group_path_count 1 -path_group $name {*}$scene_option]
      if {[llength $ends] == 0} {
        continue
      }
      set slack [get_property [lindex $ends 0] slack]
      puts $report [format "%-10s %-6s %10.1f %10.1f %7.1f%%" $name $mode $period $slack [expr {100.0 * $slack / $period}]]
    }
  }
  set_mode func
  close $report
}

run_hook place
report_clock_slack [stage_output 4_place_clocks.rpt]
set paths [stage_output 4_place_paths.rpt]
file delete $paths
foreach mode {func shift} {
  set_mode $mode
  report_checks -path_delay max -group_path_count 1 -scenes slow_$mode -fields {slew capacitance} >> $paths
  report_checks -path_delay min -group_path_count 1 -scenes slow_$mode -format end >> $paths
}
set_mode func
report_design_area
write_db [stage_output 4_place.odb]
write_def [stage_output 4_place.def]
write_verilog [stage_output 4_place.v]
