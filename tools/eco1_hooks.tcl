source tools/pnr_hooks.tcl

# FUNCTIONAL ECO
# The copied hash cones miss setup by up to 70 ps after the first repair, which then stops because
# further steps cost more area than its default weighs a period at. The settings live in the
# database, so they are applied each time one is read.
proc eco1_repair_settings {args} {
  set_opt_config -area_per_period 40 -effort high
}
trace add execution read_db leave eco1_repair_settings
