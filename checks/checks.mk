CHECKS_DIR ?= build/checks
CHECK_REPORTS ?= runs
CHECK_RTL_ROOT ?= .
SPARES_USED ?=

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

.PHONY: checks check_scan check_reset check_area check_clocks check_scan_enable check_spares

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

# A copy of the netlist with the first lockup latch taken out must fail the shift at one end of the
# skew budget.
.PHONY: check_scan_probe
check_scan_probe:
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/cases/remove_lockup.py $(CHECK_NETLIST) scan_lockup_0 $(CHECKS_DIR)/scan_probe.v
	@if SIMULATE="$(CHECK_SCAN_SIM)" checks/scan_shift.sh $(CHECKS_DIR)/scan_probe.v $(CHECKS_DIR)/scan_probe; then \
	  echo "ERROR scan probe: the shift passed without a lockup latch"; exit 1; \
	fi
	@echo "scan probe: the shift failed without the lockup latch, as it must"

# SCAN ENABLE WINDOW
check_scan_enable:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_THREADS=$(CHECK_THREADS) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) LAYOUT="$(CHECK_LAYOUT)" \
	  checks/layout_check.sh checks/scan_enable.tcl $(CHECKS_DIR)/scan_enable.log scan_enable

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

# SPARE CELLS
# Kept out of the release checks, since only a layout with spare clusters can pass.
.PHONY: check_spares
check_spares:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_THREADS=$(CHECK_THREADS) CHECK_DB=$(CHECK_DB) SPARES_USED=$(SPARES_USED) LAYOUT="$(CHECK_LAYOUT)" \
	  checks/layout_check.sh checks/spare_cells.tcl $(CHECKS_DIR)/spare_cells.log spare_cells spare_reach spare_room
