set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc run_hook {name} {
  set hooks [env_or FLOW_HOOKS ""]
  if {$hooks ne "" && [info procs ::hook_$name] eq ""} {
    source $hooks
  }
  if {[info procs ::hook_$name] ne ""} {
    ::hook_$name
  }
}

proc normal_name {name} {
  return [string map [list . / \\ {}] $name]
}

proc stage_output {name} {
  return [file join $::env(STAGE_DIR) $name]
}

# libraries
set lib_dir $platform_dir/lib/NLDM
if {[env_or INPUT_DB ""] eq ""} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $macro_views/fakeregfile_128x64.lef
  read_lef $macro_views/fakeram_256x64.lef
}

set slow_libs {}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]] 0]
  }
}
lappend slow_libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib
foreach lib $slow_libs {
  read_liberty $lib
}

# design
if {[env_or INPUT_DB ""] ne ""} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

# cut keep-out at the macro pin edges, held only while the router runs
proc keep_cuts_off_macro_pins {block} {
  set tech [$block getTech]
  set obstructions {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      lappend pins [$iterm getBBox]
    }
    if {$pins eq {}} {
      continue
    }
    set box [$inst getBBox]
    set x_low [tcl::mathfunc::min {*}[lmap shape $pins {$shape xMin}]]
    set x_high [tcl::mathfunc::max {*}[lmap shape $pins {$shape xMax}]]
    set keep_out [$block micronsToDbu $::pin_edge_cut_keep_out]
    set obstruction_start [$block micronsToDbu 0.1]
    if {$x_low == [$box xMin]} {
      set left [expr {$x_low - $keep_out}]
      set right [expr {$x_low + $obstruction_start}]
    } else {
      set left [expr {$x_high - $obstruction_start}]
      set right [expr {$x_high + $keep_out}]
    }
    foreach name $::pin_edge_cut_layers {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] \
        $left [$box yMin] $right [$box yMax]]
    }
  }
  puts "cut keep-out: [llength $obstructions] strips at macro pin edges"
  return $obstructions
}

proc release_macro_pin_cuts {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# fast corner, read only by the stages that repair hold
# The kit holds two fast Liberty files of the RVT simple gates, of 211120 and 250407. Both
# were read up to run 020, so that the later one gave their fast delays, where the platform's
# lists and sign-off read the first. The first of each group is read, as in scripts/kit.tcl.
proc read_fast_libraries {} {
  set ::fast_libs {}
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend ::fast_libs [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${flavour}_FF_nldm_2*.lib*]] 0]
    }
  }
  foreach lib $::fast_libs {
    read_liberty $lib
  }
  lappend ::fast_libs $::lib_dir/fakeregfile_128x64.lib $::lib_dir/fakeram_256x64.lib
}

# Routed wires reach the timer through a SPEF file: the extraction alone leaves the timer on
# the wires that it estimated from the placement. The ECO up to run 020 repaired and reported on
# those; on a trial layout of run 021 they read hold at an accumulator macro's data pin 9.2 ps
# below the extracted wires at the fast corner.
proc time_routed_wires {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# constraints for both modes, at the slow corner or at both
# Stages that change the netlist read them afterwards, since exceptions on swapped cells would be dropped.
proc read_constraints {{corners slow}} {
  read_sdc -mode func $::env(SDC_FUNC)
  if {[env_or SDC_SHIFT ""] ne ""} {
    read_sdc -mode shift $::env(SDC_SHIFT)
  }
  if {[env_or SDC_SHIFT ""] ne "" || [llength $corners] > 1} {
    foreach corner $corners {
      foreach mode [expr {[env_or SDC_SHIFT ""] ne "" ? {func shift} : {func}}] {
        define_scene ${corner}_$mode -mode $mode -liberty [set ::${corner}_libs]
      }
    }
    set_mode func
  }
  run_hook constraints
}
# worst setup slack per clock and mode, hold too where the fast corner is read
proc report_clock_slack {file {corners slow}} {
  set report [open $file w]
  puts $report [format "%-10s %-6s %-6s %10s %10s %10s %8s" clock mode corner period setup hold share]
  foreach corner $corners {
    foreach mode {func shift} {
      set_mode $mode
      set scene ${corner}_$mode
      foreach clock [all_clocks] {
        set name [get_name $clock]
        set period [get_property $clock period]
        set slack {}
        foreach delay {max min} {
          set ends [find_timing_paths -path_delay $delay -group_path_count 1 -path_group $name -scenes $scene]
          lappend slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
        }
        lassign $slack setup hold
        set share [expr {$setup eq "none" ? "" : [format %.1f%% [expr {100.0 * $setup / $period}]]}]
        puts $report [format "%-10s %-6s %-6s %10.1f %10s %10s %8s" $name $mode $corner $period \
          [expr {$setup eq "none" ? $setup : [format %.1f $setup]}] [expr {$hold eq "none" ? $hold : [format %.1f $hold]}] $share]
      }
    }
  }
  set_mode func
  close $report
}

proc report_worst_paths {file {corners slow}} {
  file delete $file
  foreach corner $corners {
    foreach mode {func shift} {
      set_mode $mode
      report_checks -path_delay max -group_path_count 1 -scenes ${corner}_$mode -fields {slew capacitance} >> $file
      report_checks -path_delay min -group_path_count 1 -scenes ${corner}_$mode -format end >> $file
    }
  }
  set_mode func
}

source $platform_dir/setRC.tcl
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}
run_hook setup
