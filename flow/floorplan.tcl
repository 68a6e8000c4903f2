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

# The 256x128 macros stand upright, so each is a full-height column with a halo above and below.
# Where the area gives a lower core, the height is raised to the columns and the width follows at
# the same aspect, so the utilization at the start falls below the target.
set column_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set least_height [expr {$column_height + 2 * $macro_halo}]
set area_height [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect)}]
if {[info exists core_height]} {
  puts [format "core height %.2f um given in the settings" $core_height]
} else {
  set core_height [snap_up [expr {max($area_height, $least_height)}] [expr {2 * $row_height}]]
}
set core_width [snap_up [expr {$aspect * $core_height}] $site_width]
set outline [format "cells %.1f um2, macros %.1f um2, height from area %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $area_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $outline
file mkdir $build/floorplan
set channel [open $build/floorplan/outline.txt w]
puts $channel $outline
close $channel

if {$core_height < $least_height} {
  puts [format "ERROR FLOORPLAN: core height %.2f um is below the %.1f um macro column plus halos (%.2f um)" \
    $core_height $column_height $least_height]
  exit 1
}

set sections [strip_sections $core_width]
lassign [dict get $sections rx0] west east
set lane_buffer [[ord::get_db] findMaster fakeregfile_64x64]
set least_slot [expr {[ord::dbu_to_microns [$lane_buffer getWidth]] + 2 * $macro_halo}]
if {$east - $west < $least_slot} {
  puts [format "ERROR FLOORPLAN: lane slots of %.2f um are narrower than a lane buffer with its halos (%.2f um)" \
    [expr {$east - $west}] $least_slot]
  exit 1
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Lane buffers stand at the foot of their slots with their pins turned toward the centre, where
# their own lane logic and the deskew lie.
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
    lassign [dict get $sections rx$lane] west east
    if {$lane < 8} {
      set x [snap_up [expr {$core_margin + $west + $macro_halo}] $site_width]
      set orientation MY
    } else {
      set x [snap_down [expr {$core_margin + $east - $macro_halo - $width}] $site_width]
      set orientation R0
    }
    # Macro pins lie on M4 at 0.288 um steps from 0.06, so each origin goes onto the 0.048 um M4 grid.
    set y [snap_up $foot 0.048]
  } elseif {[regexp {(context|descriptor)_(lo|hi)} $name -> pair half]} {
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
    set low [snap_up $foot 0.048]
    set high [snap_down [expr {$core_top - $macro_halo - $height}] 0.048]
    set y [expr {min(max([snap_down [expr {$core_margin + ($core_height - $height) / 2}] 0.048], $low), $high)}]
  } elseif {$master eq "fakeram_256x64"} {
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

# MACRO FIT
# Every macro with its halo must lie inside the core and clear of every other.
set core [[ord::get_db_block] getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]
set boxes {}
foreach name $placed {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set grown [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lassign $grown x1 y1 x2 y2
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    puts "ERROR FLOORPLAN: $name with its halo leaves the core"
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
