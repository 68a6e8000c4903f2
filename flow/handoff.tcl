source flow/config.tcl
set view $::env(HANDOFF_VIEW)
set folder [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
set work $folder/work
file mkdir $work

# LIBRARIES
# A timing view is written with its own corner alone, because with the slow corner loaded too the
# fast view takes the slow minimum period of every clock. The other views use the flow's corners.
set corner_tags [dict merge $corner_libs {typical TT}]
if {[dict exists $corner_tags $view]} {
  set corners [list $view]
} else {
  set corners [dict keys $corner_libs]
}

read_lef $tech_lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt $thresholds {
    set lib_vt [string map {R RVT L LVT SL SLVT} $vt]
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${lib_vt}_${tag}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${lib_vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# ROUTED DESIGN
read_db $build/final/$design.odb
foreach corner $corners {
  read_spef -corner $corner $build/final/$design.spef
}
set ::clock_tree_built 1

# ABSTRACT AND NETLISTS
# The logical netlist leaves out fillers and taps, which carry neither logic nor a timing view.
if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef

  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $folder/$design.v
  write_verilog -include_pwr_gnd $folder/$design.pg.v
}

# CONSTRAINTS
# Each mode's constraints are written out flat on the routed design, so that the port delays taken
# at the mean register arrival become plain values against a named reference pin.
if {$view in {func shift}} {
  read_sdc constraints/$view.sdc
  write_sdc -digits 4 $work/$view.sdc

  # The writer names the slow corner's library in every set_driving_cell, which fails in a session
  # with another corner alone. The name is taken out, so the cell is found in whatever is loaded.
  set channel [open $work/$view.sdc]
  set text [read $channel]
  close $channel
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set channel [open $folder/$design.$view.sdc w]
  puts -nonewline $channel $text
  close $channel
}

# TIMING VIEW
# A timing model may count an input's driving cell into every arc from it, the clock ports' too,
# and the chip adds its own driver at the top. The view is therefore written from the functional
# constraints without their set_driving_cell lines.
if {[dict exists $corner_tags $view]} {
  set source [open $folder/$design.func.sdc]
  set target [open $work/views_$view.sdc w]
  set skip 0
  while {[gets $source line] >= 0} {
    if {[string match set_driving_cell* $line]} {
      set skip 1
    }
    if {!$skip} {
      puts $target $line
    }
    if {![string match {*\\} $line]} {
      set skip 0
    }
  }
  close $source
  close $target
  read_sdc $work/views_$view.sdc
  write_timing_model -corner $view -library_name ${design}_$view $folder/${design}_$view.lib
}
