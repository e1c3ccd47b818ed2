# pins of every signal net, with the place, orientation and master of their cells
proc net_pins {block} {
  set state {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set state [$net getName] [pin_places $net]
  }
  return $state
}

proc pin_places {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  return [lsort $pins]
}

# nets whose pins changed or moved since the state was taken
proc touched_nets {block before} {
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [pin_places $net]} {
      lappend touched $net
    }
  }
  return $touched
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# master and place of every cell
proc cell_places {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# Unchanged cells are locked while the legalizer runs, so that only new and resized cells move.
proc lock_unchanged {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# legalize what changed, then route the nets that it touched
proc place_and_route_changes {block cells nets report} {
  set locked [lock_unchanged $block $cells]
  detailed_placement
  unlock $locked
  check_placement
  set touched [touched_nets $block $nets]
  set destroyed [destroy_wires $touched]
  puts "eco: [llength $touched] nets touched, the wires of $destroyed of them destroyed"
  global_route -end_incremental
  set cut_keep_out [keep_cuts_off_macro_pins $block]
  detailed_route -output_drc $report \
    -bottom_routing_layer $::signal_bottom_layer -top_routing_layer $::max_routing_layer -verbose 0
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $report \
      -bottom_routing_layer $::signal_bottom_layer -top_routing_layer $::max_routing_layer -verbose 0
  }
  release_macro_pin_cuts $cut_keep_out
  return [llength $touched]
}

proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}
