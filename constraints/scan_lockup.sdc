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

# FUNCTIONAL CROSSINGS
# Each functional crossing keeps the 600 ps bound of func with hold cut, but only on paths from
# another clock into the D pin of a register that a crossing reaches: a synchronizer's first stage,
# or a register that takes qualified data (the TX lane's data, the ring node's captured request and
# response, a lane's control flag). Scan paths end on SI pins, lockup latches and scan outputs, so
# the lockup points stay timed for setup and hold against the skew above.
set crossing_cells {}
foreach cell [get_cells -hierarchical {*stage1_q* u_tx_lane.data_q* u_ring_node.data_q* u_ring_node.error_q*
  u_ring_node.pending_q* u_ring_node.resp_q* u_ring_node.capture_* u_rx_lane*.u_lane.buffer_ctrl_q*}] {
  dict set crossing_cells [get_full_name $cell] 1
}
foreach capture [all_clocks] {
  set ends {}
  foreach cell [all_registers -clock $capture -cells] {
    if {[dict exists $crossing_cells [get_full_name $cell]]} {
      lappend ends {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  set launches {}
  foreach launch [all_clocks] {
    if {[get_name $launch] ne [get_name $capture]} {
      lappend launches $launch
    }
  }
  if {[llength $ends] > 0} {
    set_max_delay 600 -ignore_clock_latency -from $launches -to $ends
    set_false_path -hold -from $launches -to $ends
  }
}

# RESET INPUTS
# As in func, each reset port reaches only the first stage of its domain's reset synchronizer.
set reset_inputs [get_ports {core_rst_n rx_rst_n* tx_rst_n ring_rst_n}]
set reset_stages [get_cells -hierarchical *reset_sync*stage1_q*]
set_max_delay 600 -ignore_clock_latency -from $reset_inputs -to $reset_stages
set_false_path -hold -from $reset_inputs -to $reset_stages
