# kit at one corner
# Each corner is read in a session of its own: with two corners loaded a divided clock takes
# the slow latency up to its divider at the fast corner, and a written view takes the slow
# clock-to-output.
proc read_kit_corner {corner} {
  set kit $::platform_dir
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach flavour $::vt_flavours {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $kit/lef/fakeregfile_128x64.lef
  read_lef $kit/lef/fakeram_256x64.lef
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # The kit holds a later FF view of the RVT simple cells beside the first. Only the first
      # release of each library is read, as at sign-off, so that no cell has two views.
      read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  # The macros have a typical view only, read at both corners.
  read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $kit/lib/NLDM/fakeram_256x64.lib
}

# signal nets with two or more pins, and those of them that have a wire
proc routed_net_count {block} {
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
  return [list $routed_nets $signal_nets]
}

# drivers that the parasitics leave bare, from report_parasitic_annotation, or -1 if its count
# is missing; an output on no net, as every spare cell's, has no parasitics to carry
proc bare_drivers {annotation block} {
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    return -1
  }
  set open_outputs 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        incr open_outputs
      }
    }
  }
  return [list [expr {max(0, $count - $open_outputs)}] $open_outputs]
}

# The kit's RC script gives the cuts a thousandth of their resistance, so the values of the
# flow's settings are set before extraction, as sign-off does. Instance names of the flat
# layout hold '/', so the SPEF names '|' as its divider, or its nets find no instances when it
# is read back. Returns 0 when the file names no '/' divider to replace.
proc write_extracted_spef {spef} {
  foreach {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  file mkdir [file dirname $spef]
  write_spef $spef
  set file [open $spef r]
  set text [read $file]
  close $file
  set replaced [regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]
  set file [open $spef w]
  puts -nonewline $file $text
  close $file
  return $replaced
}
