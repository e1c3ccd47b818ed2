source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/hold.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_bottom_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
read_fast_libraries
read_constraints {slow fast}

# The scan_en leaves are clustered at placement and their flops move after it. In run 032 the
# leaf whose flops spread over 104 um reached 341 ps of slew at SS behind its BUFx4 (the limit is
# 320 ps). The tree's buffers are dont_touch, so the repair here leaves them. A leaf whose flops
# spread over more than the tree's span takes the trunk's buffer.
proc strengthen_enable_leaves {block} {
  set span [expr {$::enable_tree_span * [$block getDbUnitsPerMicron]}]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match scan_en_tree_0_* [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      lassign [flop_location [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $span} {
      $inst setDoNotTouch 0
      replace_cell [get_cells [$inst getName]] BUFx8_ASAP7_75t_R
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "eco: $count scan_en leaves take BUFx8"
}

# timing on the routed wires
time_routed_wires [stage_output 8_eco_start.spef]

# repair, and route what it changed
# The routed clock arrivals differ from the estimates that the tree stage repaired by, so some
# hold ends and the scan ports miss by up to 160 ps once the wires are extracted.
global_route -start_incremental
strengthen_enable_leaves $block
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

# end taps
# The tap command puts a tap at both ends of every row and of every cut beside a macro: 3,398
# of the 4,023 taps of run 029, where its taps inside the rows stand 50 um apart. An end tap
# leaves where a tap inside its row lies within tap_reach of that end, and in a row with no tap
# inside, which is at most tap_reach long, the east one leaves, so that every site keeps a tap
# of its own row within tap_reach, as all end taps gave it. This is done here, where no cell
# moves any more, and the freed sites are left to the fill and to a later ECO: taken out at the
# floorplan, the freed sites changed the placement, on which clk_half's skew came out at 62.4 ps.
proc prune_end_taps {block} {
  set reach [expr {round($::tap_reach * [$block getDbUnitsPerMicron])}]
  set tap_cell [[ord::get_db] findMaster $::tap_master]
  set width [$tap_cell getWidth]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_cell} {
      set box [$inst getBBox]
      lappend in_row([$box yMin]) [list [$box xMin] $inst [string match PHY_EDGE* [$inst getName]]]
    }
  }
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {![info exists in_row([$box yMin])]} {
      continue
    }
    set inner {}
    set ends {}
    foreach tap $in_row([$box yMin]) {
      lassign $tap x inst end
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        if {$end} {
          lappend ends [list $x $inst]
        } else {
          lappend inner $x
        }
      }
    }
    set inner [lsort -integer $inner]
    set ends [lsort -integer -index 0 $ends]
    set first 1
    foreach tap $ends {
      lassign $tap x inst
      if {[llength $inner] == 0} {
        set drop [expr {!$first && [$box dx] <= $reach}]
      } elseif {$x < [lindex $inner 0]} {
        set drop [expr {[lindex $inner 0] - [$box xMin] <= $reach}]
      } else {
        set drop [expr {[$box xMax] - ([lindex $inner end] + $width) <= $reach}]
      }
      if {$drop} {
        odb::dbInst_destroy $inst
        incr removed
      }
      set first 0
    }
  }
  puts "eco: $removed end taps removed"
}
prune_end_taps $block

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
