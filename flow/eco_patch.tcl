source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/eco_settings.tcl
source $flow_dir/eco_common.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_bottom_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set cells [cell_places $block]
set nets [net_pins $block]
global_route -start_incremental

proc found {kind object name} {
  if {$object eq "NULL" || $object eq ""} {
    error "eco: no $kind $name"
  }
  return $object
}

# the patch: new cells at their seeds, their output nets, then every connection
set file [open $::env(ECO_PATCH)]
set lines [split [read $file] \n]
close $file
set removed {}
set added 0
set connected 0
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master_name x y
      set master [master_named $master_name]
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr added
    }
    net {
      lassign $words - name inst pin
      set net [odb::dbNet_create $block $name]
      [found pin [[found cell [$block findInst $inst] $inst] findITerm $pin] $inst/$pin] connect $net
    }
    remove {
      lappend removed [lindex $words 1]
    }
  }
}
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "port"} {
    lassign $words - name kind value
    set port [found port [$block findBTerm $name] $name]
    $port disconnect
    $port connect [found net [$block findNet $value] $value]
    incr connected
    continue
  }
  if {[lindex $words 0] ne "connect"} {
    continue
  }
  lassign $words - inst pin kind value
  if {$kind ne "net"} {
    error "eco: connection $kind of $inst/$pin"
  }
  set iterm [found pin [[found cell [$block findInst $inst] $inst] findITerm $pin] $inst/$pin]
  set net [found net [$block findNet $value] $value]
  # The scan enable trees are held as placement built them; a new flop's enable pin joins one.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch $held
  incr connected
}

# old logic that drives nothing now, and the nets left without pins
foreach name $removed {
  odb::dbInst_destroy [found cell [$block findInst $name] $name]
}
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco: $added cells added, [llength $removed] removed, $connected pins connected, $empty empty nets destroyed"

adopt_cells $block
global_connect
place_and_route_changes $block $cells $nets [stage_output 9_patch_drc.rpt]
file copy -force $::env(ECO_CHAINS) [stage_output scan_chains.txt]
run_hook eco_patch
write_db [stage_output 9_patch.odb]
write_def [stage_output 9_patch.def]
report_design_area
