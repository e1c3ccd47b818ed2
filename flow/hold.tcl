# Hold repair with the kit's hold delay cells.
# The kit bars every cell named *xp* (flow/setup.tcl), and that bars its hold buffers HB1xp67 to
# HB4xp67 too. Run 020's repair padded hold with 820 BUFx2 and BUFx4 cells, 104 um2 of the
# 204 um2 that the layout added after placement. HB4xp67 takes 36 ps at the fast corner in the
# area of a BUFx4 (0.102 um2), against 15 ps for a BUFx2 (0.073 um2), so the same hold costs
# about two fifths less area. They are freed in RVT only, and only while hold is repaired:
# setup repair and the resizer keep to the stock buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Once the rows filled up, the repair put no hold cell on a path whose cells belong to a region,
# though the regions stand at 64%: the ECO of a trial layout of run 021 mended 4 of 525 ends
# under the margin, and with the members out of their regions all of them. The members leave
# their regions while it runs and go back after; new cells join the region that they stand in
# (adopt_cells). The router's own options for the repair are in the hook hold_repair
# (FLOW_HOOKS); without it the plain repair runs.
proc repair_hold {block} {
  foreach name $::hold_delay_cells {
    if {[llength [get_lib_cells -quiet $name]] == 0} {
      error "hold: no hold delay cell $name in the libraries"
    }
  }
  set members {}
  foreach region [$block getRegions] {
    set insts [$region getRegionInsts]
    lappend members $region [lmap inst $insts {$inst getName}]
    foreach inst $insts {
      $region removeInst $inst
    }
  }
  unset_dont_use $::hold_delay_cells
  run_hook hold_repair
  if {[info procs ::hook_hold_repair] eq ""} {
    repair_timing -hold -hold_margin $::hold_margin
  }
  set_dont_use $::hold_delay_cells
  foreach {region names} $members {
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && $inst ne ""} {
        $region addInst $inst
      }
    }
  }
}
