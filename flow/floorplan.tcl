source flow/open.tcl

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The 256x128 macros stand upright, so each is a full-height column. A column stands against the
# core's north and south edges with no halo there, since no row lies beyond it, and the lowest core
# of whole row pairs that holds it sets the height. The width then follows from the area at the
# target utilization, so the aspect ratio is what remains. With 256x64 stores no macro sets the
# height, which then follows from the area at the target aspect, to the nearest row pair.
if {$strip_layout eq "end_columns"} {
  set column_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
  set least_height [snap_up $column_height [expr {2 * $row_height}]]
} else {
  set column_height 0.0
  set least_height [snap [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect)}] [expr {2 * $row_height}]]
}
if {[info exists core_height]} {
  puts [format "core height %.2f um given in the settings" $core_height]
} else {
  set core_height $least_height
}
set core_width [snap_down [expr {($cell_area + $macro_area) / $utilization / $core_height}] $site_width]
set outline [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%, aspect %.2f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
puts $outline
file mkdir $build/floorplan
set channel [open $build/floorplan/outline.txt w]
puts $channel $outline
close $channel

if {$core_height < $column_height} {
  puts [format "ERROR FLOORPLAN: core height %.2f um is below the %.1f um macro column" $core_height $column_height]
  exit 1
}

set sections [strip_sections $core_width]
lassign [dict get $sections slot0] west east
set lane_buffer [[ord::get_db] findMaster fakeregfile_64x64]
set least_slot [expr {[ord::dbu_to_microns [$lane_buffer getWidth]] + 2 * $macro_halo}]
if {$east - $west < $least_slot} {
  puts [format "ERROR FLOORPLAN: lane slots of %.2f um are narrower than a lane buffer with its halos (%.2f um)" \
    [expr {$east - $west}] $least_slot]
  exit 1
}
set tier_height [expr {[ord::dbu_to_microns [$lane_buffer getHeight]] + 2 * $macro_halo}]
if {2 * $tier_height > $core_height} {
  puts [format "ERROR FLOORPLAN: two tiers of lane buffers (%.2f um) do not fit the core height" [expr {2 * $tier_height}]]
  exit 1
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Both tiers of lane buffers stand at the foot of the core, near their pins, and leave a band along
# the north edge for the lane words on their way to the deskew in the centre.
set core_top [expr {$core_margin + $core_height}]
set foot [expr {$core_margin + $macro_halo}]
set placed {}

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  if {$master eq "fakeregfile_64x64"} {
    if {![regexp {u_rx_lane\D*(\d+)} $name -> lane]} {
      puts "ERROR FLOORPLAN: lane buffer $name has no lane number"
      exit 1
    }
    lassign [lane_place $lane] slot end tier
    lassign [dict get $sections $slot] west east
    if {$end eq "west"} {
      set x [snap_up [expr {$core_margin + $west + $macro_halo}] $site_width]
      set orientation MY
    } else {
      set x [snap_down [expr {$core_margin + $east - $macro_halo - $width}] $site_width]
      set orientation R0
    }
    # Macro pins lie on M4 at 0.288 um steps from 0.06, so each origin goes onto the 0.048 um M4 grid.
    set y [snap_up [expr {$foot + $tier * $tier_height}] 0.048]
  } elseif {$strip_layout eq "middle_stores" && [regexp {(context|descriptor)_(lo|hi)\.u_(low|high)} $name -> pair half part]} {
    # The two macros of a store face each other across its channel, the low one on the west, and
    # stand on the core's south edge, where no row lies below them.
    lassign [dict get $sections ${pair}_$half] west east
    if {$part eq "low"} {
      set x [snap_up [expr {$core_margin + $west + $macro_halo}] $site_width]
      set orientation MY
    } else {
      set x [snap_down [expr {$core_margin + $east - $macro_halo - $width}] $site_width]
      set orientation R0
    }
    set y [snap_up $core_margin 0.048]
  } elseif {$strip_layout eq "middle_stores" && $master eq "fakeram_256x64" && [string match *u_rob* $name]} {
    # The reorder buffer stands on the south edge at the east side of the centre, in line with the
    # stores, so that the band above them runs the whole strip. Its pins face the channel on the west.
    lassign [dict get $sections centre] west east
    set x [snap_down [expr {$core_margin + $east - $macro_halo - $width}] $site_width]
    set y [snap_up $core_margin 0.048]
    set orientation R0
  } elseif {$strip_layout eq "end_columns" && [regexp {(context|descriptor)_(lo|hi)} $name -> pair half]} {
    # Both macros of a pair face the centre, so the outer one's buses cross only the inner one.
    lassign [dict get $sections $pair] west east
    set inner [expr {$pair eq "context" ? "hi" : "lo"}]
    set centre_side [expr {$pair eq "context" ? "east" : "west"}]
    set orientation [expr {$pair eq "context" ? "MY" : "R0"}]
    if {($half eq $inner) == ($centre_side eq "east")} {
      set x [snap_down [expr {$core_margin + $east - $macro_halo - $width}] $site_width]
    } else {
      set x [snap_up [expr {$core_margin + $west + $macro_halo}] $site_width]
    }
    set y [snap_up $core_margin 0.048]
  } elseif {$strip_layout eq "end_columns" && $master eq "fakeram_256x64"} {
    lassign [dict get $sections centre] west east
    set x [snap [expr {$core_margin + ($west + $east - $width) / 2}] $site_width]
    set y [snap_down [expr {$core_top - $macro_halo - $height}] 0.048]
    set orientation R0
  } elseif {[[$inst getMaster] isBlock]} {
    puts "ERROR FLOORPLAN: no place for macro $name ($master)"
    exit 1
  } else {
    continue
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $name
}
puts "placed [llength $placed] macros"
if {[llength $placed] != $macro_count} {
  puts "ERROR FLOORPLAN: [llength $placed] macros placed, not $macro_count"
  exit 1
}

# MACRO FIT
# Every macro must lie inside the core, and its halo clear of every other macro's.
set core [[ord::get_db_block] getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]
set boxes {}
foreach name $placed {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set grown [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lassign $grown x1 y1 x2 y2
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ERROR FLOORPLAN: $name leaves the core"
    exit 1
  }
  foreach {other other_box} $boxes {
    lassign $other_box u1 v1 u2 v2
    if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      puts "ERROR FLOORPLAN: $name and $other overlap with their halos"
      exit 1
    }
  }
  lappend boxes $name $grown
}

write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
