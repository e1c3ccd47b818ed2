# The sign-off timer reads the Liberty tables on extracted wires, with no crosstalk. The
# router's default aim adds a crosstalk factor of 2 and a share on late data, which on the
# same database read setup 100 to 300 ps and hold 10 to 20 ps worse than that timer, so the
# aim is set to tables alone.
proc hook_constraints {} {
  set_signoff_aim -placed
}
