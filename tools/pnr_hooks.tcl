# The sign-off timer reads the Liberty tables on extracted wires, with no crosstalk. The
# router's default aim adds a crosstalk factor of 2 and a share on late data, which on the
# same database read setup 100 to 300 ps and hold 10 to 20 ps worse than that timer, so the
# aim is set to tables alone.
proc hook_constraints {} {
  set_signoff_aim -placed
}

# Hold repair (flow/hold.tcl). laypnr's repair pads every end that it can reach beyond the
# margin unless -hold_missed_only keeps nothing in hand at ends that already meet it: on the
# routed layout of a trial of run 021 it put 1,415 cells on the 139 ends under a 4 ps margin,
# and 147 with the option. Its warning RSZ-9913 ("No room was found in the rows for more hold
# cells") is the one that flow/hold.tcl answers by taking the cells out of their regions.
proc hook_hold_repair {} {
  repair_timing -hold -hold_margin $::hold_margin -hold_missed_only
}
