lassign $argv tables out
set sources [lrange $argv 2 end]
set top oloron_atcam

set_thread_count 4
file mkdir $out

# LIBRARIES
# Slow corner only. The first file sets the units (ps, fF), so the macros' views come last.
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libraries {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libraries \
    $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $cell_libraries
read_liberty [list $nldm/fakeregfile_64x64.lib $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib]

# BARRED CELLS
# DFFHQx4 and DFFLQx4 have no scan twin and the set/reset flop has none either, so the later scan
# swap could not replace them. Scan flops and the weakest cells are left to the flow, as the platform does.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
# Every register of the source keeps its name and polarity, so the netlist pairs with the RTL flop by
# flop in the equivalence and sign-off checks, and synchronizer stages are never merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top -parameter TABLES=$tables $sources
read_sdc -read_dir /opt/signoff [file join [pwd] constraints/func.sdc]

# IDEAL CLOCKS
# The lookup, result, ring and scan budgets count from the registers' mean clock arrival. A zero
# latency keeps synthesis from crediting port paths with an estimated tree depth.
set_clock_latency 0 [all_clocks]

# INSTANTIATED CLOCK GATES
# Hold every kit clock gate of the clock_gate wrapper, also one whose enable is constant.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -effort high -stages $out/stages -removed $out/removed.txt

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
