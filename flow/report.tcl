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

  # An ECO session has one corner loaded, which then gives both checks.
  global corner_libs
  set setup_corner [expr {[dict exists $corner_libs slow] ? "slow" : [lindex [dict keys $corner_libs] 0]}]
  set hold_corner [expr {[dict exists $corner_libs fast] ? "fast" : [lindex [dict keys $corner_libs] 0]}]
  foreach {corner delay check} [list $setup_corner max setup $hold_corner min hold] {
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

  # WORST PATHS
  set worst [open $folder/worst_by_group.txt w]
  foreach {corner delay check} [list $setup_corner max setup $hold_corner min hold] {
    foreach group $groups {
      foreach path [find_timing_paths -path_group $group -path_delay $delay -corner $corner -group_path_count 1] {
        puts $worst [format "%-10s %-5s %8.1f ps  %s -> %s" $group $check [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $worst

  report_checks -path_delay max -corner $setup_corner -group_path_count 10 -endpoint_path_count 1 \
    -path_group core_clk -fields {fanout capacitance slew} -digits 1 > $folder/core_clk_paths.txt
  report_checks -path_delay max -corner $setup_corner -group_path_count 5 -sort_by_slack -digits 1 > $folder/worst_paths.txt
  report_checks -path_delay min -corner $hold_corner -group_path_count 10 -format end -digits 1 > $folder/hold_$hold_corner.txt
  report_design_area > $folder/area.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Hold cells that a repair added since the names were taken, by the endpoints that each one serves:
# the RX capture registers, macro inputs, and the other registers by clock, scan shift apart.
proc report_hold_cells {before file} {
  set rx_capture {}
  foreach pin [get_fanout -from [get_ports {rx_data* rx_ctrl*}] -endpoints_only] {
    dict set rx_capture [get_full_name $pin] 1
  }
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || ![string match hold* $name]} {
      continue
    }
    incr total
    set classes {}
    foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only] {
      if {[dict exists $rx_capture [get_full_name $pin]]} {
        set class "rx inputs"
      } elseif {[get_property $pin is_port]} {
        set class "output ports"
      } else {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match fake* $master]} {
          set class "$master inputs"
        } else {
          set clock ""
          foreach clock_pin [get_pins -of_objects $cell -filter is_clock] {
            set clock [get_name [get_property $clock_pin clocks]]
          }
          regsub {^rx_clk_\d+$} $clock rx_clk clock
          set kind [expr {[get_property $pin lib_pin_name] eq "SI" ? "scan shift" : "registers"}]
          set class "$clock $kind"
        }
      }
      dict set classes $class 1
    }
    # A cell that serves several classes counts once, for the RX or macro inputs where it serves them.
    set classes [lsort [dict keys $classes]]
    set chosen [lindex $classes 0]
    foreach class $classes {
      if {$class eq "rx inputs" || [string match fake* $class]} {
        set chosen $class
      }
    }
    dict incr counts $chosen
  }
  set channel [open $file w]
  puts $channel [format "%-32s %6s" class cells]
  foreach class [lsort [dict keys $counts]] {
    puts $channel [format "%-32s %6d" $class [dict get $counts $class]]
  }
  puts $channel [format "%-32s %6d" total $total]
  close $channel
  puts [read [set channel [open $file]]]
  close $channel
}
