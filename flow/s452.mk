# S45 1.2
# A metal-only functional ECO on S45 1.1's routed database. The sources are S45's patched copy with
# S45 1.2's own patch over it: a floor of 512 on RESPONSE_TIMEOUT and a part code of its own. The
# ECO maps the change onto S45 1.1's spare cells, reconnects them and routes only the touched nets.
S452_DIR ?= build/s452
S452_SOURCE := $(S452_DIR)/src
S452_PATCH := eco/s452.patch
S452_PROBE_PATCH ?=
S452_RTL := $(addprefix $(S452_SOURCE)/,$(RTL_FILES))
S452_BENCH_SOURCES := $(addprefix $(S452_SOURCE)/,$(BENCH_SOURCES))
S452_CONFIG := signoff/$(TOP)_s452.toml
# Runs added to S45's twelve in the design description. The register and time-out checks of S45 1.2
# close S45's profile_write and far_end_faults runs, since the bench may have twelve runs at most.
S452_TESTS :=

.PHONY: s452_source

# PATCHED SOURCES
s452_source: $(S452_SOURCE)/applied

$(S452_SOURCE)/inputs.sha: $(S45_SOURCE)/applied FORCE
	@scripts/stage_hash.sh $@ "s452 source $(S452_TESTS)" $(S452_PATCH) $(S452_PROBE_PATCH) $(S45_SOURCE)/inputs.sha

$(S452_SOURCE)/applied: $(S452_SOURCE)/inputs.sha
	rm -rf $(S452_SOURCE)/rtl $(S452_SOURCE)/tb $(S452_SOURCE)/model $@
	mkdir -p $(S452_SOURCE)
	cp -r $(S45_SOURCE)/rtl $(S45_SOURCE)/tb $(S45_SOURCE)/model $(S452_SOURCE)/
	patch --no-backup-if-mismatch -s -p1 -d $(S452_SOURCE) < $(S452_PATCH) || { echo "ERROR S45 1.2: $(S452_PATCH) does not apply"; exit 1; }
	$(if $(S452_PROBE_PATCH),patch --no-backup-if-mismatch -s -p1 -d $(S452_SOURCE) < $(S452_PROBE_PATCH))
	python3 -c 'import json, sys; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; d["flow"]["sdc"] = ["constraints/func_s451.sdc"]; \
	  d["bench"]["plusargs"] += sys.argv[3].split(); json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	  $(S452_SOURCE) $(S452_DIR)/design.json "$(S452_TESTS)"
	touch $@

# START
# S45 1.1 rebuilt from the committed flow must be the released layout: its GDS has the release
# record's SHA-256 and its final DEF is the one that the sign-off run recorded.
S451_RELEASED_GDS := 48b68af8f2271973e1f5b50eee879b0de08f6d66f2e5cfef900e6f65e83db694
S451_RELEASED_DEF := c94a03e4b94e9df5d270aa059251ac0c514c752d8112d44ed4aa32ce7ec8a13f
S452_START := $(S451_DIR)/final/$(TOP)
S452_STAGE = FLOW_SETTINGS=flow/s452_settings.tcl ECO_DIR=$(S452_DIR)/eco FLOW_THREADS=$(lastword $(PNR_THREADS)) \
  $(PNR) $(PNR_OPTIONS) $(PNR_THREADS)

.PHONY: s452_start s452_eco s452 s452_final s452_gds

s452_start: $(S45_SOURCE)/applied
	$(MAKE) --no-print-directory $(S451_VARS) gds
	@echo "$(S451_RELEASED_GDS)  $(S452_START).gds" | sha256sum --quiet -c - \
	  || { echo "ERROR S45 1.2: the rebuilt S45 1.1 GDS is not the released one"; exit 1; }
	@echo "$(S451_RELEASED_DEF)  $(S452_START).def" | sha256sum --quiet -c - \
	  || { echo "ERROR S45 1.2: the rebuilt S45 1.1 final DEF is not the signed-off one"; exit 1; }
	@echo "s452 start: S45 1.1 rebuilt to its released GDS and final DEF"

# ECO
# Reconnect the spares of the committed list, route the touched nets with every other net held,
# splice their wires into the patched layout, extract and report. Each step is redone when the
# content of its inputs changes.
s452: s452_gds

s452_eco: s452_start
	$(MAKE) --no-print-directory $(S452_DIR)/final/$(TOP).gds

$(S452_DIR)/eco/inputs.sha: FORCE
	@scripts/stage_hash.sh $@ "s452 eco $(PNR_THREADS)" flow/config.tcl flow/procs.tcl flow/open.tcl flow/s451_settings.tcl flow/s45_settings.tcl \
	  flow/s452_settings.tcl flow/s452_edit.tcl flow/s452_route.tcl flow/s452_splice.py eco/s452_spares.txt $(S452_START).def

$(S452_DIR)/eco/routed.def: $(S452_DIR)/eco/inputs.sha
	@start=$$(date +%s); \
	FLOW_BUILD=$(S451_DIR) $(S452_STAGE) -log $(S452_DIR)/eco/edit.log flow/s452_edit.tcl > /dev/null \
	  || { grep -h -e ERROR -e Error $(S452_DIR)/eco/edit.log | tail -5; exit 1; }; \
	grep '^s452 eco' $(S452_DIR)/eco/edit.log; \
	$(S452_STAGE) -log $(S452_DIR)/eco/route.log flow/s452_route.tcl > /dev/null \
	  || { grep -h -e ERROR -e Error $(S452_DIR)/eco/route.log | tail -5; exit 1; }; \
	grep -e '^s452 route' -e '^router violations' $(S452_DIR)/eco/route.log; \
	echo "s452 eco $$(( $$(date +%s) - start )) s" | tee $(S452_DIR)/eco/runtime.txt

$(S452_DIR)/route/$(TOP).odb: $(S452_DIR)/eco/routed.def
	@mkdir -p $(@D)
	python3 flow/s452_splice.py --patched $(S452_DIR)/eco/patched.def --routed $(S452_DIR)/eco/routed.def \
	  --touched $(S452_DIR)/eco/touched_nets.txt --out $(S452_DIR)/route/$(TOP).def
	FLOW_BUILD=$(S452_DIR) $(S452_STAGE) -log $(S452_DIR)/route/load.log flow/s452_load.tcl > /dev/null \
	  || { grep -h -e ERROR -e Error $(S452_DIR)/route/load.log | tail -5; exit 1; }

$(S452_DIR)/final/$(TOP).odb: $(S452_DIR)/route/$(TOP).odb flow/s452_final.tcl flow/report.tcl
	@mkdir -p $(@D)
	FLOW_BUILD=$(S452_DIR) $(S452_STAGE) -log $(S452_DIR)/final/final.log flow/s452_final.tcl > /dev/null \
	  || { rm -f $@; grep -h -e ERROR -e Error $(S452_DIR)/final/final.log | tail -5; exit 1; }
	@grep '^changed paths' $(S452_DIR)/final/final.log

$(S452_DIR)/final/$(TOP).def $(S452_DIR)/final/$(TOP).v: $(S452_DIR)/final/$(TOP).odb

s452_final: s452_eco

# GDS
s452_gds: s452_eco

$(S452_DIR)/final/$(TOP).gds: $(S452_DIR)/final/$(TOP).odb flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $(S452_DIR)/final/$(TOP).def --out $@ --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fake.*' \
	  > $(S452_DIR)/final/gds.log 2>&1 || { tail -5 $(S452_DIR)/final/gds.log; exit 1; }
	@tail -1 $(S452_DIR)/final/gds.log

# SHORTFALL PROBE
# A list that asks cluster 22 for a third NAND2 must stop the ECO before anything is written.
.PHONY: s452_spare_probe
S452_PROBE_DIR := build/s452_spare_probe

s452_spare_probe: s452_start
	@mkdir -p $(S452_PROBE_DIR)
	@if FLOW_BUILD=$(S451_DIR) ECO_SPARE_LIST=tests/cases/s452_spares_short.txt FLOW_SETTINGS=flow/s452_settings.tcl \
	  ECO_DIR=$(S452_PROBE_DIR) FLOW_THREADS=$(lastword $(PNR_THREADS)) $(PNR) $(PNR_OPTIONS) $(PNR_THREADS) \
	  -log $(S452_PROBE_DIR)/edit.log flow/s452_edit.tcl > /dev/null; then \
	  echo "ERROR S45 1.2 probe: the ECO took a list that its cluster cannot serve"; exit 1; \
	fi
	@grep 'ERROR S45 1.2 ECO: shortfall of NAND2x1 in spare cluster 22: 3 wanted, 2 free' $(S452_PROBE_DIR)/edit.log \
	  || { echo "ERROR S45 1.2 probe: the ECO stopped for another reason, see $(S452_PROBE_DIR)/edit.log"; exit 1; }
	@test ! -f $(S452_PROBE_DIR)/patched.def || { echo "ERROR S45 1.2 probe: a patched layout was written"; exit 1; }
	@echo "s452 spare probe: the ECO stopped on the shortfall, as it must"

# SYNTHESIS OF THE PATCHED RTL
# The sign-off command's equivalence checks compare the ECO's routed netlist with this netlist and
# with the patched RTL. It is never laid out.
S452_SYNTH_DIR := $(S452_DIR)/synth

.PHONY: s452_synth s452_equiv s452_equiv_routed

s452_synth: $(S452_SYNTH_DIR)/$(TOP).v

$(S452_SYNTH_DIR)/inputs.sha: $(S452_SOURCE)/applied FORCE
	@scripts/stage_hash.sh $@ "$(SYNTH) TABLES=$(TABLES)" $(SYNTH_SCRIPT) $(S452_RTL) $(CONSTRAINTS)

$(S452_SYNTH_DIR)/$(TOP).v: $(S452_SYNTH_DIR)/inputs.sha
	$(SYNTH) $(SYNTH_SCRIPT) $(TABLES) $(S452_SYNTH_DIR) $(S452_RTL) > $(S452_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(S452_SYNTH_DIR)/synth.log; exit 1; }
	cat $(S452_SYNTH_DIR)/results.rpt

# EQUIVALENCE
# As for release 1.2: the equivalence checker proves the patched synthesis equal to the patched RTL,
# and the open tools prove the ECO's routed netlist equal to the patched synthesis as logic.
s452_equiv: s452_synth s452_eco
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(S452_SYNTH_DIR)/$(TOP).v EQUIV_STAGES=$(S452_SYNTH_DIR)/stages \
	  EQUIV_DIR=$(S452_DIR)/equiv EQUIV_RTL="$(S452_RTL)"
	checks/netlist_equiv.sh $(S452_SYNTH_DIR)/$(TOP).v $(S452_DIR)/final/$(TOP).v $(S452_DIR)/netlist_equiv

# The equivalence checker on the ECO's routed netlist, whose unchanged logic comes from S45's
# synthesis, against the patched synthesis, as it was tried for release 1.2. Only its exit 0 passes.
s452_equiv_routed: s452_synth s452_eco
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(S452_DIR)/final/$(TOP).v EQUIV_STAGES=$(S452_SYNTH_DIR)/stages \
	  EQUIV_DIR=$(S452_DIR)/equiv_routed EQUIV_RTL=$(S452_SYNTH_DIR)/$(TOP).v EQUIV_PARAMETERS=

# S45 1.1's routed netlist lacks the change, so the same proof against the patched synthesis must fail.
.PHONY: s452_equiv_probe
s452_equiv_probe: s452_synth s452_start
	@if checks/netlist_equiv.sh $(S452_SYNTH_DIR)/$(TOP).v $(S452_START).v $(S452_DIR)/netlist_equiv_probe \
	  > $(S452_DIR)/netlist_equiv_probe.log 2>&1; then \
	  echo "ERROR S45 1.2 probe: S45 1.1's netlist passed as the patched one"; exit 1; \
	fi
	@grep -q 'netlist_equiv: FAIL, the netlists differ' $(S452_DIR)/netlist_equiv_probe.log \
	  || { echo "ERROR S45 1.2 probe: the proof failed for another reason, see $(S452_DIR)/netlist_equiv_probe.log"; exit 1; }
	@echo "s452 equivalence probe: S45 1.1's routed netlist differs from the patched synthesis, as it must"

# COMPARE POINTS
# The points of u_config where S45 1.1's routed netlist differs from the patched synthesis, which
# the ECO must change. The proof beside it fails, as it must, and leaves the cut netlists behind.
.PHONY: s452_points
s452_points: s452_equiv_probe
	python3 scripts/compare_points.py --cut $(S452_DIR)/netlist_equiv_probe --unit u_config --out $(S452_DIR)/points

# HAND-OFF VIEWS, COMMITTED VIEWS AND RELEASE RECORD
S452_VIEWS_DIR := views/s452
S452_HANDOFF_VIEWS := $(subst $(HANDOFF_DIR)/,$(S452_DIR)/handoff/,$(HANDOFF_VIEWS))
S452_HANDOFF_VARS = HANDOFF_BUILD=$(S452_DIR) FLOW_SETTINGS=flow/s452_settings.tcl

.PHONY: s452_handoff s452_views s452_release_record

s452_handoff: s452_eco
	$(MAKE) --no-print-directory $(S452_HANDOFF_VARS) handoff

s452_views: s452_handoff
	$(MAKE) --no-print-directory $(S452_HANDOFF_VARS) views VIEWS_DIR=$(S452_VIEWS_DIR)

s452_release_record: s452_handoff
	VIEWS_DIR=$(S452_VIEWS_DIR) RECORD_TITLE="Hand-off views of S45 1.2" RECORD_TARGET="make s452_release_record" \
	  scripts/release_record.sh runs/release_views_s452.rst $(S452_DIR)/eco/inputs.sha $(S452_HANDOFF_VIEWS)

# OWN CHECKS
# S45 1.1's checks on the ECO's final layout: scan shift with skewed clock pins and its lockup probe,
# resets, areas, clock trees and Gray buses, the spare cells as they stand after the ECO, and the
# scan enable window. Start utilization and aspect are S45 1.1's floorplan, which the ECO keeps.
S452_CHECK_VARS = FLOW_SETTINGS=flow/s452_settings.tcl CHECK_STAGE=final CHECK_DB=$(S452_DIR)/final/$(TOP).odb \
  CHECK_NETLIST=$(S452_DIR)/final/$(TOP).v CHECK_SPEF=$(S452_DIR)/final/$(TOP).spef \
  CHECK_FLOORPLAN_DB=$(S451_DIR)/floorplan/$(TOP).odb CHECK_RTL_ROOT=$(S452_SOURCE) CHECK_REPORTS=runs/s452 \
  CHECKS_DIR=$(S452_DIR)/checks SPARES_USED=$(S452_DIR)/eco/spares_used.txt

.PHONY: s452_checks s452_bench_gate

s452_checks: s452_eco $(S452_SOURCE)/applied
	@mkdir -p runs/s452
	@status=0; \
	for check in checks check_spares check_scan_enable check_scan_probe; do \
	  $(MAKE) --no-print-directory $(S452_CHECK_VARS) $$check || status=1; \
	done; \
	exit $$status

# The acceptance skew runs at +200 and -200 ppm on the ECO's routed netlist.
s452_bench_gate: s452_eco $(S452_SOURCE)/applied
	$(MAKE) --no-print-directory bench-gate NETLIST=$(S452_DIR)/final/$(TOP).v BENCH_GATE_DIR=$(S452_DIR)/bench_gate \
	  BENCH_SOURCES="$(S452_BENCH_SOURCES)"

# The two runs of S45 1.2 on its routed netlist.
.PHONY: s452_gate s452_function
s452_gate: s452_eco
	$(MAKE) --no-print-directory s452_gate_tests NETLIST=$(S452_DIR)/final/$(TOP).v

# FUNCTION CHECKS OF THE SIGN-OFF COMMAND ON S45 1.2
s452_function: s452_source s452_synth
	mkdir -p build/signoff
	signoff run $(S452_CONFIG) -j 12 --only lock,design,bench,coverage,mutants --out build/signoff/s452_function > build/signoff/s452_function.log 2>&1 \
	  || { tail -40 build/signoff/s452_function.log; exit 1; }
	tail -8 build/signoff/s452_function.log

# PICTURE
# doc/eco_s452.png is the ECO's wiring over S45 1.1's near u_config, generated here and committed.
.PHONY: s452_picture
s452_picture: s452_eco
	$(GDS_PYTHON) flow/eco_picture.py --old $(S452_START).gds --new $(S452_DIR)/final/$(TOP).gds \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --top $(TOP) --window 180 54 226 72 \
	  --spares $(S452_DIR)/eco/spares_used.txt --out $(S452_DIR)/eco_picture.png --width 1600
	convert $(S452_DIR)/eco_picture.png -colors 64 doc/eco_s452.png

# CHANGED PATHS AT SIGN-OFF
# The worst setup and hold slack of the eleven changed endpoints, before (S45 1.1) and after (S45
# 1.2), on what make signoff's two sign-off runs left in build/signoff.
.PHONY: s452_changed_slack
s452_changed_slack:
	python3 scripts/changed_slack.py build/signoff/s451 build/signoff/s452
