source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set kit $platform_dir
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeregfile_128x64.lef
read_lef $kit/lef/fakeram_256x64.lef
if {[info exists ::env(DUMP_DEF)]} {
  read_def $::env(DUMP_DEF)
} else {
  read_verilog $::env(DUMP_NETLIST)
  link_design $design
}

# one line a cell, pin and port, with the cell's centre where it is placed
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set line "cell [$inst getName] [$master getName]"
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    append line " [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getPlacementStatus]"
  }
  puts $out $line
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out "pin [$inst getName] [[$iterm getMTerm] getName] [$net getName] [expr {[$iterm isOutputSignal] ? {out} : {in}}]"
  }
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out "port [$port getName] [$net getName] [string tolower [$port getIoType]]"
}
close $out
