# S45 1.2 FUNCTION
# The bench of S45 1.2's sources with its register and time-out runs, the probes of those runs, the
# proof that the RTL changed only where intended, and the two runs on a routed netlist.
S452_RUNS := s452-register s452-timeout
S452_RUN_ARGS := BENCH_ARGS_s452-register=+test=s452_register BENCH_ARGS_s452-timeout=+test=s452_timeout

.PHONY: s452_bench s452_bench_probe s452_rtl_proof s452_gate_tests s452_gate_probe
.PHONY: s452_bench_extra s452_scoreboard_probe s452_bench_tables s452_extra_probe s452_mutant_proof

# BENCH
# The twelve runs of the design description, whose profile_write and far_end_faults runs end with
# S45 1.2's register and time-out checks, then those checks on their own.
S452_DESIGN_RUNS := workload skew-plus skew-minus reset-core reset-rx reset-ring backpressure passes \
  profile-write far-end-faults model-cases priority-ties

s452_bench: $(S452_SOURCE)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(S452_DIR)/bench BENCH_RTL="$(S452_RTL)" \
	  BENCH_SOURCES="$(S452_BENCH_SOURCES)" BENCH_RUNS="$(S452_DESIGN_RUNS) $(S452_RUNS)" $(S452_RUN_ARGS)

# RUNS BEYOND THE SIGN-OFF BENCH
# The reset_tx and ring_parity runs, for which the sign-off bench has no room, the scoreboard probes
# and the short runs at TABLES 1 and 3, on S45 1.2's RTL, bench and model. The probe below points
# them at other RTL and another folder through the two variables.
S452_EXTRA_RTL ?= $(S452_RTL)
S452_EXTRA_DIR ?= $(S452_DIR)
S452_EXTRA_VARS = BENCH_RTL="$(S452_EXTRA_RTL)" BENCH_SOURCES="$(S452_BENCH_SOURCES)"

s452_bench_extra: $(S452_SOURCE)/applied
	$(MAKE) --no-print-directory bench-extra BENCH_DIR=$(S452_EXTRA_DIR)/bench $(S452_EXTRA_VARS)

s452_scoreboard_probe: $(S452_SOURCE)/applied
	$(MAKE) --no-print-directory bench-probe BENCH_DIR=$(S452_EXTRA_DIR)/bench $(S452_EXTRA_VARS)

s452_bench_tables: $(S452_SOURCE)/applied
	$(MAKE) --no-print-directory bench-tables BENCH_TABLES_PREFIX=$(S452_EXTRA_DIR)/bench_t $(S452_EXTRA_VARS)

# The same three steps on S45 1.1's RTL with S45 1.2's bench and model, which expect part code 0x44
# at the end of every run, so each step must fail on the ID. The scoreboard probes stop at their
# control run, the workload without a probe.
S452_EXTRA_PROBE_ERROR := ID at the end of the run reads 0a7c45
S452_EXTRA_PROBE_LOGS = $(addprefix $(S452_PROBE_S451_DIR)/bench/,reset-tx.log ring-parity.log workload.log) \
  $(foreach t,$(BENCH_TABLES),$(addprefix $(S452_PROBE_S451_DIR)/bench_t$(t)/,$(addsuffix .log,$(BENCH_TABLES_RUNS))))

# Logs of an earlier probe are removed first, so that a step which stops before its runs cannot
# pass on them.
s452_extra_probe: $(S452_SOURCE)/applied
	@mkdir -p $(S452_PROBE_S451_DIR)
	@rm -f $(S452_EXTRA_PROBE_LOGS)
	@for step in s452_bench_extra s452_scoreboard_probe s452_bench_tables; do \
	  if $(MAKE) --no-print-directory -k $$step S452_EXTRA_RTL="$(S45_RTL)" S452_EXTRA_DIR=$(S452_PROBE_S451_DIR) \
	      > $(S452_PROBE_S451_DIR)/$$step.log 2>&1; then \
	    echo "probe S45 1.1 RTL: $$step passed, see $(S452_PROBE_S451_DIR)/$$step.log"; exit 1; \
	  fi; \
	  echo "probe S45 1.1 RTL: $$step failed as it must"; \
	done
	@logs="$(S452_EXTRA_PROBE_LOGS)"; \
	for log in $$logs; do \
	  grep -qs '$(S452_EXTRA_PROBE_ERROR)' $$log || { echo "probe S45 1.1 RTL: $$log does not fail on the ID"; exit 1; }; \
	done; \
	echo "probe S45 1.1 RTL: all $$(echo $$logs | wc -w) runs fail on the ID: $$(grep -h -m 1 -o '$(S452_EXTRA_PROBE_ERROR)[^,]*' $$logs | sort | uniq -c | awk '{ print $$1 " x " $$NF }' | paste -sd ' ')"

# MUTANT PROOFS
# The proofs of mutants 1 and 102 on S45 1.2's lane.
s452_mutant_proof: $(S452_SOURCE)/applied
	$(MAKE) --no-print-directory mutant_proof MUTANT_RTL=$(S452_SOURCE)/rtl

# PROBES OF THE RUNS
# Each run must stop on its own $error: the register checks on the read-back of a write of 0, and
# the time-out checks on a res_error that comes before 512 cycles. profile_write and far_end_faults
# carry the same checks after their own. The first argument is the bench folder, the third a list of
# test:check pairs.
S452_PROBE_ERROR_register := RESPONSE_TIMEOUT written with 00000000 reads
S452_PROBE_ERROR_timeout := lost bucket: res_error after [0-9]+ core cycles, before the time-out of 512
S452_PROBE_TESTS := s452_register:register s452_timeout:timeout
S452_PROBE_FOLDED_TESTS := profile_write:register far_end_faults:timeout

define s452_probe_runs
	@for pair in $(3); do \
	  test=$${pair%%:*}; check=$${pair##*:}; \
	  log=$(1)/probe-$$test.log; \
	  $(1)/V$(BENCH_TOP) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS'; then \
	    echo "probe $(2): $$test passed, see $$log"; exit 1; \
	  fi; \
	  if [ "$$check" = register ]; then expected='$(S452_PROBE_ERROR_register)'; else expected='$(S452_PROBE_ERROR_timeout)'; fi; \
	  if ! grep -E "%Error: .*Assertion failed.*$$expected" $$log > /dev/null; then \
	    echo "probe $(2): $$test did not stop on the expected error, see $$log"; exit 1; \
	  fi; \
	  echo "probe $(2): $$test failed as it must: $$(grep -m 1 -oE "$$expected.*" $$log)"; \
	done
endef

# S45 1.1's RTL with S45 1.2's bench and model, and S45 1.2's RTL with a floor of 256.
S452_PROBE_S451_DIR := build/s452_probe_s451
S452_PROBE_256_DIR := build/s452_probe256
S452_PROBE_256_RTL := $(addprefix $(S452_PROBE_256_DIR)/src/,$(RTL_FILES))
S452_PROBE_256_SOURCES := $(addprefix $(S452_PROBE_256_DIR)/src/,$(BENCH_SOURCES))

s452_bench_probe: $(S452_SOURCE)/applied
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(S452_PROBE_S451_DIR)/bench BENCH_RTL="$(S45_RTL)" \
	  BENCH_SOURCES="$(S452_BENCH_SOURCES)"
	$(call s452_probe_runs,$(S452_PROBE_S451_DIR)/bench,S45 1.1 RTL,$(S452_PROBE_TESTS) $(S452_PROBE_FOLDED_TESTS))
	$(MAKE) --no-print-directory s452_source S452_DIR=$(S452_PROBE_256_DIR) S452_PROBE_PATCH=tests/cases/s452_floor256.patch
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(S452_PROBE_256_DIR)/bench BENCH_RTL="$(S452_PROBE_256_RTL)" \
	  BENCH_SOURCES="$(S452_PROBE_256_SOURCES)"
	$(call s452_probe_runs,$(S452_PROBE_256_DIR)/bench,floor of 256,$(S452_PROBE_TESTS) $(S452_PROBE_FOLDED_TESTS))

# RTL PROOF
# S45 1.2's RTL against S45's, then a copy with one more change, whose proof must fail.
S452_PROOF_PROBE_SOURCE := build/s452_proof_probe/src

s452_rtl_proof: $(S452_SOURCE)/applied
	checks/s452_rtl_proof.sh $(S45_SOURCE) $(S452_SOURCE) $(S452_DIR)/rtl_proof
	rm -rf $(S452_PROOF_PROBE_SOURCE)
	mkdir -p $(S452_PROOF_PROBE_SOURCE)
	cp -r $(S452_SOURCE)/rtl $(S452_PROOF_PROBE_SOURCE)/
	patch --no-backup-if-mismatch -s -p1 -d $(S452_PROOF_PROBE_SOURCE) < tests/cases/s452_extra_change.patch
	@if checks/s452_rtl_proof.sh $(S45_SOURCE) $(S452_PROOF_PROBE_SOURCE) build/s452_proof_probe/rtl_proof \
	    > build/s452_proof_probe/proof.log 2>&1; then \
	  echo "ERROR S45 1.2: the RTL proof passed a copy with a changed CREDIT_LIMIT reset value"; exit 1; \
	fi
	@grep -q 'SAT proof finished - model found: FAIL' build/s452_proof_probe/rtl_proof/proof.log || \
	  { echo "ERROR S45 1.2: the RTL proof probe failed without a counterexample"; tail -5 build/s452_proof_probe/proof.log; exit 1; }
	@grep 'FAIL,' build/s452_proof_probe/proof.log
	@echo "rtl proof probe: the extra change failed the proof, as it must"

# GATE LEVEL
# The two runs on a routed netlist given as NETLIST=. The netlist copy is made again on every call,
# so that a second netlist never meets a build of the first.
S452_GATE_DIR := $(S452_DIR)/gate_runs
S452_GATE_PROBE_DIR := build/s452_gate_probe/bench_gate
S452_GATE_PROBE_NETLIST := build/s451/final/$(TOP).v

s452_gate_tests: $(S452_SOURCE)/applied
	@[ "$(origin NETLIST)" = "command line" ] || { echo "ERROR S45 1.2: give the routed netlist as NETLIST=..."; exit 1; }
	rm -f $(S452_GATE_DIR)/netlist.v
	$(MAKE) --no-print-directory bench-gate NETLIST=$(NETLIST) BENCH_GATE_DIR=$(S452_GATE_DIR) \
	  BENCH_SOURCES="$(S452_BENCH_SOURCES)" BENCH_RUNS="$(BENCH_RUNS) $(S452_RUNS)" BENCH_GATE_RUNS="$(S452_RUNS)" \
	  $(S452_RUN_ARGS)

# S45 1.1's routed netlist, on which both runs must fail.
s452_gate_probe: $(S452_SOURCE)/applied
	rm -f $(S452_GATE_PROBE_DIR)/netlist.v
	$(MAKE) --no-print-directory $(S452_GATE_PROBE_DIR)/V$(BENCH_TOP) NETLIST=$(S452_GATE_PROBE_NETLIST) \
	  BENCH_GATE_DIR=$(S452_GATE_PROBE_DIR) BENCH_SOURCES="$(S452_BENCH_SOURCES)"
	$(call s452_probe_runs,$(S452_GATE_PROBE_DIR),S45 1.1 netlist,$(S452_PROBE_TESTS))
