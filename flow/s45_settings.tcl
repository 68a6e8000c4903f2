# DERIVATIVE S45
# Eight 256x64 macros hold the four 256x128 stores, so no column sets the core height.
set netlist $build/synth/$design.v
set strip_layout middle_stores
set macro_count 25
set limits_file signoff/oloron_atcam_s45.limits.toml
set pending_suffix _s45
