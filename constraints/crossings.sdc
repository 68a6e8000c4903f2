# RX LANES AND CORE
# Lane write pointers and reset handshakes reach the core through two-flop synchronizers, and the core
# read pointer goes back for the overflow flag. Bound each crossing to 600 ps so a Gray word arrives
# within one synchronizer sample, and cut hold because the clocks have no phase relation.
for {set lane 0} {$lane < 16} {incr lane} {
  set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
  set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
}

# CORE AND TX
# The TX buffer pointers cross both ways as Gray words, and its entries are read only under a
# synchronized pointer. Bound to 600 ps with hold cut, as the clocks are asynchronous.
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay 600 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# RING AND CORE
# Request and acknowledge cross through synchronizers, and the held address and data are read only
# after the request is seen. Bound to 600 ps with hold cut, as the clocks are asynchronous.
set_max_delay 600 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# RESET INPUTS
# Each reset port is asserted asynchronously, and in func it reaches only the first stage of its
# domain's reset synchronizer. Bound it there like a crossing and cut hold, as the reset has no clock.
set reset_inputs [get_ports {core_rst_n rx_rst_n* tx_rst_n ring_rst_n}]
set reset_stages [get_cells -hierarchical *reset_sync*stage1_q*]
set_max_delay 600 -ignore_clock_latency -from $reset_inputs -to $reset_stages
set_false_path -hold -from $reset_inputs -to $reset_stages
