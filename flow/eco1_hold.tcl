# HOLD AT THE FAST CORNER, LAST
set eco_corner fast
set eco_stage eco
set previous_stage eco_slow
source flow/eco.tcl
