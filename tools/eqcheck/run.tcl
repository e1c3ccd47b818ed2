#!/usr/bin/env tclsh

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh tools/eqcheck/run.tcl LAYOUT FOLDER \[STAGES\]"
    exit 2
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
set layout [file normalize [lindex $argv 0]]
set stages [lindex $argv 2]

# job folder
# The checker refuses a path through a link and inputs in its own folder, so
# the job runs in the resolved folder with its inputs one level below.
set job [file dirname [file normalize [file join [lindex $argv 1] in]]]
file mkdir $job
file delete -force $job/in {*}[glob -nocomplain -directory $job *.yaml *.json *.log]
file mkdir $job/in

# netlist of a stage that writes only its DEF
set netlist $layout
if {[file extension $layout] eq ".def"} {
    set netlist $job/in/layout.v
    set env(LAYOUT_DEF) $layout
    set env(LAYOUT_NETLIST) $netlist
    if {[catch {exec laypnr -no_splash -exit -threads 4 $root/tools/eqcheck/netlist.tcl >& $job/netlist.log}]} {
        puts stderr "EQUIVALENCE FAIL: no netlist was written from $layout, see $job/netlist.log"
        exit 5
    }
}

# libraries
set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libraries $kit/fakeregfile_128x64.lib $kit/fakeram_256x64.lib

# reference from the RTL, without the scan outputs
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
set command [list gatesyn ref --top tqm -G LANES=$lanes --ignore-assertions --remove-port scan_out]
foreach library $libraries {
    lappend command --lib $library
}
lappend command -o $job/in/tqm_ref.v {*}$sources
# A reference that can't be written ends the run as a refused golden would.
if {[catch {exec -ignorestderr {*}$command >@ stdout 2>@ stderr}]} {
    puts stderr "EQUIVALENCE FAIL: the reference could not be written from the RTL"
    exit 4
}

# netlist with each clock gate copy of the layout merged into its gate
# The copies are state elements that the RTL lacks; the script merges a copy only where its
# clock, enable and test enable come from its gate's nets through buffers alone.
set merged $job/in/merged.v
if {[catch {exec python3 $root/scripts/merge_gate_copies.py $netlist $merged} message]} {
    puts stderr $message
    puts stderr "EQUIVALENCE FAIL: the clock gate copies of $netlist could not be merged"
    exit 3
}
puts $message

# netlist with the scan outputs turned into inner nets
set file [open $merged]
set text [read $file]
close $file
set edits 0
if {[regexp -indices -lineanchor {^module\s+tqm\M} $text found]} {
    set start [lindex $found 0]
    set end [string first ";" $text $start]
    set head [string range $text $start $end]
    set edits [regsub {,\s*scan_out\M} $head {} head]
    set text [string replace $text $start $end $head]
    incr edits [regsub {\n\s*output\s+\[15:0\]\s+scan_out\s*;} $text "\n  wire \[15:0\] scan_out;" text]
}
if {$edits != 2} {
    puts stderr "EQUIVALENCE FAIL: no module tqm with a 16-bit scan_out output in $netlist"
    exit 3
}
set file [open $job/in/tqm.v w]
puts -nonewline $file $text
close $file
file delete $job/in/layout.v $merged

set hints {}
if {$stages ne ""} {
    file copy -force [file normalize $stages] $job/in/stages
    set hints 'in/stages'
}

# one job for each value of scan_mode, with scan_en held low in both
set file [open $root/tools/eqcheck/tqm.yaml]
set template [read $file]
close $file
set quoted [lmap library $libraries {string cat ' $library '}]
set meanings {1 "a difference" 2 "no answer" 3 "netlist refused" 4 "job refused"}
set result 0
foreach {mode scan_mode} {func 0 scan 1} {
    set map [list @LIBERTY@ [join $quoted {, }] @HINTS@ $hints @SCAN_MODE@ $scan_mode @MODE@ $mode]
    set file [open $job/$mode.yaml w]
    puts -nonewline $file [string map $map $template]
    close $file

    # Only exit 0 is a proof. A difference gives 1 and no answer gives 2.
    cd $job
    set status 0
    if {[catch {exec -ignorestderr eqcheck --config $mode.yaml >@ stdout 2>@ stderr} message options]} {
        set code [dict get $options -errorcode]
        set status 5
        if {[lindex $code 0] eq "CHILDSTATUS"} {
            set status [lindex $code 2]
        }
    }
    set meaning "not run"
    if {[dict exists $meanings $status]} {
        set meaning [dict get $meanings $status]
    }
    if {$status == 0} {
        puts "EQUIVALENCE PASS $mode, report in $job/$mode.json"
    } else {
        puts "EQUIVALENCE FAIL $mode: $meaning (exit $status), report in $job/$mode.json"
        if {$result == 0} {
            set result $status
        }
    }
}
exit $result
