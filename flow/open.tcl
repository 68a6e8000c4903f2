source flow/config.tcl
source flow/procs.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}
set_thread_count $threads

# LIBRARIES
read_lef $tech_lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# An ECO session loads one corner, as sign-off does, because the port budgets' reference register
# is chosen from the loaded corners' arrivals and differs between one corner and several.
if {[info exists eco_corner]} {
  set corner_libs [dict filter $corner_libs key $eco_corner]
}
define_corners {*}[dict keys $corner_libs]
foreach {corner tag} $corner_libs {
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

# DESIGN
if {[info exists previous_stage]} {
  read_db $build/$previous_stage/$design.odb
} else {
  read_verilog $netlist
  link_design $design
}
read_sdc $sdc
# Scan enable is left free in the layout, so that shift paths (QN to SI) are timed and repaired
# together with the functional ones. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
