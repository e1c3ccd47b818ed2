# worst setup and hold slack at each port, as the hand-off check compares them
# A clock port or a port held by case analysis has no budget of its own.
proc port_budgets {path} {
  set file [open $path w]
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set direction [sta::pin_direction $pin]
    if {[sta::is_clock_src $pin] || [sta::is_clock $pin]} {
      set line "clock - -"
    } elseif {[sta::pin_case_logic_value $pin] ne "X"} {
      set line "constant - -"
    } else {
      set slacks {}
      foreach property {slack_max slack_min} {
        set slack [get_property $port $property]
        lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e29 ? [format %.3f $slack] : "none"}]
      }
      set line "timed [join $slacks]"
    }
    puts $file "[get_full_name $port] $direction $line"
  }
  close $file
}
