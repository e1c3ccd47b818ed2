set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_WRITE)
set out [file normalize $::env(HANDOFF)]
file mkdir $out/logs

source $root/scripts/kit.tcl
read_kit_corner $corner

read_def $::env(HANDOFF_DEF)

# parasitics
if {"spef" in $views} {
  set spef $out/tqm_$corner.spef
  write_extracted_spef $spef
} else {
  set spef $::env(HANDOFF_SPEF)
}
# The reader matches SPEF names with the session's divider, not the file's own.
sta::set_path_divider |
read_spef $spef
sta::set_path_divider /
with_output_to_variable annotation {report_parasitic_annotation}
set nets [llength [[ord::get_db_block] getNets]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare] || $bare > $nets / 100} {
  puts "HANDOFF FAIL parasitics: $spef leaves drivers unannotated"
  puts $annotation
  exit 1
}
puts "parasitics: $spef, $bare drivers unannotated"

# constraints without driving cells
# A driving cell on the clock ports enters every arc of the timing model, so the views are
# written without one. The parent's own drivers take its place.
set file [open $::env(HANDOFF_SDC) r]
set text [read $file]
close $file
set dropped [regsub -all -line {^set_driving_cell\s.*$} $text {} text]
set sdc $out/logs/${mode}_$corner.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
puts "constraints: $::env(HANDOFF_SDC), $dropped set_driving_cell lines dropped"

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# views
if {"sdc" in $views} {
  write_sdc -no_timestamp -digits 4 $out/tqm_$mode.sdc
}
if {"lib" in $views} {
  set model $out/tqm_$corner.lib
  write_timing_model -library_name tqm_$corner -cell_name tqm $model

  # The model lists the supply ports as plain inputs and gives the cells' area. Supplies become
  # pg pins at the library's voltage, and the area becomes that of the outline.
  set file [open $model r]
  set text [read $file]
  close $file
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  set outline [[ord::get_db_block] getDieArea]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set area [format %.3f [expr {double([$outline dx]) * [$outline dy] / $microns / $microns}]]
  regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text
  regsub {area : [0-9.]+} $text "area : $area;" text
  foreach {name type} {VDD primary_power VSS primary_ground} {
    set pin "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    if {![regsub $pin $text "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }" text]} {
      puts "HANDOFF FAIL model: no supply pin $name in $model"
      exit 1
    }
  }
  set file [open $model w]
  puts -nonewline $file $text
  close $file
}
if {"lef" in $views} {
  write_abstract_lef $out/tqm.lef
}
if {"verilog" in $views} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/tqm_logical.v
}
puts "views $corner $mode: $views written"
