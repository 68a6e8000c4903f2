# S45 1.1
# S45's sources laid out again with balanced scan chains, spare cells and a larger hold margin. The
# release flow runs in S451_DIR with the settings file of S45 1.1, and every flow target of the
# release has an s451_ twin here.
S451_DIR := build/s451
S451_CONFIG := signoff/$(TOP)_s451.toml
S451_SETTINGS := flow/s451_settings.tcl
S451_VARS = FLOW_DIR=$(S451_DIR) SYNTH_DIR=$(S451_DIR)/synth FLOW_SETTINGS=$(S451_SETTINGS) RTL_FILES="$(S45_RTL)" \
  SIGNOFF_CONFIG=$(S451_CONFIG) PLACED_DEF=$(S451_DIR)/place/$(TOP).def PLACED_NETLIST=$(S451_DIR)/place/$(TOP).v \
  EARLY_DIR=build/signoff/s451_early_place EQUIV_DIR=$(S451_DIR)/equiv EQUIV_RTL="$(S45_RTL)"

.PHONY: s451 s451_views s451_release_record s451_checks s451_bench_gate s451_readme_picture s451_floorplan_picture

s451: s451_gds

# FLOW
s451_%: $(S45_SOURCE)/applied FORCE
	$(MAKE) --no-print-directory $(S451_VARS) $*

# The acceptance skew runs at +200 and -200 ppm on the routed netlist.
s451_bench_gate: $(S45_SOURCE)/applied
	$(MAKE) --no-print-directory $(S451_VARS) final
	$(MAKE) --no-print-directory bench-gate NETLIST=$(S451_DIR)/final/$(TOP).v BENCH_GATE_DIR=$(S451_DIR)/bench_gate \
	  BENCH_SOURCES="$(S45_BENCH_SOURCES)"

# COMMITTED VIEWS AND RELEASE RECORD
S451_VIEWS_DIR := views/s451
S451_HANDOFF_VIEWS := $(subst $(HANDOFF_DIR)/,$(S451_DIR)/handoff/,$(HANDOFF_VIEWS))

s451_views: $(S45_SOURCE)/applied
	$(MAKE) --no-print-directory $(S451_VARS) views HANDOFF_BUILD=$(S451_DIR) VIEWS_DIR=$(S451_VIEWS_DIR)

s451_release_record: $(S45_SOURCE)/applied
	$(MAKE) --no-print-directory $(S451_VARS) handoff
	VIEWS_DIR=$(S451_VIEWS_DIR) RECORD_TITLE="Hand-off views of S45 1.1" RECORD_TARGET="make s451_release_record" \
	  scripts/release_record.sh runs/release_views_s451.rst $(S451_DIR)/final/inputs.sha $(S451_HANDOFF_VIEWS)

# OWN CHECKS
# The release's checks on the final stage, floorplan and patched RTL, then the spare cells, the
# scan enable window and the lockup probe.
S451_CHECK_VARS = FLOW_SETTINGS=$(S451_SETTINGS) CHECK_STAGE=final CHECK_DB=$(S451_DIR)/final/$(TOP).odb \
  CHECK_NETLIST=$(S451_DIR)/final/$(TOP).v CHECK_SPEF=$(S451_DIR)/final/$(TOP).spef \
  CHECK_FLOORPLAN_DB=$(S451_DIR)/floorplan/$(TOP).odb CHECK_RTL_ROOT=$(S45_SOURCE) CHECK_REPORTS=runs/s451 \
  CHECKS_DIR=$(S451_DIR)/checks

.PHONY: s451_scan s451_scan_enable s451_spares

s451_checks: $(S45_SOURCE)/applied
	@mkdir -p runs/s451
	@status=0; \
	for check in checks check_spares check_scan_enable check_scan_probe; do \
	  $(MAKE) --no-print-directory $(S451_CHECK_VARS) $$check || status=1; \
	done; \
	exit $$status

s451_scan_enable: $(S45_SOURCE)/applied
	$(MAKE) --no-print-directory $(S451_VARS) final
	$(MAKE) --no-print-directory $(S451_CHECK_VARS) check_scan_enable

s451_spares: $(S45_SOURCE)/applied
	$(MAKE) --no-print-directory $(S451_VARS) final
	$(MAKE) --no-print-directory $(S451_CHECK_VARS) check_spares

# The scan shift simulation with skewed clock pins and its lockup probe, on the placed netlist, for CI.
s451_scan: $(S45_SOURCE)/applied
	$(MAKE) --no-print-directory $(S451_VARS) place
	$(MAKE) --no-print-directory CHECK_NETLIST=$(S451_DIR)/place/$(TOP).v CHECKS_DIR=$(S451_DIR)/checks_place check_scan check_scan_probe

# PICTURES
# doc/layout_s451.png is the routed layout; doc/floorplan_s451.png the placement, where the macros,
# the spare clusters and the units can be told apart.
s451_readme_picture: $(S45_SOURCE)/applied
	$(MAKE) --no-print-directory $(S451_VARS) $(S451_DIR)/final/layout.png
	convert $(S451_DIR)/final/layout.png -resize 1000x -colors 64 doc/layout_s451.png

s451_floorplan_picture: $(S45_SOURCE)/applied
	$(MAKE) --no-print-directory $(S451_VARS) place
	$(GDS_PYTHON) flow/floorplan_picture.py --def $(S451_DIR)/place/$(TOP).def $(addprefix --lef ,$(GDS_LEFS)) \
	  --out $(S451_DIR)/place/floorplan.png --width 2000
	convert $(S451_DIR)/place/floorplan.png -resize 1400x -colors 64 doc/floorplan_s451.png
