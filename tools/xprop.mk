# Unknown-output checks after reset, in Poppy

SHELL := /bin/bash

ifndef SOURCES_slu
include tools/flow.mk
endif

POPPY ?= poppy
XPROP_DIR := build/xprop
XPROP_THREADS ?= 2
XPROP_LEVELS := slu_lane slu_gather slu
XPROP_VIEWS := rtl netlist
XPROP_MODELS = $(sort $(wildcard sim/*.sv))
XPROP_TESTS = $(wildcard tests/xprop/*.sv tests/xprop/*.svh)

# The top runs with the partitions' own netlists in place of its boxes
XPROP_NETLISTS_slu_lane := build/slu_lane/synth/synth.v
XPROP_NETLISTS_slu_gather := build/slu_gather/synth/synth.v
XPROP_NETLISTS_slu := build/slu/synth/synth.v build/slu_lane/synth/synth.v build/slu_gather/synth/synth.v

XPROP_FILES_rtl = $(SOURCES_$(1))
XPROP_FILES_netlist = -nospecify $(XPROP_NETLISTS_$(1))

XPROP_BAD_LEVEL ?= slu_lane
XPROP_BAD_OUTPUT ?= krd_half

.PHONY: xprop xprop-bad $(foreach level,$(XPROP_LEVELS),$(foreach view,$(XPROP_VIEWS),xprop-$(level)-$(view)))

# Simulate one level: level, view, files, log.
# The verdict file holds PASS or FAIL and the seconds taken, for the summary.
define xprop_simulate
	@mkdir -p $(dir $(strip $(4)))
	@echo "xprop: $(1) $(2): simulating"
	@set +e; start=$$(date +%s.%N); \
	started=$(patsubst %.log,%.started,$(strip $(4))); \
	rm -f $$started; \
	$(call cores,$(XPROP_THREADS),$$started) $(POPPY) sim --timescale 1ns/1ps $(3) $(XPROP_MODELS) $(XPROP_DIR)/cells.v \
	  -I tests/xprop tests/xprop/$(1)_xprop_tb.sv --top $(1)_xprop_tb --threads 1 --build-threads $(XPROP_THREADS) \
	  +view=$(2) 2>&1 | tee $(strip $(4)) | grep --line-buffered -e '^xprop: ' -e 'XPROP '; \
	status=$${PIPESTATUS[0]}; \
	if [ -f $$started ]; then start=$$(cat $$started); fi; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	if [ $$status -eq 0 ] && grep -q '^XPROP PASS' $(strip $(4)); then verdict=PASS; else verdict=FAIL; fi; \
	if [ $$verdict = FAIL ] && ! grep -q 'XPROP FAIL' $(strip $(4)); then tail -n 20 $(strip $(4)); fi; \
	echo "$$verdict $$seconds" > $(patsubst %.log,%.verdict,$(strip $(4))); \
	echo "xprop: $(1) $(2): $$verdict in $$seconds s, log $(strip $(4))"
endef

# Write models of the kit cells that the netlists and the RTL use
$(XPROP_DIR)/cells.v: scripts/xprop_netlist.py $(XPROP_NETLISTS_slu) $(SOURCES_slu)
	@mkdir -p $(@D)
	@python3 scripts/xprop_netlist.py cells $@ $(XPROP_NETLISTS_slu) $(SOURCES_slu)

# Run one level in one view, with the registers behind any unknown netlist output named
define xprop_level
xprop-$(1)-$(2): $(XPROP_DIR)/cells.v $(XPROP_TESTS) $(if $(filter netlist,$(2)),$(XPROP_NETLISTS_$(1)))
	$$(call xprop_simulate,$(1),$(2),$$(call XPROP_FILES_$(2),$(1)),$(XPROP_DIR)/$(1)/$(2).log)
	@outputs=$$$$(sed -n 's/^xprop: \([a-z0-9_]*\) is unknown in cycle.*/\1/p' $(XPROP_DIR)/$(1)/$(2).log); \
	if [ "$(2)" = netlist ] && [ -n "$$$$outputs" ]; then \
	  python3 scripts/xprop_netlist.py drivers $(XPROP_DIR)/cells.json $(firstword $(XPROP_NETLISTS_$(1))) $$$$outputs; \
	fi
	@grep -q '^PASS' $(XPROP_DIR)/$(1)/$(2).verdict || [ -n "$$(XPROP_KEEP_GOING)" ]
endef

$(foreach level,$(XPROP_LEVELS),$(foreach view,$(XPROP_VIEWS),$(eval $(call xprop_level,$(level),$(view)))))

# Run every level in both views, then fail if any run failed
xprop: XPROP_KEEP_GOING := 1
xprop: $(foreach level,$(XPROP_LEVELS),$(foreach view,$(XPROP_VIEWS),xprop-$(level)-$(view)))
	@failed=0; \
	echo "xprop: level       view     verdict  seconds"; \
	for level in $(XPROP_LEVELS); do \
	  for view in $(XPROP_VIEWS); do \
	    read verdict seconds < $(XPROP_DIR)/$$level/$$view.verdict; \
	    printf 'xprop: %-11s %-8s %-8s %7s\n' $$level $$view $$verdict $$seconds; \
	    [ $$verdict = PASS ] || failed=1; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "xprop: every control output is known after reset"; \
	else echo "xprop: some control output is unknown after reset"; exit 1; fi

# Take the reset away from the register behind one output in a copy of a
# partition's netlist, and require the check to fail on that output
xprop-bad: $(XPROP_DIR)/cells.v $(XPROP_TESTS) $(XPROP_NETLISTS_$(XPROP_BAD_LEVEL))
	@python3 scripts/xprop_netlist.py unreset $(XPROP_DIR)/cells.json build/$(XPROP_BAD_LEVEL)/synth/synth.v \
	  $(XPROP_DIR)/bad/$(XPROP_BAD_LEVEL).v $(XPROP_BAD_OUTPUT)
	$(call xprop_simulate,$(XPROP_BAD_LEVEL),netlist,-nospecify $(XPROP_DIR)/bad/$(XPROP_BAD_LEVEL).v \
	  $(filter-out build/$(XPROP_BAD_LEVEL)/synth/synth.v,$(XPROP_NETLISTS_$(XPROP_BAD_LEVEL))), \
	  $(XPROP_DIR)/bad/$(XPROP_BAD_LEVEL).log)
	@if grep -q '^xprop: $(XPROP_BAD_OUTPUT) is unknown' $(XPROP_DIR)/bad/$(XPROP_BAD_LEVEL).log \
	  && grep -q '^FAIL' $(XPROP_DIR)/bad/$(XPROP_BAD_LEVEL).verdict; then \
	  echo "xprop-bad: the check failed on $(XPROP_BAD_OUTPUT), as it must"; \
	else \
	  echo "xprop-bad: the check missed the register without reset behind $(XPROP_BAD_OUTPUT)"; exit 1; \
	fi
