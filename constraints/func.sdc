set constraints [file dirname [file normalize [info script]]]

source $constraints/clocks_func.sdc

# TEST CONTROLS
# Scan enable and test mode are tied low in functional operation, which also keeps the reset
# synchronizers in the reset paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $constraints/derates.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc
