source flow/config.tcl
set_thread_count $::env(CHECK_THREADS)

# LIBRARIES
read_lef $tech_lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach vt $thresholds {
  set lib_vt [string map {R RVT L LVT SL SLVT} $vt]
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${lib_vt}_SS_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${lib_vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set clock_tree_built [expr {$::env(CHECK_TREE) ne ""}]

# CONSTRAINTS
# The crossings' exceptions are left out, so that every arrival at a synchronizer carries the
# latency of its launching clock.
source constraints/clocks_func.sdc
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source constraints/derates.sdc
source $platform/setRC.tcl

# PARASITICS
# A routed design takes its SPEF, or is extracted here when the flow left none. Before routing the
# wires are estimated from placement, which the reports say.
set spef $::env(CHECK_SPEF)
if {$spef ne ""} {
  read_spef $spef
  set parasitics "routed parasitics from $spef"
} elseif {$::env(CHECK_ROUTED) ne ""} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(CHECK_WORK)/extracted.spef
  read_spef $::env(CHECK_WORK)/extracted.spef
  set parasitics "routed parasitics extracted from the database"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates, not routed parasitics"
}
