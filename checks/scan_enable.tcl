source flow/config.tcl
source flow/procs.tcl
set_thread_count $::env(CHECK_THREADS)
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

# LIBRARIES
read_lef $tech_lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
define_corners {*}[dict keys $corner_libs]
foreach {corner tag} $corner_libs {
  foreach vt $thresholds {
    set lib_vt [string map {R RVT L LVT SL SLVT} $vt]
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${lib_vt}_${tag}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${lib_vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# DESIGN
read_db $::env(CHECK_DB)
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $::env(CHECK_SPEF)
}

# SHIFT CONSTRAINTS WITH SCAN ENABLE FREE
# The shift mode holds scan_en at 1. Here it is an input that changes at the core_clk pin's edge,
# timed into every SE pin against every test clock with the pins' skew budget between clocks.
set ::clock_tree_built 1
read_sdc [dict get $mode_constraints shift]
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]

set scan_flops {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
  if {![string match spare_* [get_full_name $cell]]} {
    lappend scan_flops $cell
  }
}
set enable_pins [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
set sinks [concat $enable_pins $gate_pins]
if {[llength $enable_pins] == 0} {
  verdict scan_enable 0 "no SE pin of a scan flop found"
  exit 1
}

# WINDOW
# With scan_en changing x ns after the core_clk pin's edge, hold at the SE pins needs x above minus
# the worst hold slack, and setup before the next edge needs x below the worst setup slack.
set earliest ""
set latest ""
foreach corner [dict keys $corner_libs] {
  set worst_hold ""
  foreach path [find_timing_paths -from [get_ports scan_en] -to $sinks -path_delay min -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst_hold eq "" || $slack < [lindex $worst_hold 0]} {
      set worst_hold [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  set worst_setup ""
  foreach path [find_timing_paths -from [get_ports scan_en] -to $sinks -path_delay max -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst_setup eq "" || $slack < [lindex $worst_setup 0]} {
      set worst_setup [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst_hold eq "" || $worst_setup eq ""} {
    continue
  }
  set earliest [expr {$earliest eq "" ? -[lindex $worst_hold 0] : max($earliest, -[lindex $worst_hold 0])}]
  set latest [expr {$latest eq "" ? [lindex $worst_setup 0] : min($latest, [lindex $worst_setup 0])}]
  puts [format "  %s: hold %.1f ps at %s, setup %.1f ps at %s" $corner {*}$worst_hold {*}$worst_setup]
}
if {$earliest eq "" || $latest eq ""} {
  verdict scan_enable 0 "no timed path from scan_en to an SE pin"
  exit 1
}

# TREE
set arrivals {}
foreach pin $enable_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
verdict scan_enable [expr {$latest - $earliest >= 1000.0}] [format \
  "%d SE pins of scan flops and %d of clock gates; scan_en may change from %.2f to %.2f ns after the core_clk pin's edge (window %.2f ns, at least 1 ns), test clock pins up to 1 ns apart; arrival at SE pins %.0f to %.0f ps" \
  [llength $enable_pins] [llength $gate_pins] [expr {$earliest / 1000.0}] [expr {$latest / 1000.0}] \
  [expr {($latest - $earliest) / 1000.0}] [lindex $arrivals 0] [lindex $arrivals end]]
exit [expr {$failures > 0}]
