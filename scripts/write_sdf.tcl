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

# kit at one corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # Only the first release of each library is read, as at sign-off, because the kit
    # holds a later FF view of the RVT simple cells beside the first.
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
  }
}
# The macros have a typical view only, read at both corners.
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

read_def $def_file
set block [ord::get_db_block]

set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
puts "database: $def_file, $routed_nets of $signal_nets signal nets routed"
if {$routed_nets == 0 || $routed_nets < $signal_nets} {
  fail "database: only $routed_nets of $signal_nets signal nets are routed"
}

# extraction
# The kit's RC script gives the cuts a thousandth of their resistance, so the
# values of the flow's settings are set first, as sign-off does.
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file [file rootname $sdf_file].spef
write_spef $spef_file

# Instance names of the flat layout hold '/', so the SPEF must name another
# divider, or its nets find no instances when it is read back.
set file [open $spef_file r]
set text [read $file]
close $file
if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
  fail "parasitics: $spef_file names no '/' divider to replace"
}
set file [open $spef_file w]
puts -nonewline $file $text
close $file

# The reader matches SPEF names with the session's divider, not the file's own.
sta::set_path_divider |
read_spef $spef_file
sta::set_path_divider /
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
  fail "parasitics: no count of unannotated drivers"
}
puts "parasitics: $spef_file, $bare of $signal_nets drivers unannotated"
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
