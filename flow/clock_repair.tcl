source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/hold.tcl
source $flow_dir/spares.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
hang_spare_clocks $block

# The port budgets count from the tree's mean arrival, so the constraints are read once the
# tree stands, in a session of their own.
set ::clock_tree_built 1
read_fast_libraries
read_constraints {slow fast}
estimate_parasitics -placement
report_clock_slack [stage_output 5_tree_clocks.rpt] {slow fast}

# gate enables
# A gate's copies (tree stage) all hang on its enable net, which no repair sees before global
# routing; there the estimate passed it, and sign-off read 393 ps of slew (limit 320) at 127
# copies' enable pins spread over the strip. A gate and its copies get a buffer of the enable for each
# cluster of up to the set count. This comes after the trees: inserted before them,
# the 102 buffers moved the placement enough for the clk_half tree to come out with 80 ps of
# skew at SS, against 45.6 without them.
proc buffer_gate_enables {block} {
  set span [expr {round($::clock_gate_span * [$block getDbUnitsPerMicron])}]
  set units [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
      set net [[$inst findITerm ENA] getNet]
      if {$net ne "NULL" && $net ne ""} {
        dict lappend nets [$net getName] $inst
      }
    }
  }
  set added 0
  dict for {name gates} $nets {
    if {[llength $gates] < 2} {
      continue
    }
    set sinks {}
    foreach gate $gates {
      lassign [flop_location $gate] x y
      lappend sinks [list $x $y [$gate getName]]
    }
    set net [$block findNet $name]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach group [group_enable_sinks $sinks $::gate_enable_fanout $span 0] {
      set x [tcl::mathop::/ [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] [llength $group]]
      set y [tcl::mathop::/ [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] [llength $group]]
      set pins [get_pins [lmap sink $group {string cat [lindex $sink 2] /ENA}]]
      insert_buffer -buffer_cell $::gate_enable_buffer -load_pins $pins \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name gate_enable -net_name gate_enable
      incr added
    }
    $net setDoNotTouch $kept
  }
  puts "clock: $added enable buffers for gate copies"
}
buffer_gate_enables $block
estimate_parasitics -placement
# the enable nets now drive the new buffers, up to a dozen along the strip on one net
repair_design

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
