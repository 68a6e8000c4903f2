CHECKS_DIR ?= build/checks
CHECK_REPORTS ?= runs
CHECK_RTL_ROOT ?= .

# LAYOUT STAGE
# The checks take the latest layout and the latest netlist that the flow has written.
CHECK_STAGES := final route cts place
CHECK_STAGE ?= $(firstword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard build/$(stage)/$(TOP).odb),$(stage))))
CHECK_DB ?= build/$(CHECK_STAGE)/$(TOP).odb
CHECK_NETLIST ?= $(firstword $(foreach stage,$(CHECK_STAGES),$(wildcard build/$(stage)/$(TOP).v)))
CHECK_SPEF ?= $(firstword $(wildcard build/$(CHECK_STAGE)/*.spef))
CHECK_FLOORPLAN_DB ?= build/floorplan/$(TOP).odb
CHECK_ENV = CHECK_THREADS=$(CHECK_THREADS) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) \
  CHECK_TREE=$(filter final route cts,$(CHECK_STAGE)) CHECK_ROUTED=$(filter final route,$(CHECK_STAGE))

include tools/checks.mk

.PHONY: checks check_scan check_reset check_area check_clocks

# Every check runs, and the target fails if any of them failed.
checks:
	@failed=""; \
	for check in check_scan check_reset check_area check_clocks; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# SCAN SHIFT
check_scan:
	@SIMULATE="$(CHECK_SCAN_SIM)" checks/scan_shift.sh $(CHECK_NETLIST) $(CHECKS_DIR)/scan

# UNKNOWN OUTPUTS AFTER RESET
check_reset:
	@SIMULATE="$(CHECK_RESET_SIM)" checks/reset_unknown.sh $(CHECKS_DIR)/reset $(CHECK_RTL_ROOT)

# UTILIZATION AND THRESHOLD SHARE
check_area:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	CHECK_THREADS=$(CHECK_THREADS) CHECK_ROLE=start CHECK_DB=$(CHECK_FLOORPLAN_DB) LAYOUT="$(CHECK_LAYOUT)" \
	  checks/layout_check.sh checks/area_share.tcl $(CHECKS_DIR)/area_start.log utilization || status=1; \
	CHECK_THREADS=$(CHECK_THREADS) CHECK_ROLE=$(CHECK_STAGE) CHECK_DB=$(CHECK_DB) LAYOUT="$(CHECK_LAYOUT)" \
	  checks/layout_check.sh checks/area_share.tcl $(CHECKS_DIR)/area_$(CHECK_STAGE).log utilization slvt_share || status=1; \
	exit $$status

# CLOCK TREES AND GRAY BUSES
check_clocks:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_ENV) CHECK_REPORTS=$(CHECK_REPORTS) CHECK_WORK=$(CHECKS_DIR) LAYOUT="$(CHECK_LAYOUT)" \
	  checks/layout_check.sh checks/clock_gray.tcl $(CHECKS_DIR)/clock_gray.log gray_buses clock_trees
