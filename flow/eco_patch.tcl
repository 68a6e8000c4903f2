set ::clock_tree_built 1
set previous_stage eco
source flow/open.tcl
source flow/report.tcl
set folder $::env(ECO_PATCH_DIR)
file mkdir $folder
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
set prefix $::env(ECO_PREFIX)

proc eco_error {message} {
  puts "ERROR ECO patch: $message"
  exit 1
}

# START
set cells_start [llength [$block getInsts]]
global_route -start_incremental

# NETS OF THE DATABASE
# Register and macro outputs are found by instance and pin. An input port is taken after its port
# buffer, so that the port keeps one load.
proc pin_net {name} {
  global block
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    eco_error "no instance [string range $name 0 [expr {$slash - 1}]] in the database"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_error "no net on $name in the database"
  }
  return [$iterm getNet]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    eco_error "no port $name in the database"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set new_nets {}
proc new_net {name} {
  global block prefix new_nets
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block "${prefix}[string trim $name _]"]
    if {$net eq "NULL"} {
      eco_error "cannot create net for $name"
    }
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

proc reference_net {kind values} {
  global block
  switch $kind {
    pin {
      return [pin_net [lindex $values 0]]
    }
    port {
      return [port_net [lindex $values 0]]
    }
    net {
      foreach name $values {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          return $net
        }
      }
      eco_error "none of the nets $values is in the database"
    }
    new {
      return [new_net [lindex $values 0]]
    }
    default {
      eco_error "a cone input of kind $kind cannot be connected"
    }
  }
}

# CONES
# Each line of the cone file adds a cell, connects one of its pins, or moves a register's data
# input onto a copied cone.
set touched {}
set added {}
set rewired {}
set cones [open $::env(ECO_CONES)]
while {[gets $cones line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line " "]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        eco_error "cell $name has master $master_name, which no library holds"
      }
      set inst [odb::dbInst_create $block $master "${prefix}[string trim $name _]"]
      if {$inst eq "NULL"} {
        eco_error "cannot create instance for $name"
      }
      dict set added $name $inst
    }
    input -
    output {
      lassign $fields kind name pin
      if {![dict exists $added $name]} {
        eco_error "pin line for $name before its cell line"
      }
      set iterm [[dict get $added $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        eco_error "$name has no pin $pin"
      }
      if {$kind eq "output"} {
        set net [new_net [lindex $fields 3]]
      } else {
        set net [reference_net [lindex $fields 3] [lrange $fields 4 end]]
      }
      $iterm connect $net
      dict set touched [$net getName] $net
    }
    endpoint {
      lassign $fields - name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        eco_error "changed register $name is not in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        eco_error "register $name has no pin $pin"
      }
      set net [reference_net [lindex $fields 3] [lrange $fields 4 end]]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
      }
      $iterm connect $net
      dict set touched [$net getName] $net
      lappend rewired $name
    }
    default {
      eco_error "cannot read cone line: $line"
    }
  }
}
close $cones
if {[llength $rewired] == 0} {
  eco_error "the cone file moves no register"
}
puts "eco patch: [dict size $added] cells added, [llength $rewired] register inputs moved"

# DEAD GATES
# Cells whose outputs drive nothing are removed until none is left, and the nets that they drove
# with them. Registers, clock gates, macros and physical cells stay.
proc is_load {iterm} {
  return [expr {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"}]
}

set removed {}
set removed_masters {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match {*DFF*} $master_name] || [string match {SDF*} $master_name]
      || [string match {ICG*} $master_name] || [string match {TAP*} $master_name]} {
      continue
    }
    set outputs 0
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        incr driving
        continue
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal]} {
          incr driving
          break
        }
      }
    }
    if {$outputs > 0 && $driving == 0} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    lappend removed [$inst getName]
    dict incr removed_masters [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
    odb::dbInst_destroy $inst
  }
}
set removed_nets 0
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict unset touched $name
    incr removed_nets
  }
}
puts "eco patch: [llength $removed] dead cells and $removed_nets nets removed"
set removed_file [open $folder/removed_cells.txt w]
foreach name [lsort $removed] {
  puts $removed_file $name
}
close $removed_file

# PLACEMENT
# A new cell starts at the mean of one point for each net that it connects to: the mean of the
# net's other pins, or for a net of more than eight pins its driver, so that a select or enable
# that spans the block does not pull the cell away from its cone. The rounds let cells inside a
# cone follow those at its edge. Every other cell is locked while the placer finds gaps for the new
# ones.
set core [$block getCoreArea]
set core_centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position {}

proc pin_point {iterm} {
  global position
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[dict exists $position $name]} {
    return [dict get $position $name]
  }
  if {[$inst isPlaced]} {
    return [centre $inst]
  }
  return {}
}

for {set round 0} {$round < 6} {incr round} {
  dict for {name inst} $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend others $other
        }
      }
      if {[llength $others] > 8} {
        set drivers {}
        foreach other $others {
          if {[$other isOutputSignal]} {
            lappend drivers $other
          }
        }
        set others $drivers
      }
      set net_x 0
      set net_y 0
      set net_count 0
      foreach other $others {
        set point [pin_point $other]
        if {[llength $point] == 2} {
          set net_x [expr {$net_x + [lindex $point 0]}]
          set net_y [expr {$net_y + [lindex $point 1]}]
          incr net_count
        }
      }
      if {$net_count > 0} {
        set sum_x [expr {$sum_x + $net_x / double($net_count)}]
        set sum_y [expr {$sum_y + $net_y / double($net_count)}]
        incr count
      }
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
# Fixed cells read as LOCKED too, so only the cells locked here are set back afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
dict for {name inst} $added {
  if {[dict exists $position [$inst getName]]} {
    lassign [dict get $position [$inst getName]] x y
  } else {
    lassign $core_centre x y
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moves {}
dict for {name inst} $added {
  if {[dict exists $position [$inst getName]]} {
    lassign [dict get $position [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    lappend moves [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double([$block getDbUnitsPerMicron])}]
  }
}
set moves [lsort -real $moves]
puts [format "eco patch: new cells placed, legalization moved them %.1f um at the median and %.1f um at most" \
  [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]

# ROUTING
# Every net that gained or lost a pin is routed again, the new ones included.
dict for {name inst} $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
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
puts "eco patch: [dict size $touched] nets to route"
set touched_file [open $folder/rerouted_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $touched_file $name
}
close $touched_file
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1

# CHECKS
set open_nets [open_signal_nets $block]
set violations [router_violations $folder/drc.rpt]
puts "router violations: $violations"
puts "nets without wires: [llength $open_nets] [lrange $open_nets 0 20]"
puts "eco patch: $cells_start to [llength [$block getInsts]] cells"
write_db $folder/$design.odb
write_def $folder/$design.def
if {$violations > 0 || [llength $open_nets] > 0} {
  eco_error "$violations router violations, [llength $open_nets] nets without wires"
}
