# Worst slack, total negative slack and failing ends of one path group, from the report's end table.
proc group_slack {group delay corner file} {
  report_checks -path_delay $delay -corner $corner -path_group $group -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 1 > $file
  set worst ""
  set total 0.0
  set failing 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  close $channel
  file delete $file
  return [list $worst $total $failing]
}

proc report_stage {folder} {
  file mkdir $folder
  set summary [open $folder/timing.txt w]
  puts $summary [format "%-12s %-6s %10s %12s %8s" group check "worst ps" "total ps" failing]
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  foreach {corner delay check} {slow max setup fast min hold} {
    foreach group $groups {
      lassign [group_slack $group $delay $corner $folder/ends.txt] worst total failing
      if {$worst ne ""} {
        puts $summary [format "%-12s %-6s %10.1f %12.1f %8d" $group $check $worst $total $failing]
      }
    }
  }
  close $summary
  puts [read [set channel [open $folder/timing.txt]]]
  close $channel

  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -path_group core_clk -fields {fanout capacitance slew} -digits 1 > $folder/core_clk_paths.txt
  report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -digits 1 > $folder/worst_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1 > $folder/hold_fast.txt
  report_design_area > $folder/area.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
}
