set previous_stage place
source flow/open.tcl
set folder $build/route_trial
file mkdir $folder
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers 0.25

# GLOBAL ROUTE
global_route -allow_congestion -congestion_report_file $folder/congestion.rpt -verbose

# MACRO NETS
# Unless the whole design is asked for, only the nets on macro pins are routed in detail. The others
# are held back as special nets, which the router leaves alone, so that the trial shows access to the
# macros' M4 pins quickly.
set block [ord::get_db_block]
set macro_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set macro_nets [$net getName] $net
    }
  }
}
if {!$trial_route_all} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $macro_nets [$net getName]]} {
      $net setSpecial
    }
  }
}
puts "trial route: [dict size $macro_nets] nets on macro pins"

# DETAILED ROUTE
detailed_route -output_drc $folder/drc.rpt -verbose 1 {*}$trial_route_options

set unrouted {}
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
    if {[dict exists $macro_nets [$net getName]]} {
      lappend unrouted [$net getName]
    }
  }
}
set violations 0
if {[file exists $folder/drc.rpt]} {
  set channel [open $folder/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set summary [open $folder/summary.txt w]
puts $summary "nets routed in detail: [expr {$trial_route_all ? "all" : "those on macro pins"}]"
puts $summary "nets on macro pins: [dict size $macro_nets], unrouted [llength $unrouted] [lrange $unrouted 0 20]"
puts $summary "signal nets left unrouted: $open_nets"
puts $summary "router violations: $violations"
close $summary
puts [read [set channel [open $folder/summary.txt]]]
close $channel

foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    $net clearSpecial
  }
}
write_db $folder/$design.odb
write_def $folder/$design.def
