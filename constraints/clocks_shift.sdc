if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# TEST CLOCK ON EVERY CLOCK PORT
# The PHY drives every clock pin from the 100 MHz test clock. Each pin keeps its own clock, so the
# domains and their crossings are timed apart exactly as in func.
create_clock -name core_clk -period 10000 [get_ports core_clk]
for {set lane 0} {$lane < 16} {incr lane} {
  create_clock -name rx_clk_$lane -period 10000 [get_ports "rx_clk\[$lane\]"]
}
create_clock -name tx_clk -period 10000 [get_ports tx_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
