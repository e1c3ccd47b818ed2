#!/usr/bin/env tclsh

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh tools/eqcheck/run.tcl NETLIST FOLDER \[STAGES\]"
    exit 2
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
set netlist [file normalize [lindex $argv 0]]
set stages [lindex $argv 2]

# job folder
# The checker refuses a path through a link and inputs in its own folder, so
# the job runs in the resolved folder with its inputs one level below.
set job [file dirname [file normalize [file join [lindex $argv 1] in]]]
file delete -force $job/in
file mkdir $job/in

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
set sources [list $root/rtl/tqm_pkg.sv]
foreach file [lsort [glob $root/rtl/*.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
set command [list gatesyn ref --top tqm -G LANES=$lanes --ignore-assertions --remove-port scan_out]
foreach library $libraries {
    lappend command --lib $library
}
lappend command --findings $job/in/tqm_ref.found -o $job/in/tqm_ref.v {*}$sources
# A reference that can't be written ends the run as a refused golden would.
if {[catch {exec -ignorestderr {*}$command >@ stdout 2>@ stderr}]} {
    puts stderr "equivalence: the reference could not be written from the RTL"
    exit 4
}

# An x, an undriven net or a case without a full decode in the RTL may take any
# value in the netlist, so the job accepts any value there.
set golden_x free
set file [open $job/in/tqm_ref.found]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $file

# netlist with the scan outputs turned into inner nets
set file [open $netlist]
set text [read $file]
close $file
set start [string first "\nmodule tqm" $text]
set end [string first ";" $text $start]
set head [regsub {,\s*scan_out\M} [string range $text $start $end] {}]
set text [string replace $text $start $end $head]
regsub {\n\s*output\s+\[15:0\]\s+scan_out\s*;} $text "\n  wire \[15:0\] scan_out;" text
set file [open $job/in/tqm.v w]
puts -nonewline $file $text
close $file

set hints {}
if {$stages ne ""} {
    file copy -force [file normalize $stages] $job/in/stages
    set hints 'in/stages'
}

# job
set file [open $root/tools/eqcheck/tqm.yaml]
set template [read $file]
close $file
set quoted [lmap library $libraries {string cat ' $library '}]
set text [string map [list @LIBERTY@ [join $quoted {, }] @GOLDEN_X@ $golden_x @HINTS@ $hints] $template]
set file [open $job/job.yaml w]
puts -nonewline $file $text
close $file

# Only exit 0 is a proof. A difference gives 1 and no answer gives 2.
cd $job
set status 0
if {[catch {exec -ignorestderr eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    set status 5
    if {[lindex $code 0] eq "CHILDSTATUS"} {
        set status [lindex $code 2]
    }
}
puts "equivalence: exit $status, report in $job/report.json"
exit $status
