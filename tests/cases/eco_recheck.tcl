# ECO STAGE ON ITS OWN RESULT
# The slow pass is run again on the database that it wrote, which must come out unchanged.
set eco_corner slow
set eco_stage eco_recheck
set previous_stage eco
source flow/eco.tcl
