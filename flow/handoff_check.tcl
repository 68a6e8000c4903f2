source flow/config.tcl
set check $::env(HANDOFF_CHECK)
set folder [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
set work $folder/work
set failures {}

# NETLIST AND PARASITICS
# The logical netlist is linked against the slow corner with its parasitics and the constraints of
# one mode. The physical netlist is linked in the shift session, so that both netlists are read.
if {$check in {func shift}} {
  read_lef $tech_lef
  foreach vt $thresholds {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt $thresholds {
    set lib_vt [string map {R RVT L LVT SL SLVT} $vt]
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${lib_vt}_SS_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${lib_vt}_SS_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }

  set netlist [expr {$check eq "func" ? "$design.v" : "$design.pg.v"}]
  read_verilog $folder/$netlist
  link_design $design
  set block [ord::get_db_block]
  puts "netlist $netlist: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

  # Parasitics
  # In the logical netlist a driver without parasitics is allowed only where its net has no load,
  # such as an unused read data bit of a macro. The physical netlist adds the supply nets.
  read_spef $folder/$design.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  set unannotated 0
  foreach line [split $annotation \n] {
    if {$check ne "func" || ![string match " *" $line]} {
      continue
    }
    set name [string trim $line]
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$split + 1}] end]]}]
    if {$iterm eq "NULL"} {
      lappend failures "unannotated driver $name is not in the netlist"
      continue
    }
    incr unannotated
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend failures "driver $name has a load but no parasitics"
    }
  }
  if {$check eq "func"} {
    puts "parasitics: $unannotated drivers unannotated"
  }
  read_sdc $folder/$design.$check.sdc
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -path_group core_clk -format end -digits 1

  # Reset synchronizers in shift
  # The shift constraints cut hold from each reset port to the first stage of its own domain's
  # synchronizer, inside one clock. That holds only while test mode keeps the second stage from
  # every register, so no timing path may start there.
  if {$check eq "shift"} {
    set second_stages [get_cells -hierarchical *reset_sync*.u_sync.stage2_q*]
    set paths [find_timing_paths -from $second_stages -unconstrained -group_path_count 100 -endpoint_path_count 1]
    puts "reset synchronizers: [llength $second_stages] second stages, [llength $paths] paths from them"
    if {[llength $second_stages] != 19} {
      lappend failures "[llength $second_stages] reset synchronizers found, 19 expected"
    }
    foreach path [lrange $paths 0 4] {
      lappend failures "shift path from reset synchronizer [get_full_name [get_property $path startpoint]]"
    }
  }

  if {$check eq "func"} {
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [[$inst getMaster] getName] 1
    }
    foreach master [dict keys $masters] {
      if {![llength [get_lib_cells -quiet */$master]]} {
        lappend failures "netlist cell $master has no timing view"
      }
    }

    set channel [open $work/ports.txt w]
    foreach port [$block getBTerms] {
      puts $channel "[$port getName] [$port getIoType] [$port getSigType]"
    }
    close $channel
  }
}

# PORTS OF THE NETLIST
if {$check ni {func shift}} {
  set ports {}
  set channel [open $work/ports.txt]
  while {[gets $channel line] >= 0} {
    lassign $line name direction type
    dict set ports $name $direction
  }
  close $channel
}

# ABSTRACT
if {$check eq "abstract"} {
  read_lef $tech_lef
  read_lef $folder/$design.lef
  set master [[ord::get_db] findMaster $design]
  set pins {}
  set supplies {}
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
      lappend supplies [$pin getName]
      continue
    }
    dict set pins [$pin getName] [$pin getIoType]
    if {[llength [$pin getMPins]] == 0} {
      lappend failures "LEF pin [$pin getName] has no shape"
    }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} {
      lappend failures "LEF lacks port $name"
    } elseif {[dict get $pins $name] ne [dict get $ports $name]} {
      lappend failures "LEF pin $name is [dict get $pins $name], port is [dict get $ports $name]"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      lappend failures "LEF pin $name is no port"
    }
  }
  puts "LEF: [dict size $pins] signal pins against [dict size $ports] ports, supplies $supplies"
}

# TIMING VIEW
if {[dict exists [dict merge $corner_libs {typical TT}] $check]} {
  set corner $check

  # Clock of each port
  # The functional constraints give each clock's port and the clock of each port delay.
  set clock_port {}
  set port_clock {}
  set channel [open $folder/$design.func.sdc]
  while {[gets $channel line] >= 0} {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
      dict set clock_port $clock $port
    } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> kind clock port]} {
      dict set port_clock $port $clock
    } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $line -> port]} {
      dict set port_clock $port constant
    }
  }
  close $channel
  set clock_ports [dict values $clock_port]

  read_liberty $folder/${design}_$corner.lib
  set cell [get_lib_cells ${design}_$corner/$design]
  set lib_ports {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    dict set lib_ports [get_name $pin] [string toupper [get_property $pin direction]]
  }
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    if {$from in $clock_ports && $to ni $clock_ports} {
      dict lappend arcs $to [list $from [$arc_set role]]
    }
  }

  # Arcs of each port
  # A port with a port delay needs its arcs from that delay's clock. The reset ports have none in
  # func, so any clock serves, and the ports held by case analysis need no arc.
  set counts {}
  dict for {name direction} $ports {
    if {![dict exists $lib_ports $name]} {
      lappend failures "$corner view lacks port $name"
      continue
    }
    if {[dict get $lib_ports $name] ne $direction} {
      lappend failures "$corner view: $name is [dict get $lib_ports $name], port is $direction"
    }
    if {$name in $clock_ports} {
      dict incr counts clock
      continue
    }
    set expected [expr {[dict exists $port_clock $name] ? [dict get $port_clock $name] : "any"}]
    if {$expected eq "constant"} {
      dict incr counts "case analysis"
      continue
    }
    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    set needed [expr {$direction eq "INPUT" ? {setup hold} : {{Reg Clk to Q}}}]
    foreach role $needed {
      set clocks {}
      foreach arc $found {
        lassign $arc from arc_role
        if {$arc_role eq $role} {
          lappend clocks $from
        }
      }
      if {$expected eq "any"} {
        if {![llength $clocks]} {
          lappend failures "$corner view: $name has no $role arc"
        } elseif {$role eq "setup"} {
          puts "$corner view: $name has setup arcs from [lsort -unique $clocks]"
        }
      } elseif {[dict get $clock_port $expected] ni $clocks} {
        lappend failures "$corner view: $name has no $role arc from [dict get $clock_port $expected] (found $clocks)"
      }
    }
    dict incr counts [expr {$expected eq "any" ? "without port delay" : "with port delay"}]
  }
  puts "$corner view: [dict size $lib_ports] ports, [llength [$cell timing_arc_sets]] arc sets"
  dict for {kind count} $counts {
    puts [format "  %-20s %5d" $kind $count]
  }
}

# RESULT
foreach failure [lrange $failures 0 40] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "ERROR HANDOFF $check: [llength $failures] failures"
  exit 1
}
puts "handoff $check: ok"
