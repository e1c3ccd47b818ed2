set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

proc fail {message} {
  puts "SDF FAIL $message"
  exit 1
}

foreach name {SDF_DEF SDF_CORNER SDF_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(SDF_CORNER)
if {$corner ni {SS FF}} {
  fail "corner '$corner' is neither SS nor FF"
}
set def_file $::env(SDF_DEF)
if {![file exists $def_file]} {
  fail "database '$def_file' does not exist"
}
set sdf_file [file normalize $::env(SDF_FILE)]
file mkdir [file dirname $sdf_file]

source $root/scripts/kit.tcl
read_kit_corner $corner

read_def $def_file
set block [ord::get_db_block]

lassign [routed_net_count $block] routed_nets signal_nets
puts "database: $def_file, $routed_nets of $signal_nets signal nets routed"
if {$routed_nets == 0 || $routed_nets < $signal_nets} {
  fail "database: only $routed_nets of $signal_nets signal nets are routed"
}

# extraction
set spef_file [file rootname $sdf_file].spef
if {![write_extracted_spef $spef_file]} {
  fail "parasitics: $spef_file names no '/' divider to replace"
}

# The reader matches SPEF names with the session's divider, not the file's own.
sta::set_path_divider |
read_spef $spef_file
sta::set_path_divider /
with_output_to_variable annotation {report_parasitic_annotation}
lassign [bare_drivers $annotation [ord::get_db_block]] bare open_outputs
if {$bare < 0} {
  fail "parasitics: no count of unannotated drivers"
}
puts "parasitics: $spef_file, $bare of $signal_nets drivers unannotated, $open_outputs outputs on no net apart"
if {$bare > $signal_nets / 100} {
  fail "parasitics: $bare of $signal_nets drivers unannotated"
}

# Clocks are propagated so that every clock pin gets its real slew.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "$root/constraints/tqm_func.sdc"}]
set_propagated_clock [all_clocks]

write_sdf -divider / -digits 4 -no_timestamp $sdf_file
set cells [llength [get_cells *]]
puts "SDF PASS $corner corner: $sdf_file for $cells instances"
