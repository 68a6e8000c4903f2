# SPARE CELL CLUSTERS
# A cluster holds the spare kit, a spare scan flop and one tie cell that holds every spare input
# low. Clusters stand on a pattern derived from the floorplan: one beside each lane buffer, a row
# along the middle of the band above the stores, and more in the channels beside the stores.

proc row_pieces {block} {
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $pieces
}

# The free point in a row nearest to (x, y), in database units.
proc nearest_row_point {pieces x y} {
  set best ""
  set best_distance 0
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

# Columns of rows: row pieces of the same narrow x span, such as the strips between lane buffers
# and the channels beside the stores.
proc row_columns {pieces widest} {
  set columns {}
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {$x1 - $x0 > $widest} {
      continue
    }
    set key "$x0 $x1"
    if {[dict exists $columns $key]} {
      lassign [dict get $columns $key] low high
      dict set columns $key [list [expr {min($low, $y0)}] [expr {max($high, $y1)}]]
    } else {
      dict set columns $key [list $y0 $y1]
    }
  }
  return $columns
}

proc spare_clusters {block} {
  global spare_band_pitch spare_column_height spare_reach
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set pieces [row_pieces $block]
  set points {}

  # LANE SLOTS
  # One cluster beside each lane buffer, on the side toward the middle and at its mid-height, with a
  # flop on that lane's clock.
  foreach inst [$block getInsts] {
    if {![regexp {^u_rx_lane\\\[(\d+)\\\]\.u_lane\.u_buffer\.u_macro$} [$inst getName] -> lane]} {
      continue
    }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMax] < $middle} {
      set x [expr {[$box xMax] + [ord::microns_to_dbu 3.5]}]
    } else {
      set x [expr {[$box xMin] - [ord::microns_to_dbu 3.5]}]
    }
    lappend points [list {*}[nearest_row_point $pieces $x $y] $lane]
  }

  # BAND
  # The band starts above the tallest macro that stands on the core's south edge. One row of
  # clusters runs along its middle.
  set band_bottom [$core yMin]
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
      set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
    }
  }
  set band_y [expr {($band_bottom + [$core yMax]) / 2}]
  set pitch [ord::microns_to_dbu $spare_band_pitch]
  set count [expr {int(ceil(double([$core dx]) / $pitch))}]
  set start [expr {[$core xMin] + ([$core dx] - ($count - 1) * $pitch) / 2}]
  for {set index 0} {$index < $count} {incr index} {
    lappend points [list {*}[nearest_row_point $pieces [expr {$start + $index * $pitch}] $band_y] -1]
  }

  # CHANNELS
  # Columns of rows beside the stores get clusters along their height, where no cluster stands
  # within half the reach.
  set near [ord::microns_to_dbu [expr {$spare_reach / 2.0}]]
  dict for {span heights} [row_columns $pieces [ord::microns_to_dbu 20]] {
    lassign $span x0 x1
    lassign $heights y0 y1
    set x [expr {($x0 + $x1) / 2}]
    set slices [expr {int(ceil(double($y1 - $y0) / [ord::microns_to_dbu $spare_column_height]))}]
    for {set slice 0} {$slice < $slices} {incr slice} {
      set y [expr {$y0 + ($y1 - $y0) * (2 * $slice + 1) / (2 * $slices)}]
      set covered 0
      foreach point $points {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $near} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend points [list {*}[nearest_row_point $pieces $x $y] -1]
      }
    }
  }
  return $points
}

proc place_spare {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# INSERTION
set block [ord::get_db_block]
set core_clock [[$block findBTerm core_clk] getNet]
set spare_area 0.0
set spare_count 0
set cluster 0
foreach point [spare_clusters $block] {
  lassign $point x y lane
  set name spare_$cluster
  set tie [place_spare $block $spare_tie ${name}_tie $x $y]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  set offset 0
  set cells {}
  dict for {master copies} $spare_kit {
    for {set copy 0} {$copy < $copies} {incr copy} {
      set kind [lindex [split $master _] 0]
      lappend cells [place_spare $block $master ${name}_${kind}_$copy $x $y]
    }
  }
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $low
      }
    }
  }
  foreach inst [concat [list $tie] $cells] {
    $inst setDoNotTouch 1
  }

  # The spare flop waits on its domain's clock, so that the tree builder balances it now and a fix
  # needs no clock wire. It is not held by dont_touch, which would stop the tree builder.
  set flop [place_spare $block $spare_flop ${name}_flop $x $y]
  foreach pin {D SI SE} {
    [$flop findITerm $pin] connect $low
  }
  if {$lane >= 0} {
    [$flop findITerm CLK] connect [[$block findBTerm "rx_clk\[$lane\]"] getNet]
    set clock "rx_clk\[$lane\]"
  } else {
    [$flop findITerm CLK] connect $core_clock
    set clock core_clk
  }
  lappend cells $flop $tie
  foreach inst $cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr spare_count
  }
  puts [format "spare cluster %d at %.1f %.1f, flop on %s" $cluster [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock]
  incr cluster
}
puts [format "spare cells: %d clusters, %d cells, %.1f um2" $cluster $spare_count $spare_area]
