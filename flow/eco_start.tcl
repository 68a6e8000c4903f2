set previous_stage eco
source flow/open.tcl

# The routed database before fill is the frozen start of a functional ECO. Its DEF names the nets
# that the copied cones may connect to, and the sign-off command compares the final layout with it.
write_def $::env(ECO_START_DEF)
