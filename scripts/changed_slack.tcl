# Slack of the eleven endpoints that S45 1.2's ECO changes (response_timeout_q[9:0] and rdata_q[8] of
# u_config), timed in func mode at one corner on the layout database, parasitics and effective SDC
# that a sign-off run left in its folder (SO_DIR, SO_CORNER). Used by make s452_changed_slack.
set dir $::env(SO_DIR)
set corner $::env(SO_CORNER)
set here $dir/timing/func/$corner
namespace eval ::so {}
set fh [open $here/sta.tcl]; set text [read $fh]; close $fh
foreach line [split $text "\n"] { if {[string match "set ::so::libs *" $line]} { eval $line } }
foreach lib $::so::libs { read_liberty $lib }
read_db $dir/layout/final.odb
set spef $dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns
read_sdc $here/effective.sdc
set wp [find_timing_paths -path_delay max -group_path_count 1]
puts "CHANGED worst setup [expr {[get_property [lindex $wp 0] slack] * 1000.0}] ps"
set ends {}
foreach c [concat [get_cells u_config.response_timeout_q*] [get_cells u_config.rdata_q*]] {
  set n [get_full_name $c]
  if {[regexp {response_timeout_q\[(\d+)\]} $n -> b] && $b < 10 || [regexp {rdata_q\[8\]} $n]} {
    foreach p [get_pins -of_objects $c] { if {[string match */D [get_full_name $p]]} { lappend ends $p } }
  }
}
puts "CHANGED endpoints [llength $ends]"
if {[llength $ends] != 11} { puts "CHANGED wrong endpoint count"; exit 1 }
foreach e $ends {
  if {[llength $e] == 0} { puts "CHANGED missing endpoint"; exit 1 }
  set name [get_full_name $e]
  foreach {kind flag} {setup max hold min} {
    set p [find_timing_paths -to $e -path_delay $flag -group_path_count 1]
    if {[llength $p] == 0} { puts "CHANGED $corner $kind $name unconstrained"; continue }
    set s [get_property [lindex $p 0] slack]
    set sp [get_full_name [get_property [lindex $p 0] startpoint]]
    puts [format "CHANGED %s %s %s slack %.1f ps from %s" $corner $kind $name [expr {$s * 1000.0}] $sp]
  }
}
exit 0
