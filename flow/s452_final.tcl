set ::clock_tree_built 1
set previous_stage route
source flow/open.tcl
source flow/report.tcl
set folder $build/final
file mkdir $folder
set block [ord::get_db_block]

# CHECKS
# The fill and every cell stay where S45 1.1 put them, so placement must still be legal.
check_placement -verbose
check_antennas -report_file $folder/antenna.rpt

# PARASITICS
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

# CHANGED PATHS
# The paths through the reconnected spares and into the changed register inputs.
set changed_pins {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getITerms] ne ""} {
    set y [$inst findITerm Y]
    if {$y ne "NULL" && [$y getNet] ne "NULL"} {
      lappend changed_pins [$inst getName]/Y
    }
  }
}
set changed_report $folder/reports/changed_paths.txt
file delete $changed_report
foreach corner {slow fast} {
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  foreach pin $changed_pins {
    report_checks -through [get_pins $pin] -corner $corner -path_delay $delay -format end -digits 1 >> $changed_report
  }
}
report_checks -through [get_pins $changed_pins] -corner slow -path_delay max -digits 1 -fields {cap slew fanout} \
  > $folder/reports/changed_worst_slow.txt
report_checks -through [get_pins $changed_pins] -corner fast -path_delay min -digits 1 -fields {cap slew fanout} \
  > $folder/reports/changed_worst_fast.txt

# The kit's spares and the router are the only repair, so a changed path that misses stops the stage.
foreach {corner delay} {slow max fast min} {
  set paths [find_timing_paths -through [get_pins $changed_pins] -corner $corner -path_delay $delay]
  set worst [get_property [lindex $paths 0] slack]
  puts [format "changed paths: worst %s slack at %s %.1f ps" $delay $corner $worst]
  if {$worst < 0} {
    puts "ERROR S45 1.2 FINAL: a changed path misses at $corner"
    exit 1
  }
}

write_db $folder/$design.odb
write_def $folder/$design.def
write_verilog $folder/$design.v
