# The router moves neighbours of the nets that it routes, so in this scratch session every net but
# the touched ones is held as special wiring with its shapes unchanged. The touched nets' new wires
# are then spliced into the patched layout.
source flow/config.tcl
source flow/procs.tcl
set_thread_count $threads
set folder $::env(ECO_DIR)

# LIBRARIES
read_lef $tech_lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# DESIGN
# Read from DEF, since the router stopped on special nets made in a database read from .odb.
read_def $folder/patched.def
set block [ord::get_db_block]
set touched [dict create]
set channel [open $folder/touched_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set touched $name 1
}
close $channel

# HELD NETS
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "s452 route: $held nets held with $held_shapes shapes, [dict size $touched] nets to route"

# ROUTE
set_routing_layers -signal $bottom_routing_layer-$eco_top_layer
set_global_routing_layer_adjustment $bottom_routing_layer-$eco_top_layer $layer_adjustment
global_route -congestion_report_file $folder/congestion.rpt -verbose
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $eco_top_layer -verbose 1

set open_nets [open_signal_nets $block]
set violations [router_violations $folder/drc.rpt]
puts "router violations: $violations"
puts "nets without wires: [llength $open_nets] [lrange $open_nets 0 20]"
write_def $folder/routed.def
if {$violations > 0 || [llength $open_nets] > 0} {
  puts "ERROR S45 1.2 ROUTE: $violations router violations, [llength $open_nets] nets without wires"
  exit 1
}
