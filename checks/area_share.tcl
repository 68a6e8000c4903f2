source flow/config.tcl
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

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# MEASURE
# Utilization counts every instance but fillers, macros included, over the core. The threshold
# share counts logic cells only, since taps and decaps carry no threshold choice.
set block [ord::get_db_block]
set core [$block getCoreArea]
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {$area / $core_area}]
set failures 0

# UTILIZATION
# The first floorplan is held to the starting utilization. Later stages are reported, since
# placement, buffering and the clock tree add cells by design.
set utilization_target 0.62
set tolerance 0.01
set line [format "%.1f%% (%.0f of %.0f um2) on %s" [expr {100 * $used}] $area $core_area $database]
if {$::env(CHECK_ROLE) eq "start"} {
  set line "start utilization $line, target [expr {round(100 * $utilization_target)}]%"
  if {abs($used - $utilization_target) > $tolerance} {
    puts "utilization: FAIL, $line"
    incr failures
  } else {
    puts "utilization: PASS, $line"
  }
} else {
  puts "utilization: $::env(CHECK_ROLE) utilization $line"

  # THRESHOLD SHARE
  set slvt_limit 0.25
  set share [expr {$cells ? double($slvt) / $cells : 1.0}]
  set line [format "%d of %d cells SLVT, %.1f%%, limit %.0f%%, on %s" $slvt $cells [expr {100 * $share}] \
    [expr {100 * $slvt_limit}] $database]
  if {$cells == 0 || $share > $slvt_limit} {
    puts "slvt_share: FAIL, $line"
    incr failures
  } else {
    puts "slvt_share: PASS, $line"
  }
}
exit [expr {$failures > 0}]
