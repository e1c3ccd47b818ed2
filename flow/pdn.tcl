source [file join [file dirname [info script]] setup.tcl]

proc strap {grid layer values} {
  array set strap $values
  add_pdn_stripe -grid $grid -layer $layer -width $strap(width) -spacing $strap(spacing) \
    -pitch $strap(pitch) -offset $strap(offset)
}

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $strap_m5
strap core M6 $strap_m6
strap core M7 $strap_m7
strap core M8 $strap_m8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}

# macro grids
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} \
  -halo [list $strap_halo $strap_halo $strap_halo $strap_halo]
strap macros M5 $strap_macro_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# straps that meet the edge on lower layers make pins there too: the supply pins are the top straps alone
foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}

run_hook pdn
write_db [stage_output 3_pdn.odb]
write_def [stage_output 3_pdn.def]
