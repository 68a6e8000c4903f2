set ::clock_tree_built 1
set previous_stage global_route
source flow/open.tcl
source flow/report.tcl
set folder $build/route
file mkdir $folder
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers
read_guides $build/global_route/$design.guide

# DETAILED ROUTE
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1

# ANTENNAS
# The kit's technology file carries no antenna rules, so this check is expected to find nothing.
check_antennas -report_file $folder/antenna.rpt

# OPENS
set open_nets [open_signal_nets $block]
set violations [router_violations $folder/drc.rpt]
puts "router violations: $violations"
puts "nets without wires: [llength $open_nets] [lrange $open_nets 0 20]"

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/$design.spef
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $folder/$design.spef
}
report_stage $folder/reports
report_clock_latency -corner slow -digits 1 > $folder/reports/clock_latency_slow.txt
report_clock_skew -corner slow -digits 1 > $folder/reports/clock_skew_slow.txt

write_db $folder/$design.odb
if {$violations > 0 || [llength $open_nets] > 0} {
  puts "ERROR ROUTE: $violations router violations, [llength $open_nets] nets without wires"
  exit 1
}
