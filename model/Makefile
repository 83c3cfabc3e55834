# Protocol models

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

RUMUR ?= rumur
MODEL_CC ?= gcc
BUILD_DIR ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 3
TIME_LIMIT ?= 300

MODELS := axi_messages rob_pipeline

.PHONY: model clean $(MODELS:%=check-%)

model: $(MODELS:%=check-%)
	@echo "model: all models passed"

# Generate and compile the verifier
$(BUILD_DIR)/%.c: %.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@mkdir -p $(BUILD_DIR)
	@echo "model: generating the verifier for $*"
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD_DIR)/%.verifier: $(BUILD_DIR)/%.c
	@echo "model: compiling $*"
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Run the verifier and accept only a clean finish
$(MODELS:%=check-%): check-%: $(BUILD_DIR)/%.verifier
	@echo "model: checking $* (limit $(TIME_LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< 2>&1 | tee $(BUILD_DIR)/$*.log; \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $* failed with exit status $$status"; exit 1; fi; \
	grep -q "No error found" $(BUILD_DIR)/$*.log || { echo "model: $* gave no clean result"; exit 1; }; \
	if grep -q "not hit" $(BUILD_DIR)/$*.log; then echo "model: $* left a cover unreached"; exit 1; fi; \
	echo "model: $* passed in $$elapsed s, $$(grep -o '[0-9]* states' $(BUILD_DIR)/$*.log)"

clean:
	rm -rf $(BUILD_DIR)
