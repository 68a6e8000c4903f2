source flow/config.tcl
source flow/procs.tcl
set_thread_count $::env(CHECK_THREADS)

read_lef $tech_lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set failures 0

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc verdict {name passed text} {
  global failures
  if {$passed} {
    puts "$name: PASS, $text"
  } else {
    puts "$name: FAIL, $text"
    incr failures
  }
}

proc show_problems {problems} {
  foreach line [lrange $problems 0 19] {
    puts "  $line"
  }
  if {[llength $problems] > 20} {
    puts "  and [expr {[llength $problems] - 20}] more"
  }
}

proc base_name {master} {
  return [lindex [split $master _] 0]
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# KIT
# A derivative without spare cells has no kit in its settings, so every kind below is missing.
if {![info exists spare_kit]} {
  set spare_kit {}
  set spare_flop SDFHx1
  set spare_tie TIELOx1
}
set flop_kind [base_name $spare_flop]
set tie_kind [base_name $spare_tie]
set core_flop "$flop_kind on core_clk"
set lane_flop "$flop_kind on a lane clock"
set gate_kinds {}
set kit_line {}
dict for {master copies} $spare_kit {
  lappend gate_kinds [base_name $master]
  lappend kit_line "$copies [base_name $master]"
}
set kinds [concat $gate_kinds [list $core_flop $lane_flop]]

# SPARES IN USE
# After a metal-only ECO its report lists the spares that it used. They still count in their
# clusters, and only the others count as free for the distances below.
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set channel [open $::env(SPARES_USED)]
  gets $channel
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] >= 4} {
      dict set used [lindex $words 3] 0
    }
  }
  close $channel
}

# SPARE CELLS
# The flop is left without dont_touch by the flow so that the tree builder can balance it.
set problems {}
set used_kinds [dict create]
set centres [dict create]
set clusters [dict create]
set cluster_kinds [dict create]
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [$inst getMaster]
  set kind [base_name [$master getName]]
  incr spare_count
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![regexp {^spare_(\d+)_} $name -> cluster]} {
    lappend problems "$name stands in no numbered cluster"
    continue
  }
  set centre [centre $inst]
  dict lappend clusters $cluster $centre

  if {$kind eq $flop_kind} {
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq "core_clk"} {
      set kind $core_flop
    } elseif {[regexp {^rx_clk\[\d+\]$} $port]} {
      set kind $lane_flop
    } else {
      lappend problems "$name clock reaches [expr {$port eq {} ? {no port} : $port}]"
    }
  } elseif {![$inst isDoNotTouch]} {
    lappend problems "$name has lost its dont_touch"
  }
  dict incr cluster_kinds "$cluster $kind"
  if {[dict exists $used $name]} {
    dict set used $name 1
    dict incr used_kinds $kind
    set connected 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
        continue
      }
      set source [driver $net]
      if {[$pin isOutputSignal] || $source eq "NULL" || ![string match TIE* [[[$source getInst] getMaster] getName]]} {
        set connected 1
      }
    }
    if {!$connected} {
      lappend problems "$name is listed in use but is still tied"
    }
    continue
  }
  dict lappend centres $kind {*}$centre

  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    set pin_name [[$pin getMTerm] getName]
    if {[$pin isInputSignal] && $pin_name ne "CLK"} {
      set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
      if {$source eq "NULL" || ![string match TIE* [[[$source getInst] getMaster] getName]]} {
        lappend problems "$name/$pin_name is not driven by a tie cell"
      }
    } elseif {[$pin isOutputSignal] && $net ne "NULL"} {
      set loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {$load eq $pin} {
          continue
        }
        if {$kind ne $tie_kind || ![string match spare_* [[$load getInst] getName]]} {
          incr loads
        }
      }
      if {$loads > 0} {
        lappend problems "$name/$pin_name drives $loads pins on [$net getName]"
      }
    }
  }
}

dict for {name found} $used {
  if {!$found} {
    lappend problems "$name is listed in use but is no spare"
  }
}
if {[dict size $used]} {
  set in_use {}
  dict for {kind count} $used_kinds {
    lappend in_use "$count $kind"
  }
  puts "  in use by an ECO: [join $in_use {, }]; the distances below count free spares only"
}

# Every cluster holds the whole kit, its flop and its tie.
set lane_clusters 0
dict for {cluster members} $clusters {
  set short {}
  dict for {master copies} $spare_kit {
    set kind [base_name $master]
    set held [expr {[dict exists $cluster_kinds "$cluster $kind"] ? [dict get $cluster_kinds "$cluster $kind"] : 0}]
    if {$held != $copies} {
      lappend short "$held of $copies $kind"
    }
  }
  set flops 0
  foreach kind [list $core_flop $lane_flop] {
    if {[dict exists $cluster_kinds "$cluster $kind"]} {
      incr flops [dict get $cluster_kinds "$cluster $kind"]
    }
  }
  if {[dict exists $cluster_kinds "$cluster $lane_flop"]} {
    incr lane_clusters
  }
  if {$flops != 1} {
    lappend short "$flops flops"
  }
  if {![dict exists $cluster_kinds "$cluster $tie_kind"] || [dict get $cluster_kinds "$cluster $tie_kind"] != 1} {
    lappend short "no single tie"
  }
  if {[llength $short]} {
    lappend problems "spare_$cluster holds [join $short {, }]"
  }
}
foreach kind $kinds {
  if {![dict exists $centres $kind]} {
    lappend problems "no spare $kind"
  }
}
if {[llength $spare_kit] == 0} {
  lappend problems "no spare kit in the settings"
}

# SIZE
set cluster_count [dict size $clusters]
if {[llength $kit_line]} {
  puts "  kit [join $kit_line {, }], one $flop_kind and one $tie_kind a cluster"
}
if {[info exists spare_reference_area]} {
  set share [format "%.2f%% of the synthesized cell area (%.1f um2)" [expr {100 * $spare_area / $spare_reference_area}] \
    $spare_reference_area]
} else {
  set share "no synthesized cell area in the settings"
  lappend problems $share
}
puts [format "  %d clusters (%d with the flop on a lane clock), %d cells, %.1f um2, %s" $cluster_count $lane_clusters \
  $spare_count $spare_area $share]
if {[info exists spare_band_pitch]} {
  puts "  pattern pitch $spare_band_pitch um along the band, column height $spare_column_height um in the channels"
}
show_problems $problems
verdict spare_cells [expr {[llength $problems] == 0}] \
  [format "%d clusters, %d cells, %.1f um2, on %s" $cluster_count $spare_count $spare_area $database]

# SAMPLE POINTS
# Points lie on the middle line of every fourth row, 1 um apart and at both ends of each row piece.
# The stores on the core's south edge bound the regions: the band lies above their tops, and the
# lane regions lie west and east of them.
set stores {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
    lappend stores [$inst getBBox]
  }
}
set band_bottom [$core yMin]
set west_store [$core xMax]
set east_store [$core xMin]
foreach box $stores {
  set band_bottom [expr {max($band_bottom, [$box yMax])}]
  set west_store [expr {min($west_store, [$box xMin])}]
  set east_store [expr {max($east_store, [$box xMax])}]
}
set step [ord::microns_to_dbu 1.0]
set all_points {}
set band_points {}
set lane_points {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] - [$core yMin]) / [$box dy] % 4 != 0} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set xs {}
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
    lappend xs $x
  }
  lappend xs [$box xMax]
  foreach x $xs {
    lappend all_points $x $y
    if {[$box yMin] >= $band_bottom} {
      lappend band_points $x $y
    }
    if {$x < $west_store || $x > $east_store} {
      lappend lane_points $x $y
    }
  }
}

# The largest distance from a point to its nearest centre. A point stops its search as soon as
# a centre lies nearer than the largest distance so far, since it cannot raise it.
proc largest_gap {points centres} {
  set worst -1.0
  set worst_x 0
  set worst_y 0
  foreach {x y} $points {
    set nearest Inf
    foreach {centre_x centre_y} $centres {
      set distance [expr {double($x - $centre_x) * ($x - $centre_x) + double($y - $centre_y) * ($y - $centre_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        if {$nearest <= $worst} {
          break
        }
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_x $x
      set worst_y $y
    }
  }
  return [list [expr {sqrt($worst)}] $worst_x $worst_y]
}

# COVERAGE
set reach [expr {[info exists spare_reach] ? $spare_reach : 0}]
set regions [dict create $core_flop {band_points "band rows"} $lane_flop {lane_points "lane region rows"}]
set far {}
set worst_kind ""
set worst_distance 0.0
puts [format "  %-24s %5s %12s  %-20s %s" kind count "largest um" at over]
foreach kind $kinds {
  lassign {all_points "all rows"} points region
  if {[dict exists $regions $kind]} {
    lassign [dict get $regions $kind] points region
  }
  if {![dict exists $centres $kind]} {
    puts [format "  %-24s %5d %12s  %-20s %s" $kind 0 none - $region]
    lappend far "$kind has no cell"
    continue
  }
  set kind_centres [dict get $centres $kind]
  if {[llength [set $points]] == 0} {
    puts [format "  %-24s %5d %12s  %-20s %s" $kind [expr {[llength $kind_centres] / 2}] - - $region]
    lappend far "$kind has no $region to cover"
    continue
  }
  lassign [largest_gap [set $points] $kind_centres] distance x y
  set distance [microns $distance]
  puts [format "  %-24s %5d %12.1f  %-20s %s" $kind [expr {[llength $kind_centres] / 2}] $distance \
    [format "(%.1f, %.1f)" [microns $x] [microns $y]] $region]
  if {$distance > $worst_distance || $worst_kind eq ""} {
    set worst_distance $distance
    set worst_kind $kind
  }
  if {$distance > $reach} {
    lappend far [format "%s lies %.1f um from (%.1f, %.1f)" $kind $distance [microns $x] [microns $y]]
  }
}
show_problems $far
if {$worst_kind eq ""} {
  set largest "no spare kind to measure"
} else {
  set largest [format "largest distance %.1f um (%s)" $worst_distance $worst_kind]
}
verdict spare_reach [expr {[llength $far] == 0 && $reach > 0}] \
  [format "%s, limit %s, over %d sample points" $largest [expr {$reach > 0 ? "$reach um" : "unset"}] \
    [expr {[llength $all_points] / 2}]]

# ROUTING ROOM
# A 10 um window stands on each cluster's centroid. Used track length is the length of signal and
# clock wire rectangles on the layer inside the window, line ends included. On M2 the tracks over
# the rails count as taken by supply.
set half [ord::microns_to_dbu 5.0]
set bin [ord::microns_to_dbu 2.0]
set windows {}
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach centre $members {
    lassign $centre x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $members])}]
  set y [expr {round($sum_y / [llength $members])}]
  lappend windows [list $cluster [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}
set bins [dict create]
foreach window $windows {
  lassign $window cluster x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend bins "$i $j" $window
    }
  }
}

proc add_clipped {totals_name key shape_box window} {
  upvar $totals_name totals
  lassign $shape_box x0 y0 x1 y1
  lassign $window cluster wx0 wy0 wx1 wy1
  set dx [expr {min($x1, $wx1) - max($x0, $wx0)}]
  set dy [expr {min($y1, $wy1) - max($y0, $wy0)}]
  if {$dx > 0 && $dy > 0} {
    dict incr totals "$key $cluster" [expr {max($dx, $dy)}]
  }
}

proc windows_hit {bins bin x0 y0 x1 y1} {
  set hit {}
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {[dict exists $bins "$i $j"]} {
        foreach window [dict get $bins "$i $j"] {
          if {[lsearch -exact $hit $window] < 0} {
            lappend hit $window
          }
        }
      }
    }
  }
  return $hit
}

set tech [[ord::get_db] getTech]
set room_layers {M2 M3}
set totals [dict create]
set wire_shapes 0
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $room_layers} {
      continue
    }
    incr wire_shapes
    set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    foreach window [windows_hit $bins $bin {*}$shape_box] {
      add_clipped totals "signal $layer" $shape_box $window
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $room_layers} {
        continue
      }
      set shape_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach window [windows_hit $bins $bin {*}$shape_box] {
        add_clipped totals "supply [[$box getTechLayer] getName]" $shape_box $window
      }
    }
  }
}

# Tracks of the layer's preferred direction whose line crosses the window, from the track grid, or
# from the pitch where the layer has no grid.
proc track_count {block layer low high} {
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return [expr {($high - $low) / [$layer getPitch]}]
  }
  set lines [dict create]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set count [$grid getNumGridPatternsY]
    set pattern getGridPatternY
  } else {
    set count [$grid getNumGridPatternsX]
    set pattern getGridPatternX
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [$grid $pattern $index] origin lines_in_pattern spacing
    set first [expr {max(0, int(ceil(double($low - $origin) / $spacing)))}]
    set last [expr {min($lines_in_pattern - 1, int(floor(double($high - $origin) / $spacing)))}]
    for {set line $first} {$line <= $last} {incr line} {
      dict set lines [expr {$origin + $line * $spacing}] 1
    }
  }
  return [dict size $lines]
}

proc median {values} {
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted $middle - 1] + [lindex $sorted $middle]) / 2.0}]
}

proc spread {values format} {
  set sorted [lsort -real $values]
  return [format "$format / $format / $format" [lindex $sorted 0] [median $sorted] [lindex $sorted end]]
}

set summary {}
if {[llength $windows] > 0 && $wire_shapes > 0} {
  foreach layer_name $room_layers {
    set layer [$tech findLayer $layer_name]
    set used {}
    set free {}
    set supply {}
    set track_counts {}
    set capacities {}
    foreach window $windows {
      lassign $window cluster x0 y0 x1 y1
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [track_count $block $layer $y0 $y1]
        set capacity [expr {double($tracks) * ($x1 - $x0)}]
      } else {
        set tracks [track_count $block $layer $x0 $x1]
        set capacity [expr {double($tracks) * ($y1 - $y0)}]
      }
      lappend track_counts $tracks
      lappend capacities [microns $capacity]
      set signal 0
      set rails 0
      if {[dict exists $totals "signal $layer_name $cluster"]} {
        set signal [dict get $totals "signal $layer_name $cluster"]
      }
      if {[dict exists $totals "supply $layer_name $cluster"]} {
        set rails [dict get $totals "supply $layer_name $cluster"]
      }
      lappend used [expr {100.0 * $signal / $capacity}]
      lappend supply [expr {100.0 * $rails / $capacity}]
      lappend free [microns [expr {max(0, $capacity - $signal - $rails)}]]
    }
    set track_counts [lsort -integer $track_counts]
    puts [format "  %s  %d to %d tracks a window, signal wires use %s%% (min / median / max), supply %s%%, free %s of %.0f um" \
      $layer_name [lindex $track_counts 0] [lindex $track_counts end] [spread $used %.1f] [spread $supply %.1f] \
      [spread $free %.0f] [median $capacities]]
    lappend summary [format "%s median %.1f%% used" $layer_name [median $used]]
  }
  puts "spare_room: [llength $windows] windows of 10 um on the cluster centroids, [join $summary {, }], on $database"
} elseif {[llength $windows] == 0} {
  verdict spare_room 0 "no spare cluster to measure in $database"
} else {
  verdict spare_room 0 "no routed wire on [join $room_layers { or }] in $database"
}

exit [expr {$failures > 0}]
