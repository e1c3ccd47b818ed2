proc master_named {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "scan: no cell $name"
  }
  return $master
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || $port eq ""} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc is_scan_flop {inst} {
  return [string match {SDF[HL]x*} [[$inst getMaster] getName]]
}

proc swap_scan_flops {block} {
  set scan_enable [port_net $block scan_en]
  array set twin $::scan_swap
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} $master_name -> cell flavour]} {
      continue
    }
    if {![info exists twin($cell)]} {
      continue
    }
    set master [master_named $twin($cell)$flavour]
    set name [$inst getName]
    set region [$inst getRegion]
    foreach pin {D CLK QN} {
      set net($pin) [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach pin {D CLK QN} {
      if {$net($pin) ne "NULL" && $net($pin) ne ""} {
        [$flop findITerm $pin] connect $net($pin)
      }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$region ne "NULL" && $region ne ""} {
      $region addInst $flop
    }
    incr count
  }
  puts "scan: $count flops swapped to scan flops"
}

# ports of the shift clocks behind a clock pin, through buffers and muxes
proc clock_roots {net} {
  global clock_root_memo
  if {[info exists clock_root_memo($net)]} {
    return $clock_root_memo($net)
  }
  set clock_root_memo($net) {}
  set roots {}
  foreach port [$net getBTerms] {
    if {[lsearch -exact $::scan_clocks [$port getName]] >= 0} {
      lappend roots [$port getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match $::clock_gate_pattern [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm CLK] ne ""} {
      continue
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      set input_net [$input getNet]
      if {$input_net ne "NULL" && $input_net ne ""} {
        lappend roots {*}[clock_roots $input_net]
      }
    }
  }
  set clock_root_memo($net) [lsort -unique $roots]
  return $clock_root_memo($net)
}

# the port or clock mux at the root of a clock net, through buffers and inverters
proc clock_tree_of {net} {
  while {$net ne "" && $net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[lsearch -exact $::scan_clocks [$port getName]] >= 0} {
        return [$port getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    # a clock gate's flops stay on the tree of its clock
    if {[string match $::clock_gate_pattern [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {[lsearch -exact $::clock_muxes [$driver getName]] >= 0 || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "scan: a clock net reaches no port and no clock mux"
}

proc is_sync_first_stage {inst} {
  set leaf [lindex [split [normal_name [$inst getName]] /] end]
  return [string match $::sync_first_stage $leaf]
}

proc is_crossing_source {inst} {
  set leaf [lindex [split [normal_name [$inst getName]] /] end]
  foreach pattern $::scan_end_avoid {
    if {[string match $pattern $leaf]} {
      return 1
    }
  }
  return 0
}

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mark_root_flops {block} {
  global root_flop
  array unset root_flop
  foreach name $::clock_muxes {
    set mux [$block findInst $name]
    if {$mux eq "NULL"} {
      error "scan: no clock mux $name"
    }
    set flop [driving_flop [[$mux findITerm $::clock_mux_divider_pin] getNet]]
    if {$flop eq ""} {
      error "scan: no divider flop behind $name"
    }
    set root_flop([$flop getName]) $flop
  }
  return [array names root_flop]
}

# flop behind a net, through buffers and inverters
proc driving_flop {net} {
  while {$net ne "" && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] findMTerm CLK] ne "NULL"} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc is_falling {flop} {
  return [string match SDFL* [[$flop getMaster] getName]]
}

# a chain runs east along the lower half of its stretch and back west along the upper half
# Falling-edge flops go in as one group after the rising-edge flop nearest to them, never at
# either end, because both scan ports are timed against the rising edge.
proc order_chain {flops} {
  set ys {}
  foreach flop $flops {
    lappend ys [lindex [flop_location $flop] 1]
  }
  set middle [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set falling {}
  set lower {}
  set upper {}
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [flop_location $flop] x y
    if {[is_falling $flop]} {
      lappend falling [list $x $flop]
      incr sum_x $x
      incr sum_y $y
    } elseif {$y < $middle} {
      lappend lower [list $x $flop]
    } else {
      lappend upper [list $x $flop]
    }
  }
  set order {}
  foreach entry [concat [lsort -integer -index 0 $lower] [lsort -integer -decreasing -index 0 $upper]] {
    lappend order [lindex $entry 1]
  }

  if {[llength $falling] > 0} {
    set centre_x [expr {$sum_x / [llength $falling]}]
    set centre_y [expr {$sum_y / [llength $falling]}]
    set nearest 0
    set best -1
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
      lassign [flop_location [lindex $order $index]] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    set group {}
    foreach entry [lsort -integer -index 0 $falling] {
      lappend group [lindex $entry 1]
    }
    set order [linsert $order [expr {$nearest + 1}] {*}$group]
  }

  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $order $index]
    if {![is_sync_first_stage $flop] && ![is_falling $flop] && ![is_crossing_source $flop]} {
      break
    }
  }
  set last [lindex $order $index]
  set order [lreplace $order $index $index]
  lappend order $last
  return $order
}

# A latch that is open while the clock is low holds the rising-edge flop's bit through the
# high phase, so the falling-edge flop behind it takes one bit a cycle like the rest.
proc add_lockup_latch {block flop input {clock_flop ""}} {
  global lockup_count
  if {$clock_flop eq ""} {
    set clock_flop $flop
  }
  set name "scan_lockup_[incr lockup_count]"
  set latch [odb::dbInst_create $block [master_named $::lockup_cell] $name]
  [$latch findITerm CLK] connect [[$clock_flop findITerm CLK] getNet]
  [$latch findITerm D] connect $input
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  lassign [flop_location $flop] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set region [$flop getRegion]
  if {$region ne "NULL" && $region ne ""} {
    $region addInst $latch
  }
  return [list $latch $output]
}

# In func the gate holds scan_out low through scan_mode, so the port needs no output delay there.
proc add_output_gate {block flop input scan_mode name} {
  set gate [odb::dbInst_create $block [master_named $::scan_out_gate] $name]
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $scan_mode
  lassign [flop_location $flop] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set region [$flop getRegion]
  if {$region ne "NULL" && $region ne ""} {
    $region addInst $gate
  }
  return $gate
}

proc stitch_chain {block list chain clock tree order scan_mode} {
  set previous [port_net $block "scan_in\[$chain\]"]
  set previous_flop ""
  set members {}
  foreach flop $order {
    if {$previous_flop ne "" && ![is_falling $previous_flop] && [is_falling $flop]} {
      lassign [add_lockup_latch $block $flop $previous] latch previous
      lappend members $latch
    } elseif {$previous_flop ne "" && [info exists ::root_flop([$previous_flop getName])] \
      && ![info exists ::root_flop([$flop getName])]} {
      lassign [add_lockup_latch $block $flop $previous $previous_flop] latch previous
      lappend members $latch
    }
    lappend members $flop
    set previous_flop $flop
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL" || $previous eq ""} {
      set previous [odb::dbNet_create $block "scan_q_[$flop getId]"]
      [$flop findITerm QN] connect $previous
    }
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL" && $old ne ""} {
    set loads [llength [$old getITerms]]
    foreach iterm [$old getITerms] {
      if {$loads == 1 && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    } elseif {[$old getName] eq [$output getName]} {
      $old rename "scan_out_tie_$chain"
    }
  }
  set gated [$block findNet [$output getName]]
  if {$gated eq "NULL" || $gated eq ""} {
    set gated [odb::dbNet_create $block [$output getName]]
  }
  $output connect $gated
  set gate [add_output_gate $block $previous_flop $previous $scan_mode "scan_out_gate_$chain"]
  [$gate findITerm Y] connect $gated
  lappend members $gate

  puts $list "chain $chain clock $clock length [llength $order] tree [normal_name $tree]"
  foreach member $members {
    puts $list "  [$member getName] [[$member getMaster] getName]"
  }
  puts "scan: chain $chain on $clock, tree [normal_name $tree], [llength $order] flops"
}

# flop clocked from its port through buffers alone, not through a clock mux
proc on_port_clock {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "" && $net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[lsearch -exact $::scan_clocks [$port getName]] >= 0} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match $::clock_gate_pattern [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The divider flops clock from the root of clk_sym, about one insertion delay ahead of every
# tree. At the ends of a chain they are port registers and fail the port skew in shift, so
# they go into the middle of the clk_sym chain that passes them, behind a flop of clk_sym
# itself, which keeps the divided clocks out of their fan-in. A lockup latch on their own
# clock holds their bit through the high phase for the tree flop behind them.
proc divider_position {order} {
  set count [llength $order]
  for {set step 0} {$step < $count / 2 - 1} {incr step} {
    foreach index [list [expr {$count / 2 + $step}] [expr {$count / 2 - $step}]] {
      set before [lindex $order [expr {$index - 1}]]
      set after [lindex $order $index]
      if {$index > 1 && $index < $count - 1 && [on_port_clock $before] && ![is_falling $before] \
        && ![is_falling $after] && ![is_sync_first_stage $before]} {
        return $index
      }
    }
  }
  error "scan: no clk_sym flop to put the divider flops behind"
}

proc stitch_scan_chains {block chain_file} {
  global clock_root_memo
  array unset clock_root_memo
  set scan_mode [port_net $block scan_mode]
  set root_flops {}
  foreach name [lsort [mark_root_flops $block]] {
    lappend root_flops [$block findInst $name]
  }
  # Chains are cut by clock tree, not by shift clock alone. The divided clocks shift on
  # clk_sym too, but a chain that stays on one tree sees only that tree's skew between its
  # flops, and no scan input crosses from one tree to another in func.
  set total 0
  set trees {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [info exists ::root_flop([$inst getName])]} {
      continue
    }
    set roots [clock_roots [[$inst findITerm CLK] getNet]]
    if {[llength $roots] != 1} {
      error "scan: [$inst getName] is clocked by {$roots}, not by one shift clock"
    }
    set tree [clock_tree_of [[$inst findITerm CLK] getNet]]
    if {![info exists domain($tree)]} {
      set domain($tree) {}
      set shift_clock($tree) [lindex $roots 0]
      lappend trees $tree
    }
    lappend domain($tree) $inst
    incr total
  }
  set trees [lsort -dictionary $trees]

  # chains in proportion to the flops of each tree
  set available $::scan_chains
  set given 0
  foreach tree $trees {
    set count [llength $domain($tree)]
    set chains($tree) [expr {max(1, int(ceil(double($count) / $::scan_max_length)))}]
    incr given $chains($tree)
  }
  while {$given < $available} {
    set longest ""
    foreach tree $trees {
      set length [expr {double([llength $domain($tree)]) / $chains($tree)}]
      if {$longest eq "" || $length > double([llength $domain($longest)]) / $chains($longest)} {
        set longest $tree
      }
    }
    incr chains($longest)
    incr given
  }
  if {$given > $available} {
    error "scan: $given chains are needed for $total flops"
  }

  set list [open $chain_file w]
  set chain 0
  foreach tree $trees {
    set clock $shift_clock($tree)
    set by_x {}
    foreach flop $domain($tree) {
      lappend by_x [list [lindex [flop_location $flop] 0] $flop]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set count [llength $by_x]
    set divider_part -1
    if {$tree eq $::clock_root_port} {
      set divider_x [lindex [flop_location [lindex $root_flops 0]] 0]
      set before 0
      foreach entry $by_x {
        if {[lindex $entry 0] >= $divider_x} {
          break
        }
        incr before
      }
      set divider_part [expr {min($chains($tree) - 1, $before * $chains($tree) / max(1, $count))}]
    }
    for {set part 0} {$part < $chains($tree)} {incr part} {
      set first [expr {$part * $count / $chains($tree)}]
      set next [expr {($part + 1) * $count / $chains($tree)}]
      set flops {}
      foreach entry [lrange $by_x $first [expr {$next - 1}]] {
        lappend flops [lindex $entry 1]
      }
      set order [order_chain $flops]
      if {$part == $divider_part} {
        set order [linsert $order [divider_position $order] {*}$root_flops]
      }
      if {[llength $order] > $::scan_max_length} {
        error "scan: chain $chain holds [llength $order] flops"
      }
      stitch_chain $block $list $chain $clock $tree $order $scan_mode
      incr chain
    }
  }
  close $list
}

# cells of the scan_en or scan_mode tree
proc place_enable_buffer {block name cell x y} {
  set buffer [odb::dbInst_create $block [master_named $cell] $name]
  set net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}

# Groups are cut from columns no wider than the span, so that no net of the tree runs
# further than the span and a little more.
proc group_enable_sinks {sinks fanout span axis} {
  set across [expr {1 - $axis}]
  set groups [expr {int(ceil(double([llength $sinks]) / $fanout))}]
  set per_column [expr {int(ceil(double([llength $sinks]) / max(1, int(round(sqrt($groups * 4.0))))))}]
  set columns {}
  set column {}
  foreach sink [lsort -integer -index $axis $sinks] {
    if {[llength $column] > 0 && ([llength $column] >= $per_column \
      || [lindex $sink $axis] - [lindex $column 0 $axis] > $span)} {
      lappend columns $column
      set column {}
    }
    lappend column $sink
  }
  lappend columns $column
  set result {}
  foreach column $columns {
    set column [lsort -integer -index $across $column]
    for {set first 0} {$first < [llength $column]} {incr first $fanout} {
      lappend result [lrange $column $first [expr {$first + $fanout - 1}]]
    }
  }
  return $result
}

# scan_en or scan_mode tree: a leaf buffer per cluster of pins and trunk buffers per cluster of
# leaves, then a chain of trunk buffers out from the port along the long side of the core, one
# a span, each driving the next and the tops of the trunks in its span
# Buffers and inverter pairs that synthesis put on an enable are taken out, so that the tree
# reaches every pin: behind one such pair the 113 clock gates' test enables and their copies
# shared a net that no tree buffer drove, with a 5.1 ns edge (run 027).
proc absorb_enable_buffers {block enable} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$enable getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [llength [$inst getITerms]] > 4} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {[string match BUF* $cell]} {
        set stages [list $inst]
        set loads_net $output
      } elseif {[string match INV* $cell]} {
        # an inverter counts only when every load of its output is an inverter
        set stages [list $inst]
        set loads_net ""
        foreach load [$output getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set second [$load getInst]
          if {![string match INV* [[$second getMaster] getName]] || [llength [$output getBTerms]] > 0} {
            set stages {}
            break
          }
          lappend stages $second
        }
        if {[llength $stages] < 2} {
          continue
        }
      } else {
        continue
      }
      set nets {}
      if {$loads_net ne ""} {
        lappend nets $loads_net
      } else {
        foreach second [lrange $stages 1 end] {
          lappend nets [[$second findITerm Y] getNet]
        }
      }
      foreach net $nets {
        if {[llength [$net getBTerms]] > 0} {
          error "scan: [$net getName] behind the [$enable getName] buffers drives a port"
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $enable
          }
        }
      }
      foreach stage $stages {
        odb::dbInst_destroy $stage
        incr removed
      }
      foreach net [lsort -unique [concat $nets [list $output]]] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      set again 1
      break
    }
  }
  return $removed
}

proc build_enable_tree {block port leaf_cell trunk_cell fanout span} {
  set enable [port_net $block $port]
  set removed [absorb_enable_buffers $block $enable]
  if {$removed > 0} {
    puts "scan: $removed buffers of synthesis taken off $port"
  }
  set span [expr {round($span * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set axis [expr {[$core dx] >= [$core dy] ? 0 : 1}]
  set sinks {}
  foreach iterm [$enable getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [flop_location [$iterm getInst]] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set buffers {}

  # clusters
  set level 0
  while {[llength $sinks] > 1} {
    set groups [group_enable_sinks $sinks $fanout $span $axis]
    if {[llength $groups] == [llength $sinks]} {
      break
    }
    set cell [expr {$level == 0 ? $leaf_cell : $trunk_cell}]
    set next {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      lassign [place_enable_buffer $block "${port}_tree_${level}_[llength $next]" $cell $x $y] buffer net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      lappend buffers $buffer
      lappend next [list $x $y [$buffer findITerm A]]
    }
    set sinks $next
    incr level
  }

  # chain from the port
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_centre [list [$pin_box xCenter] [$pin_box yCenter]]
  set origin [lindex $pin_centre $axis]
  foreach sink $sinks {
    set step [expr {int(floor(double([lindex $sink $axis] - $origin) / $span))}]
    lappend stretch($step) $sink
  }
  set steps [lsort -integer [array names stretch]]
  set chain 0
  foreach direction {1 -1} last [list [lindex $steps end] [lindex $steps 0]] {
    set driver $enable
    set cross [lindex $pin_centre [expr {1 - $axis}]]
    for {set step [expr {$direction > 0 ? 0 : -1}]} {$direction * $step <= $direction * $last} {incr step $direction} {
      if {[info exists stretch($step)]} {
        set sum 0
        foreach sink $stretch($step) {
          incr sum [lindex $sink [expr {1 - $axis}]]
        }
        set cross [expr {$sum / [llength $stretch($step)]}]
      }
      set along [expr {$origin + $step * $span + $span / 2}]
      set location [expr {$axis == 0 ? [list $along $cross] : [list $cross $along]}]
      set name "${port}_chain_[expr {$direction > 0 ? {} : {back_}}][expr {abs($step)}]"
      lassign [place_enable_buffer $block $name $trunk_cell {*}$location] buffer net
      [$buffer findITerm A] connect $driver
      if {[info exists stretch($step)]} {
        foreach sink $stretch($step) {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $net
        }
      }
      lappend buffers $buffer
      incr chain
      set driver $net
    }
  }
  puts "scan: $port tree of $level levels and a chain of $chain buffers"
  return $buffers
}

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

# Chains are stitched by location at placement, before the trees stand, and a chain sorted by x
# across the height of its stretch passed from one leaf of the tree to another at 7,364 of its
# 11,436 links (run 028). Where the two leaves differ in arrival, as a gate copy's cluster and a
# free one do, the scan input took hold cells: about 400 of the layout's 2,181. Once the trees
# stand, each run of plain flops between the fixed members of a chain is ordered again, leaf by
# leaf, so that most scan inputs take their bit from a flop on the same leaf net. The fixed
# members are the lockup latches, the divider and falling-edge flops, the flop ahead of each of
# them, and the last flop, which the placement stage chose. The chains keep their lengths, ends
# and members, and the list is written again in the new order.
proc chain_member_fixed {members index} {
  set inst [lindex $members $index]
  set next [lindex $members [expr {$index + 1}]]
  if {![is_scan_flop $inst] || [is_falling $inst] || [info exists ::root_flop([$inst getName])]} {
    return 1
  }
  if {$next eq "" || ![is_scan_flop $next] || [is_falling $next] \
    || [info exists ::root_flop([$next getName])]} {
    return 1
  }
  return 0
}

proc member_output {inst} {
  foreach pin {QN Q Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $::block_for_chains "scan_q_[$inst getId]"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "scan: [$inst getName] has no output for the chain"
}

proc member_input {inst} {
  if {[is_scan_flop $inst]} {
    return [$inst findITerm SI]
  }
  foreach pin {D A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      return $iterm
    }
  }
  error "scan: [$inst getName] has no input for the chain"
}

# nearest-neighbour order over the flops of a run, a whole leaf at a time
proc order_run_by_leaf {flops x y} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order {}
  while {[dict size $leaves] > 0} {
    set best ""
    dict for {leaf members} $leaves {
      foreach flop $members {
        lassign [flop_location $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
    }
    set leaf [lindex $best 1]
    set left [dict get $leaves $leaf]
    dict unset leaves $leaf
    while {[llength $left] > 0} {
      set nearest -1
      set least -1
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [flop_location [lindex $left $index]] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$least < 0 || $distance < $least} {
          set least $distance
          set nearest $index
        }
      }
      set flop [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      lappend order $flop
      lassign [flop_location $flop] x y
    }
  }
  return $order
}

proc restitch_chains_by_leaf {block chain_file_in chain_file_out} {
  set ::block_for_chains $block
  mark_root_flops $block
  set file [open $chain_file_in r]
  set chains {}
  set header ""
  while {[gets $file line] >= 0} {
    if {[regexp {^chain } $line]} {
      if {$header ne ""} {
        lappend chains $header $members
      }
      set header $line
      set members {}
    } elseif {[regexp {^\s+(\S+)\s+(\S+)$} $line -> name master]} {
      set inst [$block findInst [string map {\\ {}} $name]]
      if {$inst eq "NULL" || $inst eq ""} {
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL" || $inst eq ""} {
        error "scan: chain member $name is not in the database"
      }
      lappend members $inst
    } elseif {[string trim $line] ne ""} {
      error "scan: unread line in $chain_file_in: $line"
    }
  }
  if {$header ne ""} {
    lappend chains $header $members
  }
  close $file

  set out [open $chain_file_out w]
  set left_nets {}
  set before 0
  set after 0
  set index 0
  foreach {header members} $chains {
    if {![regexp {^chain (\d+) } $header -> chain]} {
      error "scan: unread chain header $header"
    }
    # the output gate ends the list; the rest are flops and latches in chain order
    set ordered {}
    set run {}
    set count [llength $members]
    for {set position 0} {$position < $count} {incr position} {
      set inst [lindex $members $position]
      if {[chain_member_fixed $members $position]} {
        if {[llength $run] > 1} {
          if {[llength $ordered] > 0} {
            lassign [flop_location [lindex $ordered end]] x y
          } else {
            lassign [flop_location [lindex $run 0]] x y
          }
          set run [order_run_by_leaf $run $x $y]
        }
        lappend ordered {*}$run $inst
        set run {}
      } else {
        lappend run $inst
      }
    }
    lappend ordered {*}$run
    if {[lsort [lmap inst $ordered {$inst getName}]] ne [lsort [lmap inst $members {$inst getName}]]} {
      error "scan: chain $chain lost or gained members in the new order"
    }
    # count links on one leaf, before and after
    foreach list [list $members $ordered] var {before after} {
      for {set position 1} {$position < [llength $list]} {incr position} {
        set this [lindex $list $position]
        set last [lindex $list [expr {$position - 1}]]
        if {[is_scan_flop $this] && [is_scan_flop $last] && \
          [[$this findITerm CLK] getNet] ne [[$last findITerm CLK] getNet]} {
          incr $var
        }
      }
    }
    # Stitch again from the scan input. A member whose predecessor stays keeps its input as it
    # is, since the net may run through cells that the tree stage put there, such as the delay
    # chain behind a divider flop, which also feeds the lockup latch behind it.
    set predecessor [dict create]
    set last ""
    foreach inst $members {
      dict set predecessor [$inst getName] $last
      set last [$inst getName]
    }
    set previous [port_net $block "scan_in\[$chain\]"]
    set last ""
    foreach inst $ordered {
      set input [member_input $inst]
      set old [$input getNet]
      set same [expr {[dict get $predecessor [$inst getName]] eq $last}]
      set last [$inst getName]
      if {!$same && $old ne $previous} {
        # the divider's and the clock muxes' nets are kept as built, so they open for the pin
        set kept {}
        foreach net [list $old $previous] {
          if {$net ne "NULL" && $net ne ""} {
            lappend kept $net [$net isDoNotTouch]
            $net setDoNotTouch 0
          }
        }
        if {$old ne "NULL" && $old ne ""} {
          lappend left_nets [$old getName]
        }
        $input disconnect
        $input connect $previous
        foreach {net flag} $kept {
          $net setDoNotTouch $flag
        }
      }
      if {[lindex $ordered end] ne $inst} {
        set previous [member_output $inst]
      }
    }
    puts $out $header
    foreach inst $ordered {
      puts $out "  [$inst getName] [[$inst getMaster] getName]"
    }
  }
  close $out
  # a buffer that repair put between a flop and the scan input it fed may now drive nothing
  set removed 0
  while {[llength $left_nets] > 0} {
    set net [$block findNet [lindex $left_nets 0]]
    set left_nets [lrange $left_nets 1 end]
    if {$net eq "NULL" || $net eq "" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      if {$input ne "NULL" && $input ne ""} {
        lappend left_nets [$input getName]
      }
      incr removed
    }
  }
  puts "scan: chains ordered by leaf, links between leaves $before before, $after after, $removed buffers without load removed"
}
