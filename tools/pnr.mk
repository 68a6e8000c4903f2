# PLACE AND ROUTE
PNR ?= laypnr
PNR_OPTIONS ?= -no_init -no_splash -exit
PNR_THREADS := -threads 8
export FLOW_HOOKS := tools/pnr_hooks.tcl

# LAYOUT PICTURE
LAYOUT_VIEWER := QT_QPA_PLATFORM=offscreen openroad
LAYOUT_VIEWER_OPTIONS := -no_init -no_splash -exit -threads 6
