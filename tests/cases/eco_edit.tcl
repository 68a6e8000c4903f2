# EDITED ECO DATABASE
# The buffers of hold paths at the fast corner that hold a delay cell are taken out of the
# ECO stage's result, and the merged net loses its wires, so that a rerun of the ECO pass has a hold
# miss to mend. The extraction is the ECO stage's, for the fast corner alone.
set eco_corner fast
set previous_stage eco
source flow/open.tcl
set block [ord::get_db_block]
file mkdir $build/eco_edited
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_edited/$design.spef
read_spef -corner fast $build/eco_edited/$design.spef
puts [format "before: hold %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# The worst hold path that holds a delay cell loses its buffers, and so on down the paths, until the
# fast corner misses hold by more than 12 ps in this session, thirty paths at most. The rerun times the
# unwired nets without wires and reads less of a miss.
proc delay_path_buffers {} {
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set buffers {}
    set delay_cells 0
    set data 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_full_name $pin] eq $start} {
        set data 1
      }
      if {!$data || [$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name [$pin instance]]
      set cell [get_property [get_cells $name] ref_name]
      if {[regexp {^(BUF|HB)} $cell] && $name ni $buffers} {
        lappend buffers $name
        incr delay_cells [regexp {^HB} $cell]
      }
    }
    if {$delay_cells > 0} {
      puts [format "path to %s, hold slack %.1f ps" [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
      return $buffers
    }
  }
  return {}
}

set removed 0
for {set round 0} {$round < 30 && [sta::worst_slack_cmd min] * 1e12 >= -12.0} {incr round} {
  set buffers [delay_path_buffers]
  if {[llength $buffers] == 0} {
    break
  }
  set nets {}
  foreach name $buffers {
    foreach pin [[$block findInst $name] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
  remove_buffers {*}$buffers
  incr removed [llength $buffers]
  puts "removed [llength $buffers] buffers: $buffers"
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "after: %d buffers removed, hold %.1f ps" $removed $hold]
if {$hold >= 0} {
  puts "ERROR probe: no hold miss after taking out the buffers of thirty paths"
  exit 1
}
write_db $build/eco_edited/$design.odb
