# expect: FAIL stamp spread rising
# Four hold buffers stand ahead of the first stage of rising-edge stamp bit 3, so that
# bit changes about 400 ps after the others at the slow corner.
foreach cell [get_cells u_ingest/u_write.u_sync_stamp0.meta*] {
  if {[string first {meta[3]} [string map {\\ {}} [get_full_name $cell]]] >= 0} {
    set stage $cell
  }
}
set data [sta::sta_to_db_pin [get_pins -of_objects $stage -filter "lib_pin_name == D"]]
lassign [[$data getInst] getLocation] x y
set net [$data getNet]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
$data disconnect
for {set index 0} {$index < 4} {incr index} {
  set delay [odb::dbInst_create $block $master stamp_delay_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block stamp_delay_$index]
  [$delay findITerm Y] connect $net
}
$data connect $net
