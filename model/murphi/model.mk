MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODELS := link_protocol pass_pipeline

RUMUR ?= rumur
CC ?= cc

.PHONY: model
.SECONDARY: $(foreach m,$(MODELS),$(MODEL_DIR)/$(m).c $(MODEL_DIR)/$(m).checker)

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .passed,$(MODELS)))

# GENERATE AND COMPILE

$(MODEL_DIR)/%.c: $(MODEL_SOURCE)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --colour off --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# CHECK

# The checker exits non-zero on an error, and timeout gives 124 on a run that
# was cut off, so both fail the target. The summary line is also required.
$(MODEL_DIR)/%.passed: $(MODEL_DIR)/%.checker
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(abspath $<) > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v "states explored" $(MODEL_DIR)/$*.log | sed -n '/^Status/,$$p'; \
	echo "$*: exit $$status after $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "$*: cut off at $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	[ $$status -eq 0 ] && grep -q "No error found" $(MODEL_DIR)/$*.log || exit 1
	@touch $@
