set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $macro_views/fakeregfile_128x64.lef
read_lef $macro_views/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc plain {name} {
  return [string map [list . / \\ {}] $name]
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# rule groups
# Fill makes the utilization meaningless and routed wires are not walked, so a routed layout is
# checked with CHECK_ONLY="outline macros pins spares".
set rule_groups {utilization outline macros pins layers spares scan}
set checked $rule_groups
if {[info exists ::env(CHECK_ONLY)] && [string trim $::env(CHECK_ONLY)] ne ""} {
  set checked $::env(CHECK_ONLY)
}
foreach group $checked {
  if {$group ni $rule_groups} {
    puts "FAIL no rule group $group, only $rule_groups"
    exit 1
  }
}
puts "rules: $checked"

proc checking {group} {
  return [expr {$group in $::checked}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# utilization, overall
if {[checking utilization]} {
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  }
  set share [expr {$used / $core_area}]
  puts [format "utilization: %.1f %% overall" [expr {100 * $share}]]
  if {$share > $max_utilization} {
    fail [format "utilization %.1f %% is above %.0f %%" [expr {100 * $share}] [expr {100 * $max_utilization}]]
  }
}

# outline: area and aspect ratio
if {[checking outline]} {
  set die [$block getDieArea]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set aspect [expr {$die_width / $die_height}]
  puts [format "outline: %.3f x %.3f um, %.0f um2, %.2f:1" $die_width $die_height [expr {$die_width * $die_height}] $aspect]
  if {$die_width * $die_height > $max_die_area} {
    fail [format "die area %.0f um2 is above %.0f um2" [expr {$die_width * $die_height}] $max_die_area]
  }
  lassign $aspect_range low high
  if {$aspect < $low || $aspect > $high} {
    fail [format "aspect ratio %.2f is outside %.1f to %.1f" $aspect $low $high]
  }
}

# The floorplan's DEF holds the scan netlist, the taps, the macros and the spare cells before
# any buffer is added, so its components give the starting utilization and the spare cells'
# masters and places. A component may span several lines.
set start_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_START_DEF)] && $::env(CHECK_START_DEF) ne ""} {
  set start_def $::env(CHECK_START_DEF)
}
set start_area 0.0
set start_count 0
set start_core 0.0
array set start_spare {}
set reading 0
set statement ""
set input [open $start_def]
while {[gets $input line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set start_core [expr {double($x1 - $x0) * ($y1 - $y0)}]
  } elseif {[regexp {^COMPONENTS } $line]} {
    set reading 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set reading 0
  } elseif {$reading} {
    append statement " " $line
    if {[string first ";" $line] < 0} {
      continue
    }
    set component $statement
    set statement ""
    if {![regexp {^\s*- (\S+) (\S+)} $component -> name cell]} {
      continue
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL" || $master eq ""} {
      fail "the floorplan's component $name is of the unknown cell $cell"
      continue
    }
    set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight]}]
    incr start_count
    if {[string match spare_* [plain $name]]} {
      set place {UNPLACED 0 0 N}
      if {[regexp {\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $component -> status x y orient]} {
        set place [list $status $x $y $orient]
      }
      set start_spare([plain $name]) [list $cell {*}$place]
    }
  }
}
close $input
if {$start_count == 0 || $start_core == 0.0} {
  fail "no components or die area in $start_def"
} elseif {[checking outline]} {
  set start_share [expr {$start_area / $start_core}]
  puts [format "utilization: %.1f %% at the start, %d components" [expr {100 * $start_share}] $start_count]
  if {abs($start_share - $target_utilization) > $start_tolerance} {
    fail [format "starting utilization %.1f %% is not within %.0f %% of %.0f %%" [expr {100 * $start_share}] \
      [expr {100 * $start_tolerance}] [expr {100 * $target_utilization}]]
  }
}

# regions, and the utilization in each
array set region_box {}
foreach fence [$block getRegions] {
  foreach box [$fence getBoundaries] {
    set region_box([$fence getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach {region prefixes} $regions {
  if {![info exists region_box($region)]} {
    fail "region $region is missing"
    continue
  }
  if {![checking utilization]} {
    continue
  }
  lassign $region_box($region) x0 y0 x1 y1
  set region_used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set low [expr {max($x0, [$box xMin])}]
    set high [expr {min($x1, [$box xMax])}]
    if {$high > $low} {
      set region_used [expr {$region_used + double($high - $low) * [$box getDY]}]
    }
  }
  set share [expr {$region_used / (double($x1 - $x0) * ($y1 - $y0))}]
  puts [format "utilization: %.1f %% in %s (%s to %s um)" [expr {100 * $share}] $region [um $x0] [um $x1]]
  if {$share > $max_utilization} {
    fail [format "utilization %.1f %% in %s is above %.0f %%" [expr {100 * $share}] $region [expr {100 * $max_utilization}]]
  }
}

# macros: region, edge, orientation and halo
if {[checking macros]} {
  set halo [expr {round($macro_halo * $dbu)}]
  set listed {}
  foreach macro $macros {
    lassign $macro pattern region edge orient slot
    lappend listed $pattern
    set inst ""
    foreach candidate [$block getInsts] {
      if {[plain [$candidate getName]] eq $pattern} {
        set inst $candidate
      }
    }
    if {$inst eq ""} {
      fail "macro $pattern is missing"
      continue
    }
    set box [$inst getBBox]
    if {[lsearch -exact $macro_orientations [$inst getOrient]] < 0} {
      fail "macro $pattern is in [$inst getOrient], not in one of $macro_orientations"
    }
    if {[$inst getOrient] ne $orient} {
      fail "macro $pattern is in [$inst getOrient], its pins must face its channel ($orient)"
    }
    if {[info exists region_box($region)]} {
      lassign $region_box($region) x0 y0 x1 y1
      if {[$box xMin] < $x0 || [$box xMax] > $x1} {
        fail "macro $pattern ([um [$box xMin]] to [um [$box xMax]] um) lies outside region $region"
      }
    }
    if {$edge eq "south" && [$box yMin] != [$core yMin]} {
      fail "macro $pattern is not flush with the south edge"
    }
    if {$edge eq "north" && [$box yMax] != [$core yMax]} {
      fail "macro $pattern is not flush with the north edge"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      fail "macro $pattern is not fixed"
    }
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lassign $keep_out kx0 ky0 kx1 ky1
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $kx1 && [$row_box xMax] > $kx0 && [$row_box yMin] < $ky1 && [$row_box yMax] > $ky0} {
        fail "row [$row getName] enters the keep-out of macro $pattern"
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $listed [plain [$inst getName]]] < 0} {
      fail "macro [plain [$inst getName]] has no place in the floorplan settings"
    }
  }
}

# pins: edge, span and layer
if {[checking pins]} {
  set die [$block getDieArea]
  proc pin_edge {box} {
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
  }
  set span(west) [expr {[info exists region_box(west)] ? [lrange $region_box(west) 0 2] : {}}]
  foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    set pins [$port getBPins]
    if {[llength $pins] == 0} {
      fail "port $name has no pin"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set edge [pin_edge $box]
        if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
          if {$layer ne $supply_pin_layer} {
            fail "supply pin $name is on $layer, not on $supply_pin_layer"
          }
          continue
        }
        if {$edge eq "left" || $edge eq "right"} {
          set allowed $pin_layers_horizontal
        } else {
          set allowed $pin_layers_vertical
        }
        if {[lsearch -exact $allowed $layer] < 0} {
          fail "port $name is on $layer, which is not a pin layer of the $edge edge"
        }
        set expected ""
        foreach group $pin_groups {
          lassign $group group_edge where patterns
          foreach pattern $patterns {
            if {[string match $pattern $name]} {
              set expected $group_edge
              set expected_span $where
            }
          }
        }
        if {$expected eq ""} {
          fail "port $name belongs to no pin group"
        } elseif {$edge ne $expected} {
          fail "port $name is on the $edge edge, not on the $expected edge"
        } elseif {$expected ne "left" && [info exists region_box([expr {$expected_span eq "sampler" ? "centre" : $expected_span}])]} {
          set home [expr {$expected_span eq "sampler" ? "centre" : $expected_span}]
          lassign $region_box($home) x0 y0 x1 y1
          if {[$box xMin] < $x0 || [$box xMax] > $x1} {
            fail "port $name lies outside the $home region"
          }
        }
      }
    }
  }
}

# routing layers
if {[checking layers]} {
  set top_level [[[$block getTech] findLayer $max_routing_layer] getRoutingLevel]
  if {$max_routing_layer ne "M7" || $min_routing_layer ne "M1"} {
    fail "signals route on $min_routing_layer to $max_routing_layer, not on M1 to M7"
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      continue
    }
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}

# spare cells: groups, places against the floorplan, tie-offs and the reach of the registers
# A group spare_<region>_<n> holds the cells spare_<region>_<n>_<role>, whose inputs sit on the
# nets of its own tie cells (roles tie_lo<k> and tie_hi<k>) and whose outputs are open.
if {[checking spares]} {
  set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
  set def_status {NONE unplaced UNPLACED unplaced SUGGESTED placed PLACED placed FIRM fixed LOCKED fixed COVER cover}
  set spare_name "^spare_([join [dict keys $regions] |])_(\\d+)_(\\S+)$"
  array set spare_cell {}
  array set group_cells {}
  array set region_groups {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![string match spare_* $name]} {
      continue
    }
    if {![regexp $spare_name $name -> region index role]} {
      fail "spare cell $name is named after no region and group"
      continue
    }
    set spare_cell($name) $inst
    set group spare_${region}_$index
    if {![info exists group_cells($group)]} {
      lappend region_groups($region) $group
    }
    lappend group_cells($group) $inst
  }

  # groups in every region, each inside its region
  array set group_centre {}
  foreach {region prefixes} $regions {
    if {![info exists region_groups($region)]} {
      fail "region $region holds no spare group"
      continue
    }
    foreach group $region_groups($region) {
      set box [[lindex $group_cells($group) 0] getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      foreach inst $group_cells($group) {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
      set group_centre($group) [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      if {[info exists region_box($region)]} {
        lassign $region_box($region) rx0 ry0 rx1 ry1
        if {$x0 < $rx0 || $y0 < $ry0 || $x1 > $rx1 || $y1 > $ry1} {
          fail "spare group $group ([um $x0] to [um $x1] um) lies outside region $region"
        }
      }
    }
  }

  # master, place and status against the floorplan
  foreach name [lsort [array names start_spare]] {
    lassign $start_spare($name) cell status x y orient
    if {![info exists spare_cell($name)]} {
      fail "spare cell $name of the floorplan is missing"
      continue
    }
    set inst $spare_cell($name)
    if {[[$inst getMaster] getName] ne $cell} {
      fail "spare cell $name is [[$inst getMaster] getName], not $cell as in the floorplan"
    }
    lassign [$inst getLocation] now_x now_y
    set now_orient [dict get $def_orient [$inst getOrient]]
    if {$now_x != $x || $now_y != $y || $now_orient ne $orient} {
      fail "spare cell $name moved from ([um $x], [um $y]) $orient to ([um $now_x], [um $now_y]) $now_orient"
    }
  }
  foreach name [lsort [array names spare_cell]] {
    if {![info exists start_spare($name)]} {
      fail "spare cell $name is not in the floorplan"
    }
    set status [dict get $def_status [$spare_cell($name) getPlacementStatus]]
    if {$status ne "fixed"} {
      fail "spare cell $name is $status, not fixed"
    }
  }

  # tie-offs: inputs on the group's own tie nets, which reach nothing else, and outputs open
  # The group's clock gate drives the clock pins of its flops alone, on the net <group>_clock,
  # and takes its own clock from a tie of the group or, once the trees stand, from a register
  # clock gate.
  foreach group [lsort [array names group_cells]] {
    set ties {}
    set tie_nets {}
    set gates {}
    foreach inst $group_cells($group) {
      if {[regexp {_tie_(lo|hi)\d+$} [plain [$inst getName]]]} {
        lappend ties $inst
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && $output ne "" && [$output getNet] ne "NULL"} {
          lappend tie_nets [$output getNet]
        }
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
    set clock_net [$block findNet ${group}_clock]
    foreach inst $group_cells($group) {
      set name [plain [$inst getName]]
      set flop [string match DFF* [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$net ne "NULL" && $inst in $gates && $pin eq "GCLK" && $net eq $clock_net} {
            continue
          }
          if {$net ne "NULL" && $inst ni $ties} {
            fail "spare cell $name drives net [plain [$net getName]] from its $pin"
          }
        } elseif {[$iterm isInputSignal]} {
          if {$net eq "NULL"} {
            fail "spare cell $name leaves its $pin open"
          } elseif {$flop && $pin eq "CLK"} {
            if {$net ne $clock_net} {
              fail "spare cell $name takes its CLK from net [plain [$net getName]], not from ${group}_clock"
            }
          } elseif {$inst in $gates && $pin eq "CLK" && $net ni $tie_nets} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || $driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]] \
                || [string match spare_* [plain [[$driver getInst] getName]]]} {
              fail "spare cell $name takes its CLK from net [plain [$net getName]], which neither a tie cell of $group nor a register clock gate drives"
            }
          } elseif {$net ni $tie_nets} {
            fail "spare cell $name takes its $pin from net [plain [$net getName]], which no tie cell of $group drives"
          }
        }
      }
    }
    if {$clock_net ne "NULL"} {
      foreach port [$clock_net getBTerms] {
        fail "clock net ${group}_clock reaches the port [$port getName]"
      }
      foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {$inst ni $group_cells($group)} {
          fail "clock net ${group}_clock reaches [plain [$inst getName]]"
        }
      }
    }
    foreach net $tie_nets {
      foreach port [$net getBTerms] {
        fail "tie net [plain [$net getName]] of $group reaches the port [$port getName]"
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ni $group_cells($group)} {
          fail "tie net [plain [$net getName]] of $group reaches [plain [$inst getName]]"
        } elseif {[$iterm isOutputSignal] && $inst ni $ties} {
          fail "tie net [plain [$net getName]] of $group is driven by [plain [$inst getName]]"
        }
      }
    }
  }

  # Registers are the flip-flops of the design, scan or not. The reach means nothing until
  # every register is placed, so a floorplan is not judged by it.
  set registers {}
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF[HL]|DFF|ASYNC_DFF)} [[$inst getMaster] getName]] || [info exists spare_cell([plain [$inst getName]])]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set groups [array names group_centre]
  puts "spares: [array size spare_cell] cells in [llength $groups] groups, [llength $registers] placed registers"
  if {$unplaced > 0} {
    puts "spares: $unplaced registers are not placed, so the reach of $spare_reach um is not checked"
  } elseif {[llength $groups] > 0 && [llength $registers] > 0} {
    set reach [expr {$spare_reach * $dbu}]
    set beyond {}
    set farthest 0.0
    foreach register $registers {
      lassign $register inst x y
      set nearest ""
      foreach group $groups {
        lassign $group_centre($group) gx gy
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set nearest_group $group
        }
      }
      set farthest [expr {max($farthest, $nearest)}]
      if {$nearest > $reach} {
        lappend beyond [list [plain [$inst getName]] $nearest $nearest_group]
      }
    }
    puts [format "spares: the farthest register lies %.1f um from a spare group, reach %.1f um" [expr {$farthest / $dbu}] $spare_reach]
    set beyond [lsort -real -decreasing -index 1 $beyond]
    foreach far [lrange $beyond 0 19] {
      lassign $far name distance group
      fail [format "register %s lies %.1f um from its nearest spare group %s, beyond %.1f um" $name [expr {$distance / $dbu}] $group $spare_reach]
    }
    if {[llength $beyond] > 20} {
      fail [format "%d more registers lie beyond %.1f um of every spare group" [expr {[llength $beyond] - 20}] $spare_reach]
    }
  }
}

# scan chains
proc is_flop {inst} {
  set master [$inst getMaster]
  set clock [$master findMTerm CLK]
  return [expr {$clock ne "NULL" && $clock ne "" && ![string match ICG* [$master getName]]}]
}

proc shift_clocks {net} {
  global clock_seen
  if {[info exists clock_seen($net)]} {
    return $clock_seen($net)
  }
  set clock_seen($net) {}
  set found {}
  foreach port [$net getBTerms] {
    if {[lsearch -exact $::scan_clocks [$port getName]] >= 0} {
      lappend found [$port getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_flop $inst]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && (![string match ICG* [[$inst getMaster] getName]] || [[$input getMTerm] getName] eq "CLK")} {
        set source [$input getNet]
        if {$source ne "NULL" && $source ne ""} {
          lappend found {*}[shift_clocks $source]
        }
      }
    }
  }
  set clock_seen($net) [lsort -unique $found]
  return $clock_seen($net)
}

# the port buffer and any repair buffers may stand between scan_mode and the gate
proc is_scan_mode {net} {
  while {$net ne "NULL" && $net ne ""} {
    foreach port [$net getBTerms] {
      if {[$port getName] eq "scan_mode"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc takes_scan_mode {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [is_scan_mode [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

# the next scan input or scan output behind a net, through buffers, inverters, lockup latches
# and the scan_mode gate at the port
proc scan_loads {net} {
  set loads {}
  set nets [list [list $net 0 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    lassign $current current latched gated
    foreach port [$current getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend loads [list port [$port getName] $latched $gated]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst $latched $gated]
      } elseif {[regexp {^(BUF|INV|HB|DLL|DHL)} $cell] || ([string match AND2* $cell] && [takes_scan_mode $inst])} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && $output ne "" && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$latched || [string match DLL* $cell]}] \
            [expr {$gated || [string match AND2* $cell]}]]
        }
      }
    }
  }
  return $loads
}

proc falling_edge {inst} {
  return [string match SDFL* [[$inst getMaster] getName]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match {SDF[HL]x*} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
if {[checking scan] && $scan_flops > 0} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || $input eq "" || [$input getNet] eq "NULL"} {
      fail "scan chain $chain has no input"
      continue
    }
    set loads [scan_loads [$input getNet]]
    set length 0
    set clocks {}
    set last ""
    while {1} {
      if {[llength $loads] != 1} {
        fail "scan chain $chain splits or stops after $length flops"
        break
      }
      lassign [lindex $loads 0] kind object latched gated
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          fail "scan chain $chain ends on $object"
        }
        if {!$gated} {
          fail "scan chain $chain reaches $object without a scan_mode gate"
        }
        break
      }
      incr length
      if {$length > $scan_max_length + 1} {
        break
      }
      if {$last ne "" && ![falling_edge $last] && [falling_edge $object] && !$latched} {
        fail "scan chain $chain passes from rising to falling edge at [plain [$object getName]] without a lockup latch"
      }
      if {$last eq "" && [falling_edge $object]} {
        fail "scan chain $chain starts on the falling-edge flop [plain [$object getName]]"
      }
      set last $object
      lappend clocks {*}[shift_clocks [[$object findITerm CLK] getNet]]
      set loads [scan_loads [[$object findITerm QN] getNet]]
    }
    set clocks [lsort -unique $clocks]
    incr chained $length
    puts "scan: chain $chain, $length flops, clock $clocks"
    if {$length > $scan_max_length} {
      fail "scan chain $chain holds more than $scan_max_length flops"
    }
    if {[llength $clocks] != 1} {
      fail "scan chain $chain crosses clocks ($clocks)"
    }
    if {$last ne "" && [falling_edge $last]} {
      fail "scan chain $chain ends on the falling-edge flop [plain [$last getName]]"
    }
    if {$last ne "" && [string match $sync_first_stage [lindex [split [plain [$last getName]] /] end]]} {
      fail "scan chain $chain ends on the synchronizer stage [plain [$last getName]]"
    }
  }
  if {$chained != $scan_flops} {
    fail "$scan_flops scan flops, of which $chained are in chains"
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
