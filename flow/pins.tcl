set previous_stage floorplan
source flow/open.tcl

# Pins of one group are spread evenly over their span, each on a track of its layer and at least two
# tracks from the next.
proc place_edge_pins {names edge layer from to} {
  global pin_length pin_width die_width die_height
  set count [llength $names]
  set pitch [expr {($to - $from) / $count}]
  set track 0.048
  if {$pitch < 2 * $track} {
    puts "ERROR PINS: [llength $names] pins do not fit on the $edge edge between $from and $to um"
    exit 1
  }
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    set on_track [expr {[snap [expr {$position - 0.012}] $track] + 0.012}]
    switch $edge {
      south {
        set location [list $on_track [expr {$pin_length / 2}]]
        set size [list $pin_width $pin_length]
      }
      north {
        set location [list $on_track [expr {$die_height - $pin_length / 2}]]
        set size [list $pin_width $pin_length]
      }
      west {
        set location [list [expr {$pin_length / 2}] $on_track]
        set size [list $pin_length $pin_width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_width [expr {$die_width - 2 * $core_margin}]
set sections [strip_sections $core_width]

# RX LANES
# Each lane's pins span its own slot, with the lane clock in the middle of its data.
for {set lane 0} {$lane < 16} {incr lane} {
  lassign [dict get $sections rx$lane] west east
  set low [expr {64 * $lane}]
  set names [concat [list "rx_rst_n\[$lane\]"] [bus rx_data $low [expr {$low + 31}]] [list "rx_clk\[$lane\]"] \
    [bus rx_data [expr {$low + 32}] [expr {$low + 63}]] [list "rx_ctrl\[$lane\]"]]
  place_edge_pins $names south $pin_layer_vertical [expr {$core_margin + $west}] [expr {$core_margin + $east}]
}

# TX LANES
# They take the whole centre, or only its channel where a macro stands on the centre's south edge.
set tx_section [expr {[dict exists $sections tx] ? "tx" : "centre"}]
lassign [dict get $sections $tx_section] west east
set names [concat [bus tx_data 0 63] [list "tx_ctrl\[0\]" tx_rst_n tx_clk] [bus tx_data 64 127] [list "tx_ctrl\[1\]"]]
place_edge_pins $names south $pin_layer_vertical [expr {$core_margin + $west}] [expr {$core_margin + $east}]
lassign [dict get $sections centre] west east

# LOOKUP, RESULT AND CORE
# The core clock enters at the middle of the strip. Lookups lie west of it, toward the context
# pair, and results east of it.
set middle [expr {$core_margin + ($west + $east) / 2}]
set lookup [concat lkp_valid lkp_ready [bus lkp_key 0 159] [bus lkp_profile 0 5] [bus lkp_tag 0 15]]
set result [concat res_valid res_ready [bus res_tag 0 15] res_hit res_error [bus res_result 0 23] [bus res_priority 0 15]]
set step 0.192
place_edge_pins $lookup north $pin_layer_vertical [expr {$middle - $step * ([llength $lookup] + 1)}] [expr {$middle - $step}]
place_edge_pins {core_rst_n core_clk} north $pin_layer_vertical [expr {$middle - $step}] [expr {$middle + $step}]
place_edge_pins $result north $pin_layer_vertical [expr {$middle + $step}] [expr {$middle + $step * ([llength $result] + 1)}]

# RING AND TEST
set names [concat [list ring_clk ring_rst_n ring_in_valid] [bus ring_in_frame 0 53] ring_out_valid [bus ring_out_frame 0 53] \
  [list scan_en test_mode] [bus scan_in 0 31] [bus scan_out 0 31]]
place_edge_pins [lreverse $names] west $pin_layer_horizontal $core_margin [expr {$die_height - $core_margin}]

# UNPLACED PORTS
set missing {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$port getName]
  }
}
if {[llength $missing] > 0} {
  puts "ERROR PINS: ports without a pin: $missing"
  exit 1
}

file mkdir $build/pins
write_db $build/pins/$design.odb
write_def $build/pins/$design.def
