# TEST CLOCK SKEW
# The PHY drives every clock pin from one test clock, with up to 1 ns of skew between any two pins
# either way. Paths between different clocks get that much uncertainty for setup and for hold, on
# top of the tree's own skew.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {[get_name $launch] ne [get_name $capture]} {
      set_clock_uncertainty -from $launch -to $capture -setup 1000
      set_clock_uncertainty -from $launch -to $capture -hold 1000
    }
  }
}

# UNUSED DATA INPUTS
# While the chains shift, scan_en selects SI, so no scan flop captures its D pin. Functional paths
# into D are false here, from any clock. Scan paths end on SI, latch D pins and the scan outputs,
# which stay timed.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]

# SYNCHRONIZERS
# Synchronizer stages stay out of the chains, and nothing that shift observes reads them, so what
# they sample from another clock is false here.
set_false_path -to [get_pins -of_objects [get_cells -hierarchical *stage1_q*] -filter "lib_pin_name == D"]
