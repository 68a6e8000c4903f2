# HOLD AT THE FAST CORNER ALONE
set eco_corner fast
set eco_stage eco_fast
set previous_stage route
source flow/eco.tcl
