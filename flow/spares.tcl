# the clock pins of a group's flops, which its clock gate drives
proc spare_clocked {master mterm} {
  return [expr {[string match DFF* [$master getName]] && [$mterm getName] eq "CLK"}]
}

# cells of one spare group as {name master}, tie-offs last
proc spare_group_cells {} {
  set cells {}
  set low_inputs 0
  set high_inputs 0
  foreach {role name count} $::spare_cells {
    set master [master_named $name$::spare_flavour]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $role$index $master]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[spare_clocked $master $mterm]} {
          continue
        } elseif {[lsearch -exact $::spare_high_pins [$mterm getName]] >= 0} {
          incr high_inputs
        } else {
          incr low_inputs
        }
      }
    }
  }
  set low [master_named TIELOx1$::spare_flavour]
  set high [master_named TIEHIx1$::spare_flavour]
  for {set index 0} {$index < ($low_inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout} {incr index} {
    lappend cells [list tie_lo$index $low]
  }
  for {set index 0} {$index < ($high_inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout} {incr index} {
    lappend cells [list tie_hi$index $high]
  }
  return $cells
}

proc spare_group_area {} {
  set area 0.0
  foreach cell [spare_group_cells] {
    set master [lindex $cell 1]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  return $area
}

proc spare_group_count {region} {
  set key [expr {[string match tile* $region] ? "tile" : $region}]
  return [llength [dict get $::spare_groups $key]]
}

# free stretches of each row, between the taps and the cells placed so far
proc row_occupancy {block} {
  global row_taken
  array unset row_taken
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    lappend row_taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

proc free_stretches {row} {
  global row_taken
  set box [$row getBBox]
  set taken {}
  if {[info exists row_taken([$box yMin])]} {
    set taken [lsort -integer -index 0 $row_taken([$box yMin])]
  }
  set stretches {}
  set start [$box xMin]
  foreach span $taken {
    lassign $span low high
    if {$high <= $start || $low >= [$box xMax]} {
      continue
    }
    if {$low > $start} {
      lappend stretches [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < [$box xMax]} {
    lappend stretches [list $start [$box xMax]]
  }
  return $stretches
}

# A group fills a few rows nearest its anchor, each about an equal share of its width, and is
# fixed there with its inputs on its own tie-offs.
proc place_spare_group {block name anchor_x anchor_y} {
  global row_taken
  set cells [spare_group_cells]
  set total 0
  foreach cell $cells {
    incr total [[lindex $cell 1] getWidth]
  }
  set share [expr {$total / $::spare_group_rows}]

  # rows by their distance from the anchor, and in each the free stretch nearest to it
  array set level {}
  foreach row [$block getRows] {
    lappend level([[$row getBBox] yMin]) $row
  }
  set levels {}
  foreach y [array names level] {
    set half [expr {[[[lindex $level($y) 0] getBBox] getDY] / 2}]
    lappend levels [list [expr {abs($y + $half - $anchor_y)}] $y]
  }
  set placed {}
  foreach entry [lsort -integer -index 0 $levels] {
    if {[llength $cells] == 0} {
      break
    }
    set best ""
    foreach row $level([lindex $entry 1]) {
      foreach stretch [free_stretches $row] {
        lassign $stretch low high
        if {$high - $low < $share} {
          continue
        }
        set distance [expr {$anchor_x < $low ? $low - $anchor_x : ($anchor_x > $high ? $anchor_x - $high : 0)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $low $high $row]
        }
      }
    }
    if {$best eq "" || [lindex $best 0] > $::spare_offset * $::dbu} {
      continue
    }
    lassign $best distance low high row
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set x [expr {max($low, min($anchor_x - $share / 2, $high - $share))}]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $step - 1) / $step) * $step}]
    set filled 0
    while {[llength $cells] > 0 && $filled < $share} {
      lassign [lindex $cells 0] role master
      if {$x + [$master getWidth] > $high} {
        break
      }
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      lappend row_taken([$box yMin]) [list $x [expr {$x + [$master getWidth]}]]
      lappend placed $inst
      incr x [$master getWidth]
      incr filled [$master getWidth]
      set cells [lrange $cells 1 end]
    }
  }
  if {[llength $cells] > 0} {
    error "floorplan: no room for [llength $cells] cells of $name"
  }

  # tie-offs
  set ties(lo) {}
  set ties(hi) {}
  foreach inst $placed {
    regexp {_tie_(lo|hi)[0-9]+$} [$inst getName] -> value
    if {[info exists value]} {
      set net [odb::dbNet_create $block "${name}_$value[llength $ties($value)]"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend ties($value) $net
      unset value
    }
  }
  set clock [odb::dbNet_create $block "${name}_clock"]
  foreach inst $placed {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      [$inst findITerm GCLK] connect $clock
    }
  }
  set loads(lo) 0
  set loads(hi) 0
  foreach inst $placed {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[spare_clocked [$inst getMaster] $mterm]} {
        $iterm connect $clock
        continue
      }
      set value [expr {[lsearch -exact $::spare_high_pins [$mterm getName]] >= 0 ? "hi" : "lo"}]
      $iterm connect [lindex $ties($value) [expr {$loads($value) / $::spare_tie_fanout}]]
      incr loads($value)
    }
    $inst setDoNotTouch 1
  }
  foreach net [concat $ties(lo) $ties(hi) [list $clock]] {
    $net setDoNotTouch 1
  }
  return [llength $placed]
}

# Sign-off wants a clock at every register's clock pin, so each group's clock gate, held off by
# its ties, takes its clock from the nearest register clock gate once the trees stand. Its
# flops then never see an edge, and the gate costs a clock pin on a gated net.
proc hang_spare_clocks {block} {
  set gates {}
  set spares {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    } elseif {[[$inst findITerm GCLK] getNet] ne "NULL"} {
      lappend gates $inst
    }
  }
  foreach spare $spares {
    lassign [flop_location $spare] x y
    set best ""
    foreach gate $gates {
      lassign [flop_location $gate] gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $gate]
      }
    }
    set clock [[$spare findITerm CLK] getNet]
    set gated [[[lindex $best 1] findITerm GCLK] getNet]
    $clock setDoNotTouch 0
    $spare setDoNotTouch 0
    [$spare findITerm CLK] disconnect
    [$spare findITerm CLK] connect $gated
    $spare setDoNotTouch 1
    $clock setDoNotTouch 1
    puts [format "spares: %s clocked from %s, %.1f um away" [$spare getName] [[lindex $best 1] getName] \
      [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
  }
}
