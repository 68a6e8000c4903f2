# DERIVATIVE S45
# Release 1.2's function with each 256x128 store built from two 256x64 macros, laid out anew on a
# 4.5:1 strip. The sources are a copy of the frozen ones with release 1.2's patch, the derivative's
# patch and its store wrapper applied. The release flow then runs in S45_DIR with the derivative's
# settings file, and every flow target of the release has an s45_ twin here.
S45_DIR := build/s45
S45_SOURCE := $(S45_DIR)/src
S45_PATCHES := eco/eco1.patch s45/s45.patch
S45_STORE := s45/rtl/sram_256x128.sv
S45_RTL := $(addprefix $(S45_SOURCE)/,$(RTL_FILES))
S45_BENCH_SOURCES := $(addprefix $(S45_SOURCE)/,$(BENCH_SOURCES))
S45_CONFIG := signoff/$(TOP)_s45.toml
S45_SETTINGS := flow/s45_settings.tcl
S45_VARS = FLOW_DIR=$(S45_DIR) SYNTH_DIR=$(S45_DIR)/synth FLOW_SETTINGS=$(S45_SETTINGS) RTL_FILES="$(S45_RTL)" \
  SIGNOFF_CONFIG=$(S45_CONFIG) PLACED_DEF=$(S45_DIR)/place/$(TOP).def PLACED_NETLIST=$(S45_DIR)/place/$(TOP).v \
  EARLY_DIR=build/signoff/s45_early_place EQUIV_DIR=$(S45_DIR)/equiv EQUIV_RTL="$(S45_RTL)"

.PHONY: s45 s45_source s45_views s45_release_record s45_checks s45_bench s45_bench_gate

s45: s45_gds

# PATCHED SOURCES
s45_source: $(S45_SOURCE)/applied

$(S45_SOURCE)/inputs.sha: FORCE
	@scripts/stage_hash.sh $@ "s45 source" $(S45_PATCHES) $(S45_STORE) $(ECO1_FROZEN_SOURCES) design.json

$(S45_SOURCE)/applied: $(S45_SOURCE)/inputs.sha
	rm -rf $(S45_SOURCE)/rtl $(S45_SOURCE)/tb $(S45_SOURCE)/model $@
	mkdir -p $(S45_SOURCE)
	cp -r rtl tb model $(S45_SOURCE)/
	for patch in $(S45_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(S45_SOURCE) < $$patch || { echo "ERROR S45: $$patch does not apply"; exit 1; }; \
	done
	cp $(S45_STORE) $(S45_SOURCE)/rtl/sram_256x128.sv
	python3 -c 'import json, sys; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[2], "w"), indent=2)' $(S45_SOURCE) $(S45_DIR)/design.json
	touch $@

# FLOW
# Synthesis, the layout stages, their checks, GDS, picture, equivalence and hand-off views of the
# release, each run in S45_DIR.
s45_%: $(S45_SOURCE)/applied FORCE
	$(MAKE) --no-print-directory $(S45_VARS) $*

# BENCH
s45_bench: $(S45_SOURCE)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(S45_DIR)/bench BENCH_RTL="$(S45_RTL)" BENCH_SOURCES="$(S45_BENCH_SOURCES)"

# The acceptance skew runs at +200 and -200 ppm on the derivative's routed netlist.
s45_bench_gate: $(S45_SOURCE)/applied
	$(MAKE) --no-print-directory $(S45_VARS) final
	$(MAKE) --no-print-directory bench-gate NETLIST=$(S45_DIR)/final/$(TOP).v BENCH_GATE_DIR=$(S45_DIR)/bench_gate \
	  BENCH_SOURCES="$(S45_BENCH_SOURCES)"

# COMMITTED VIEWS AND RELEASE RECORD
S45_VIEWS_DIR := views/s45
S45_HANDOFF_VIEWS := $(subst $(HANDOFF_DIR)/,$(S45_DIR)/handoff/,$(HANDOFF_VIEWS))

s45_views: $(S45_SOURCE)/applied
	$(MAKE) --no-print-directory $(S45_VARS) views HANDOFF_BUILD=$(S45_DIR) VIEWS_DIR=$(S45_VIEWS_DIR)

s45_release_record: $(S45_SOURCE)/applied
	$(MAKE) --no-print-directory $(S45_VARS) handoff
	VIEWS_DIR=$(S45_VIEWS_DIR) RECORD_TITLE="Hand-off views of S45 1.0" RECORD_TARGET="make s45_release_record" \
	  scripts/release_record.sh runs/release_views_s45.rst $(S45_DIR)/final/inputs.sha $(S45_HANDOFF_VIEWS)

# OWN CHECKS
# The release's checks on the derivative's final stage, floorplan and patched RTL.
s45_checks: $(S45_SOURCE)/applied
	@mkdir -p runs/s45
	$(MAKE) --no-print-directory checks FLOW_SETTINGS=$(S45_SETTINGS) CHECK_STAGE=final CHECK_DB=$(S45_DIR)/final/$(TOP).odb \
	  CHECK_NETLIST=$(S45_DIR)/final/$(TOP).v CHECK_SPEF=$(S45_DIR)/final/$(TOP).spef \
	  CHECK_FLOORPLAN_DB=$(S45_DIR)/floorplan/$(TOP).odb CHECK_RTL_ROOT=$(S45_SOURCE) CHECK_REPORTS=runs/s45 \
	  CHECKS_DIR=$(S45_DIR)/checks

# SAME FUNCTION AS RELEASE 1.2
# Every source but the store wrapper and the ID lines must equal release 1.2's, and a copy whose
# hash has one rotation changed must fail.
S45_PROBE_SOURCE := $(S45_DIR)/probe_src

.PHONY: s45_same_function

s45_same_function: $(S45_SOURCE)/applied eco1_source
	scripts/same_function.sh $(ECO1_SOURCE) $(S45_SOURCE)
	rm -rf $(S45_PROBE_SOURCE)
	cp -r $(S45_SOURCE) $(S45_PROBE_SOURCE)
	patch --no-backup-if-mismatch -s -p1 -d $(S45_PROBE_SOURCE) < tests/cases/s45_hash_probe.patch
	@if scripts/same_function.sh $(ECO1_SOURCE) $(S45_PROBE_SOURCE) > $(S45_PROBE_SOURCE).log 2>&1; then \
	  echo "ERROR S45: the source comparison passed a changed hash"; exit 1; \
	fi
	@grep 'FAIL' $(S45_PROBE_SOURCE).log
	@echo "same function probe: the changed hash failed the comparison, as it must"

# README PICTURE
# doc/layout_s45.png is generated here from the routed layout's picture and committed.
.PHONY: s45_readme_picture

s45_readme_picture: $(S45_SOURCE)/applied
	$(MAKE) --no-print-directory $(S45_VARS) $(S45_DIR)/final/layout.png
	convert $(S45_DIR)/final/layout.png -resize 1000x -colors 64 doc/layout_s45.png
