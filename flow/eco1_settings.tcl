source tools/eco1_hooks.tcl

# FUNCTIONAL ECO 1
# The copied hash cones came out of the timing repair within a few ps of zero at SS, and the routed
# wires then took up to 8 ps more, so setup is repaired to a margin here.
set eco_setup_margin 10

# The port buffers stay as release 1.1 has them. Hold repair at the fast corner otherwise turns an
# input buffer into a delay cell that then drives the long wire to its register, past the slew limit
# at the slow corner, and the next setup pass turns it back.
proc eco1_keep_port_buffers {args} {
  set_dont_touch [get_cells -quiet {input* output*}]
}
trace add execution read_db leave eco1_keep_port_buffers
