FLOW_DIR := build
FLOW_COMMON := flow/config.tcl flow/procs.tcl flow/open.tcl

.PHONY: floorplan pins pdn scan_swap place route_trial picture check_floorplan

# Each stage hashes its own scripts with the stamp of the stage before it, so a stage runs again
# only when the content of something upstream has changed.
define flow_stage
$(FLOW_DIR)/$(1)/inputs.sha: $(if $(2),$(FLOW_DIR)/$(2)/$(TOP).odb,$(SYNTH_DIR)/$(TOP).v) FORCE
	@scripts/stage_hash.sh $$@ "$(1) $(FLOW_CORE_HEIGHT) $(FLOW_ROUTE_ALL)" $(FLOW_COMMON) $(3) \
	  $(if $(2),$(FLOW_DIR)/$(2)/inputs.sha,$(SYNTH_DIR)/$(TOP).v $(CONSTRAINTS))

$(FLOW_DIR)/$(1)/$(TOP).odb: $(FLOW_DIR)/$(1)/inputs.sha
	@echo "$(1)"
	@start=$$$$(date +%s); \
	$(PNR) $(PNR_OPTIONS) $(PNR_THREADS) -log $(FLOW_DIR)/$(1)/$(1).log flow/$(1).tcl > /dev/null \
	  || { grep -h -e ERROR -e Error $(FLOW_DIR)/$(1)/$(1).log | tail -5; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(FLOW_DIR)/$(1)/runtime.txt

$(1): $(FLOW_DIR)/$(1)/$(TOP).odb
endef

$(eval $(call flow_stage,floorplan,,flow/floorplan.tcl))
$(eval $(call flow_stage,pins,floorplan,flow/pins.tcl))
$(eval $(call flow_stage,pdn,pins,flow/pdn.tcl))
$(eval $(call flow_stage,scan_swap,pdn,flow/scan_swap.tcl))
$(eval $(call flow_stage,place,scan_swap,flow/place.tcl flow/scan_stitch.tcl flow/repair.tcl flow/report.tcl))
$(eval $(call flow_stage,route_trial,place,flow/route_trial.tcl))

$(FLOW_DIR)/place/$(TOP).def: $(FLOW_DIR)/place/$(TOP).odb

# PICTURE
picture: $(FLOW_DIR)/place/layout.png

$(FLOW_DIR)/place/layout.png: $(FLOW_DIR)/place/$(TOP).odb flow/picture.tcl
	$(LAYOUT_VIEWER) $(LAYOUT_VIEWER_OPTIONS) flow/picture.tcl > $(FLOW_DIR)/place/picture.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/place/picture.log; exit 1; }

# FLOORPLAN AND SCAN CHECK
check_floorplan: $(FLOW_DIR)/place/$(TOP).odb
	@$(PNR) $(PNR_OPTIONS) $(PNR_THREADS) scripts/check_floorplan.tcl > $(FLOW_DIR)/place/check_floorplan.log 2>&1; \
	status=$$?; grep -e '^ok' -e '^FAIL' -e 'CHECK' $(FLOW_DIR)/place/check_floorplan.log; exit $$status
