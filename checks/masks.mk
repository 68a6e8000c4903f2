# MASK COMPARISON
# The flat top cell of two GDS files is compared layer by layer with an XOR. A difference on any
# layer below M1 fails, since a metal-only ECO must leave every base mask as it was.
MASKS_OLD ?= build/s451/final/$(TOP).gds
MASKS_NEW ?= build/s452/final/$(TOP).gds
MASKS_OUT ?= build/s452/masks
MASKS_THREADS ?= 8
MASKS_TECH ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
MASK_XOR = $(GDS_PYTHON) checks/mask_xor.py --top $(TOP) --tech $(MASKS_TECH) --threads $(MASKS_THREADS)

.PHONY: masks masks_probe

# The GDS files are not prerequisites, so that a comparison never starts a rebuild of either layout.
masks:
	@mkdir -p $(MASKS_OUT)
	@rm -f $(MASKS_OUT)/masks.csv
	@/usr/bin/time -v -o $(MASKS_OUT)/time.txt $(MASK_XOR) --old $(MASKS_OLD) --new $(MASKS_NEW) --out $(MASKS_OUT)/masks.csv \
	  > $(MASKS_OUT)/mask_xor.log 2>&1; status=$$?; \
	  tail -n +2 $(MASKS_OUT)/mask_xor.log; \
	  grep -E 'Elapsed|Maximum resident' $(MASKS_OUT)/time.txt; \
	  if [ "$(MASKS_RECORD)" = 1 ] && [ -f $(MASKS_OUT)/masks.csv ]; then mkdir -p runs/s452 && cp $(MASKS_OUT)/masks.csv runs/s452/masks.csv; fi; \
	  exit $$status

# MASK COMPARISON PROBE
# A copy of the old layout with one logic cell moved by one placement site must fail on base
# layers, and the old layout against itself must pass with no mask changed.
MASKS_PROBE_DIR := build/s452/masks_probe
MASKS_PROBE_CELL ?= INVx1_ASAP7_75t_R
MASKS_PROBE_SHIFT ?= 0.054

masks_probe:
	@mkdir -p $(MASKS_PROBE_DIR)
	@$(MASK_XOR) --old $(MASKS_OLD) --move-cell $(MASKS_PROBE_CELL) --move-x $(MASKS_PROBE_SHIFT) \
	  --moved-copy $(MASKS_PROBE_DIR)/moved.gds
	@/usr/bin/time -v -o $(MASKS_PROBE_DIR)/same_time.txt $(MASK_XOR) --old $(MASKS_OLD) --new $(MASKS_OLD) \
	  --out $(MASKS_PROBE_DIR)/same.csv > $(MASKS_PROBE_DIR)/same.log 2>&1; status=$$?; \
	  grep -E 'Elapsed|Maximum resident' $(MASKS_PROBE_DIR)/same_time.txt; \
	  grep '^mask_xor: ' $(MASKS_PROBE_DIR)/same.log | tail -2; \
	  if [ $$status -ne 0 ] || ! tail -1 $(MASKS_PROBE_DIR)/same.log | grep -q '^mask_xor: PASS .*, 0 masks changed$$' \
	    || ! grep -q ' 0 differ, 0 masks changed, 0 text layers differ' $(MASKS_PROBE_DIR)/same.log; then \
	    echo "ERROR masks probe: the old layout against itself did not pass with nothing changed"; exit 1; \
	  fi
	@/usr/bin/time -v -o $(MASKS_PROBE_DIR)/moved_time.txt $(MASK_XOR) --old $(MASKS_OLD) --new $(MASKS_PROBE_DIR)/moved.gds \
	  --out $(MASKS_PROBE_DIR)/moved.csv > $(MASKS_PROBE_DIR)/moved.log 2>&1; status=$$?; \
	  grep -E 'Elapsed|Maximum resident' $(MASKS_PROBE_DIR)/moved_time.txt; \
	  grep '^mask_xor: ' $(MASKS_PROBE_DIR)/moved.log | tail -2; \
	  if [ $$status -ne 1 ] || ! tail -1 $(MASKS_PROBE_DIR)/moved.log | grep -q '^mask_xor: FAIL base layers differ'; then \
	    echo "ERROR masks probe: the moved cell was not found on the base layers"; exit 1; \
	  fi
	@echo "masks probe: the old layout passes against itself and fails with one cell moved, as it must"
