# FUNCTIONAL ECO 1
# The patch in eco/ is applied to a copy of the frozen sources, the copy is synthesized with the
# release's script, and the changed registers' cones are copied into the release's routed database.
# The release's own timing ECO stages, fill and GDS then run on the result in ECO1_DIR.
ECO1_DIR ?= build/eco1
ECO1_PATCH := eco/eco1.patch
ECO1_PROBE_PATCH ?=
ECO1_PROBE_DIR := build/eco1_probe
ECO1_SOURCE := $(ECO1_DIR)/src
ECO1_RTL := $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))
ECO1_BENCH_SOURCES := $(addprefix $(ECO1_SOURCE)/,$(BENCH_SOURCES))
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_START := $(FLOW_DIR)/eco/$(TOP).odb
ECO1_ALLOW := u_hash_issue.g_table*
ECO1_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(NLDM)/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib))
ECO1_FROZEN_SOURCES := $(RTL_FILES) $(BENCH_SOURCES)

.PHONY: eco1 eco1_source eco1_synth eco1_patch eco1_final eco1_gds eco1_handoff eco1_bench eco1_bench_tables eco1_equiv

eco1: eco1_gds

# PATCHED SOURCES
eco1_source: $(ECO1_SOURCE)/applied

$(ECO1_SOURCE)/inputs.sha: FORCE
	@scripts/stage_hash.sh $@ "eco1 source" $(ECO1_PATCH) $(ECO1_PROBE_PATCH) $(ECO1_FROZEN_SOURCES) design.json

$(ECO1_SOURCE)/applied: $(ECO1_SOURCE)/inputs.sha
	rm -rf $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb $(ECO1_SOURCE)/model $@
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb model $(ECO1_SOURCE)/
	patch --no-backup-if-mismatch -s -p1 -d $(ECO1_SOURCE) < $(ECO1_PATCH) || { echo "ERROR ECO: $(ECO1_PATCH) does not apply"; exit 1; }
	$(if $(ECO1_PROBE_PATCH),patch --no-backup-if-mismatch -s -p1 -d $(ECO1_SOURCE) < $(ECO1_PROBE_PATCH))
	python3 -c 'import json, sys; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO1_SOURCE) $(ECO1_DIR)/design.json
	touch $@

# SYNTHESIS OF THE PATCHED RTL
eco1_synth: $(ECO1_SYNTH_DIR)/$(TOP).v

$(ECO1_SYNTH_DIR)/inputs.sha: $(ECO1_SOURCE)/applied FORCE
	@scripts/stage_hash.sh $@ "$(SYNTH) TABLES=$(TABLES)" $(SYNTH_SCRIPT) $(ECO1_RTL) $(CONSTRAINTS)

$(ECO1_SYNTH_DIR)/$(TOP).v: $(ECO1_SYNTH_DIR)/inputs.sha
	$(SYNTH) $(SYNTH_SCRIPT) $(TABLES) $(ECO1_SYNTH_DIR) $(ECO1_RTL) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO1_SYNTH_DIR)/results.rpt

# START DATABASE
# The release's routed database before fill, as DEF. A stage that fails removes its database, since
# the scripts write it before they judge it.
$(ECO1_DIR)/start.def: $(ECO1_START)
	@mkdir -p $(@D)
	FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(lastword $(PNR_THREADS)) ECO_START_DEF=$@.new $(PNR) $(PNR_OPTIONS) $(PNR_THREADS) \
	  -log $(ECO1_DIR)/start.log flow/eco_start.tcl > /dev/null || { grep -h -e ERROR -e Error $(ECO1_DIR)/start.log | tail -5; exit 1; }
	mv $@.new $@

# CHANGED CONES
# Redone when the content of the netlists, the start database, the script or its options change.
$(ECO1_DIR)/cones.sha: $(SYNTH_DIR)/$(TOP).v $(ECO1_SYNTH_DIR)/$(TOP).v $(ECO1_DIR)/start.def FORCE
	@scripts/stage_hash.sh $@ "eco1 cones $(ECO1_LIBS) $(ECO1_ALLOW)" $(SYNTH_DIR)/$(TOP).v $(ECO1_SYNTH_DIR)/$(TOP).v \
	  $(ECO1_DIR)/start.def flow/eco_cones.py

$(ECO1_DIR)/cones.txt: $(ECO1_DIR)/cones.sha
	python3 flow/eco_cones.py --old $(SYNTH_DIR)/$(TOP).v --new $(ECO1_SYNTH_DIR)/$(TOP).v --database $(ECO1_DIR)/start.def \
	  $(addprefix --lib ,$(ECO1_LIBS)) --allow '$(ECO1_ALLOW)' --out $@.new > $(ECO1_DIR)/cones.log 2>&1 \
	  || { cat $(ECO1_DIR)/cones.log; exit 1; }
	mv $@.new $@
	cat $(ECO1_DIR)/cones.log

# CONES INTO THE ROUTED DATABASE
# The result stands where the release's route stage would be, so that the release's ECO, fill and
# final stages run on it unchanged.
ECO1_HOOKS := flow/eco1_settings.tcl
ECO1_STAGE = FLOW_BUILD=$(ECO1_DIR) FLOW_HOOKS=$(ECO1_HOOKS) FLOW_THREADS=$(lastword $(PNR_THREADS)) $(PNR) $(PNR_OPTIONS) $(PNR_THREADS)

eco1_patch: $(ECO1_DIR)/route/$(TOP).odb

$(ECO1_DIR)/route/inputs.sha: $(ECO1_START) $(ECO1_DIR)/cones.txt FORCE
	@scripts/stage_hash.sh $@ "eco1 patch" $(FLOW_COMMON) flow/eco_patch.tcl flow/report.tcl $(ECO1_DIR)/cones.txt \
	  $(FLOW_DIR)/eco/inputs.sha

$(ECO1_DIR)/route/$(TOP).odb: $(ECO1_DIR)/route/inputs.sha
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(lastword $(PNR_THREADS)) ECO_PATCH_DIR=$(ECO1_DIR)/route ECO_CONES=$(ECO1_DIR)/cones.txt \
	  ECO_PREFIX=eco1 $(PNR) $(PNR_OPTIONS) $(PNR_THREADS) -log $(ECO1_DIR)/route/patch.log flow/eco_patch.tcl > /dev/null \
	  || { rm -f $@; grep -h -e ERROR -e Error $(ECO1_DIR)/route/patch.log | tail -5; exit 1; }; \
	echo "eco1 patch $$(( $$(date +%s) - start )) s" | tee $(ECO1_DIR)/route/runtime.txt
	@grep '^eco patch' $(ECO1_DIR)/route/patch.log

# TIMING ECO, FILL AND FINAL STAGE OF THE RELEASE
define eco1_stage
$(ECO1_DIR)/$(1)/inputs.sha: $(ECO1_DIR)/$(2)/$(TOP).odb FORCE
	@scripts/stage_hash.sh $$@ "$(1)" $(FLOW_COMMON) $(ECO1_HOOKS) tools/eco1_hooks.tcl $(3) $(4) $(ECO1_DIR)/$(2)/inputs.sha

$(ECO1_DIR)/$(1)/$(TOP).odb: $(ECO1_DIR)/$(1)/inputs.sha
	@echo "eco1 $(1)"
	@start=$$$$(date +%s); \
	$(ECO1_STAGE) -log $(ECO1_DIR)/$(1)/$(1).log $(3) > /dev/null \
	  || { rm -f $$@; grep -h -e ERROR -e Error $(ECO1_DIR)/$(1)/$(1).log | tail -5; exit 1; }; \
	echo "eco1 $(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(ECO1_DIR)/$(1)/runtime.txt
endef

# Hold at the fast corner, setup at the slow one, and hold at the fast one again, since the setup
# repair of the copied cones moves cells on scan paths.
$(eval $(call eco1_stage,eco_fast,route,flow/eco_fast.tcl,flow/eco.tcl flow/report.tcl))
$(eval $(call eco1_stage,eco_slow,eco_fast,flow/eco1_slow.tcl,flow/eco.tcl flow/report.tcl))
$(eval $(call eco1_stage,eco,eco_slow,flow/eco1_hold.tcl,flow/eco.tcl flow/report.tcl))
$(eval $(call eco1_stage,final,eco,flow/final.tcl,flow/report.tcl))

eco1_final: $(ECO1_DIR)/final/$(TOP).odb

$(ECO1_DIR)/final/$(TOP).def $(ECO1_DIR)/final/$(TOP).v: $(ECO1_DIR)/final/$(TOP).odb

# GDS
eco1_gds: $(ECO1_DIR)/final/$(TOP).gds

$(ECO1_DIR)/final/$(TOP).gds: $(ECO1_DIR)/final/$(TOP).odb flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $(ECO1_DIR)/final/$(TOP).def --out $@ --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fake.*' \
	  > $(ECO1_DIR)/final/gds.log 2>&1 || { tail -5 $(ECO1_DIR)/final/gds.log; exit 1; }
	@tail -1 $(ECO1_DIR)/final/gds.log

# HAND-OFF VIEWS OF RELEASE 1.2
eco1_handoff: eco1_gds
	$(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(ECO1_DIR)

# BENCH AND EQUIVALENCE ON THE PATCHED SOURCES
eco1_bench: $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO1_DIR)/bench BENCH_RTL="$(ECO1_RTL)" BENCH_SOURCES="$(ECO1_BENCH_SOURCES)"

eco1_bench_tables: $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory bench-tables BENCH_TABLES_PREFIX=$(ECO1_DIR)/bench_t BENCH_RTL="$(ECO1_RTL)" \
	  BENCH_SOURCES="$(ECO1_BENCH_SOURCES)"

# The acceptance skew runs at +200 and -200 ppm on the ECO's routed netlist, with the patched bench
# and reference model, whose bucket address is release 1.2's.
.PHONY: eco1_bench_gate

eco1_bench_gate: eco1_final $(ECO1_SOURCE)/applied
	$(MAKE) --no-print-directory bench-gate NETLIST=$(ECO1_DIR)/final/$(TOP).v BENCH_GATE_DIR=$(ECO1_DIR)/bench_gate \
	  BENCH_SOURCES="$(ECO1_BENCH_SOURCES)"

# The equivalence checker proves the patched synthesis equal to the patched RTL, but on the ECO's
# routed netlist, whose unchanged logic comes from release 1.1's synthesis, it ended undecided at its
# budget. The routed netlist is therefore proved equal to the patched synthesis as logic, register by
# register, by the open tools.
eco1_equiv: eco1_final
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO1_SYNTH_DIR)/$(TOP).v EQUIV_STAGES=$(ECO1_SYNTH_DIR)/stages \
	  EQUIV_DIR=$(ECO1_DIR)/equiv EQUIV_RTL="$(ECO1_RTL)"
	checks/netlist_equiv.sh $(ECO1_SYNTH_DIR)/$(TOP).v $(ECO1_DIR)/final/$(TOP).v $(ECO1_DIR)/netlist_equiv

# COMMITTED VIEWS AND RELEASE RECORD OF RELEASE 1.2
ECO1_VIEWS_DIR := views/eco1
ECO1_HANDOFF_VIEWS := $(subst $(HANDOFF_DIR)/,$(ECO1_DIR)/handoff/,$(HANDOFF_VIEWS))

.PHONY: eco1_views eco1_release_record

eco1_views: eco1_handoff
	$(MAKE) --no-print-directory views HANDOFF_BUILD=$(ECO1_DIR) VIEWS_DIR=$(ECO1_VIEWS_DIR)

eco1_release_record: eco1_handoff
	VIEWS_DIR=$(ECO1_VIEWS_DIR) RECORD_TITLE="Hand-off views of release 1.2" RECORD_TARGET="make eco1_release_record" \
	  scripts/release_record.sh runs/release_views_eco1.rst $(ECO1_DIR)/final/inputs.sha $(ECO1_HANDOFF_VIEWS)

# OWN CHECKS ON THE ECO'S LAYOUT
# The same checks as for release 1.1, on the ECO's final stage and the patched RTL. Start
# utilization is the floorplan's, which the ECO keeps.
.PHONY: eco1_checks

eco1_checks:
	@mkdir -p runs/eco1
	$(MAKE) --no-print-directory checks CHECK_STAGE=final CHECK_DB=$(ECO1_DIR)/final/$(TOP).odb \
	  CHECK_NETLIST=$(ECO1_DIR)/final/$(TOP).v CHECK_SPEF=$(ECO1_DIR)/final/$(TOP).spef \
	  CHECK_RTL_ROOT=$(ECO1_SOURCE) CHECK_REPORTS=runs/eco1 CHECKS_DIR=$(ECO1_DIR)/checks

# FROZEN TABLE OF THE ECO'S SIGN-OFF CONFIGURATION
# The cells that the ECO removed or moved, from the start and final layouts, for the frozen check's
# except list. The result is committed.
.PHONY: eco1_frozen

eco1_frozen: eco1_final
	python3 flow/eco_frozen.py --start $(ECO1_DIR)/start.def --final $(ECO1_DIR)/final/$(TOP).def \
	  --removed $(ECO1_DIR)/route/removed_cells.txt --out signoff/$(TOP)_eco1.frozen.toml

# ECO PROBE
# A patch that renames a hash register must stop the ECO before the database is touched.
.PHONY: eco1_probe

eco1_probe:
	@if $(MAKE) --no-print-directory $(ECO1_PROBE_DIR)/cones.txt ECO1_DIR=$(ECO1_PROBE_DIR) \
	  ECO1_PROBE_PATCH=tests/cases/eco1_rename.patch > $(ECO1_PROBE_DIR).log 2>&1; then \
	  echo "ERROR ECO probe: the cone step accepted a renamed register"; exit 1; \
	fi
	@grep -h 'eco_cones: ERROR' $(ECO1_PROBE_DIR).log
	@grep -q 'registers, clock gates or macros differ by name' $(ECO1_PROBE_DIR).log \
	  || { echo "ERROR ECO probe: the cone step failed for another reason, see $(ECO1_PROBE_DIR).log"; exit 1; }
	@echo "eco1 probe: the cone step stopped on the renamed register, as it must"
