# ECO STAGE ON ITS OWN RESULT
# The ECO pass is run again on a database that it wrote, which must come out unchanged.
set eco_corner [expr {[info exists ::env(ECO_RECHECK_CORNER)] ? $::env(ECO_RECHECK_CORNER) : "slow"}]
set eco_stage [expr {[info exists ::env(ECO_RECHECK_STAGE)] ? $::env(ECO_RECHECK_STAGE) : "eco_recheck"}]
set previous_stage [expr {[info exists ::env(ECO_RECHECK_FROM)] ? $::env(ECO_RECHECK_FROM) : "eco"}]
source flow/eco.tcl
