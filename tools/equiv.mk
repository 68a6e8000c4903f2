EQUIV_RTL ?= $(RTL_FILES)
EQUIV_NETLIST ?= $(SYNTH_DIR)/oloron_atcam.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR := build/equiv
EQUIV_PARAMETERS ?= -G TABLES=$(TABLES) # none when the reference is a netlist
EQUIV_LIBS := $(shell sed -n "s|^  - '@NLDM@/\(.*\)'|--lib $(NLDM)/\1|p" tools/equiv.yaml)

$(EQUIV_DIR)/inputs.sha: $(EQUIV_NETLIST) FORCE
	@scripts/stage_hash.sh $@ "$(EQUIV) $(EQUIV_PARAMETERS)" $(EQUIV_NETLIST) $(EQUIV_RTL) tools/equiv.yaml tools/equiv.mk tools/drop_ports.py

# The checker refuses inputs in its own folder and any path through a link, so it runs in the real
# folder behind build/ with its inputs one folder below. Scan outputs come off both designs.
$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sha
	rm -rf $(EQUIV_DIR)/in $@
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_REFERENCE) --top $(TOP) $(EQUIV_PARAMETERS) $(EQUIV_LIBS) --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL) > $(EQUIV_DIR)/reference.log 2>&1
	python3 tools/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v scan_out
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	sed 's|@NLDM@|$(NLDM)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) $(EQUIV_OPTIONS) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -5 $(EQUIV_DIR)/run.log
	touch $@
