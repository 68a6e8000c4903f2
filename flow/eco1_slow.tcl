# SETUP AT THE SLOW CORNER
# The functional ECO repairs setup before hold, since the copied cones start far from closure, and
# the last pass at the fast corner then mends the hold paths that this one moved.
set eco_corner slow
set eco_stage eco_slow
set previous_stage eco_fast
source flow/eco.tcl
