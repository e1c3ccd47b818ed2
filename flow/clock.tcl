source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $flow_dir/scan.tcl
read_fast_libraries
read_constraints {slow fast}

proc swap_flavour {inst flavour} {
  set name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$flavour]
  $inst swapMaster [master_named $name]
}

# divider and bypass muxes
# The divider flops and the bypass inputs of the muxes stay off the clk_sym tree and hang
# on its root, so that the divided trees start where the clk_sym tree starts.
set root_net [[$block findBTerm $clock_root_port] getNet]
set root_loads {}
foreach name $clock_muxes {
  set mux [$block findInst $name]
  lappend root_loads [$mux findITerm $clock_mux_bypass_pin]
  swap_flavour $mux $clock_root_flavour
}
foreach name [mark_root_flops $block] {
  set divider [$block findInst $name]
  lappend root_loads [$divider findITerm CLK]
  swap_flavour $divider $clock_root_flavour
  foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
    set latch [$iterm getInst]
    if {[[$latch getMaster] getName] eq $lockup_cell} {
      lappend root_loads [$latch findITerm CLK]
    }
  }
}
foreach iterm $root_loads {
  $iterm disconnect
}

# The divider flops are also the phase counter. The logic loads of every net from them to the
# muxes go behind a buffer of their own, and these nets are kept as they are, so that hold
# buffers for the logic never land on a clock path.
set clock_path_nets {}
set divider_buffers {}
foreach name $clock_muxes {
  set net [[[$block findInst $name] findITerm $clock_mux_divider_pin] getNet]
  while {1} {
    lappend clock_path_nets $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set clock_path([$driver getName]) 1
    if {[info exists root_flop([$driver getName])]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
foreach net [lsort -unique $clock_path_nets] {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![info exists clock_path([$inst getName])] && [lsearch -exact $clock_muxes [$inst getName]] < 0
        && [[$inst getMaster] getName] ne $lockup_cell} {
      lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $divider_delay_buffer -load_pins $loads \
    -buffer_name divider_data -net_name divider_data]
  lappend divider_buffers $buffer
}

# A divider flop's lockup latch is clocked at the root with the divider, not one insertion
# delay later, so it takes one buffer of its own. Behind the chain below its data came 81 ps
# after the latch opened and borrowed 96 ps at SS (run 022). The buffer stands beside the
# divider, so that the wire to the latch stays off the divided clock's path.
set units [$block getDbUnitsPerMicron]
foreach name [array names root_flop] {
  set divider [$block findInst $name]
  lassign [$divider getLocation] x y
  foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
    set latch [$iterm getInst]
    if {[$iterm isInputSignal] && [[$latch getMaster] getName] eq $lockup_cell} {
      set_dont_touch [insert_buffer -buffer_cell $divider_delay_buffer -load_pins [get_pins [$latch getName]/D] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name divider_latch -net_name divider_latch]
    }
  }
}

# The logic behind the divider is clocked one insertion delay after it, so each data buffer
# becomes a chain that covers this for hold at both corners.
foreach buffer $divider_buffers {
  set head [get_name $buffer]
  set chain [list $head]
  for {set index 1} {$index < $divider_delay_buffers} {incr index} {
    set head [get_name [insert_buffer -buffer_cell $divider_delay_buffer -load_pins [get_pins $head/A] \
      -buffer_name divider_data -net_name divider_data]]
    lappend chain $head
  }
  foreach name $chain {
    set_dont_touch [get_cells $name]
  }
}
foreach net $clock_path_nets {
  set_dont_touch [get_nets [$net getName]]
}

# macro clock pins
# The tree builder would give the macros a tree of their own, clocked well before the flops
# around them, so they leave the tree and get a buffer of their own beside the leaf buffer of
# their nearest flop afterwards. On the leaf net itself their 25 fF per pin made that leaf and
# the macro 60 to 140 ps late, which cost hold on every write pin and on the flops of the leaf.
# A macro clock that comes through a clock gate of its wrapper is handled at the gate's clock
# pin instead, and the gate drives the macro pin alone.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set macro_pins {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$macro findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set inst $macro
    set gate [driver_of [$iterm getNet]]
    if {$gate ne "" && [string match $clock_gate_pattern [[$gate getMaster] getName]]} {
      set inst $gate
      set iterm [$gate findITerm CLK]
      $gate swapMaster [master_named $macro_gate_cell]
    }
    set net [$iterm getNet]
    lassign [flop_location $inst] x y
    set nearest ""
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if {[[$flop getMaster] isBlock] || [[$other getMTerm] getName] ne "CLK"
          || [string match $clock_gate_pattern [[$flop getMaster] getName]]} {
        continue
      }
      lassign [flop_location $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $flop
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "clock: no flop beside [$inst getName]/$pin"
    }
    lappend macro_pins [list $iterm $nearest [expr {$inst eq $macro ? 0 : 1}]]
    $iterm disconnect
  }
}

# clock gates
# A gate that drove its whole group put a tree of its own below it, and the tree builder then
# balanced every other sink to that depth: clk_qtr came out at 443 ps and clk_half at 393 ps
# before any padding (run 027). Each gate is copied so that every copy drives one cluster of
# the tree's size, stands at the cluster's centre and takes the place of its leaf buffer.
# A copy's test enable comes from the scan_en leaf buffer nearest its cluster, not from the
# leaf of the first gate, whose net then reached every copy over the whole strip (run 027).
proc nearest_enable_leaf {leaves net group} {
  set x [tcl::mathop::/ [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] [llength $group]]
  set y [tcl::mathop::/ [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] [llength $group]]
  # a leaf takes copies up to two pins over the tree's fanout: one leaf by the store took
  # every copy of the solver's gates there and its pins saw 330 ps of slew (limit 320)
  set best ""
  foreach full {0 1} {
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y leaf_net
      if {!$full && [llength [$leaf_net getITerms]] > $::enable_leaf_fanout + 2} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set net $leaf_net
      }
    }
    if {$best ne ""} {
      break
    }
  }
  return $net
}

proc split_clock_gates {block} {
  set span [expr {round($::clock_gate_span * [$block getDbUnitsPerMicron])}]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match scan_en_tree_0_* [$inst getName]]} {
      lassign [flop_location $inst] x y
      lappend leaves [list $x $y [[$inst findITerm Y] getNet]]
    }
  }
  if {[llength $leaves] == 0} {
    error "clock: no leaf buffer of the scan_en tree"
  }
  # spare gates stay as placed
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $::clock_gate_pattern [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [flop_location [$iterm getInst]] x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] == 0 || [[[[lindex $sinks 0 2] getInst] getMaster] isBlock]} {
      continue
    }
    $gate swapMaster [master_named $::clock_gate_cell]
    set groups [group_enable_sinks $sinks $::clock_cluster_size $span 0]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set copy $gate
        set net $output
        # The gate leaves its unit's fence for the one of its cluster: kept in the fence, the
        # placer put one back at the fence's edge, 58 um from its registers (run 027).
        set fence [$gate getRegion]
        if {$fence ne "NULL" && $fence ne ""} {
          $fence removeInst $gate
        }
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        # the enable trees' nets are kept as built, so they open for the copy's pin
        foreach pin {CLK ENA SE} {
          set input [[$gate findITerm $pin] getNet]
          if {$pin eq "SE"} {
            set input [nearest_enable_leaf $leaves $input $group]
          }
          set kept [$input isDoNotTouch]
          $input setDoNotTouch 0
          [$copy findITerm $pin] connect $input
          $input setDoNotTouch $kept
        }
        set net [odb::dbNet_create $block "[$output getName]_copy$index"]
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      set x [tcl::mathop::/ [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] [llength $group]]
      set y [tcl::mathop::/ [tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] [llength $group]]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock: [llength $gates] clock gates, $copies copies"
}
split_clock_gates $block

adopt_cells $block
detailed_placement

# trees
set_wire_rc -clock -layer $clock_wire_layer
# The trees start at the clock ports and the muxes. Named so, the builder takes each gate's
# clock pin as a sink and builds nothing below it; built from the clocks' sources, it put a
# root buffer under every gate and so a level more into every tree (run 027).
set tree_nets {}
foreach {clock port} $clock_ports {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
foreach name $clock_muxes {
  lappend tree_nets [[[[$block findInst $name] findITerm Y] getNet] getName]
}

# local trees
# clk_qtr's registers lie mostly in the west, and the builder put the tree's first buffer there,
# 138 um from the mux in the centre; the tap staging registers beside the mux were fed back
# over the same distance and came 64 ps after the tap registers of clk_sym at SS. The sinks of
# a mux within the set distance get a tree of their own from a buffer beside the mux, which
# joins the mux once the trees are built (on the mux net during the build, the builder took
# it for a sink and the local tree came 115 ps late) and is padded to the rest of the clock.
set local_roots {}
foreach entry $local_trees {
  lassign $entry clock name reach
  set mux [$block findInst $name]
  set mux_net [[$mux findITerm Y] getNet]
  lassign [flop_location $mux] mux_x mux_y
  set reach_dbu [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set near {}
  foreach iterm [$mux_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [flop_location $inst] x y
    if {abs($x - $mux_x) <= $reach_dbu} {
      lappend near $iterm
    }
  }
  set buffer [odb::dbInst_create $block [master_named $clock_root_buffer] ${clock}_local_root]
  set net [odb::dbNet_create $block ${clock}_local_clock]
  [$buffer findITerm Y] connect $net
  set local_sinks($clock) {}
  foreach iterm $near {
    $iterm disconnect
    $iterm connect $net
    lappend local_sinks($clock) [[$iterm getInst] getName]
  }
  $buffer setLocation $mux_x $mux_y
  $buffer setPlacementStatus PLACED
  lappend local_roots $clock ${clock}_local_root $mux_net
  lappend tree_nets ${clock}_local_clock
  puts "clock: $clock local tree of [llength $near] sinks within $reach um of $name"
}
if {[llength $local_roots]} {
  adopt_cells $block
  detailed_placement
}

set leaf_option {}
if {$clock_leaf_buffer ne ""} {
  set leaf_option [list -sink_clustering_buffer $clock_leaf_buffer]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew {*}$leaf_option \
  -distance_between_buffers $clock_buffer_distance -apply_ndr $clock_ndr \
  -clk_nets [lsort -unique $tree_nets]
foreach {clock root mux_net} $local_roots {
  [[$block findInst $root] findITerm A] connect $mux_net
}

foreach entry $macro_pins {
  lassign $entry iterm flop gated
  set net [[$flop findITerm CLK] getNet]
  set levels $macro_clock_level
  foreach {pattern count} $macro_clock_levels {
    if {[string match $pattern [[$iterm getInst] getName]]} {
      set levels $count
      break
    }
  }
  # the walk passes through a register clock gate without counting it
  for {set level 0} {$level < $levels + $gated} {incr level} {
    set driver [driver_of $net]
    while {$driver ne "" && [string match $clock_gate_pattern [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      set driver [driver_of $net]
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set inst [$iterm getInst]
  $iterm connect $net
  lappend macro_loads([list [$inst getName] [$net getName]]) "[$inst getName]/[[$iterm getMTerm] getName]"
}
# Each buffer stands in the channel beside its macro's clock pins. Left where the tool put it,
# one stood 35 um away in the next tile, and its wire alone took 54 ps.
set units [$block getDbUnitsPerMicron]
set macro_pads {}
foreach key [lsort [array names macro_loads]] {
  set macro [$block findInst [lindex $key 0]]
  set pin_box [[$macro findITerm [lindex [split [lindex $macro_loads($key) 0] /] end]] getBBox]
  set macro_box [$macro getBBox]
  set step [expr {round(($macro_halo + 1.0) * $units)}]
  set x [expr {[$pin_box xMin] <= [$macro_box xMin] ? [$pin_box xMin] - $step : [$pin_box xMax] + $step}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $macro_loads($key)] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name macro_clock -net_name macro_clock]
  foreach {pattern lead} $macro_clock_leads {
    if {[string match $pattern [lindex $key 0]]} {
      lappend macro_pads [get_name $buffer] [string map {\\ {}} $macro_loads($key)] $lead
      break
    }
  }
  set_dont_touch $buffer
}
# forwarded clock
# trim_clk leaves the block from the clk_qtr mux, and its wire to the west pins loaded the mux
# with 37 fF (210 ps slew), which cost the whole clk_qtr tree 120 ps. The port gets a buffer of
# its own, and the tree goes back onto the mux output, which after the insertion is a new net.
foreach name $clock_muxes {
  set mux [$block findInst $name]
  set net [[$mux findITerm Y] getNet]
  foreach port [$net getBTerms] {
    set tree_loads [$net getITerms]
    set buffer [insert_buffer -buffer_cell $forwarded_clock_buffer -net [get_nets [$net getName]] \
      -buffer_name forwarded_clock -net_name forwarded_clock]
    set mux_net [[$mux findITerm Y] getNet]
    foreach iterm $tree_loads {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne $mux_net} {
        $iterm disconnect
        $iterm connect $mux_net
      }
    }
    set_dont_touch $buffer
  }
}

# mux drivers
# Each mux reached the root of its tree over 25 to 30 fF of wire, an edge of 140 to 170 ps
# into the root buffer, so a root buffer stands beside each mux.
set units [$block getDbUnitsPerMicron]
foreach name $clock_muxes {
  set mux [$block findInst $name]
  lassign [flop_location $mux] x y
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [[[$mux findITerm Y] getNet] getName]] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name clock_mux_driver -net_name clock_mux_driver]
  set_dont_touch $buffer
}
set ::clock_tree_built 1
estimate_parasitics -placement

# branch balance
# The tree builder leaves a gradient of up to 80 ps along the strip in the clk_half tree. Each
# branch two levels above the registers gets delay buffers at its input up to the latest branch
# of its clock, before the roots are padded.
proc branch_of {iterm} {
  set net [$iterm getNet]
  set branch ""
  for {set level 0} {$level < $::clock_branch_level} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return ""
    }
    set branch $driver
    set net [[$driver findITerm A] getNet]
  }
  return $branch
}

proc balance_branches {clock} {
  array set arrivals {}
  dict for {pin latency} [dict get [::clock_arrival::sinks $clock] slow_func] {
    set branch [branch_of [sta::sta_to_db_pin $pin]]
    if {$branch ne "" && ![[$branch getMaster] isBlock]} {
      lappend arrivals([$branch getName]) $latency
    }
  }
  set latest 0.0
  foreach name [array names arrivals] {
    set mean($name) [expr {[tcl::mathop::+ {*}$arrivals($name)] / [llength $arrivals($name)]}]
    set latest [expr {max($latest, $mean($name))}]
  }
  set added 0
  foreach name [array names arrivals] {
    set count [expr {int(round(($latest - $mean($name)) / $::clock_branch_step))}]
    set head $name
    for {set index 0} {$index < $count} {incr index} {
      set head [get_name [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins $head/A] \
        -buffer_name ${clock}_branch -net_name ${clock}_branch]]
      lappend ::branch_buffers $head
      incr added
    }
  }
  estimate_parasitics -placement
  puts [format "clock: %s has %d branches, %d branch buffers up to %.1f ps" $clock [array size arrivals] $added $latest]
}

set branch_buffers {}
foreach clock $balanced_clocks {
  balance_branches $clock
}
foreach name $branch_buffers {
  set_dont_touch [get_cells $name]
}

# gate balance
# register_arrivals fills the caller's list of the slow arrivals of a clock's free registers
# and its array of those behind each gate, by the gate's name
proc register_arrivals {clock free_name gated_name} {
  upvar $free_name free $gated_name gated
  set free {}
  array set gated {}
  dict for {pin latency} [dict get [::clock_arrival::sinks $clock] slow_func] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "" && [string match $::clock_gate_pattern [[$driver getMaster] getName]]} {
      lappend gated([$driver getName]) $latency
    } else {
      lappend free $latency
    }
  }
}

# The builder takes a gate's clock pin as a sink due one gate delay early, and on the estimate
# the gated registers still came out up to 45 ps ahead of the free ones of their clock, which
# set the clk_half skew (run 027). A gate whose registers arrive early gets delay buffers
# before its clock pin up to the mean of its clock's free registers.
proc balance_gates {clock} {
  register_arrivals $clock free gated
  if {[llength $free] == 0 || [array size gated] == 0} {
    return
  }
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set added 0
  set late 0
  foreach name [array names gated] {
    set mean [expr {[tcl::mathop::+ {*}$gated($name)] / [llength $gated($name)]}]
    set count [expr {int(round(($target - $mean) / $::clock_branch_step))}]
    if {$mean - $target > $::clock_branch_step} {
      incr late
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend ::branch_buffers [get_name [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins $name/CLK] \
        -buffer_name ${clock}_gate -net_name ${clock}_gate]]
      incr added
    }
  }
  estimate_parasitics -placement
  puts [format "clock: %s has %d gates, %d gate buffers, %d gates late, free registers at %.1f ps" \
    $clock [array size gated] $added $late $target]
}

# far gates
# The builder roots a tree at the centroid of its sinks: clk_qtr's first buffer stood in the west,
# 138 um from its mux in the centre, and the tap staging gate beside the mux was fed back from
# there over 130 um of wire. The estimate put it on time, but routed and extracted its registers
# came 46 ps after the clock's mean at SS. A gate that stands far from its driver moves up to the
# tree net whose driver stands nearest, and the gate balance below pads it to the mean with delay
# buffers.
proc tree_ancestors {net} {
  set nets {}
  for {set level 0} {$level < 16} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [string match $::clock_gate_pattern [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {[driver_of $net] eq ""} {
      break
    }
    lappend nets $net
  }
  return $nets
}

proc rehang_far_gates {clock} {
  register_arrivals $clock free gated
  if {[llength $free] == 0} {
    return
  }
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  foreach name [array names gated] {
    set mean [expr {[tcl::mathop::+ {*}$gated($name)] / [llength $gated($name)]}]
    set gate [[ord::get_db_block] findInst $name]
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    lassign [flop_location $gate] x y
    lassign [flop_location [driver_of $net]] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($units)}]
    if {$distance <= $::far_gate_distance} {
      continue
    }
    set best ""
    foreach ancestor [tree_ancestors $net] {
      lassign [flop_location [driver_of $ancestor]] ancestor_x ancestor_y
      set away [expr {(abs($ancestor_x - $x) + abs($ancestor_y - $y)) / double($units)}]
      if {$best eq "" || $away < $nearest} {
        set best $ancestor
        set nearest $away
      }
    }
    if {$best eq "" || $nearest > $distance / 2} {
      continue
    }
    # a delay buffer beside the gate takes the pin, so that the tree net keeps one new load
    set block [ord::get_db_block]
    set buffer_name "${clock}_far_gate$moved"
    set buffer [odb::dbInst_create $block [master_named $::clock_delay_buffer] $buffer_name]
    set buffer_net [odb::dbNet_create $block ${buffer_name}_clock]
    set kept [$best isDoNotTouch]
    $best setDoNotTouch 0
    [$buffer findITerm A] connect $best
    $best setDoNotTouch $kept
    [$buffer findITerm Y] connect $buffer_net
    $pin disconnect
    $pin connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::branch_buffers $buffer_name
    puts [format "clock: %s gate %s at %+.1f ps, %.0f um from its driver, moved to %s %.0f um away" \
      $clock $name [expr {$mean - $target}] $distance [$best getName] $nearest]
    incr moved
  }
  if {$moved > 0} {
    adopt_cells [ord::get_db_block]
    detailed_placement
    estimate_parasitics -placement
  }
}

# A local tree gets delay buffers at its root buffer up to the mean of the rest of its clock's
# free registers.
proc pad_local_tree {clock root sinks} {
  array set local {}
  foreach name $sinks {
    set local($name) 1
  }
  set inside {}
  set outside {}
  dict for {pin latency} [dict get [::clock_arrival::sinks $clock] slow_func] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    set gated [expr {$driver ne "" && [string match $::clock_gate_pattern [[$driver getMaster] getName]]}]
    if {[info exists local([$inst getName])] || ($gated && [info exists local([$driver getName])])} {
      lappend inside $latency
    } elseif {!$gated} {
      lappend outside $latency
    }
  }
  if {[llength $inside] == 0 || [llength $outside] == 0} {
    error "clock: local tree of $clock has [llength $inside] registers, the rest [llength $outside]"
  }
  set mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
  set target [expr {[tcl::mathop::+ {*}$outside] / [llength $outside]}]
  set count [expr {max(0, int(round(($target - $mean) / $::clock_branch_step)))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend ::branch_buffers [get_name [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins $root/A] \
      -buffer_name ${clock}_local -net_name ${clock}_local]]
  }
  estimate_parasitics -placement
  puts [format "clock: %s local tree of %d registers at %.1f ps, the rest at %.1f ps, %d delay buffers" \
    $clock [llength $inside] $mean $target $count]
}

foreach {clock root mux_net} $local_roots {
  pad_local_tree $clock $root $local_sinks($clock)
  set_dont_touch [get_cells $root]
}

foreach clock {clk_sym clk_half clk_qtr clk_smp clk_fab} {
  rehang_far_gates $clock
  balance_gates $clock
}

# Macros that hang higher than their registers come early by however many tree levels lie
# between, which differs from tile to tile. Each gets delay buffers ahead of its clock buffer up
# to the mean arrival of the registers of its clock less its lead: BUFx4 cells one at a time
# while they stay below the aim, then BUFx2 cells, the last of which is taken back when it
# overshoots by more than it was short. A macro that comes too late even before padding first
# hangs higher (macro_clock_late).
proc macro_arrival {clock pins} {
  set sinks [dict get [::clock_arrival::sinks $clock] slow_func]
  set registers {}
  set macro {}
  dict for {pin latency} $sinks {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[lsearch -exact $pins $name] >= 0} {
      lappend macro $latency
    } elseif {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend registers $latency
    }
  }
  if {[llength $macro] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$macro] [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
}

# {arrival count}: delay buffers of one cell ahead of a macro's clock buffer, one at a time while
# the macro's arrival stays below the aim. The one that passes the aim is taken back under the
# rule below, and under nearest only where it overshoots by more than it was short.
proc pad_macro_with {buffer pins clock cell aim now rule} {
  set count 0
  while {$now < $aim} {
    set delay [get_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $buffer/A] \
      -buffer_name macro_clock_delay -net_name macro_clock_delay]]
    estimate_parasitics -placement
    set next [lindex [macro_arrival $clock $pins] 0]
    if {$next <= $now} {
      error "clock: a delay buffer ahead of $buffer adds no delay"
    }
    if {$rule eq "below" ? $next > $aim : $next - $aim > $aim - $now} {
      take_back_buffer $delay
      estimate_parasitics -placement
      break
    }
    set_dont_touch [get_cells $delay]
    set now $next
    incr count
  }
  return [list $now $count]
}

proc pad_macro_clocks {} {
  foreach {buffer pins lead} $::macro_pads {
    set clock ""
    foreach name {clk_sym clk_half clk_qtr clk_smp clk_fab} {
      if {[llength [macro_arrival $name $pins]] > 0} {
        set clock $name
        break
      }
    }
    if {$clock eq ""} {
      error "clock: no clock reaches [lindex $pins 0]"
    }
    lassign [macro_arrival $clock $pins] start mean
    set aim [expr {$mean - $lead}]
    set raised 0
    unset_dont_touch [get_cells $buffer]
    set head [[ord::get_db_block] findInst $buffer]
    while {$start - $aim > $::macro_clock_late && $raised < $::macro_clock_raise} {
      set driver [driver_of [[$head findITerm A] getNet]]
      while {$driver ne "" && [string match $::clock_gate_pattern [[$driver getMaster] getName]]} {
        set driver [driver_of [[$driver findITerm CLK] getNet]]
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set upper [[$driver findITerm A] getNet]
      if {[driver_of $upper] eq ""} {
        break
      }
      set kept [$upper isDoNotTouch]
      $upper setDoNotTouch 0
      [$head findITerm A] disconnect
      [$head findITerm A] connect $upper
      $upper setDoNotTouch $kept
      estimate_parasitics -placement
      lassign [macro_arrival $clock $pins] start mean
      set aim [expr {$mean - $lead}]
      incr raised
    }
    lassign [pad_macro_with $buffer $pins $clock $::clock_delay_buffer $aim $start below] now count
    lassign [pad_macro_with $buffer $pins $clock $::clock_fine_delay_buffer $aim $now nearest] now fine
    set_dont_touch [get_cells $buffer]
    puts [format "clock: %s %d levels higher from %.1f ps, %d delay buffers and %d fine, %.1f ps, aim %.1f ps (%s mean %.1f ps)" \
      [lindex $pins 0] $raised $start $count $fine $now $aim $clock $mean]
  }
}

foreach name $branch_buffers {
  set_dont_touch [get_cells $name]
}

# insertion delay
# Each tree gets buffers at its root up to the common insertion delay. The root of clk_sym
# is padded below the divider, so the divided clocks count their divider once.
proc insertion {clock} {
  return [mean_clock_arrival $clock slow_func]
}

proc add_root_buffers {clock net count {cell ""}} {
  if {$cell eq ""} {
    set cell $::clock_delay_buffer
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend ::root_buffers [insert_buffer -buffer_cell $cell -net $net \
      -buffer_name ${clock}_delay -net_name ${clock}_delay]
  }
  estimate_parasitics -placement
}

# The timer refuses to remove a buffer on a generated clock's source net, so the loads go back
# onto its input by hand.
proc take_back_buffer {name} {
  set inst [$::block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $kept
    }
  }
  if {[llength [$output getBTerms]] > 0} {
    error "clock: root buffer $name drives a port"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Buffers go in one at a time, and the last is taken back when it overshoots the aim by more
# than the tree fell short without it. The first one takes the whole tree as its load and adds
# up to 40 ps, twice what the others add.
proc root_net {source} {
  lassign $source kind name pin
  if {$kind eq "port"} {
    return [[$::block findBTerm $name] getNet]
  }
  return [[[$::block findInst $name] findITerm $pin] getNet]
}

# A buffer taken back takes its output net with it, which can be the net it was put on, so the
# root net is looked up again before each buffer.
proc pad_root {clock source} {
  set aim [dict get $::clock_aims $clock]
  set start [insertion $clock]
  set now $start
  set count 0
  while {$now < $aim} {
    add_root_buffers $clock [root_net $source] 1
    set next [insertion $clock]
    if {$next <= $now} {
      error "clock: a buffer at the root of $clock adds no delay"
    }
    if {$next - $aim > $aim - $now} {
      take_back_buffer [get_name [lindex $::root_buffers end]]
      set ::root_buffers [lrange $::root_buffers 0 end-1]
      estimate_parasitics -placement
      break
    }
    set now $next
    incr count
  }

  # The step of a root buffer is 20 to 40 ps, so a tree can stay 20 ps short of its aim (clk_qtr
  # in run 032). Fine buffers follow while each brings the tree nearer its aim.
  set fine 0
  while {$now < $aim} {
    add_root_buffers $clock [root_net $source] 1 $::clock_fine_delay_buffer
    set next [insertion $clock]
    if {abs($next - $aim) >= abs($now - $aim)} {
      take_back_buffer [get_name [lindex $::root_buffers end]]
      set ::root_buffers [lrange $::root_buffers 0 end-1]
      estimate_parasitics -placement
      break
    }
    set now $next
    incr fine
  }
  puts [format "clock: %s from %.1f ps, %d root buffers and %d fine, insertion %.1f ps, aim %.1f ps" \
    $clock $start $count $fine [insertion $clock] $aim]
}

estimate_parasitics -placement
pad_macro_clocks

set root_buffers {}
foreach {clock port} $clock_ports {
  pad_root $clock [list port $port]
}
foreach iterm $root_loads {
  $iterm connect $root_net
}

# divider clock buffer
# Sign-off wants a tree between the port and any register, so the divider flops, their lockup
# latch and the bypass inputs get one root buffer of their own. It counts into the divided
# clocks' insertion.
set root_pins {}
foreach iterm $root_loads {
  lappend root_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set divider_clock [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $root_pins] \
  -buffer_name divider_clock -net_name divider_clock]
set_dont_touch $divider_clock

# bypass delay
# In shift the divided trees take clk_sym through the muxes' bypass inputs and skip the divider
# flop's clock-to-output delay, which put them 40 ps ahead of the clk_sym tree and cost hold on
# every scan input and symbol input there. Each bypass input gets buffers that stand in for it.
foreach name $clock_muxes {
  for {set index 0} {$index < $bypass_delay_buffers} {incr index} {
    set_dont_touch [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $name/$clock_mux_bypass_pin] \
      -buffer_name bypass_delay -net_name bypass_delay]
  }
}
estimate_parasitics -placement
foreach clock $divided_clocks name $clock_muxes {
  pad_root $clock [list pin $name Y]
}
foreach buffer $root_buffers {
  set_dont_touch $buffer
}

estimate_parasitics -placement
adopt_cells $block
detailed_placement
check_placement

restitch_chains_by_leaf $block [file join [file dirname $::env(INPUT_DB)] scan_chains.txt] \
  [stage_output scan_chains.txt]

run_hook clock
report_clock_latency -digits 1 > [stage_output 5_cts_latency.rpt]
report_clock_skew -digits 1 > [stage_output 5_cts_skew.rpt]
write_db [stage_output 5_cts.odb]
write_def [stage_output 5_cts.def]
