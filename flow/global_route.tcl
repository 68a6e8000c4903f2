set ::clock_tree_built 1
set previous_stage cts
source flow/open.tcl
source flow/report.tcl
set folder $build/global_route
file mkdir $folder
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $folder/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $folder/reports_routed

# REPAIR
# Repairs work on the global routes, which are brought up to date for the cells they move.
global_route -start_incremental
set existing [instance_names]
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
keep_for_hold_repair [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -congestion_report_file $folder/congestion_repaired.rpt

# REPORTS
estimate_parasitics -global_routing
report_stage $folder/reports
report_hold_cells $existing $folder/reports/hold_cells.txt
report_clock_latency -corner slow -digits 1 > $folder/reports/clock_latency_slow.txt
report_clock_skew -corner slow -digits 1 > $folder/reports/clock_skew_slow.txt

write_db $folder/$design.odb
write_guides $folder/$design.guide
