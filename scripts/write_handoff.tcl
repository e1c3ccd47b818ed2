set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/scripts/handoff_views.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_WRITE)
set out [file normalize $::env(HANDOFF)]
set name tqm_${mode}_$corner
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
read_parasitics $spef
with_output_to_variable annotation {report_parasitic_annotation}
set nets [llength [[ord::get_db_block] getNets]]
lassign [bare_drivers $annotation [ord::get_db_block]] bare open_outputs
if {$bare < 0 || $bare > $nets / 100} {
  handoff_fail "parasitics: $spef leaves drivers unannotated\n$annotation"
}
puts "parasitics: $spef, $bare drivers unannotated, $open_outputs outputs on no net apart"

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

# scan enable in shift
# The block's shift constraints hold scan_en at 1, which leaves it without arcs. Here it is
# timed against the three shift clocks with the budget of the other shift ports. scan_mode stays
# at 1, since it selects the mode itself and is static through a test.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  foreach clock {clk_sym clk_smp clk_fab} {
    set edge [at_mean_arrival $clock]
    set_input_delay {*}$edge -max 2500 -add_delay [get_ports scan_en]
    set_input_delay {*}$edge -min 0 -add_delay [get_ports scan_en]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# insertion delay of each clock port
# The mean over a clock's registers at the early and the late edge, as the port delays of the
# block count from the register nearest that mean.
set insertion {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [$clock sources]
  if {[$clock is_generated] || [llength $sources] != 1 || ![sta::Pin_is_top_level_port [lindex $sources 0]]
      || [sta::pin_direction [lindex $sources 0]] ne "input"} {
    continue
  }
  lassign [clock_insertion $clock_name] registers early late
  dict set insertion $clock_name [list $early $late]
  puts [format "insertion %s %s %s: %d registers, mean %.1f ps, early %.1f, late %.1f" \
    $clock_name $corner $mode $registers [expr {($early + $late) / 2}] $early $late]
}

# trim_clk at its pin
# The trim outputs share the clock path up to the clock mux driver with trim_clk, so its
# arrival is taken with the pessimism of that shared part removed, as the block's own
# timing of the trim outputs does.
set trim_pin [sta::get_port_pin [get_ports trim_clk]]
set trim_early [sta::pin_property $trim_pin arrival_min_rise]
set trim_late [sta::pin_property $trim_pin arrival_max_rise]
set shared_setup [path_pessimism [get_ports {trim_data[*]}] max]
set shared_hold [path_pessimism [get_ports {trim_data[*]}] min]
set trim_latency [list [expr {$trim_early + $shared_setup}] [expr {$trim_late - $shared_hold}]]
puts [format "trim_clk %s %s: at the pin early %.1f ps, late %.1f, shared path %.1f and %.1f, source latency %.1f to %.1f" \
  $corner $mode $trim_early $trim_late $shared_setup $shared_hold {*}$trim_latency]

# the constraints as the session holds them, and the port clock of every clock
set written $out/logs/${mode}_${corner}_written.sdc
write_sdc -no_timestamp -digits 4 $written
set file [open $written r]
set held [read $file]
close $file
set origins [clock_origins $held]

# input checks, and the clock arrival at the register of each
# The block bounds each reset pin to the first stages of its synchronizer without clock
# latency. The model holds the clock arrival at that stage in its arc, so the standalone bound
# is the block's less that arrival.
lassign [input_checks $origins] checks reset_arrival

# port budgets of the block, for the check against the models
port_budgets $out/logs/ports_${mode}_$corner.txt

# standalone constraints
if {"sdc" in $views} {
  set file [open $out/$name.sdc w]
  puts -nonewline $file [standalone_sdc $held $mode $corner $origins $insertion $trim_latency $reset_arrival]
  close $file
}

# timing models
if {"lib" in $views} {
  set raw $out/logs/$name.lib
  write_timing_model -library_name $name -cell_name tqm $raw
  set file [open $raw r]
  set text [read $file]
  close $file

  # The model lists the supply ports as plain inputs and gives the cells' area. Supplies become
  # pg pins at the library's voltage, and the area becomes that of the outline.
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  set outline [[ord::get_db_block] getDieArea]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set area [format %.3f [expr {double([$outline dx]) * [$outline dy] / $microns / $microns}]]
  regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text
  regsub {area : [0-9.]+} $text "area : $area;" text
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pin "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    if {![regsub $pin $text "pg_pin(\"$supply\") {\n      pg_type : $type;\n      voltage_name : \"$supply\";\n    }" text]} {
      handoff_fail "model: no supply pin $supply in $raw"
    }
  }

  # The writer gives each output its late edge only, and none to an output launched on a
  # divided clock. Every output arc is measured here at each load of the table instead, the late
  # edges for the model and the early ones for its min library.
  set arcs [output_arcs $origins $spef]
  foreach {side suffix} {max "" min _min} {
    set library ${name}$suffix
    set model [model_text $text $library $side $arcs $checks "tqm, $mode mode, $corner corner, [dict get {max late min early} $side] output edges"]
    set file [open $out/$library.lib w]
    puts -nonewline $file $model
    close $file
  }
  puts "model $name: [dict size $checks] inputs and [dict size $arcs] outputs with arcs"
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
