HANDOFF_BUILD ?= $(or $(FLOW_DIR),build)
HANDOFF_DIR := $(HANDOFF_BUILD)/handoff
HANDOFF_FINAL := $(HANDOFF_BUILD)/final/$(TOP)
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_THREADS := -threads 4
HANDOFF_RUN = FLOW_BUILD=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) $(PNR_OPTIONS) $(HANDOFF_THREADS)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v .pg.v .spef \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc) $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

.PHONY: handoff

handoff: $(HANDOFF_DIR)/checked

# COPIES OF THE FINAL STAGE
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_FINAL).spef
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).pg.v &: $(HANDOFF_FINAL).odb flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)/work
	HANDOFF_VIEW=layout $(HANDOFF_RUN) -log $(HANDOFF_DIR)/work/layout.log flow/handoff.tcl > /dev/null \
	  || { grep -h -e ERROR -e Error $(HANDOFF_DIR)/work/layout.log | tail -5; exit 1; }

# CONSTRAINTS OF EACH MODE
$(HANDOFF_DIR)/$(TOP).%.sdc: $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).spef flow/handoff.tcl $(CONSTRAINTS)
	@mkdir -p $(HANDOFF_DIR)/work
	HANDOFF_VIEW=$* $(HANDOFF_RUN) -log $(HANDOFF_DIR)/work/$*.log flow/handoff.tcl > /dev/null \
	  || { grep -h -e ERROR -e Error $(HANDOFF_DIR)/work/$*.log | tail -5; exit 1; }

# TIMING VIEW OF EACH CORNER
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP).func.sdc $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).spef flow/handoff.tcl
	HANDOFF_VIEW=$* $(HANDOFF_RUN) -log $(HANDOFF_DIR)/work/$*.log flow/handoff.tcl > /dev/null \
	  || { grep -h -e ERROR -e Error $(HANDOFF_DIR)/work/$*.log | tail -5; exit 1; }

# READ-BACK CHECKS
# The netlist sessions come first, because they list the ports that the abstract and the timing
# views are compared with. A warning fails a check, except in the session of the physical netlist,
# whose fillers and taps have no Liberty view and whose supply nets have no parasitics.
HANDOFF_PHYSICAL_WARNINGS := -e ORD-2011 -e STA-3366

$(HANDOFF_DIR)/checked: $(HANDOFF_VIEWS) flow/handoff_check.tcl
	@rm -f $@
	@for check in $(HANDOFF_MODES) abstract $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_DIR)/work/check_$$check.log; \
	  HANDOFF_CHECK=$$check $(HANDOFF_RUN) -log $$log flow/handoff_check.tcl > /dev/null \
	    || { grep -h -e FAIL -e ERROR -e Error $$log | tail -10; exit 1; }; \
	  warnings=$$(grep '\[WARNING' $$log); \
	  if [ $$check = shift ]; then warnings=$$(echo "$$warnings" | grep -v $(HANDOFF_PHYSICAL_WARNINGS)); fi; \
	  if [ -n "$$warnings" ]; then \
	    echo "$$warnings"; echo "ERROR HANDOFF $$check: warnings in $$log"; exit 1; \
	  fi; \
	  grep -h -e '^netlist' -e '^worst slack' -e '^tns' -e '^LEF' -e 'view: [0-9]* ports' -e '^handoff' $$log; \
	done
	@touch $@
