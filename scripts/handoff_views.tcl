source [file join [file dirname [info script]] port_budgets.tcl]

proc handoff_fail {message} {
  puts "HANDOFF FAIL $message"
  exit 1
}

# {registers early late} of a clock port in ps, over the registers that sign-off's mean counts
# (the sinks of the tree at their active edge, macros, clock gates and dividers aside)
proc clock_insertion {name} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $name]} {
    handoff_fail "insertion: clock $name reaches no register"
  }
  set early {}
  set late {}
  dict for {pin corners} [dict get $all $name] {
    set arrival [pin_arrival $pin $name]
    if {![llength $arrival]} {
      handoff_fail "insertion: clock $name has no arrival at [get_full_name $pin]"
    }
    lassign $arrival pin_early pin_late
    lappend early $pin_early
    lappend late $pin_late
  }
  set count [llength $early]
  list $count [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$early] / $count}]] \
    [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$late] / $count}]]
}

# {early late} arrival of clock name at one register clock pin, at its active edge, in the
# timer's units; empty where the clock does not reach the pin
proc pin_arrival {pin name} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  set times {min {} max {}}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      if {[lindex $key 0] eq $name} {
        dict lappend times $side $time
      }
    }
  }
  if {![llength [dict get $times min]] || ![llength [dict get $times max]]} {
    return {}
  }
  list [tcl::mathfunc::min {*}[dict get $times min]] [tcl::mathfunc::max {*}[dict get $times max]]
}

# {early late} clock arrival in ps of clock name at one register clock pin, at its active edge
proc reference_arrival {pin_name name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    handoff_fail "reference pin $pin_name: not in the design"
  }
  set arrival [pin_arrival $pin $name]
  if {![llength $arrival]} {
    handoff_fail "reference pin $pin_name: no arrival of $name"
  }
  lmap time $arrival {sta::time_sta_ui $time}
}

# the common clock path pessimism that the timer removes on the worst path to the ports
proc path_pessimism {ports side} {
  with_output_to_variable report [list report_checks -to $ports -path_delay $side -format full_clock -digits 4]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $report -> value]} {
    handoff_fail "no $side path to [get_full_name [lindex $ports 0]]\n$report"
  }
  expr {abs($value)}
}

# create_generated_clock commands of a written SDC, by clock name
proc generated_clocks {text} {
  set found {}
  foreach line [split [string map {"\\\n" " "} $text] "\n"] {
    if {[regexp {^create_generated_clock -name (\S+) (.*)$} $line -> name rest]} {
      dict set found $name $rest
    }
  }
  return $found
}

# {port relation rise fall} of every clock: the clock port that it comes from, the
# create_generated_clock options that relate it to that port, and the port clock's edges on
# which it rises and falls
proc clock_origins {text} {
  set generated [generated_clocks $text]
  set origins {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $generated $name]} {
      dict set origins $name [list [get_full_name [lindex [$clock sources] 0]] {} rise fall]
    }
  }
  set open [dict keys $generated]
  while {[llength $open]} {
    set left {}
    foreach name $open {
      set options [dict get $generated $name]
      if {![regexp {\-master_clock \[get_clocks \{(\S+)\}\]} $options -> master]} {
        if {![regexp {\-source \[get_ports \{(\S+)\}\]} $options -> port]} {
          handoff_fail "clocks: no master for $name"
        }
        set master [dict keys [dict filter $origins script {key value} {expr {[lindex $value 0] eq $port && [lindex $value 1] eq ""}}]]
      }
      if {![dict exists $origins $master]} {
        lappend left $name
        continue
      }
      lassign [dict get $origins $master] port relation rise fall
      if {[regexp {\-divide_by 1\M} $options] && ![regexp {\-invert} $options]} {
        dict set origins $name [list $port $relation $rise $fall]
      } elseif {$relation eq "" && [regexp {\-edges \{(\d+) (\d+) (\d+)\}} $options -> first second third]} {
        dict set origins $name [list $port "-edges {$first $second $third}" \
          [expr {$first % 2 ? "rise" : "fall"}] [expr {$second % 2 ? "rise" : "fall"}]]
      } else {
        handoff_fail "clocks: $name is related to its master in a way the views do not carry: $options"
      }
    }
    if {[llength $left] == [llength $open]} {
      handoff_fail "clocks: no origin for $left"
    }
    set open $left
  }
  return $origins
}

# The reader matches SPEF names with the session's divider, not the file's own.
proc read_parasitics {spef} {
  sta::set_path_divider |
  read_spef $spef
  sta::set_path_divider /
}

# Output arcs measured at each load of the model's table, with the delay from the clock edge at
# the clock port. Paths from input ports are no arcs of a register. The first load is that of
# the constraints. A load set after the parasitics are read is timed wrongly, so they are read
# again at every other load.
set output_loads {5 1.44 11.52 23.04 46.08}
proc output_arcs {origins spef} {
  set outputs {}
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    if {![sta::is_clock $pin] && ![sta::is_clock_src $pin]} {
      lappend outputs $port
    }
  }
  set delays {}
  set slews {}
  foreach load $::output_loads {
    if {$load != [lindex $::output_loads 0]} {
      set_load -pin_load $load $outputs
      read_parasitics $spef
    }
    # the path iterators read the arrivals as they stand
    sta::worst_slack_cmd max
    foreach port $outputs {
      set name [get_full_name $port]
      set pin [sta::get_port_pin $port]
      set vertex [lindex [$pin vertices] 0]
      set found {}
      foreach rf {rise fall} {
        foreach side {min max} {
          set paths [$vertex path_iterator $rf $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[sta::Pin_is_top_level_port [[$path start_path] pin]]} {
              continue
            }
            if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock mark]} {
              continue
            }
            lassign [dict get $origins $clock] source relation on_rise on_fall
            set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]]
            set key [list $source [expr {$clock_edge eq "rise" ? $on_rise : $on_fall}] $side $rf]
            if {![dict exists $found $key] || ($side eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
              dict set found $key $time
            }
          }
          $paths finish
        }
      }
      dict for {key time} $found {
        dict lappend delays [list $name {*}$key] $time
      }
      if {[dict size $found]} {
        foreach side {min max} {
          foreach rf {rise fall} {
            dict lappend slews [list $name $side $rf] [sta::pin_property $pin slew_${side}_$rf]
          }
        }
      }
    }
  }

  # {port {arcs {{clock_port edge} {side {rf values}}} slews {side {rf values}}}}
  set arcs {}
  dict for {key times} $delays {
    lassign $key name source edge side rf
    if {[llength $times] != [llength $::output_loads]} {
      handoff_fail "model: $name from $source has $side $rf delays at [llength $times] of [llength $::output_loads] loads"
    }
    dict set arcs $name arcs [list $source $edge] $side $rf $times
  }
  dict for {key values} $slews {
    lassign $key name side rf
    dict set arcs $name slews $side $rf $values
  }
  return $arcs
}

# Input checks from the block's own paths: {port {{clock_port edge check} {rf ps}}}, where a
# setup value is the data delay and setup time less the clock arrival at the register, and a
# hold value the clock arrival and hold time less the data delay. Recovery and removal count as
# setup and hold. The clock arrival at the register of each port's setup value comes with them.
proc input_checks {origins} {
  set checks {}
  set bounded {}
  foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock $pin] || [sta::is_clock_src $pin] || [sta::pin_case_logic_value $pin] ne "X"} {
      continue
    }
    set name [get_full_name $port]
    # The ends of one search are gone after the next, so each is read before the next starts.
    foreach direction {rise fall} {
      foreach end [find_timing_paths -${direction}_from $port -path_delay min_max -group_path_count 64] {
        if {![$end is_check] && ![$end is_path_delay]} {
          continue
        }
        set path [$end path]
        set start [$path start_path]
        set clock_path [$end target_clk_path]
        if {$start eq "NULL" || $clock_path eq "NULL" || ![regexp {^\S+ \S+ ([\^v])} [$start tag] -> data_mark]
            || ![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v])} [$clock_path tag] -> clock clock_mark]} {
          handoff_fail "model: no clock for the path from $name to [get_full_name [$end pin]]"
        }
        lassign [dict get $origins $clock] source relation on_rise on_fall
        if {$relation ne ""} {
          handoff_fail "model: $name is captured on $clock, which the model cannot relate to $source"
        }
        set role [$end check_role]
        if {$role in {setup recovery}} {
          set check setup
        } elseif {$role in {hold removal}} {
          set check hold
        } else {
          continue
        }
        set data [sta::time_sta_ui [expr {[$end data_arrival_time] - [$start arrival]}]]
        set margin [sta::time_sta_ui [$end margin]]
        set key [list $name $source [expr {$clock_mark eq "^" ? $on_rise : $on_fall}] $check [expr {$data_mark eq "^" ? "rise" : "fall"}]]
        if {[$end is_path_delay]} {
          lappend bounded [list $key $data $margin [get_full_name [sta::Pin_instance [$end pin]]]]
        } else {
          set latency [sta::time_sta_ui [$end target_clk_delay]]
          keep_check checks $key [expr {$check eq "setup" ? $data + $margin - $latency : $latency + $margin - $data}] $latency
        }
      }
    }
  }

  # The clock arrival at a register that a bound reaches is read once its searches are done.
  foreach item $bounded {
    lassign $item key data margin instance
    set check [lindex $key 3]
    foreach pin [get_pins -of_objects [get_cells $instance]] {
      if {[sta::is_clock $pin] && [sta::pin_direction $pin] eq "input"} {
        set latency [sta::pin_property $pin [expr {$check eq "setup" ? "arrival_min_rise" : "arrival_max_rise"}]]
        keep_check checks $key [expr {$check eq "setup" ? $data + $margin - $latency : $latency + $margin - $data}] $latency
      }
    }
  }
  set arcs {}
  set latencies {}
  dict for {key entry} $checks {
    lassign $key name source edge check rf
    lassign $entry value latency
    dict set arcs $name [list $source $edge $check] $rf $value
    if {$check eq "setup"} {
      dict set latencies $name $latency
    }
  }
  return [list $arcs $latencies]
}

# the larger check value of a key, with the clock arrival at its register
proc keep_check {variable key value latency} {
  upvar $variable checks
  if {![dict exists $checks $key] || $value > [lindex [dict get $checks $key] 0]} {
    dict set checks $key [list $value $latency]
  }
}

# values in the order of the loads, which the table takes in increasing order
proc liberty_values {values} {
  set pairs [lsort -real -index 0 [lmap load $::output_loads value $values {list $load $value}]]
  return "values(\"[join [lmap pair $pairs {format %.4f [lindex $pair 1]}] {, }]\");"
}

# timing groups of one output, for the late (max) or early (min) edges
proc output_groups {entry side} {
  set groups {}
  dict for {arc sides} [dict get $entry arcs] {
    lassign $arc source edge
    if {![dict exists $sides $side]} {
      continue
    }
    append groups "      timing() {\n        related_pin : \"$source\";\n        timing_type : [dict get {rise rising fall falling} $edge]_edge;\n"
    foreach rf {rise fall} {
      if {![dict exists $sides $side $rf]} {
        continue
      }
      append groups "        cell_$rf\(handoff_load) {\n          [liberty_values [dict get $sides $side $rf]]\n        }\n"
      append groups "        ${rf}_transition\(handoff_load) {\n          [liberty_values [dict get $entry slews $side $rf]]\n        }\n"
    }
    append groups "      }\n"
  }
  return $groups
}

# setup and hold groups of one input
proc input_groups {entry} {
  set groups {}
  dict for {arc values} $entry {
    lassign $arc source edge check
    append groups "      timing() {\n        related_pin : \"$source\";\n        timing_type : ${check}_[dict get {rise rising fall falling} $edge];\n"
    foreach rf {rise fall} {
      if {[dict exists $values $rf]} {
        append groups "        ${rf}_constraint(scalar) {\n          values(\"[format %.4f [dict get $values $rf]]\");\n        }\n"
      }
    }
    append groups "      }\n"
  }
  return $groups
}

# the writer's model with every output arc replaced by the measured ones of one side
proc model_text {text library side arcs checks comment} {
  regsub {^library \(\S+\)} $text "library ($library)" text
  regsub {comment\s*: "[^"]*";} $text "comment : \"$comment\";" text
  set template "  lu_table_template(handoff_load) {\n    variable_1 : total_output_net_capacitance;\n    index_1(\"[join [lsort -real $::output_loads] {, }]\");\n  }\n"
  if {![regsub {\n(  type \(|  cell \()} $text "\n$template\\1" text]} {
    handoff_fail "model: no place for the load template in $library"
  }
  set lines {}
  set pin {}
  foreach line [split $text "\n"] {
    if {[regexp {^    pin\("(.+)"\) \{$} $line -> name]} {
      set pin [list $line]
      continue
    }
    if {![llength $pin]} {
      lappend lines $line
      continue
    }
    lappend pin $line
    if {$line ne "    \}"} {
      continue
    }
    if {[lsearch -regexp $pin {^      direction : (input|output);}] < 0} {
      lappend lines {*}$pin
    } else {
      set keep [lsearch -regexp $pin {^      capacitance : }]
      lappend lines {*}[lrange $pin 0 [expr {$keep - 1}]]
      # The output arcs hold the block's own wire to the pin, so an output adds no load.
      if {[lsearch -exact $pin "      direction : output;"] >= 0} {
        lappend lines "      capacitance : 0.0000;"
      } else {
        lappend lines [lindex $pin $keep]
      }
      if {[lsearch -exact $pin "      clock : true;"] >= 0} {
      } elseif {[dict exists $arcs $name]} {
        lappend lines {*}[split [string trimright [output_groups [dict get $arcs $name] $side] "\n"] "\n"]
      } elseif {[dict exists $checks $name]} {
        lappend lines {*}[split [string trimright [input_groups [dict get $checks $name]] "\n"] "\n"]
      }
      lappend lines "    \}"
    }
    set pin {}
  }
  return [join $lines "\n"]
}

# The written SDC with numbers in place of internal objects, so that it resolves against the
# timing model alone: port delays count from the clock edge at the block's pins, the divided
# clocks and the exceptions between the block's own registers are left to the model, and
# trim_clk is generated from its clock port with its measured latency.
proc standalone_sdc {text mode corner origins insertion trim_latency reset_arrival} {
  set lines [list "# tqm, $mode mode, $corner corner: port delays count from the clock edge at the block's pins"]
  set dropped {}
  set kept_clocks {}
  foreach line [split [string map {"\\\n" " "} $text] "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set command [lindex [split $line] 0]
    set inner [regexp {\[get_(pins|cells|nets) } $line]
    switch -- $command {
      current_design - set_propagated_clock - set_timing_derate {
        dict incr dropped $command
      }
      create_clock {
        regexp {\-name (\S+)} $line -> clock
        lappend kept_clocks $clock
        lappend lines $line
      }
      create_generated_clock {
        regexp {\-name (\S+)} $line -> clock
        if {[regexp {\[get_ports \{(\S+)\}\]$} $line -> port]} {
          lassign [dict get $origins $clock] source relation
          if {$relation eq ""} {
            set relation "-divide_by 1"
          }
          lappend kept_clocks $clock
          lappend lines "create_generated_clock -name $clock -source \[get_ports {$source}\] -master_clock \[get_clocks {$source}\] $relation \[get_ports {$port}\]"
          if {$clock eq "trim_clk"} {
            lassign $trim_latency early late
            lappend lines [format "set_clock_latency -source -early %.4f \[get_clocks {%s}\]" $early $clock]
            lappend lines [format "set_clock_latency -source -late %.4f \[get_clocks {%s}\]" $late $clock]
            # Its data leaves on every edge of the clock it is divided from, so the port
            # clock's edge before each of its own edges launches it.
            if {[regexp {^-edges \{(\d+) \d+ (\d+)\}} $relation -> first third]} {
              set cycles [expr {($third - $first) / 2}]
              lappend lines "set_multicycle_path -setup -start $cycles -from \[get_clocks {$source}\] -to \[get_clocks {$clock}\]"
              lappend lines "set_multicycle_path -hold -start [expr {$cycles - 1}] -from \[get_clocks {$source}\] -to \[get_clocks {$clock}\]"
            }
          }
        } else {
          dict incr dropped "generated clock $clock"
        }
      }
      set_clock_uncertainty {
        if {[lindex $line end] in $kept_clocks} {
          lappend lines $line
        } else {
          dict incr dropped $command
        }
      }
      set_case_analysis - set_load {
        if {$inner} {
          dict incr dropped "$command on inner pins"
        } else {
          lappend lines $line
        }
      }
      set_input_delay - set_output_delay {
        if {![regexp {^\S+ (-?[0-9.]+) (.*) (\[get_ports \{[^\}]*\}\])$} $line -> value options ports]
            || ![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
          handoff_fail "standalone $mode $corner: cannot read '$line'"
        }
        if {![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $options -> reference]} {
          lappend lines $line
          continue
        }
        regsub {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $options "" options
        regsub {\-clock \[get_clocks \{\S+\}\]\s*} $options "" options
        if {![dict exists $insertion $clock]} {
          handoff_fail "standalone $mode $corner: no insertion delay of $clock for '$line'"
        }
        # The block's delay counts from the clock edge at its reference register, which lies
        # up to 2.4 ps from the clock's mean in shift mode (run 027), so that register's own
        # arrival is added, early for -min and late for -max.
        lassign [reference_arrival $reference $clock] early late
        set sides [regexp -all -inline {\-min|\-max} $options]
        if {![llength $sides]} {
          set sides {-min -max}
        }
        set options [string trim [regsub -all {\s*-m(in|ax)\M} $options ""]]
        foreach side $sides {
          set shift [expr {$side eq "-max" ? $late : $early}]
          set number [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
          lappend lines [regsub -all {\s+} [format "%s %.4f -clock \[get_clocks {%s}\] %s %s %s" $command $number $clock $side $options $ports] " "]
        }
      }
      set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
        if {!$inner} {
          lappend lines $line
          continue
        }
        # An exception from a reset pin to its synchronizer keeps its pin. The bound still
        # ignores clock latency, so that it takes no clock uncertainty, as in the block.
        if {![regexp {^(.*?)-from \[get_ports \{(\S+)\}\] -to (?:\[get_cells \{[^\}]*\}\]|\[list(?: \[get_cells \{[^\}]*\}\])+\])(.*)$} $line -> head port tail]} {
          dict incr dropped "$command between inner registers"
          continue
        }
        if {$command eq "set_max_delay"} {
          if {![regexp {\-ignore_clock_latency} $head] || ![dict exists $reset_arrival $port]} {
            handoff_fail "standalone $mode $corner: no arrival to take from '$line'"
          }
          set bound [expr {[string trim $tail] - [dict get $reset_arrival $port]}]
          lappend lines [format "set_max_delay -ignore_clock_latency -from \[get_ports {%s}\] %.4f" $port $bound]
        } else {
          lappend lines [string trim "[string trim $head] -from \[get_ports {$port}\]$tail"]
        }
      }
      default {
        handoff_fail "standalone $mode $corner: no rule for '$command'"
      }
    }
  }
  puts "standalone $mode $corner: [expr {[llength $lines] - 1}] commands, dropped [join [lmap {what count} $dropped {set _ "$count $what"}] {, }]"
  return "[join $lines "\n"]\n"
}
