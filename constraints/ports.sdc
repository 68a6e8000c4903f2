source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# LOOKUP AND RESULT
set outside(core_clk) [at_mean_arrival core_clk]
set lookup_inputs [get_ports {lkp_valid lkp_key* lkp_profile* lkp_tag* res_ready}]
set lookup_outputs [get_ports {lkp_ready res_valid res_tag* res_hit res_error res_result* res_priority*}]
set_input_delay {*}$outside(core_clk) -max 270 $lookup_inputs
set_input_delay {*}$outside(core_clk) -min 0 $lookup_inputs
set_output_delay {*}$outside(core_clk) -max 270 $lookup_outputs
set_output_delay {*}$outside(core_clk) -min 0 $lookup_outputs

# RX LANES
# Lane data is timed from its own clock pin, as the PHY gives it, not from the registers.
for {set lane 0} {$lane < 16} {incr lane} {
  set lane_inputs [list "rx_ctrl\[$lane\]"]
  for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
    lappend lane_inputs "rx_data\[$bit\]"
  }
  set_input_delay -clock rx_clk_$lane -max 560 [get_ports $lane_inputs]
  set_input_delay -clock rx_clk_$lane -min 60 [get_ports $lane_inputs]
}

# TX LANES
set tx_outputs [get_ports {tx_data* tx_ctrl*}]
set_output_delay -clock tx_clk -max 560 $tx_outputs
set_output_delay -clock tx_clk -min 0 $tx_outputs

# RING
set outside(ring_clk) [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_frame*}]
set ring_outputs [get_ports {ring_out_valid ring_out_frame*}]
set_input_delay {*}$outside(ring_clk) -max 5000 $ring_inputs
set_input_delay {*}$outside(ring_clk) -min 0 $ring_inputs
set_output_delay {*}$outside(ring_clk) -max 5000 $ring_outputs
set_output_delay {*}$outside(ring_clk) -min 0 $ring_outputs

# SCAN CHAINS
# Chains 0 to 15 begin in one RX lane each, chain 16 in the TX domain, chain 17 in the ring and 18 to 31
# in the core.
for {set chain 0} {$chain < 32} {incr chain} {
  if {$chain < 16} {
    set chain_clock rx_clk_$chain
  } elseif {$chain == 16} {
    set chain_clock tx_clk
  } elseif {$chain == 17} {
    set chain_clock ring_clk
  } else {
    set chain_clock core_clk
  }
  if {![info exists outside($chain_clock)]} {
    set outside($chain_clock) [at_mean_arrival $chain_clock]
  }
  set_input_delay {*}$outside($chain_clock) -max 200 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside($chain_clock) -min 0 [get_ports "scan_in\[$chain\]"]
  # A layout whose chains all end on core registers times every scan output on core_clk.
  set end_clock $chain_clock
  if {[info exists scan_chain_ends]} {
    set end_clock $scan_chain_ends
  }
  if {![info exists outside($end_clock)]} {
    set outside($end_clock) [at_mean_arrival $end_clock]
  }
  set_output_delay {*}$outside($end_clock) -max 200 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside($end_clock) -min 0 [get_ports "scan_out\[$chain\]"]
}
