set ::clock_tree_built 1
if {![info exists eco_corner]} {
  set eco_corner slow
  set eco_stage eco
  set previous_stage eco_fast
}
source flow/open.tcl
source flow/report.tcl
set folder $build/$eco_stage
file mkdir $folder
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
set_max_transition $eco_max_slew [current_design]

# Components, pins and nets of the design as DEF, for a comparison before and after.
proc layout_digest {file} {
  write_def $file
  return [lindex [exec sh -c "sed -n '/^COMPONENTS/,/^END NETS/p' $file | sha256sum"] 0]
}

proc extract_corners {folder args} {
  global platform corner_libs design
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$args
  write_spef $folder/$design.spef
  foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $folder/$design.spef
  }
}

proc violations {{hold_floor 0}} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew, capacitance and fanout violators" $setup $hold $electrical]
  return [expr {$setup < 0 || $hold < $hold_floor || $electrical > 0}]
}

# ROUTED DESIGN
file delete $folder/drc.rpt
set cells_before [llength [$block getInsts]]
set digest_before [layout_digest $folder/before.def]
# A netlist change can come with nets that have no wires yet. They are timed without wires here,
# and the routing checks below fail the stage if any is left.
extract_corners $folder {*}$open_net_extraction_options
report_stage $folder/reports_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/reports_before/electrical.txt
set failing [violations $eco_hold_trigger]

if {$failing} {
  # REPAIR
  # Cells are not moved for timing here: each move would reroute its nets.
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set instances_before [instance_names]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_repair_options
  unset_dont_use [get_lib_cells $hold_cells]
  keep_for_hold_repair [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_repair_options {*}$hold_repair_options
  set_dont_use [get_lib_cells $hold_cells]
  report_hold_cells $instances_before $folder/hold_cells.txt

  # LEGALIZATION
  # Only new and resized cells may move. The others are locked around the placer and then set back
  # to PLACED, so that later stages treat them as before.
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [dict get $existing $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {![dict exists $existing $name] || [dict get $existing $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # TOUCHED NETS
  # Nets that came without wires are routed with those of the new and resized cells.
  set touched {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
    }
  }
  foreach inst $changed {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $folder/congestion.rpt
  puts "eco: [llength $changed] new, resized or moved cells, [dict size $touched] nets to route again"

  # DETAILED ROUTE
  detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -verbose 1
}

# ROUTING CHECKS
set open_nets [open_signal_nets $block]
set router_violations 0
if {$failing} {
  set router_violations [router_violations $folder/drc.rpt]
  puts "router violations: $router_violations"
}
set wiring_faults [check_wiring]
puts "wiring faults: $wiring_faults"
puts "nets without wires: [llength $open_nets] [lrange $open_nets 0 20]"

# REPORTS
if {$failing} {
  extract_corners $folder
}
report_stage $folder/reports
report_clock_latency -corner $eco_corner -digits 1 > $folder/reports/clock_latency_$eco_corner.txt
report_clock_skew -corner $eco_corner -digits 1 > $folder/reports/clock_skew_$eco_corner.txt
set still_failing [violations]

# COMPARISON
set cells_after [llength [$block getInsts]]
set digest_after [layout_digest $folder/after.def]
write_db $folder/$design.odb
if {$router_violations > 0 || [llength $open_nets] > 0 || $wiring_faults > 0} {
  puts "ERROR ECO: $router_violations router violations, [llength $open_nets] nets without wires,\
    $wiring_faults wiring faults"
  exit 1
}
if {!$failing} {
  if {$cells_after != $cells_before || $digest_after ne $digest_before} {
    puts "ERROR ECO: a clean design changed: $cells_before to $cells_after cells, digest $digest_before to $digest_after"
    exit 1
  }
  puts "eco: no change ($cells_after cells, digest $digest_after)"
} else {
  puts "eco: $cells_before to $cells_after cells, digest $digest_before to $digest_after"
  if {$still_failing} {
    puts "ERROR ECO: violations remain after the repair"
    exit 1
  }
}
