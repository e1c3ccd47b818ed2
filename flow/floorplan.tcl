source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

# scan flops first, so that the outline counts their area
swap_scan_flops $block

proc region_of {name} {
  set name [normal_name $name]
  foreach {region prefixes} $::regions {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        return $region
      }
    }
  }
  return ""
}

# owner of every cell: its region by name, else the region that most of its neighbours have
set anonymous {}
foreach inst [$block getInsts] {
  set region [region_of [$inst getName]]
  if {$region ne ""} {
    set owner($inst) $region
  } elseif {![[$inst getMaster] isBlock]} {
    lappend anonymous $inst
  }
}
for {set round 0} {$round < 40 && [llength $anonymous] > 0} {incr round} {
  set left {}
  set found {}
  foreach inst $anonymous {
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getITermCount] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[info exists owner($neighbour)]} {
          incr votes($owner($neighbour))
        }
      }
    }
    set best ""
    foreach region [array names votes] {
      if {$best eq "" || $votes($region) > $votes($best)} {
        set best $region
      }
    }
    if {$best eq ""} {
      lappend left $inst
    } else {
      lappend found $inst $best
    }
  }
  foreach {inst region} $found {
    set owner($inst) $region
  }
  set anonymous $left
}

# ties and other cells with no owned neighbour go to the centre
foreach inst $anonymous {
  set owner($inst) centre
}

# cell and macro area per region
set free_area 0.0
foreach {region prefixes} $regions {
  set cell_area($region) 0.0
  set macro_area($region) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![info exists owner($inst)]} {
    set free_area [expr {$free_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area($owner($inst)) [expr {$macro_area($owner($inst)) + $area}]
  } else {
    set cell_area($owner($inst)) [expr {$cell_area($owner($inst)) + $area}]
  }
}
set placed_area 0.0
set all_macro_area 0.0
foreach {region prefixes} $regions {
  set placed_area [expr {$placed_area + $cell_area($region)}]
  set all_macro_area [expr {$all_macro_area + $macro_area($region)}]
}

# cells outside every region are shared out in proportion
set tap_master_cell [[ord::get_db] findMaster $tap_master]
set tap_share [expr {[microns [$tap_master_cell getWidth]] / $tap_distance}]
foreach {region prefixes} $regions {
  set cell_area($region) [expr {$cell_area($region) * (1.0 + $free_area / $placed_area)}]
}

# smallest widths that the macros leave room for
set regfile_width 8.36
set store_width 16.72
foreach {region prefixes} $regions {
  set least_width($region) 0.0
}
for {set tile 0} {$tile < 8} {incr tile} {
  set least_width(tile$tile) [expr {2 * $regfile_width + $least_channel}]
}
set least_width(centre) [expr {3 * $regfile_width + 2 * $least_channel}]
set least_width(west) [expr {$store_width + 2 * $macro_halo + 2 * $least_channel}]

# outline
# The core holds the scan netlist, the taps and the macros at the starting utilization, in a
# strip of the set aspect ratio. The height is a whole number of height steps.
# spare groups count in the outline and in their regions
set spare_area [spare_group_area]
set all_spare_area 0.0
foreach {region prefixes} $regions {
  set all_spare_area [expr {$all_spare_area + [spare_group_count $region] * $spare_area}]
}
set fill [expr {$target_utilization - $tap_share}]
set core_area [expr {($placed_area + $free_area + $all_spare_area + $all_macro_area) / $fill}]
set height [expr {round(sqrt($core_area / $aspect_ratio) / $height_step) * $height_step}]
set width [snap [expr {$core_area / $height}] $site_width]
if {$width * $height > $max_die_area} {
  error [format "floorplan: %.1f x %.2f um is over the outline's %.0f um2" $width $height $max_die_area]
}

# region areas
# Each region needs its own cells with an allowance for repair, its macros, and the cells of
# other units that end up inside it: repeaters of the buses that cross it, clock tree and
# enable tree buffers, port buffers and ties. The regions share the outline in proportion.
array set added $added_area
foreach {region prefixes} $regions {
  set need_area($region) [expr {$cell_area($region) * (1.0 + $repair_allowance) + $macro_area($region) + \
    [spare_group_count $region] * $spare_area}]
  if {[info exists added($region)]} {
    set need_area($region) [expr {$need_area($region) + $added($region)}]
  }
}

# widths: a region at its least width keeps it, and the others share the rest
set fixed {}
while {1} {
  set free_width $width
  set free_need 0.0
  foreach {region prefixes} $regions {
    if {[lsearch -exact $fixed $region] >= 0} {
      set free_width [expr {$free_width - $least_width($region)}]
    } else {
      set free_need [expr {$free_need + $need_area($region)}]
    }
  }
  set more {}
  foreach {region prefixes} $regions {
    if {[lsearch -exact $fixed $region] >= 0} {
      set region_width($region) $least_width($region)
      continue
    }
    set region_width($region) [expr {$free_width * $need_area($region) / $free_need}]
    if {$region_width($region) < $least_width($region)} {
      lappend more $region
    }
  }
  if {[llength $more] == 0} {
    break
  }
  lappend fixed {*}$more
}

# widths on the grid
for {set tile 0} {$tile < 8} {incr tile} {
  set region_width(tile$tile) [snap $region_width(tile$tile) 0.002]
}
set region_width(west) [snap $region_width(west) $site_width]
set region_width(centre) [snap $region_width(centre) 0.002]

set x 0.0
foreach {region prefixes} $regions {
  set region_left($region) $x
  set x [expr {$x + $region_width($region)}]
  set region_right($region) $x
}
set region_right(tile7) $width
set region_width(tile7) [expr {$width - $region_left(tile7)}]
puts [format "floorplan: core %.3f x %.3f um (%.2f:1, %.0f um2), cells %.0f um2, outside regions %.0f um2, spares %.1f um2, macros %.0f um2" \
  $width $height [expr {$width / $height}] [expr {$width * $height}] $placed_area $free_area $all_spare_area $all_macro_area]
foreach {region prefixes} $regions {
  puts [format "floorplan: %-6s %8.3f to %8.3f um, cells %7.1f um2, macros %7.1f um2" $region \
    $region_left($region) $region_right($region) $cell_area($region) $macro_area($region)]
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# macros
set centre_channel [expr {($region_width(centre) - 3 * $regfile_width) / 2.0}]
set span(sampler) [list [expr {$region_left(centre) + $regfile_width}] \
  [expr {$region_left(centre) + $regfile_width + $centre_channel}]]
foreach macro $macros {
  lassign $macro pattern region edge orient slot
  set inst ""
  foreach candidate [$block getInsts] {
    if {[normal_name [$candidate getName]] eq $pattern} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    error "floorplan: no macro $pattern"
  }
  set master [$inst getMaster]
  set macro_width [microns [$master getWidth]]
  set macro_height [microns [$master getHeight]]
  switch $slot {
    channel {
      set x [expr {$region_right($region) - $macro_width}]
      if {$region eq "centre"} {
        set x [expr {$region_left($region) + $regfile_width + $centre_channel}]
      }
    }
    second_channel {
      set x [expr {$region_right($region) - $macro_width}]
    }
    store {
      set x [snap [expr {$region_left($region) + $store_position * $region_width($region)}] $site_width]
    }
    default {
      set x [expr {$region_left($region) + $slot}]
    }
  }
  set y 0.0
  if {$edge eq "north"} {
    set y [expr {$height - $macro_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# rows, halos and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The tap command leaves rows under 14 um beside a macro without a tap, so every row that
# still has none gets one at its middle.
set tap_cell [[ord::get_db] findMaster $tap_master]
set tap_width [$tap_cell getWidth]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_cell} {
    set box [$inst getBBox]
    lappend taps_in_row([$box yMin]) [$box xMin]
  }
}
set short_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[info exists taps_in_row([$box yMin])]} {
    foreach x $taps_in_row([$box yMin]) {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
      }
    }
  }
  if {$tapped} {
    continue
  }
  set site_step [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (([$box dx] - $tap_width) / 2 / $site_step) * $site_step}]
  set tap [odb::dbInst_create $block $tap_cell "TAP_short_[incr short_taps]"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
}
puts "floorplan: $short_taps taps in short rows"

# spare groups, fixed before placement and fill
row_occupancy $block
set spare_count 0
foreach {region prefixes} $regions {
  set key [expr {[string match tile* $region] ? "tile" : $region}]
  set index 0
  foreach anchor [dict get $spare_groups $key] {
    lassign $anchor across up
    set x [expr {round(($region_left($region) + $across * $region_width($region)) * $dbu)}]
    set y [expr {round($up * $height * $dbu)}]
    incr spare_count [place_spare_group $block spare_${region}_$index $x $y]
    incr index
  }
}
puts [format "floorplan: %d spare cells in groups of %.2f um2" $spare_count $spare_area]

# placement regions
foreach {region prefixes} $regions {
  set fence [odb::dbRegion_create $block $region]
  odb::dbBox_create $fence [expr {round($region_left($region) * $dbu)}] 0 \
    [expr {round($region_right($region) * $dbu)}] [expr {round($height * $dbu)}]
  $fence setRegionType INCLUSIVE
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [info exists owner($inst)] && $owner($inst) eq $region} {
      $fence addInst $inst
    }
  }
}

# pins
set span(west) [list $region_left(west) $region_right(west)]
set span(centre) [list $region_left(centre) $region_right(centre)]
foreach group $pin_groups {
  lassign $group edge where patterns
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$edge eq "left"} {
    set_io_pin_constraint -pin_names $names -region left:*
  } else {
    lassign $span($where) low high
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge [expr {$low + 1}] [expr {$high - 1}]]
  }
}
# The straps of the grid reach the edges on the pin layers, so pins keep out of their windows.
# The grid's offset is that of the first strap's centre line.
proc strap_windows {values length} {
  array set strap $values
  set windows {}
  set first [expr {$strap(offset) - $strap(width) / 2.0}]
  for {set start $first} {$start < $length} {set start [expr {$start + $strap(pitch)}]} {
    set end [expr {$start + 2 * $strap(width) + $strap(spacing)}]
    lappend windows [format "%.3f-%.3f" [expr {max(0.0, $start - $::pin_strap_margin)}] \
      [expr {min($length, $end + $::pin_strap_margin)}]]
  }
  return $windows
}
set excluded {}
foreach window [strap_windows $strap_m6 $height] {
  lappend excluded -exclude left:$window
}
foreach values [list $strap_m5 $strap_m7] {
  foreach window [strap_windows $values $width] {
    lappend excluded -exclude top:$window -exclude bottom:$window
  }
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -exclude right:* {*}$excluded

run_hook floorplan
write_db [stage_output 2_floorplan.odb]
write_def [stage_output 2_floorplan.def]
