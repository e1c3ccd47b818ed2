set out [file normalize [lindex $argv 0]]
set root [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out

# libraries
# Slow corner. RVT comes first and sets the units, and the macros come last.
set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libraries $kit/fakeregfile_128x64.lib $kit/fakeram_256x64.lib
read_liberty $libraries

# cells kept out
# DFFHQx4 has no scan twin. The rest follows the platform: small cells that crowd
# the routing, and scan flops that the flow swaps in itself. Clock gates are left
# usable because the RTL instantiates them through its wrapper, and synthesis
# infers none of its own.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# design
set lanes 32
if {[info exists env(LANES)]} {
    set lanes $env(LANES)
}
set rtl $root/rtl
set sources [list $rtl/tqm_pkg.sv]
foreach file [lsort [glob $rtl/*.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
read_rtl -top tqm -parameter LANES=$lanes -ignore_assertions $sources

# unit borders
# The units and bank tiles stay modules, so that every cell name in the layout
# starts with its unit path (u_banks/g_tile[3].u_tile/...). Placement regions,
# the constraints and the per-unit count rely on it.
set_keep_hierarchy {clock_reset sym_tap history ingest window banks bank_tile solver tap_out trim_out core_regs host}

# registers
# Registers keep their names and polarity and are never merged, so that the
# netlist pairs register by register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count 8
read_sdc -read_dir /opt/signoff $root/constraints/tqm_func.sdc
synthesize -effort high -stages $out/stages

# netlist
write_netlist $out/tqm.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt

# cells per unit and threshold share
set units {}
set macros {}
set total 0
set slvt 0
foreach cell [get_cells *] {
    set name [get_name $cell]
    set unit [lindex [split $name /] 0]
    if {$unit eq $name} {
        set unit top
    }
    set master [get_property $cell ref_name]
    if {[string match fake* $master]} {
        dict incr macros $unit
        continue
    }
    dict incr units $unit
    incr total
    if {[string match *_SL $master]} {
        incr slvt
    }
}
set report [open $out/cells.txt w]
puts $report [format "%-16s %8s %8s" unit cells macros]
set macro_total 0
foreach unit [lsort -unique [concat [dict keys $units] [dict keys $macros]]] {
    set counts {}
    foreach table [list $units $macros] {
        lappend counts [expr {[dict exists $table $unit] ? [dict get $table $unit] : 0}]
    }
    puts $report [format "%-16s %8d %8d" $unit {*}$counts]
    incr macro_total [lindex $counts 1]
}
puts $report [format "%-16s %8d %8d" total $total $macro_total]
puts $report [format "SLVT share %.1f%% (%d cells)" [expr {100.0 * $slvt / $total}] $slvt]
close $report

# worst slack per clock
file mkdir $out/slack
set summary [open $out/slack.txt w]
foreach clock [lsort [lmap clock [get_clocks *] {get_name $clock}]] {
    report_checks -to [get_clocks $clock] -format end > $out/slack/$clock.txt
    set file [open $out/slack/$clock.txt]
    set worst none
    regexp {slack (-?[0-9.]+)} [read $file] -> worst
    close $file
    puts $summary [format "%-10s %10s" $clock $worst]
}
close $summary
