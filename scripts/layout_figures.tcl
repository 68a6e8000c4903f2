set ::clock_tree_built 1
source flow/config.tcl
set_thread_count [expr {min($threads, 3)}]
set corner [expr {[info exists ::env(FIGURES_CORNER)] ? $::env(FIGURES_CORNER) : "slow"}]

# LIBRARIES
# One corner per session, as in the ECO session, because the port budgets' reference register is
# chosen from the loaded corners' arrivals.
read_lef $tech_lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
define_corners $corner
set tag [dict get $corner_libs $corner]
foreach vt $thresholds {
  set lib_vt [string map {R RVT L LVT SL SLVT} $vt]
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${lib_vt}_${tag}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${lib_vt}_${tag}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
# The routed layout is read from its DEF, since the database may carry a newer schema than this
# OpenROAD reads.
read_def $build/final/$design.def
read_sdc $sdc
source $platform/setRC.tcl
read_spef $build/final/$design.spef

set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Lowest and highest of a list, as a range in microns.
proc span {values} {
  set sorted [lsort -real $values]
  return [format "%.1f to %.1f" [lindex $sorted 0] [lindex $sorted end]]
}

# OUTLINE
# A DEF keeps no core box, and its rows are cut around the macros, so the core is the die less the
# margin of the settings.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {$die_width - 2 * $core_margin}] [expr {$die_height - 2 * $core_margin}]]

# PINS
# Each signal pin by its edge, layer and centre along that edge.
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
      } else {
        set edge east
        set along $x
      }
      dict set pins [$bterm getName] [list $edge [[$box getTechLayer] getName] $along]
    }
  }
}

# Pins by name, where a name is a port or a glob that ends in an asterisk.
proc pin_group {label names} {
  global pins
  set edges {}
  set places {}
  dict for {name place} $pins {
    foreach wanted $names {
      if {$name eq $wanted || ([string index $wanted end] eq "*" && [string match $wanted $name])} {
        lassign $place edge layer along
        dict set edges "$edge $layer" 1
        lappend places $along
        break
      }
    }
  }
  puts [format "%-24s %-10s %4d pins  %s um" $label [join [dict keys $edges] ,] [llength $places] [span $places]]
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

puts "\npin groups"
pin_group lookup {lkp_*}
pin_group core_rst_n {core_rst_n}
pin_group core_clk {core_clk}
pin_group result {res_*}
pin_group south {rx_* tx_*}
pin_group ring {ring_*}
pin_group test {test_mode scan_*}
for {set lane 0} {$lane < 16} {incr lane} {
  set low [expr {64 * $lane}]
  pin_group "rx $lane" [concat [bus rx_data $low [expr {$low + 63}]] [list "rx_ctrl\[$lane\]" "rx_rst_n\[$lane\]"]]
  pin_group "rx_clk $lane" [list "rx_clk\[$lane\]"]
}
pin_group "tx 0" [concat [bus tx_data 0 63] [list "tx_ctrl\[0\]"]]
pin_group "tx 1" [concat [bus tx_data 64 127] [list "tx_ctrl\[1\]"]]
pin_group "tx all" {tx_data* tx_ctrl* tx_rst_n}
pin_group tx_rst_n {tx_rst_n}
pin_group tx_clk {tx_clk}
puts "east edge pins: [llength [lsearch -all -index 0 [dict values $pins] east]]"

# SUPPLY STRAPS
puts "\nM7 straps"
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set centres {}
  set widths {}
  set bottoms {}
  set tops {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      lappend centres [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      dict set widths [format %.3f [microns [expr {[$wire xMax] - [$wire xMin]}]]] 1
      lappend bottoms [microns [$wire yMin]]
      lappend tops [microns [$wire yMax]]
    }
  }
  set centres [lsort -real $centres]
  set pitches {}
  foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    dict set pitches [format %.3f [expr {$right - $left}]] 1
  }
  puts [format "%-4s %3d straps, width %s um, pitch %s um, x %s um, y %.3f to %.3f um" [$net getName] \
    [llength $centres] [join [dict keys $widths] ,] [join [dict keys $pitches] ,] [span $centres] \
    [tcl::mathfunc::min {*}$bottoms] [tcl::mathfunc::max {*}$tops]]
}

# INSERTION DELAY
# The rising edge from each clock pin to its register and macro clock pins, first with the derates of
# the constraints and then without them, where the mean over the registers is what the port budgets use.
proc rise_latency {clock} {
  sta::with_output_to_variable report [list report_clock_latency -clock $clock -digits 1]
  set rise [string first "rise -> rise" $report]
  regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} [string range $report $rise end] -> early late
  return [list $early $late]
}

proc clock_table {title with_mean} {
  global corner
  puts "\n$title, $corner"
  puts [format "%-10s %8s %8s %8s" clock early late mean]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [rise_latency $name] early late
    set mean ""
    if {$with_mean} {
      set mean [format %.1f [mean_clock_arrival $name]]
    }
    puts [format "%-10s %8s %8s %8s" $name $early $late $mean]
  }
}

clock_table "insertion delay with derates" 0
unset_timing_derate
clock_table "insertion delay without derates" 1
