set constraints [file dirname [file normalize [info script]]]

source $constraints/clocks_shift.sdc

# TEST CONTROLS
# Scan enable and test mode are held high throughout shift, so the chains are selected and the
# reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $constraints/derates.sdc
source $constraints/ports.sdc

# TX LANES
# In shift the TX budget counts from the mean register arrival, like every other port of this
# mode, so the pin-based delays of ports.sdc are replaced here.
set outside(tx_clk) [at_mean_arrival tx_clk]
set_output_delay {*}$outside(tx_clk) -max 560 $tx_outputs
set_output_delay {*}$outside(tx_clk) -min 0 $tx_outputs

# RESET INPUTS
# Test mode routes each reset port straight to its domain's registers, and the tester holds it
# steady while the chains shift, so here it is an input of its own domain's clock. The budget is
# small because a lane reset also reaches the core half of its lane, under the 600 ps crossing bound.
set reset_clocks [list core_rst_n core_clk tx_rst_n tx_clk ring_rst_n ring_clk]
for {set lane 0} {$lane < 16} {incr lane} {
  lappend reset_clocks "rx_rst_n\[$lane\]" rx_clk_$lane
}
foreach {reset_port reset_clock} $reset_clocks {
  if {![info exists outside($reset_clock)]} {
    set outside($reset_clock) [at_mean_arrival $reset_clock]
  }
  set_input_delay {*}$outside($reset_clock) -max 50 [get_ports $reset_port]
  set_input_delay {*}$outside($reset_clock) -min 0 [get_ports $reset_port]
}

# CROSSINGS
# Chains that cross domains through lockup latches time the test clocks together, and bound the
# functional crossings on their data pins alone, since the clock-to-clock hold cuts of crossings.sdc
# would also cut the lockup points.
if {[info exists scan_chain_ends]} {
  source $constraints/scan_lockup.sdc
} else {
  source $constraints/crossings.sdc
}
