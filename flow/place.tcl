source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# first placement, for the scan order
global_placement -density $place_density -skip_io -random_seed $place_seed

# scan chains and the trees of scan_en and scan_mode
# Repair leaves scan_mode alone, since both modes hold it constant, and its 16 output gates
# along the strip saw a 1.5 ns edge. It has too few pins for clusters of scan_en's size, so its leaves
# take 4 pins each.
stitch_scan_chains $block [stage_output scan_chains.txt]
set enable_buffers [build_enable_tree $block scan_en BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R $enable_leaf_fanout $enable_tree_span]
lappend enable_buffers {*}[build_enable_tree $block scan_mode BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R 4 $enable_tree_span]
read_constraints

# port buffers
# buffer_ports passes over inputs held by case analysis (scan_mode, scan_en, scan_in), so
# every port that still meets logic directly gets its buffer here.
# Clock ports, trim_clk among them, are left to the tree stage.
set clock_nets {}
foreach clock [all_clocks] {
  lappend clock_nets [get_nets -of_objects [get_ports [get_name $clock]]]
}
set_dont_touch $clock_nets
buffer_ports -inputs -outputs -buffer_cell $port_buffer
unset_dont_touch $clock_nets
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [get_clocks -quiet [$port getName]]]} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -buffer_name port_buffer -net_name port_buffer
}
adopt_cells $block

# Both modes hold the enables constant, so repair would size the tree's buffers down to the
# smallest and leave the wires between them unbuffered.
foreach buffer $enable_buffers {
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[$buffer findITerm Y] getNet]]
}

# timing-driven placement at the slow corner
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0 -skip_initial_place \
  -random_seed $place_seed
estimate_parasitics -placement
repair_design
adopt_cells $block
repair_timing -setup -setup_margin $setup_margin

# tie cells
# Synthesis leaves one tie cell of each value, whose net ran along the whole strip to the
# macros' write masks and the reset synchronizers' set pins (5.6 ns at SS). Every load gets a
# tie of its own, apart from it so that the net has a wire to extract.
repair_tie_fanout -separation $tie_separation

# A macro's write mask is 64 pins along one edge that all take the same value. One tie for
# each macro and value serves them, where a tie a pin took 1,216 cells (53 um2, run 027).
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set tied {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      set tie [$other getInst]
      if {$tie ne $macro && [string match TIE* [[$tie getMaster] getName]]} {
        lappend tied [list $iterm $tie $net [[$tie getMaster] getName]]
      }
    }
  }
  array unset kept
  foreach entry $tied {
    lassign $entry iterm tie net master
    if {![info exists kept($master)]} {
      set kept($master) $net
      continue
    }
    $iterm disconnect
    $iterm connect $kept($master)
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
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
