if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CORE CLOCK
create_clock -name core_clk -period 677.9 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# RX LANE CLOCKS
# Each lane clock is timed at 804.9 MHz plus 200 ppm, the fastest that its CDR may recover.
for {set lane 0} {$lane < 16} {incr lane} {
  create_clock -name rx_clk_$lane -period 1242.1 [get_ports "rx_clk\[$lane\]"]
  set_clock_uncertainty -setup 35 [get_clocks rx_clk_$lane]
  set_clock_uncertainty -hold 8 [get_clocks rx_clk_$lane]
}

# TX CLOCK
create_clock -name tx_clk -period 1242.3 [get_ports tx_clk]
set_clock_uncertainty -setup 35 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
