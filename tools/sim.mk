# BENCH
# The bench is compiled once through the simulator's Verilator front end, and the binary is run with
# each plusargs entry of design.json's bench, with the core period appended as the sign-off run does.
BENCH_DIR ?= build/bench
BENCH_TOP := oloron_atcam_tb
BENCH_THREADS ?= 2
BENCH_PERIOD_NS := 0.6779
BENCH_KIT_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join($(1)))'
BENCH_RTL = $(shell $(call BENCH_JSON,d["files"]))
BENCH_SOURCES := model/atcam_model.sv tb/far_end.sv tb/link_decoder.sv tb/ring_master.sv tb/lookup_source.sv \
  tb/scoreboard.sv tb/model_check.sv tb/oloron_atcam_tb.sv
BENCH_MACROS = $(wildcard macros/*.sv)

BENCH_BUILD_OPTIONS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module $(BENCH_TOP) -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS)

# RUNS
BENCH_RUNS := workload skew-plus skew-minus reset-core reset-rx reset-tx reset-ring backpressure passes \
  profile-write far-end-faults model-cases ring-parity priority-ties
BENCH_ARGS_workload := +test=workload
BENCH_ARGS_skew-plus := +test=skew +ppm=200
BENCH_ARGS_skew-minus := +test=skew +ppm=-200
BENCH_ARGS_reset-core := +test=reset_core
BENCH_ARGS_reset-rx := +test=reset_rx
BENCH_ARGS_reset-tx := +test=reset_tx
BENCH_ARGS_reset-ring := +test=reset_ring
BENCH_ARGS_backpressure := +test=backpressure
BENCH_ARGS_passes := +test=passes
BENCH_ARGS_profile-write := +test=profile_write
BENCH_ARGS_far-end-faults := +test=far_end_faults
BENCH_ARGS_model-cases := +test=model_cases
BENCH_ARGS_ring-parity := +test=ring_parity
BENCH_ARGS_priority-ties := +test=priority_ties

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_DIR)/V$(BENCH_TOP)

$(BENCH_DIR)/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MACROS) design.json
	@mkdir -p $(BENCH_DIR)
	$(SIM) verilate $(BENCH_BUILD_OPTIONS) $(BENCH_PARAMETERS) -Mdir $(BENCH_DIR) $(addprefix -v ,$(BENCH_KIT_CELLS)) $(BENCH_MACROS) $(BENCH_RTL) \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes only when it exits cleanly, reports no error, and its last line is BENCH PASS. The
# simulator's own closing lines start with a dash and are left out.
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_DIR)/V$(BENCH_TOP)
	@$(BENCH_DIR)/V$(BENCH_TOP) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FIGURE|BENCH)' $(BENCH_DIR)/$*.log | sed 's/^/$*: /'; \
	  if [ $$status -ne 0 ] || grep -q '%Error' $(BENCH_DIR)/$*.log || \
	     ! grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1 | grep -qx 'BENCH PASS'; then \
	    grep -m 10 -E 'ERROR|%Error' $(BENCH_DIR)/$*.log; echo "$*: failed, see $(BENCH_DIR)/$*.log"; exit 1; \
	  fi

bench: $(BENCH_DIR)/V$(BENCH_TOP)
	@failed=""; start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do $(MAKE) --no-print-directory bench-$$run || failed="$$failed $$run"; done; \
	echo "bench wall time $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi

# OTHER TABLES VALUES
# The design is built once more at TABLES 1 and 3, each into its own folder, and the runs whose traffic
# or placement depends on the number of tables are repeated there.
BENCH_TABLES := 1 3
BENCH_TABLES_RUNS := workload passes model-cases priority-ties
BENCH_TABLES_PREFIX ?= build/bench_t

.PHONY: bench-tables

bench-tables:
	@failed=""; \
	for tables in $(BENCH_TABLES); do \
	  echo "TABLES = $$tables"; \
	  $(MAKE) --no-print-directory bench-build BENCH_DIR=$(BENCH_TABLES_PREFIX)$$tables BENCH_PARAMETERS=+define+BENCH_TABLES=$$tables || \
	    { failed="$$failed t$$tables:build"; continue; }; \
	  for run in $(BENCH_TABLES_RUNS); do \
	    $(MAKE) --no-print-directory bench-$$run BENCH_DIR=$(BENCH_TABLES_PREFIX)$$tables BENCH_PARAMETERS=+define+BENCH_TABLES=$$tables || \
	      failed="$$failed t$$tables:$$run"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-tables failed:$$failed"; exit 1; fi

# HASH SPREAD
# The reference model's bucket address for each query of the hash spread script.
HASH_SIM = $(SIM) sim --threads 1 --build-threads 2 --top hash_spread_tb

# GATE-LEVEL SKEW RUNS
# The routed netlist runs the same bench at zero delay, with the kit's cell models and our macro models.
# The kit ships models of the regular-Vt cells only, so the build copy renames the low and super-low Vt
# cells to their regular-Vt twins, which have the same function, and drops the fill and tap cells.
NETLIST ?= build/final/oloron_atcam.v
BENCH_GATE_DIR ?= build/bench_gate
BENCH_GATE_RUNS := skew-plus skew-minus

$(BENCH_GATE_DIR)/netlist.v: $(NETLIST)
	@mkdir -p $(BENCH_GATE_DIR)
	grep -vE '^ *(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_[A-Z]+ ' $< | sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' > $@

$(BENCH_GATE_DIR)/V$(BENCH_TOP): $(BENCH_GATE_DIR)/netlist.v $(BENCH_SOURCES) $(BENCH_MACROS)
	$(SIM) verilate $(BENCH_BUILD_OPTIONS) -Mdir $(BENCH_GATE_DIR) $(addprefix -v ,$(BENCH_KIT_CELLS)) $(BENCH_MACROS) \
	  $(BENCH_GATE_DIR)/netlist.v $(BENCH_SOURCES) > $(BENCH_GATE_DIR)/build.log 2>&1 || { tail -30 $(BENCH_GATE_DIR)/build.log; exit 1; }

.PHONY: bench-gate

bench-gate: $(BENCH_GATE_DIR)/V$(BENCH_TOP)
	@failed=""; \
	for run in $(BENCH_GATE_RUNS); do \
	  $(MAKE) --no-print-directory bench-$$run BENCH_DIR=$(BENCH_GATE_DIR) || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-gate failed:$$failed"; exit 1; fi

# SCOREBOARD PROBES
# The workload run again with the 20th result hidden from the scoreboard, and with the 20th and 21st
# shown in swapped order. Each must fail on the result's tag. The same run without a probe must pass
# first, so that a failure for another reason does not count as the probe's.
BENCH_PROBES := drop swap

.PHONY: bench-probe

bench-probe: $(BENCH_DIR)/V$(BENCH_TOP)
	@$(MAKE) --no-print-directory bench-workload BENCH_DIR=$(BENCH_DIR) || \
	  { echo "probe control: the workload run without a probe failed"; exit 1; }
	@for probe in $(BENCH_PROBES); do \
	  $(BENCH_DIR)/V$(BENCH_TOP) +test=workload +probe=$$probe +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/probe-$$probe.log 2>&1; \
	  if grep -v '^- ' $(BENCH_DIR)/probe-$$probe.log | tail -1 | grep -qx 'BENCH PASS' || \
	     ! grep -q 'result tag .*, expected' $(BENCH_DIR)/probe-$$probe.log; then \
	    echo "probe $$probe: the scoreboard did not fail on the result's tag, see $(BENCH_DIR)/probe-$$probe.log"; exit 1; \
	  fi; \
	  echo "probe $$probe: $$(grep -m 1 'result tag' $(BENCH_DIR)/probe-$$probe.log)"; \
	done
