TOP := oloron_atcam
TABLES ?= 2
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)

SYNTH_DIR ?= build/synth
PLACED_DEF ?= build/place/$(TOP).def
PLACED_NETLIST ?= build/place/$(TOP).v
EARLY_DIR := build/signoff/early_place
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all flow synth equiv early FORCE

all: flow

include tools/tools.mk
-include tools/sim.mk
-include tools/pnr.mk
-include flow/flow.mk
-include model/murphi/model.mk
-include checks/checks.mk
-include flow/handoff.mk
-include flow/eco1.mk
-include flow/s45.mk
-include flow/s451.mk
-include flow/s452.mk
-include flow/s452_function.mk
-include checks/masks.mk
include tools/equiv.mk
-include tools/store_equiv.mk

# The equivalence check takes the last netlist of the flow, with its scan chains stitched.
flow: synth place early equiv_placed

.PHONY: equiv_placed
equiv_placed: place
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST)

# SYNTHESIS
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha: FORCE
	@scripts/stage_hash.sh $@ "$(SYNTH) TABLES=$(TABLES)" $(SYNTH_SCRIPT) $(RTL_FILES) $(CONSTRAINTS)

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	$(SYNTH) $(SYNTH_SCRIPT) $(TABLES) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/results.rpt

# EQUIVALENCE
equiv: $(EQUIV_DIR)/equivalent

# EARLY SIGN-OFF ON THE PLACED DESIGN
# The sign-off command empties its output folder and refuses one with other files, so the stamps
# stand beside it.
early: $(EARLY_DIR).passed

$(EARLY_DIR).sha: $(PLACED_DEF) FORCE
	@scripts/stage_hash.sh $@ "early" $(PLACED_DEF) $(SIGNOFF_CONFIG) signoff/$(TOP).limits.toml design.json $(CONSTRAINTS)

$(EARLY_DIR).passed: $(EARLY_DIR).sha
	rm -f $@
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED_DEF) --out $(EARLY_DIR) > $(EARLY_DIR).log 2>&1 || { tail -30 $(EARLY_DIR).log; exit 1; }
	tail -3 $(EARLY_DIR).log
	touch $@

FORCE:

# FUNCTION CHECKS OF THE SIGN-OFF COMMAND
FUNCTION_DIR := build/signoff/function
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function ci

function:
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) -j 8 --only $(FUNCTION_CHECKS) --out $(FUNCTION_DIR) > $(FUNCTION_DIR).log 2>&1 || { tail -40 $(FUNCTION_DIR).log; exit 1; }
	tail -8 $(FUNCTION_DIR).log

# LAYOUT CHECKS OF THE SIGN-OFF COMMAND ON THE ROUTED DESIGN
# Structure, legal placement and macros, the grid and its supplies, routing, slack in every mode
# and corner, and the electrical limits. Rows of signoff/pending are honoured.
ROUTED_DIR := build/signoff/routed
ROUTED_CHECKS ?= structure,placement,macros,grid,routing,slack,electrical

.PHONY: routed_checks equiv_routed

routed_checks: gds
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) -j 4 --only $(ROUTED_CHECKS) --out $(ROUTED_DIR) > $(ROUTED_DIR).log 2>&1 || { grep -v '^        note' $(ROUTED_DIR).log | tail -30; exit 1; }
	grep -v '^        note' $(ROUTED_DIR).log | tail -12

equiv_routed: final
	$(MAKE) equiv EQUIV_NETLIST=build/final/$(TOP).v

# WHOLE SIGN-OFF
# Rebuilds S45 1.1 and its metal-only ECO, S45 1.2, to GDS and hand-off views, runs every check of
# the sign-off command on each, then the project's own checks on each. Releases 1.1, 1.2 and S45 1.0
# are rebuilt by make released, which compares them with their release records.
.PHONY: signoff released
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
ECO1_SIGNOFF_CONFIG := signoff/$(TOP)_eco1.toml
S451_OWN_CHECKS := s451_early s451_checks s451_check_floorplan s451_bench_gate s45_store_proof
S452_OWN_CHECKS := s452_bench_extra s452_scoreboard_probe s452_bench_tables s452_extra_probe s452_mutant_proof \
  s452_checks s452_bench_gate s452_gate masks masks_probe s452_equiv s452_equiv_routed s452_equiv_probe s452_points \
  s452_spare_probe s452_rtl_proof s452_bench_probe s452_gate_probe

signoff: s451_handoff s452_handoff s452_synth
	mkdir -p build/signoff
	signoff run $(S451_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/s451 > build/signoff/s451.log 2>&1; status=$$?; \
	  grep -v '^        note' build/signoff/s451.log | tail -40; \
	  for check in $(S451_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	  done; \
	  signoff run $(S452_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/s452 > build/signoff/s452.log 2>&1 || status=1; \
	  grep -v '^        note' build/signoff/s452.log | tail -40; \
	  for check in $(S452_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	  done; \
	  exit $$status

# RELEASED LAYOUTS
# Each earlier release is rebuilt from the committed flow, and its final DEF and GDS must be those
# of its release.
released: gds eco1_gds s45_gds
	@status=0; \
	scripts/check_released.sh 1.1 build/final/$(TOP).def build/final/$(TOP).gds || status=1; \
	scripts/check_released.sh 1.2 $(ECO1_DIR)/final/$(TOP).def $(ECO1_DIR)/final/$(TOP).gds || status=1; \
	scripts/check_released.sh "S45 1.0" $(S45_DIR)/final/$(TOP).def $(S45_DIR)/final/$(TOP).gds || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# CI tests S45 1.2, the design in work, and S45 1.1's layout under it. On S45 1.2's patched RTL,
# bench and model: the sign-off command's lock, design, bench, coverage and mutants checks, the
# reset_tx and ring_parity runs, the scoreboard probes and the short runs at TABLES 1 and 3. Then
# S45 1.1's synthesis, placement and placed checks, and S45 1.2's ECO stage on S45 1.1's routed
# layout rebuilt and checked against its release, with its proofs and mask comparison. Releases
# 1.1, 1.2 and S45 1.0 stay as released, and make released rebuilds and compares them. make signoff
# runs the mutant proofs, S45's store proof and the probe of the three bench steps above.
ci:
	scripts/ci.sh s452_function s452_bench_extra s452_scoreboard_probe s452_bench_tables \
	  s451_synth s45_same_function s451_place s451_check_floorplan s451_scan s451_equiv_placed \
	  s452_eco s452_spare_probe s452_equiv s452_equiv_routed masks masks_probe

# BENCH RUNS BEYOND THE SIGN-OFF BENCH
.PHONY: bench-extra
bench-extra: bench-reset-tx bench-ring-parity

# FUNCTION CHECKS OF RELEASE 1.2
ECO1_FUNCTION_DIR := build/signoff/eco1_function

.PHONY: eco1_function
eco1_function: eco1_source
	mkdir -p build/signoff
	signoff run $(ECO1_SIGNOFF_CONFIG) -j 8 --only lock,design,bench --out $(ECO1_FUNCTION_DIR) > $(ECO1_FUNCTION_DIR).log 2>&1 \
	  || { tail -40 $(ECO1_FUNCTION_DIR).log; exit 1; }
	tail -8 $(ECO1_FUNCTION_DIR).log

# MUTANT PROOFS
# Formal proofs that surviving mutants 1 and 102 of the mutants check show at no port of a lane, each
# with runs on changed designs that must fail. MUTANT_RTL is the folder of the lane's RTL.
.PHONY: mutant_proof
MUTANT_RTL ?= rtl
mutant_proof:
	MUTANT_RTL=$(MUTANT_RTL) tests/cases/mutant1/run.sh
	MUTANT_RTL=$(MUTANT_RTL) tests/cases/mutant102/run.sh

# README PICTURE
# doc/layout.png is generated here from the routed layout's picture and committed.
.PHONY: readme_picture
readme_picture: build/final/layout.png
	convert build/final/layout.png -resize 1000x -colors 64 doc/layout.png

# HASH SPREAD
# Shared buckets across tables, bucket loads, fixed seeds and keys one bit apart for the 5-tuple keys
# of tests/cases, for the hash of HASH_RELEASE against a keyed BLAKE2b baseline over the same seed
# draws. Every address of the figures is checked first against that release's reference model, which
# for 1.2 is the patched copy.
.PHONY: hash_spread
HASH_RELEASE ?= 1.2
HASH_MODEL_1.1 := model/atcam_model.sv
HASH_MODEL_1.2 := build/eco1/src/model/atcam_model.sv
HASH_DIR := build/hash
HASH_OUT = $(HASH_DIR)/release_$(HASH_RELEASE)

hash_spread: $(if $(filter 1.2,$(HASH_RELEASE)),eco1_source)
	@mkdir -p $(HASH_DIR)
	@SIMULATE="$(HASH_SIM)" python3 scripts/hash_spread.py tests/cases/hash_keys.txt $(HASH_OUT) --release $(HASH_RELEASE) \
	  --model $(HASH_MODEL_$(HASH_RELEASE)) --table-out $(HASH_OUT).csv > $(HASH_OUT).txt 2>&1; \
	  status=$$?; cat $(HASH_OUT).txt; exit $$status
