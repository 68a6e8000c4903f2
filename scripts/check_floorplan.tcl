source flow/config.tcl
source flow/procs.tcl
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place/$design.odb"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# SETTINGS
if {$utilization != 0.62 || $aspect != 4.5} {
  fail "settings: utilization $utilization and aspect $aspect, not 0.62 and 4.5"
} else {
  pass "settings: utilization 0.62, aspect 4.5"
}
if {[info exists core_height]} {
  fail "settings: the core height is given ($core_height um), not derived"
}
foreach layers [list $routing_layers $clock_layers] {
  set top [lindex [split $layers -] 1]
  if {[string range $top 1 end] > 7} {
    fail "settings: routing layers $layers reach above M7"
  }
}

read_db $placed
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {($cell_area + $macro_area) / $core_area}]
set core_aspect [expr {[$core dx] / double([$core dy])}]
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [microns [$core dx]] [microns [$core dy]] $cell_area $macro_area [expr {100 * $used}]]

# OPEN ROWS
# A target that signoff/pending lists under its own key is reported, and fails nothing.
set open_rows {}
set channel [open signoff/pending]
foreach line [split [read $channel] \n] {
  if {[regexp {^([a-z_]+)\s+(.+)$} $line -> key reason]} {
    dict set open_rows $key $reason
  }
}
close $channel

# A derivative's own targets stand under its suffix, so that a row of the releases leaves them shut.
proc target {key ok message} {
  global open_rows pending_suffix
  set key $key$pending_suffix
  if {$ok} {
    if {[dict exists $open_rows $key]} {
      fail "$message, but signoff/pending still lists $key"
    } else {
      pass $message
    }
  } elseif {[dict exists $open_rows $key]} {
    puts "open $message (signoff/pending: $key)"
  } else {
    fail $message
  }
}

# The outline must follow from the synthesized areas. With end columns the core is as low as the
# columns allow and as wide as the area at the target utilization asks. Otherwise the height is the
# nearest row pair to the area's at the target aspect, and the width follows from the area.
set channel [open $build/floorplan/outline.txt]
regexp {cells ([0-9.]+) um2, macros ([0-9.]+) um2} [read $channel] -> synth_cells synth_macros
close $channel
set area_needed [expr {($synth_cells + $synth_macros) / $utilization}]
if {$strip_layout eq "end_columns"} {
  set column [[ord::get_db] findMaster fakeram_256x128]
  set least_height [snap_up [microns [$column getHeight]] [expr {2 * $row_height}]]
  set basis "the columns and the areas"
} else {
  set least_height [snap [expr {sqrt($area_needed / $aspect)}] [expr {2 * $row_height}]]
  set basis "the areas at the target aspect"
}
set expected_width [snap_down [expr {$area_needed / $least_height}] $site_width]
set start [expr {($synth_cells + $synth_macros) / $core_area}]
if {abs([microns [$core dy]] - $least_height) > 0.01 || abs([microns [$core dx]] - $expected_width) > 0.01} {
  fail [format "core %.2f x %.2f um, not the %.2f x %.2f um that %s give" \
    [microns [$core dx]] [microns [$core dy]] $expected_width $least_height $basis]
} else {
  pass [format "core %.2f x %.2f um from %s" $expected_width $least_height $basis]
}

# DIE AREA
# The goal comes from the limits file of the layout.
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} $limits -> die_goal]} {
  fail "no die area goal in $limits_file"
} else {
  set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
  if {$die_area > $die_goal} {
    fail [format "die %.2f x %.2f um = %.0f um2, above the goal of %.0f um2" [microns [$die dx]] [microns [$die dy]] $die_area $die_goal]
  } else {
    pass [format "die %.2f x %.2f um = %.0f um2 within the goal of %.0f um2" [microns [$die dx]] [microns [$die dy]] $die_area $die_goal]
  }
}
target utilization_start [expr {$start >= $utilization - 0.0005}] \
  [format "start utilization %.2f%% against %.0f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
target aspect_ratio [expr {abs($core_aspect - $aspect) <= $aspect_tolerance}] \
  [format "aspect %.3f against %.2f to %.2f" $core_aspect [expr {$aspect - $aspect_tolerance}] [expr {$aspect + $aspect_tolerance}]]
puts [format "     placed utilization %.1f%% (cells, taps and macros over the core)" [expr {100 * $used}]]

# MACROS
set halo [ord::microns_to_dbu $macro_halo]
set before $failures
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set orientation [$inst getOrient]
  if {$orientation ni {R0 R180 MX MY}} {
    fail "[$inst getName] is turned $orientation"
  }
  # The placed location is the lower left corner of the box, whatever the orientation.
  set origin_x [[$inst getBBox] xMin]
  set origin_y [[$inst getBBox] yMin]
  if {$origin_x % [ord::microns_to_dbu $site_width] != 0 || $origin_y % [ord::microns_to_dbu 0.048] != 0} {
    fail [format "[$inst getName] origin (%.3f, %.3f) is off the site or M4 track grid" [microns $origin_x] [microns $origin_y]]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMax] + $halo > [$near xMin] - $halo && [$box xMin] - $halo < [$near xMax] + $halo &&
        [$box yMax] + $halo > [$near yMin] - $halo && [$box yMin] - $halo < [$near yMax] + $halo} {
      fail "[$inst getName] and [$other getName] overlap with their halos"
    }
  }
}
if {[llength $macros] != $macro_count} {
  fail "[llength $macros] macros, not $macro_count"
} elseif {$failures == $before} {
  pass "$macro_count macros, each R0, R180, MX or MY, on the site and track grids, inside the core, halos clear of each other"
}

# KEEP-OUTS
# No standard cell may lie within a macro's halo.
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
if {[llength $intruders] > 0} {
  fail "[llength $intruders] cells in macro halos: [lrange $intruders 0 4]"
} else {
  pass "no cell within [format %.1f $macro_halo] um of a macro"
}

# PIN SIDES
set width [$die dx]
set height [$die dy]
set wrong {}
set xs {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set xs $name $x
  if {[regexp {^(rx_|tx_)} $name]} {
    set side south
  } elseif {[regexp {^(lkp_|res_|core_)} $name]} {
    set side north
  } else {
    set side west
  }
  set at [expr {$y == [$box yMin] && [$box yMin] == 0 ? "south" :
    [$box yMin] == 0 ? "south" : [$box yMax] == $height ? "north" : [$box xMin] == 0 ? "west" :
    [$box xMax] == $width ? "east" : "inside"}]
  if {$at ne $side} {
    lappend wrong "$name on $at"
  }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        lappend wrong "$name on $layer"
      }
    }
  }
  if {$side eq "north" && abs($x - $width / 2) > $width / 6} {
    lappend wrong "$name away from the north centre"
  }
}
if {[llength $wrong] > 0} {
  fail "[llength $wrong] pins misplaced: [lrange $wrong 0 9]"
} else {
  pass "pins on their sides and layers"
}

# LANE ORDER
# West to east the lanes run RX 0 to 7, TX, RX 8 to 15, each clock inside its own data pins.
set order {}
foreach lane {0 1 2 3 4 5 6 7 tx 8 9 10 11 12 13 14 15} {
  if {$lane eq "tx"} {
    set data {}
    for {set bit 0} {$bit < 128} {incr bit} {
      lappend data [dict get $xs "tx_data\[$bit\]"]
    }
    set clock [dict get $xs tx_clk]
  } else {
    set data {}
    for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
      lappend data [dict get $xs "rx_data\[$bit\]"]
    }
    set clock [dict get $xs "rx_clk\[$lane\]"]
  }
  set data [lsort -integer $data]
  set low [lindex $data 0]
  set high [lindex $data end]
  set below [llength [lsearch -all -integer -exact -inline -not [lmap x $data {expr {$x < $clock}}] 0]]
  if {abs($below - [llength $data] / 2) > 1} {
    fail "lane $lane clock has $below of [llength $data] data pins west of it"
  }
  lappend order [list $lane $low $high]
}
set previous -1
foreach item $order {
  lassign $item lane low high
  if {$low <= $previous} {
    fail "lane $lane pins are not east of the lane before"
  }
  set previous $high
}
pass "lane pins checked in PHY order"

# SCAN CHAINS
# Each chain is followed from its scan input, through SI and QN and any buffers, to its scan output.
# Finds the scan inputs and scan outputs that a net reaches through buffers.
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach port [$net getBTerms] {
      lappend found $port
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$pin getMTerm] getName]
      if {[string match SDFH* $master] && $pin_name eq "SI"} {
        lappend found $pin
      } elseif {[string match DLL* $master] && $pin_name eq "D"} {
        lappend found $pin
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin_name eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# In the balanced plan a chain may pass from its own domain into the core once, through a lockup
# latch on the launching register's clock.
set chain_of {}
set total 0
set longest 0
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  set domains {}
  set last ""
  set ended 0
  set latch ""
  set domain ""
  while {$net ne "NULL" && !$ended} {
    set found [reached $net]
    set net NULL
    foreach item $found {
      if {[string match *dbBTerm $item]} {
        if {[$item getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
        continue
      }
      set inst [$item getInst]
      if {[dict exists $chain_of [$inst getName]]} {
        continue
      }
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set latch_clock [clock_port [$inst findITerm CLK]]
        if {$latch ne "" || $latch_clock ne $domain} {
          fail "chain $chain: latch [$inst getName] on $latch_clock after a register on $domain"
        }
        set latch [$inst getName]
        dict set chain_of $latch $chain
        set net [[$inst findITerm Q] getNet]
        continue
      }
      set net [[$inst findITerm QN] getNet]
      incr count
      dict set chain_of [$inst getName] $chain
      set next [clock_port [$inst findITerm CLK]]
      if {$domain ne "" && $next ne $domain} {
        if {$latch eq ""} {
          fail "chain $chain passes from $domain to $next at [$inst getName] without a lockup latch"
        } else {
          incr lockups
        }
      } elseif {$latch ne "" && $next eq $domain} {
        fail "chain $chain: latch $latch stands inside one domain"
      }
      if {$next ne $domain} {
        set latch ""
      }
      set domain $next
      dict set domains $domain 1
      set last [$inst getName]
    }
    if {[llength [lsearch -all -glob $found *dbITerm]] > 1} {
      fail "chain $chain forks after [$inst getName]"
      break
    }
  }
  if {!$ended || $count == 0} {
    fail "chain $chain does not reach scan_out\[$chain\] ($count registers)"
    continue
  }
  set expected [expr {$chain < 16 ? "rx_clk\[$chain\]" : $chain == 16 ? "tx_clk" : $chain == 17 ? "ring_clk" : "core_clk"}]
  if {$scan_plan eq "domains" && [dict keys $domains] ne [list $expected]} {
    fail "chain $chain holds registers of [dict keys $domains], not only $expected"
  }
  if {$scan_plan ne "domains"} {
    set allowed [lsort -unique [list $expected core_clk]]
    if {[lindex [dict keys $domains] 0] ne $expected || [llength [dict keys $domains]] > [llength $allowed]
        || [llength [lsort -unique [concat $allowed [dict keys $domains]]]] > [llength $allowed]} {
      fail "chain $chain holds registers of [dict keys $domains] in that order, not $expected then core_clk"
    }
    set expected [join [dict keys $domains] " then "]
  }
  set longest [expr {max($longest, $count)}]
  foreach pattern $scan_exclude {
    if {[string match $pattern $last]} {
      fail "chain $chain ends on synchronizer $last"
    }
  }
  incr total $count
  puts "     chain $chain: $count registers on $expected"
}
set unchained {}
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {[string match SDFH* $master] && ![dict exists $chain_of $name] && ![string match spare_* $name]} {
    lappend unchained $name
  }
  if {[string match SDFH* $master] && $excluded} {
    fail "synchronizer $name is a scan flop"
  }
  if {[regexp {^DFF} $master] && !$excluded} {
    lappend unchained $name
  }
}
if {[llength $unchained] > 0} {
  fail "[llength $unchained] registers outside the chains: [lrange $unchained 0 4]"
} else {
  pass "$total registers in $scan_chains chains, every other register a synchronizer stage or a spare"
}

# Balanced chains may be at most 5% above the mean.
set limit [expr {int(floor(1.05 * $total / $scan_chains))}]
if {$scan_plan ne "domains" && $longest > $limit} {
  fail "longest chain holds $longest registers, above $limit (mean [format %.1f [expr {double($total) / $scan_chains}]] plus 5%)"
} else {
  pass "longest chain $longest registers, so $longest shift cycles a pattern; $lockups lockup latches"
}

# SCAN ENABLE
# Every SE pin hangs on the scan_en port through buffers and inverter pairs, none of which drives more
# than twice the set fanout.
set loads 0
set inverted 0
set widest 0
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net parity
  set nets [lrange $nets 1 end]
  set fanout 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    incr fanout
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] $parity]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
    } elseif {[[$pin getMTerm] getName] eq "SE"} {
      incr loads
      incr inverted $parity
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {$loads < $scan_flops || $inverted > 0} {
  fail "scan_en reaches $loads SE pins of $scan_flops scan flops, $inverted of them inverted"
} elseif {$widest > 2 * $scan_en_fanout} {
  fail "scan_en tree has a net of fanout $widest"
} else {
  pass "scan_en reaches $loads SE pins, largest fanout $widest"
}

# ROUTING LAYERS
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        lappend high [$net getName]
      }
    }
  }
}
if {[llength [lsort -unique $high]] > 0} {
  fail "wires above M7 on [lsort -unique $high]"
} else {
  pass "supply wires at or below M7"
}

puts [expr {$failures == 0 ? "FLOORPLAN CHECK PASS" : "FLOORPLAN CHECK FAIL ($failures)"}]
exit [expr {$failures > 0}]
