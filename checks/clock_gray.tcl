source checks/open_slow.tcl
set failures 0

proc verdict {name passed text} {
  global failures
  if {$passed} {
    puts "$name: PASS, $text"
  } else {
    puts "$name: FAIL, $text"
    incr failures
  }
}

proc worst {pin kind} {
  return [get_property $pin arrival_$kind]
}

# GRAY BUSES
# Every synchronizer of more than one bit takes a Gray pointer. The spread runs from the earliest
# early arrival to the latest late one over the bus, launch clock latency included, and the launch
# delay from the launching flop's clock pin to the first synchronizer flop, latency excluded.
set spread_limit 200.0
set launch_limit 600.0
set expected_buses 34 ;# two in each lane and two in the TX buffer
set stages {}
foreach inst [get_cells -hierarchical *stage1_q*] {
  set name [get_full_name $inst]
  if {[regexp {^(.*)\.stage1_q\[\d+\]} $name -> sync]} {
    dict lappend stages $sync $inst
  }
}
set report [open $::env(CHECK_REPORTS)/gray_buses.rpt w]
puts $report "design $::env(CHECK_DB), SS corner with the constraints' derates, $parasitics"
puts $report [format "%-44s %4s %-34s %10s %10s %10s" bus bits launched "first ps" "last ps" "spread ps"]
set buses 0
set worst_spread 0.0
set worst_launch 0.0
set gray_failures {}
dict for {sync insts} $stages {
  set earliest ""
  set latest ""
  set launch_worst 0.0
  set launchers {}
  foreach inst $insts {
    set data [get_pins [get_full_name $inst]/D]
    set late_path [find_timing_paths -to $data -path_delay max -unconstrained]
    if {[llength $late_path] == 0} {
      lappend gray_failures "$sync has no path into [get_full_name $inst]"
      continue
    }
    set launch_inst [get_property [get_property $late_path startpoint] instance]
    regsub {\[\d+\][^\[]*$} [get_full_name $launch_inst] {} launcher
    if {[lsearch -exact $launchers $launcher] < 0} {
      lappend launchers $launcher
    }
    set late [worst $data max]
    set early [worst $data min]
    set latency 0.0
    if {$clock_tree_built} {
      set latency [worst [get_pins [get_full_name $launch_inst]/CLK] max_rise]
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
    set launch_worst [expr {max($launch_worst, $late - $latency)}]
  }
  if {$earliest eq ""} {
    continue
  }
  incr buses
  set spread [expr {$latest - $earliest}]
  set worst_spread [expr {max($worst_spread, $spread)}]
  set worst_launch [expr {max($worst_launch, $launch_worst)}]
  puts $report [format "%-44s %4d %-34s %10.1f %10.1f %10.1f   launch %6.1f ps" $sync [llength $insts] \
    [string range [join $launchers ,] [string length [regsub {\.[^.]*$} $sync {}]] end] $earliest $latest $spread $launch_worst]
  if {[llength $launchers] != 1 || ![string match *gray_q [lindex $launchers 0]]} {
    lappend gray_failures "$sync is launched by [join $launchers {, }], not by one Gray register"
  }
  if {$spread > $spread_limit} {
    lappend gray_failures [format "%s spread %.1f ps" $sync $spread]
  }
  if {$launch_worst > $launch_limit} {
    lappend gray_failures [format "%s launch %.1f ps" $sync $launch_worst]
  }
}
puts $report [format "worst spread %.1f ps (limit %.0f), worst launch %.1f ps (limit %.0f), %d buses" \
  $worst_spread $spread_limit $worst_launch $launch_limit $buses]
close $report
foreach line $gray_failures {
  puts "  $line"
}
verdict gray_buses [expr {[llength $gray_failures] == 0 && $buses == $expected_buses}] \
  [format "%d buses, worst spread %.1f ps, worst launch %.1f ps, on %s" $buses $worst_spread $worst_launch $parasitics]

# CLOCK TREES
# Insertion and skew are taken over the register clock pins of each clock at SS without the OCV
# derates, which would add 5% of the insertion to the skew on either side.
set insertion_limit 380.0
set skew_limit 60.0
set report [open $::env(CHECK_REPORTS)/clock_trees.rpt w]
puts $report "design $::env(CHECK_DB), SS corner without derates, $parasitics"
puts $report [format "%-10s %6s %12s %14s %10s" clock sinks "earliest ps" "insertion ps" "skew ps"]
set tree_failures {}
set worst_insertion 0.0
set worst_skew 0.0
if {$clock_tree_built} {
  unset_timing_derate

  # The macros' clock pins are sinks of the register trees, yet not all of them count as register
  # clock pins, so they are added by the clocks that reach them.
  set macro_pins {}
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin is_clock]} {
        foreach clock [get_property $pin clocks] {
          dict lappend macro_pins [get_name $clock] $pin
        }
      }
    }
  }

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set earliest ""
    set latest ""
    set pins [all_registers -clock $name -clock_pins]
    if {[dict exists $macro_pins $name]} {
      foreach pin [dict get $macro_pins $name] {
        if {[lsearch -exact $pins $pin] < 0} {
          lappend pins $pin
        }
      }
    }
    foreach pin $pins {
      set early [worst $pin min_rise]
      set late [worst $pin max_rise]
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
        set earliest_pin [get_full_name $pin]
      }
      if {$latest eq "" || $late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
      }
    }
    if {$earliest eq ""} {
      lappend tree_failures "$name reaches no register"
      continue
    }
    set skew [expr {$latest - $earliest}]
    puts $report [format "%-10s %6d %12.1f %14.1f %10.1f   %s to %s" $name [llength $pins] $earliest $latest $skew \
      $earliest_pin $latest_pin]
    set worst_skew [expr {max($worst_skew, $skew)}]
    # The ring clock has no insertion limit of its own.
    if {$name ne "ring_clk"} {
      set worst_insertion [expr {max($worst_insertion, $latest)}]
      if {$latest > $insertion_limit} {
        lappend tree_failures [format "%s insertion %.1f ps" $name $latest]
      }
    }
    if {$skew > $skew_limit} {
      lappend tree_failures [format "%s skew %.1f ps" $name $skew]
    }
  }
}
if {!$clock_tree_built} {
  puts $report "no clock tree, so nothing is measured"
}
close $report
foreach line $tree_failures {
  puts "  $line"
}
if {$clock_tree_built} {
  verdict clock_trees [expr {[llength $tree_failures] == 0}] \
    [format "worst insertion %.1f ps (limit %.0f), worst skew %.1f ps (limit %.0f), on %s" \
      $worst_insertion $insertion_limit $worst_skew $skew_limit $parasitics]
} else {
  verdict clock_trees 0 "no clock tree in $::env(CHECK_DB)"
}

exit [expr {$failures > 0}]
