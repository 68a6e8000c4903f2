FLOW_DIR := build
FLOW_SETTINGS ?=
export FLOW_SETTINGS
FLOW_COMMON := flow/config.tcl flow/procs.tcl flow/open.tcl $(FLOW_HOOKS) $(FLOW_SETTINGS)

.PHONY: floorplan pins pdn scan_swap place route_trial cts global_route route eco_fast eco final gds picture check_floorplan

# Each stage hashes its own scripts with the stamp of the stage before it, so a stage runs again
# only when the content of something upstream has changed.
define flow_stage
$(FLOW_DIR)/$(1)/inputs.sha: $(if $(2),$(FLOW_DIR)/$(2)/$(TOP).odb,$(SYNTH_DIR)/$(TOP).v) FORCE
	@scripts/stage_hash.sh $$@ "$(1) $(FLOW_CORE_HEIGHT) $(FLOW_ROUTE_ALL)" $(FLOW_COMMON) $(3) \
	  $(if $(2),$(FLOW_DIR)/$(2)/inputs.sha,$(SYNTH_DIR)/$(TOP).v $(CONSTRAINTS))

$(FLOW_DIR)/$(1)/$(TOP).odb: $(FLOW_DIR)/$(1)/inputs.sha
	@echo "$(1)"
	@start=$$$$(date +%s); \
	FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(lastword $(PNR_THREADS)) $(PNR) $(PNR_OPTIONS) $(PNR_THREADS) -log $(FLOW_DIR)/$(1)/$(1).log flow/$(1).tcl > /dev/null \
	  || { grep -h -e ERROR -e Error $(FLOW_DIR)/$(1)/$(1).log | tail -5; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(FLOW_DIR)/$(1)/runtime.txt

$(1): $(FLOW_DIR)/$(1)/$(TOP).odb
endef

$(eval $(call flow_stage,floorplan,,flow/floorplan.tcl))
$(eval $(call flow_stage,pins,floorplan,flow/pins.tcl))
$(eval $(call flow_stage,pdn,pins,flow/pdn.tcl))
$(eval $(call flow_stage,scan_swap,pdn,flow/scan_swap.tcl))
$(eval $(call flow_stage,place,scan_swap,flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/repair.tcl flow/report.tcl))
$(eval $(call flow_stage,route_trial,place,flow/route_trial.tcl))
$(eval $(call flow_stage,cts,place,flow/cts.tcl flow/report.tcl))
$(eval $(call flow_stage,global_route,cts,flow/global_route.tcl flow/report.tcl))
$(eval $(call flow_stage,route,global_route,flow/route.tcl flow/report.tcl))
$(eval $(call flow_stage,eco_fast,route,flow/eco_fast.tcl flow/eco.tcl flow/report.tcl))
$(eval $(call flow_stage,eco,eco_fast,flow/eco.tcl flow/report.tcl))
$(eval $(call flow_stage,final,eco,flow/final.tcl flow/report.tcl))

$(FLOW_DIR)/place/$(TOP).def: $(FLOW_DIR)/place/$(TOP).odb
$(FLOW_DIR)/final/$(TOP).def: $(FLOW_DIR)/final/$(TOP).odb

# GDS
# The cells' layouts replace their abstracts. The SRAM macros are abstracts in the kit, so they
# stay empty cells.
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeram_256x128 fakeram_256x64,$(PLATFORM)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(FLOW_DIR)/final/$(TOP).gds

$(FLOW_DIR)/final/$(TOP).gds: $(FLOW_DIR)/final/$(TOP).odb flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $(FLOW_DIR)/final/$(TOP).def --out $@ --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fake.*' \
	  > $(FLOW_DIR)/final/gds.log 2>&1 || { tail -5 $(FLOW_DIR)/final/gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/final/gds.log

# PICTURE
picture: $(FLOW_DIR)/place/layout.png

$(FLOW_DIR)/place/layout.png: $(FLOW_DIR)/place/$(TOP).odb flow/picture.tcl
	FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_VIEWER) $(LAYOUT_VIEWER_OPTIONS) flow/picture.tcl > $(FLOW_DIR)/place/picture.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/place/picture.log; exit 1; }

$(FLOW_DIR)/final/layout.png: $(FLOW_DIR)/final/$(TOP).odb flow/picture.tcl
	FLOW_BUILD=$(FLOW_DIR) PICTURE_STAGE=final $(LAYOUT_VIEWER) $(LAYOUT_VIEWER_OPTIONS) flow/picture.tcl > $(FLOW_DIR)/final/picture.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/final/picture.log; exit 1; }

# FLOORPLAN AND SCAN CHECK
check_floorplan: $(FLOW_DIR)/place/$(TOP).odb
	@FLOW_BUILD=$(FLOW_DIR) $(PNR) $(PNR_OPTIONS) $(PNR_THREADS) scripts/check_floorplan.tcl > $(FLOW_DIR)/place/check_floorplan.log 2>&1; \
	status=$$?; grep -e '^ok' -e '^open' -e '^FAIL' -e 'CHECK' $(FLOW_DIR)/place/check_floorplan.log; exit $$status

# ECO RERUN
# The slow ECO pass run again on its own database must change nothing. The probe below runs the same
# check on a copy in which the worst fast-corner hold path with a delay cell has lost its buffers,
# where it must fail.
ECO_RECHECK_FROM ?= eco
ECO_RECHECK_CORNER ?= slow
ECO_RECHECK_STAGE ?= eco_recheck

.PHONY: eco_recheck eco_probe
eco_recheck: $(FLOW_DIR)/$(ECO_RECHECK_FROM)/$(TOP).odb
	@mkdir -p $(FLOW_DIR)/$(ECO_RECHECK_STAGE)
	@FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(lastword $(PNR_THREADS)) ECO_RECHECK_FROM=$(ECO_RECHECK_FROM) \
	  ECO_RECHECK_CORNER=$(ECO_RECHECK_CORNER) ECO_RECHECK_STAGE=$(ECO_RECHECK_STAGE) \
	  $(PNR) $(PNR_OPTIONS) $(PNR_THREADS) \
	  -log $(FLOW_DIR)/$(ECO_RECHECK_STAGE)/$(ECO_RECHECK_STAGE).log tests/cases/eco_recheck.tcl > /dev/null \
	  || { grep -h -e ERROR -e Error $(FLOW_DIR)/$(ECO_RECHECK_STAGE)/$(ECO_RECHECK_STAGE).log | tail -5; exit 1; }
	@grep '^eco: no change' $(FLOW_DIR)/$(ECO_RECHECK_STAGE)/$(ECO_RECHECK_STAGE).log \
	  || { echo "ERROR ECO: the rerun on the ECO database changed it"; exit 1; }

$(FLOW_DIR)/eco_edited/$(TOP).odb: $(FLOW_DIR)/eco/$(TOP).odb tests/cases/eco_edit.tcl
	@mkdir -p $(FLOW_DIR)/eco_edited
	@FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(lastword $(PNR_THREADS)) $(PNR) $(PNR_OPTIONS) $(PNR_THREADS) \
	  -log $(FLOW_DIR)/eco_edited/eco_edited.log tests/cases/eco_edit.tcl > /dev/null \
	  || { grep -h -e ERROR -e Error $(FLOW_DIR)/eco_edited/eco_edited.log | tail -5; exit 1; }

eco_probe: $(FLOW_DIR)/eco_edited/$(TOP).odb
	@if $(MAKE) --no-print-directory eco_recheck ECO_RECHECK_FROM=eco_edited ECO_RECHECK_CORNER=fast \
	  ECO_RECHECK_STAGE=eco_probe; then \
	  echo "ERROR ECO probe: the rerun passed on a design with buffers taken out"; exit 1; \
	fi
	@grep -h -e '^eco: ' -e 'removed' -e '^after:' $(FLOW_DIR)/eco_edited/eco_edited.log $(FLOW_DIR)/eco_probe/eco_probe.log
	@grep -q '^eco: [0-9]* to [0-9]* cells' $(FLOW_DIR)/eco_probe/eco_probe.log \
	  || { echo "ERROR ECO probe: the rerun failed without repairing the edited design"; exit 1; }
	@echo "eco probe: the rerun repaired the edited design and its check failed, as it must"
