set ::clock_tree_built 1
set previous_stage eco
source flow/open.tcl
source flow/report.tcl
set folder $build/final
file mkdir $folder

# FILL
# Every row is filled, so that wells and implants run through. Plain fillers carry no metal beyond
# the rails, so they cannot touch the routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# PARASITICS
# The kit has one set of extraction rules, so the same parasitics serve both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/$design.spef
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $folder/$design.spef
}

# REPORTS
report_stage $folder/reports
report_clock_latency -corner slow -digits 1 > $folder/reports/clock_latency_slow.txt
report_clock_latency -corner fast -digits 1 > $folder/reports/clock_latency_fast.txt
report_clock_skew -corner slow -digits 1 > $folder/reports/clock_skew_slow.txt
report_clock_skew -hold -corner fast -digits 1 > $folder/reports/clock_skew_fast.txt

write_db $folder/$design.odb
write_def $folder/$design.def
write_verilog $folder/$design.v
