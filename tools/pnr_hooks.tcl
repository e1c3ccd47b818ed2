proc hook_constraints {} {
  set_signoff_aim
}
