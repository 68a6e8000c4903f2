# STORE PROOF OF DERIVATIVE S45
# The two-macro store, built as registers from the 256x64 models, must equal the 256x128 store and its
# model at the ports. A copy whose halves are swapped on the read side must not.
STORE_EQUIV_DIR := build/s45/store_equiv
STORE_EQUIV_LIBS := $(shell sed -n "s|^  - '@NLDM@/\(.*\)'|--lib $(NLDM)/\1|p" tools/store_equiv.yaml)

# The checker refuses inputs in its own folder and any path through a link, so each run works in the
# real folder behind build/ with its inputs one folder below.
define store_equiv_run
	rm -rf $(STORE_EQUIV_DIR)/$(1)
	mkdir -p $(STORE_EQUIV_DIR)/$(1)/in
	$(SYNTH) tools/store_synth.tcl $(STORE_EQUIV_DIR)/$(1)/synth macros/fakeram_256x64.sv $(2) > $(STORE_EQUIV_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -5 $(STORE_EQUIV_DIR)/$(1)/synth.log; exit 1; }
	$(SYNTH_REFERENCE) --top sram_256x128 $(STORE_EQUIV_LIBS) -o $(STORE_EQUIV_DIR)/$(1)/in/gold.v macros/fakeram_256x128.sv rtl/sram_256x128.sv \
	  > $(STORE_EQUIV_DIR)/$(1)/reference.log 2>&1 || { tail -5 $(STORE_EQUIV_DIR)/$(1)/reference.log; exit 1; }
	cp $(STORE_EQUIV_DIR)/$(1)/synth/gate.v $(STORE_EQUIV_DIR)/$(1)/in/gate.v
	cp -r $(STORE_EQUIV_DIR)/$(1)/synth/stages $(STORE_EQUIV_DIR)/$(1)/in/stages
	sed 's|@NLDM@|$(NLDM)|' tools/store_equiv.yaml > $(STORE_EQUIV_DIR)/$(1)/job.yaml
	cd $$(realpath $(STORE_EQUIV_DIR)/$(1)) && $(EQUIV) $(EQUIV_OPTIONS) job.yaml > run.log 2>&1; echo $$? > status
endef

.PHONY: s45_store_proof

s45_store_proof:
	$(call store_equiv_run,store,s45/rtl/sram_256x128.sv)
	@grep -h 'Verdict' $(STORE_EQUIV_DIR)/store/run.log
	@test "$$(cat $(STORE_EQUIV_DIR)/store/status)" = 0 || { echo "ERROR S45 store: the two-macro store is not proved equal to the 256x128 store"; exit 1; }
	sed -f tests/cases/s45_store_swap.sed s45/rtl/sram_256x128.sv > $(STORE_EQUIV_DIR)/swapped.sv
	@test "$$(diff s45/rtl/sram_256x128.sv $(STORE_EQUIV_DIR)/swapped.sv | grep -c '^>')" = 2 || { echo "ERROR S45 store: the swapped copy is not two lines apart"; exit 1; }
	$(call store_equiv_run,swapped,$(STORE_EQUIV_DIR)/swapped.sv)
	@grep -h 'Verdict' $(STORE_EQUIV_DIR)/swapped/run.log
	@test "$$(cat $(STORE_EQUIV_DIR)/swapped/status)" = 1 || { echo "ERROR S45 store: the store with swapped read halves was not found different"; exit 1; }
	@echo "s45 store proof: the two-macro store equals the 256x128 store, and the copy with swapped read halves differs, as it must"
