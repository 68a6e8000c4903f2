set previous_stage scan_swap
source flow/open.tcl
file mkdir $build/place
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers 0.25

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# SPARE CELLS
if {[info exists spare_kit]} {
  source flow/spares.tcl
}

# PORT BUFFERS
buffer_ports

# DETAILED PLACEMENT
detailed_placement
source flow/repair.tcl

# REPORTS
source flow/report.tcl
report_stage $build/place/reports

write_db $build/place/$design.odb
write_def $build/place/$design.def
write_verilog $build/place/$design.v
