# expect: FAIL crossing class u_tap_out/staging[*] to u_tap_out/tap_data[*] slow
# Four hold buffers stand ahead of the clock pin of tap register bit 7, so the tap load from
# its clk_qtr staging register is captured about 200 ps late at the slow corner.
foreach cell [get_cells u_tap_out/tap_data*] {
  if {[string first {tap_data[7]} [string map {\\ {}} [get_full_name $cell]]] >= 0} {
    set register $cell
  }
}
set clock [sta::sta_to_db_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]]
lassign [[$clock getInst] getLocation] x y
set net [$clock getNet]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
$clock disconnect
for {set index 0} {$index < 4} {incr index} {
  set delay [odb::dbInst_create $block $master tap_clock_delay_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block tap_clock_delay_$index]
  [$delay findITerm Y] connect $net
}
$clock connect $net
