set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
source $root/flow/settings.tcl

set clocks {clk_sym clk_half clk_qtr clk_smp clk_fab}
set crossings {clk_sym clk_half clk_half clk_sym clk_sym clk_qtr clk_qtr clk_sym}
set insertion_target 380.0
set insertion_tolerance 19.0
set skew_limit 60.0
set spread_limit 120.0
set leaf_limit 64
set stamp_first_stages {u_ingest/u_write.u_sync_stamp*.meta*}
set history_macros {u_history/g_chunk*.u_regfile.u_macro}

# Each corner runs in a session of its own, because with two corners loaded a divided clock
# takes the slow latency up to its divider at the fast corner too.
if {![info exists ::env(CLOCKS_CORNER)]} {
  set failed 0
  foreach corner {slow fast} {
    set ::env(CLOCKS_CORNER) $corner
    set command [list {*}[auto_execok openroad] -no_splash -exit -threads [ord::thread_count] $script]
    set session [open "|$command 2>@1" r]
    set finished 0
    set missed 0
    while {[gets $session line] >= 0} {
      puts $line
      if {[string match "FAIL *" $line]} {
        set missed 1
      }
      if {$line eq "corner $corner: measured"} {
        set finished 1
      }
    }
    # A session exits 1 after a failed figure, and any other way only when it broke down.
    if {([catch {close $session}] && !$missed) || !$finished} {
      puts "FAIL $corner corner: the session ended before its last figure"
      set missed 1
    }
    set failed [expr {$failed || $missed}]
  }
  unset ::env(CLOCKS_CORNER)
  puts [expr {$failed ? "CLOCKS FAIL" : "CLOCKS PASS"}]
  exit $failed
}

set corner $::env(CLOCKS_CORNER)
set library_corner [dict get {slow SS fast FF} $corner]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc verdict {passed message} {
  if {$passed} {
    puts "PASS $message"
  } else {
    fail $message
  }
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {} {
  puts "corner $::corner: measured"
  exit [expr {$::failures > 0}]
}

source $root/scripts/kit.tcl
read_kit_corner $library_corner

# database
set def_file [env_or CLOCKS_DEF ""]
if {$def_file eq "" || ![file exists $def_file]} {
  fail "database: '$def_file' does not exist"
  finish
}
read_def $def_file
set block [ord::get_db_block]

lassign [routed_net_count $block] routed_nets signal_nets
puts "corner $corner: $library_corner Liberty, database $def_file, $routed_nets of $signal_nets signal nets routed"
if {$routed_nets > 0 && $routed_nets < $signal_nets} {
  fail "database: only $routed_nets of $signal_nets signal nets are routed"
  finish
}

# A bad case edits the database here, after the routing count.
set edit [env_or CLOCKS_EDIT ""]
if {$edit ne ""} {
  puts "edit: $edit"
  source $edit
}

# parasitics
# The kit's RC script gives the cuts a thousandth of their resistance; sign-off
# sets the values of the flow's settings before it extracts, and so does this check.
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set spef [string map [list "{corner}" $library_corner] [env_or CLOCKS_SPEF ""]]

# Extracted wires reach the timer only through a SPEF, as at sign-off, so a
# routed database without one is extracted and read back.
if {$spef eq "" && $routed_nets > 0} {
  set spef [file normalize [file join [env_or CHECKS build/checks] clocks_$library_corner.spef]]
  write_extracted_spef $spef
  puts "parasitics: extracted from the routing with rcx_patterns.rules, the same at both corners"
}

if {$spef ne "" && [file exists $spef]} {
  # The reader matches SPEF names with the session's hierarchy divider, not the file's own.
  # The extractor writes '|', and under '/' most nets found no parasitics and the trees ran fast.
  set header [open $spef r]
  set divider /
  while {[gets $header line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $header
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  with_output_to_variable annotation {report_parasitic_annotation}
  lassign [bare_drivers $annotation $block] bare open_outputs
  puts "parasitics: $spef, divider '$divider', $bare drivers unannotated, $open_outputs outputs on no net apart"
  if {$bare < 0 || $bare > $signal_nets / 100} {
    fail "parasitics: $spef leaves $bare of $signal_nets drivers unannotated"
    finish
  }
} elseif {$routed_nets > 0} {
  fail "parasitics: no SPEF to read for the routed database"
  finish
} else {
  source $platform_dir/setRC.tcl
  foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, clock wires as $clock_wire_layer"
}

# session as at sign-off
# The port delays count from the register nearest each clock's mean arrival only when the
# constraints are told that the tree is built. Otherwise they count from the ideal edge, and
# every port path loses about one insertion delay.
set ::clock_tree_built 1
read_sdc [env_or SDC_FUNC $root/constraints/tqm_func.sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_worst_slack -max -digits 1

# clock arrivals
# Each time is midway between the early and the late arrival, so the on-chip variation of the
# constraints cancels, and is counted from the ideal edge.
proc edge_time {clock edge} {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  return [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
}

proc arrivals {pin clock edge} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {[\^v](?:min|max) (\S+) ([v^]) } [$path tag] -> name launch] || $name ne $clock || $launch ne $mark} {
          continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {[dict exists $found $transition $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $transition $side]]
        }
        dict set found $transition $side $time
      }
      $paths finish
    }
  }
  set times {}
  dict for {transition sides} $found {
    if {[dict size $sides] == 2} {
      dict set times $transition [expr {([dict get $sides min] + [dict get $sides max]) / 2 - [edge_time $clock $edge]}]
    }
  }
  return $times
}

proc clock_latency {pin clock edge} {
  set times [arrivals $pin $clock $edge]
  if {[dict exists $times $edge]} {
    return [dict get $times $edge]
  }
  if {[dict size $times]} {
    return [lindex [dict values $times] 0]
  }
  return ""
}

proc pin_name {pin} {
  return [string map {\\ {}} [get_full_name $pin]]
}

# a register's class is its name with the bit indices and the pin taken off
proc register_class {pin} {
  set name [file dirname [pin_name $pin]]
  regsub {\$_[A-Z0-9_]+$} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

# divider flops
# They hang on the clk_sym root by design and drive the divided clocks, whose arrivals include
# them, so they are no sinks of a tree. They still count as launching registers at the crossings.
set dividers {}
foreach generated [all_clocks] {
  if {![$generated is_generated]} {
    continue
  }
  foreach source [$generated sources] {
    foreach start [get_fanin -to $source -startpoints_only -flat -trace_arcs all] {
      dict set dividers $start 1
    }
  }
}

# registers and trees
set tree_built 1
foreach clock $clocks {
  set latency($clock) {}
  set edges($clock) {}
  set sinks($clock) {}
  set leaves {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      # Registers of the divided clocks are listed under clk_sym too, and have no clk_sym arrival.
      set time [clock_latency $pin $clock $edge]
      if {$time eq ""} {
        continue
      }
      dict set latency($clock) $pin $time
      dict set edges($clock) $pin $edge
      if {![dict exists $dividers $pin]} {
        dict set sinks($clock) $pin $time
        dict incr leaves [[[sta::sta_to_db_pin $pin] getNet] getName]
      }
    }
  }
  set registers($clock) [dict size $sinks($clock)]
  set leaf_nets($clock) [dict size $leaves]
  set largest_leaf($clock) [expr {$leaf_nets($clock) ? [tcl::mathfunc::max {*}[dict values $leaves]] : 0}]
  if {$registers($clock) == 0 || $largest_leaf($clock) > $leaf_limit} {
    set tree_built 0
  }
}

puts ""
set divider_flops 0
foreach clock $clocks {
  incr divider_flops [expr {[dict size $latency($clock)] - $registers($clock)}]
}
puts "clock trees at the $corner corner (ps), without $divider_flops divider flops"
puts [format "%-9s %9s %6s %8s %8s %8s %8s %8s  %s" clock registers leaves "largest" mean min max skew "earliest / latest register"]
foreach clock $clocks {
  if {$registers($clock) == 0} {
    puts [format "%-9s %9d" $clock 0]
    continue
  }
  set ranked [lsort -real -stride 2 -index 1 $sinks($clock)]
  set times [dict values $sinks($clock)]
  set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest($clock) [lindex $ranked 1]
  set latest($clock) [lindex $ranked end]
  puts [format "%-9s %9d %6d %8d %8.1f %8.1f %8.1f %8.1f  %s / %s" $clock $registers($clock) $leaf_nets($clock) \
    $largest_leaf($clock) $mean($clock) $earliest($clock) $latest($clock) [expr {$latest($clock) - $earliest($clock)}] \
    [pin_name [lindex $ranked 0]] [pin_name [lindex $ranked end-1]]]
}

# Without a tree the root drives the registers directly, and insertion delay and skew mean nothing.
puts ""
foreach clock $clocks {
  if {$registers($clock) == 0} {
    fail "tree $clock $corner: no register"
  } elseif {$largest_leaf($clock) > $leaf_limit} {
    fail "tree $clock $corner: not built, one net drives $largest_leaf($clock) register clock pins"
  }
}
if {!$tree_built} {
  fail "figures $corner: not measured, the database has no complete clock tree"
  finish
}

# insertion delay and skew within each clock
foreach clock $clocks {
  if {$corner eq "slow"} {
    verdict [expr {abs($mean($clock) - $insertion_target) <= $insertion_tolerance}] \
      [format "insertion %s %s: mean %.1f ps, target %.0f +- %.0f ps" $clock $corner $mean($clock) $insertion_target $insertion_tolerance]
  }
  set skew [expr {$latest($clock) - $earliest($clock)}]
  verdict [expr {$skew <= $skew_limit}] [format "skew %s %s: %.1f ps, limit %.0f ps" $clock $corner $skew $skew_limit]
}

# skew at the crossings of clk_sym with the divided clocks
# A pair is every launching register in the fan-in of an endpoint that the other clock captures.
puts ""
puts "crossings at the $corner corner, capture minus launch arrival (ps)"
puts [format "%-9s %-9s %9s %7s %8s %8s  %s" launch capture endpoints pairs least most "worst pair"]
set crossing_worst 0.0
set crossing_pairs 0
set classes {}
foreach {launch capture} $crossings {
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1]
  set least ""
  set most ""
  set pairs 0
  set worst_pair ""
  foreach end $ends {
    set capture_pin [[$end target_clk_path] pin]
    if {[dict exists $edges($capture) $capture_pin]} {
      set capture_time [dict get $latency($capture) $capture_pin]
    } else {
      set capture_time [clock_latency $capture_pin $capture rise]
    }
    foreach start [get_fanin -to [$end pin] -startpoints_only -flat -trace_arcs enabled] {
      if {![dict exists $latency($launch) $start]} {
        continue
      }
      set skew [expr {$capture_time - [dict get $latency($launch) $start]}]
      incr pairs
      dict lappend classes "$launch $capture [register_class $start] [register_class [$end pin]]" $skew
      if {$least eq "" || $skew < $least} {
        set least $skew
      }
      if {$most eq "" || $skew > $most} {
        set most $skew
      }
      if {$worst_pair eq "" || abs($skew) > abs([lindex $worst_pair 0])} {
        set worst_pair [list $skew [pin_name $start] [pin_name [$end pin]]]
      }
    }
  }
  incr crossing_pairs $pairs
  if {$pairs == 0} {
    puts [format "%-9s %-9s %9d %7d" $launch $capture [llength $ends] 0]
    continue
  }
  puts [format "%-9s %-9s %9d %7d %8.1f %8.1f  %s to %s" $launch $capture [llength $ends] $pairs $least $most \
    [lindex $worst_pair 1] [lindex $worst_pair 2]]
  set crossing_worst [expr {max($crossing_worst, abs($least), abs($most))}]
}

# the same pairs by register class
puts ""
puts "crossing classes at the $corner corner, capture minus launch arrival (ps)"
puts [format "%-9s %-9s %-44s %-44s %6s %8s %8s" launch capture "launching registers" "capturing registers" pairs least most]
dict for {key skews} $classes {
  lassign $key launch capture from to
  set least [tcl::mathfunc::min {*}$skews]
  set most [tcl::mathfunc::max {*}$skews]
  puts [format "%-9s %-9s %-44s %-44s %6d %8.1f %8.1f" $launch $capture $from $to [llength $skews] $least $most]
  verdict [expr {max(abs($least), abs($most)) <= $skew_limit}] \
    [format "crossing class %s to %s %s: %.1f ps, limit %.0f ps" $from $to $corner [expr {max(abs($least), abs($most))}] $skew_limit]
}

# The history ring is written on clk_sym and read on clk_half, so the crossing of a word
# lies inside each macro, between its write and read clock pins.
set ring_macros [get_cells $history_macros]
if {[llength $ring_macros] != 3} {
  fail "history ring $corner: [llength $ring_macros] macros, expected 3"
}
foreach macro $ring_macros {
  set name [string map {\\ {}} [get_full_name $macro]]
  set write_pin [get_pins -of_objects $macro -filter "lib_pin_name == wclk"]
  set read_pin [get_pins -of_objects $macro -filter "lib_pin_name == rclk"]
  set write_time [clock_latency $write_pin clk_sym rise]
  set read_time [clock_latency $read_pin clk_half rise]
  if {$write_time eq "" || $read_time eq ""} {
    fail "history ring $corner: $name has no clk_sym arrival at wclk or no clk_half arrival at rclk"
    continue
  }
  set skew [expr {$read_time - $write_time}]
  puts [format "%-9s %-9s %-44s %-44s %6d %8.1f %8.1f" clk_sym clk_half "$name/wclk" "$name/rclk" 1 $skew $skew]
  verdict [expr {abs($skew) <= $skew_limit}] \
    [format "crossing class history write to read %s %s: %.1f ps, limit %.0f ps" $name $corner $skew $skew_limit]
  set crossing_worst [expr {max($crossing_worst, abs($skew))}]
}

if {$crossing_pairs == 0} {
  fail "crossing skew $corner: no path between clk_sym and a divided clock"
} else {
  verdict [expr {$crossing_worst <= $skew_limit}] \
    [format "crossing skew %s: %.1f ps over %d pairs, limit %.0f ps" $corner $crossing_worst $crossing_pairs $skew_limit]
}

# stamp bits at their first synchronizer stages
# The change point is the data arrival at the first stage from its own launching clk_sym edge,
# less the clk_smp arrival at that stage, for rising and falling data alike.
puts ""
puts "stamp bits at the $corner corner, from the launching clk_sym edge (ps)"
puts [format "%-48s %-5s %8s %8s %8s %8s %8s" "first stage" edge launch "data ^" "data v" capture change]
set change {rise {} fall {}}
set stages [get_cells $stamp_first_stages]
foreach stage $stages {
  set data [get_pins -of_objects $stage -filter "lib_pin_name == D"]
  set clock_pin [lindex [get_pins -of_objects $stage -filter "is_register_clock == 1"] 0]
  set starts {}
  foreach start [get_fanin -to $data -startpoints_only -flat -trace_arcs enabled] {
    if {[dict exists $latency(clk_sym) $start]} {
      lappend starts $start
    }
  }
  set name [string map {\\ {}} [get_full_name $stage]]
  if {[llength $starts] != 1 || $clock_pin eq "" || ![dict exists $latency(clk_smp) $clock_pin]} {
    fail "stamp $corner: $name has [llength $starts] clk_sym launching registers, expected one beside a clk_smp clock"
    continue
  }
  set start [lindex $starts 0]
  set edge [dict get $edges(clk_sym) $start]
  set times [arrivals $data clk_sym $edge]
  set capture_time [dict get $latency(clk_smp) $clock_pin]
  set points {}
  foreach transition {rise fall} {
    lappend points [expr {[dict exists $times $transition] ? [dict get $times $transition] - $capture_time : ""}]
  }
  set points [lsearch -all -inline -not -exact $points ""]
  if {![llength $points]} {
    fail "stamp $corner: no clk_sym data arrival at $name"
    continue
  }
  dict lappend change $edge {*}$points
  puts [format "%-48s %-5s %8.1f %8s %8s %8.1f %8.1f" $name $edge [dict get $latency(clk_sym) $start] \
    [expr {[dict exists $times rise] ? [format %.1f [dict get $times rise]] : "-"}] \
    [expr {[dict exists $times fall] ? [format %.1f [dict get $times fall]] : "-"}] \
    $capture_time [tcl::mathfunc::max {*}$points]]
}

set counted [expr {[llength $stages] == 16}]
foreach edge {rise fall} {
  if {[llength [dict get $change $edge]] < 8} {
    set counted 0
  }
}
if {!$counted} {
  fail "stamp $corner: expected 8 rising and 8 falling first stages, found [llength $stages] stages"
} else {
  set all_points [concat [dict get $change rise] [dict get $change fall]]
  foreach {label points} [list rising [dict get $change rise] falling [dict get $change fall] "both groups" $all_points] {
    set spread [expr {[tcl::mathfunc::max {*}$points] - [tcl::mathfunc::min {*}$points]}]
    verdict [expr {$spread <= $spread_limit}] \
      [format "stamp spread %s %s: %.1f ps, limit %.0f ps" $label $corner $spread $spread_limit]
  }
}

finish
