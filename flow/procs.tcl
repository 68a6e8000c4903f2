# Sections of the strip from west to east, in microns from the core's west edge. The macro pairs
# stand at the two ends, so that no lane word has to cross a column, where only M6 runs east to
# west. Between them lie four lane slots, the centre and four more slots. Each slot holds the
# buffers of two lanes, one above the other, and its south edge carries both lanes' pins, the
# lower-numbered lane on the west half.
proc strip_sections {core_width} {
  global macro_halo pair_channel centre_width strip_layout
  if {$strip_layout eq "middle_stores"} {
    return [middle_sections $core_width]
  }
  set column [[ord::get_db] findMaster fakeram_256x128]
  set column_width [ord::dbu_to_microns [$column getWidth]]
  set pair [expr {2 * ($column_width + 2 * $macro_halo) + $pair_channel}]
  set slot [expr {($core_width - 2 * $pair - $centre_width) / 8.0}]
  set sections {}
  set x 0.0
  lappend sections context [list $x [expr {$x + $pair}]]
  set x [expr {$x + $pair}]
  foreach first {0 2 4 6 centre 8 10 12 14} {
    if {$first eq "centre"} {
      lappend sections centre [list $x [expr {$x + $centre_width}]]
      set x [expr {$x + $centre_width}]
      continue
    }
    set half [expr {$x + $slot / 2}]
    lappend sections slot[expr {$first / 2}] [list $x [expr {$x + $slot}]]
    lappend sections rx$first [list $x $half]
    lappend sections rx[expr {$first + 1}] [list $half [expr {$x + $slot}]]
    set x [expr {$x + $slot}]
  }
  lappend sections descriptor [list $x [expr {$x + $pair}]]
  return $sections
}

# With 256x64 stores the macros stand along the south edge of the middle, and four lane slots lie at
# each end. Each store is a facing pair of macros with a channel between them, context low and high
# west of the centre and descriptor low and high east of it. The centre holds the reorder buffer on
# its east side, and the TX pins over its channel and the halos on either side.
proc middle_sections {core_width} {
  global macro_halo store_channel centre_channel
  set store [[ord::get_db] findMaster fakeram_256x64]
  set store_width [ord::dbu_to_microns [$store getWidth]]
  set pair [expr {2 * ($store_width + 2 * $macro_halo) + $store_channel}]
  set centre [expr {$store_width + 2 * $macro_halo + $centre_channel}]
  set slot [expr {($core_width - 4 * $pair - $centre) / 8.0}]
  set sections {}
  set x 0.0
  foreach first {0 2 4 6 context centre descriptor 8 10 12 14} {
    if {$first in {context descriptor}} {
      lappend sections $first [list $x [expr {$x + 2 * $pair}]]
      lappend sections ${first}_lo [list $x [expr {$x + $pair}]]
      lappend sections ${first}_hi [list [expr {$x + $pair}] [expr {$x + 2 * $pair}]]
      set x [expr {$x + 2 * $pair}]
      continue
    }
    if {$first eq "centre"} {
      lappend sections centre [list $x [expr {$x + $centre}]]
      lappend sections tx [list [expr {$x - $macro_halo}] [expr {$x + $centre_channel + $macro_halo}]]
      set x [expr {$x + $centre}]
      continue
    }
    set half [expr {$x + $slot / 2}]
    lappend sections slot[expr {$first / 2}] [list $x [expr {$x + $slot}]]
    lappend sections rx$first [list $x $half]
    lappend sections rx[expr {$first + 1}] [list $half [expr {$x + $slot}]]
    set x [expr {$x + $slot}]
  }
  return $sections
}

# Lane buffers stand at the outer end of their slot, west of the centre at the west end and east of
# it at the east end, with their pins toward the centre. The lane whose pins lie on that side of the
# slot takes the lower tier.
proc lane_place {lane} {
  set slot [expr {$lane / 2}]
  set west [expr {$lane < 8}]
  set tier [expr {($lane % 2 == 0) == $west ? 0 : 1}]
  return [list slot$slot [expr {$west ? "west" : "east"}] $tier]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# CLOCK DOMAINS
# A register's domain is the clock port that its clock pin reaches back through buffers and gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Delay cells freed for hold repair are kept from the other repairs where the router's hook
# knows how.
proc keep_for_hold_repair {cells} {
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Signal nets with two or more pins and no wires.
proc open_signal_nets {block} {
  set open_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open_nets [$net getName]
    }
  }
  return $open_nets
}

# The router writes its report even when clean, so a missing report is an error.
proc router_violations {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
