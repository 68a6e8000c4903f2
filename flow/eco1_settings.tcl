source tools/eco1_hooks.tcl

# FUNCTIONAL ECO 1
# The copied hash cones came out of the timing repair within a few ps of zero at SS, and the routed
# wires then took up to 8 ps more, so setup is repaired to a margin here.
set eco_setup_margin 10
