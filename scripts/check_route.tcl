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
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# pending rows that a miss may stand under
set pending {}
if {[file exists $root/signoff/pending]} {
  set file [open $root/signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

proc is_pending {key} {
  foreach pattern $::pending {
    if {[string match $pattern $key]} {
      return 1
    }
  }
  return 0
}

# unrouted nets
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 5} {
      puts "unrouted: [$net getName]"
    }
  }
}
puts "routing: $unrouted unrouted nets"
if {$unrouted > 0} {
  fail "$unrouted nets have no wires"
}

# router violations
set violations 0
set report [open $::env(CHECK_DRC)]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "routing: $violations router violations"
if {$violations > 0 && ![is_pending tqm:routing]} {
  fail "$violations router violations"
}

# macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced] || [$inst getOrient] ni $macro_orientations} {
    fail "macro [$inst getName] is not placed in R0 or MY"
  }
}

# supplies
foreach net {VDD VSS} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} && [$mterm getName] eq $net && [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$net is not connected"
        break
      }
    }
  }
}

# routed slack, per clock, mode and corner
set report [open $::env(CHECK_SLACK)]
foreach line [lrange [split [read $report] \n] 1 end] {
  if {[llength $line] < 6} {
    continue
  }
  lassign $line clock mode corner period setup hold
  foreach {kind slack} [list setup $setup hold $hold] {
    if {$slack ne "none" && $slack < 0 && ![is_pending tqm:slack:$kind/$mode/$corner]} {
      fail "$kind slack of $clock in $mode at $corner is $slack ps"
    }
  }
}
close $report

if {$failures > 0} {
  puts "route check: $failures failures"
  exit 1
}
puts "route check: passed"
