#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh tools/eqcheck/pair.tcl GOLDEN CANDIDATE FOLDER"
    exit 2
}
lassign [lmap path $argv {file normalize $path}] golden candidate folder

# job folder, resolved, with the inputs one level below
set job [file dirname [file normalize [file join $folder in]]]
file delete -force $job
file mkdir $job/in
file copy $golden $job/in/golden.v
file copy $candidate $job/in/candidate.v

set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set command [list eqcheck in/golden.v in/candidate.v --top tqm --paired]
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach library [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
            lappend command --lib $library
        }
    }
}
lappend command --lib $kit/fakeregfile_128x64.lib --lib $kit/fakeram_256x64.lib

# Registers pair by name, in functional mode with scan_en low, and every point that differs
# is listed.
lappend command --const scan_en=0 --const scan_mode=0 --clock clk_sym --clock clk_smp --clock clk_fab \
    --threads 4 --wall 600 --report pair.json --log pair.log
cd $job
set status 0
if {[catch {exec -ignorestderr {*}$command > pair.out 2>@1} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 5}]
}
set file [open pair.out]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(diagnosis|first difference|EQUIVALENT|NOT EQUIVALENT|INCONCLUSIVE)} $line]} {
        puts [string trim $line]
    }
}
close $file
puts "PAIRED [expr {$status == 0 ? "PASS" : "FAIL"}] (exit $status), report in $job/pair.json"
exit $status
