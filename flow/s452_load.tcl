# The spliced DEF becomes the ECO's routed database.
source flow/config.tcl
source flow/procs.tcl
set_thread_count $threads
set folder $::env(ECO_DIR)

read_lef $tech_lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $build/route/$design.def
set block [ord::get_db_block]

# DEF carries no dont_touch, so the spare gates and ties get it back, as the flow gave it. The
# spare flops stay free for the tree builder.
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "spares held by dont_touch: $held"

set open_nets [open_signal_nets $block]
puts "nets without wires: [llength $open_nets] [lrange $open_nets 0 20]"
if {[llength $open_nets] > 0} {
  puts "ERROR S45 1.2 LOAD: [llength $open_nets] nets without wires"
  exit 1
}
write_db $build/route/$design.odb
