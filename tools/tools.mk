# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_REFERENCE := $(SYNTH) ref

# PLACE AND ROUTE
PNR := laypnr
PNR_OPTIONS := -no_init -no_splash -exit

# SIMULATION
SIM := poppy

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_OPTIONS := --config
