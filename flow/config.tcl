set design oloron_atcam
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/$design.v"}]
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set mode_constraints {func constraints/func.sdc shift constraints/shift.sdc} ;# for the hand-off views

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set thresholds {R L SL}
set macro_masters {fakeregfile_64x64 fakeram_256x128 fakeram_256x64}
set corner_libs {slow SS fast FF}

# FLOORPLAN
# Releases 1.1 and 1.2 stand their 256x128 stores as columns at the strip's ends, which sets the core
# height. A layout with 256x64 stores along the middle takes the height from the area instead.
set strip_layout end_columns
set utilization 0.62
set aspect 4.5
set aspect_tolerance 0.05
set macro_count 21
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set macro_halo 2.0
set pair_channel 16.2
set centre_width 48.6
set store_channel 6.48
set centre_channel 10.8 ;# the TX pins stand over it
if {[info exists ::env(FLOW_CORE_HEIGHT)]} {
  set core_height $::env(FLOW_CORE_HEIGHT) ;# an outline for trials
}

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_length 0.5
set pin_width 0.024

# POWER GRID
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8 ;# twice M5, for the buses that cross the macro columns on M6
set m7_width 0.544
set m7_spacing 0.32
set m7_pitch 5.4
set m7_cut_pitch {0.34 0.08}
set macro_m5_width 0.216
set macro_m5_pitch 1.44

# SCAN
set scan_chains 32
set core_chains {18 31}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {*stage1_q* *stage2_q*}
set scan_en_fanout 32
set scan_plan domains ;# one domain a chain

# PLACEMENT AND REPAIR
set routing_layers M2-M7
set clock_layers M4-M7
set place_density 0.70
set setup_margin 0
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# CLOCK TREE
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set capture_clock_buffer BUFx16f_ASAP7_75t_SL
set capture_group_size 17
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set clock_cluster_size 40
set clock_cluster_diameter 40
set clock_max_skew 30
set hold_margin 10
set hold_cells HB*xp67_ASAP7_75t_* ;# delay cells, barred by the dont_use list but for hold repair

# ROUTER OPTIONS
# Options that only some routers take are left empty here and set by the router's hook.
set clock_tree_options {}
set hold_repair_options {}
set eco_repair_options {}
set open_net_extraction_options {}
set trial_route_options {}

# ROUTING
set layer_adjustment 0.25
set bottom_routing_layer M2
set top_routing_layer M7

# ECO
# Repairs on extracted wires aim a little above zero, for what the router adds to the new wires.
# Hold aims at 5 ps because sign-off's extraction read the worst hold paths at FF up to 4.6 ps
# below the flow's.
set eco_setup_margin 0
set eco_hold_margin 5
set eco_hold_trigger 0 ;# a pass repairs only when hold is below this, in ps
# Sign-off's extraction read slews on long port nets up to 7.5% above the flow's, so slews aim 12%
# under the cells' 320 ps limit.
set eco_max_slew 280

# FINISH
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# TRIAL ROUTE
set trial_route_all [expr {[info exists ::env(FLOW_ROUTE_ALL)] ? $::env(FLOW_ROUTE_ALL) : 1}]
set trial_route_seconds 1500

# DERIVATIVE
# A derivative's settings file overrides the values above, and names its own limits and pending rows.
set limits_file signoff/oloron_atcam.limits.toml
set pending_suffix ""
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
