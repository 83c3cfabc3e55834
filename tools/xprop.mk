# Unknown-output checks after reset, in Poppy

SHELL := /bin/bash

ifndef SOURCES_slu
include tools/flow.mk
endif

POPPY ?= poppy
XPROP_DIR := build/xprop
XPROP_THREADS ?= 2
XPROP_TIMEOUT ?= 600
XPROP_MODELS = $(sort $(wildcard sim/*.sv))
XPROP_TESTS = $(wildcard tests/xprop/*.sv tests/xprop/*.svh)
ECO_BUILD ?= build/eco

# Levels and views of each revision
# The late change runs on its own lane, and on the base top with that lane's netlist in each lane's place.
XPROP_REVISIONS := base eco
XPROP_TARGET_base := xprop
XPROP_TARGET_eco := xprop-eco
XPROP_LABEL_base :=
XPROP_LABEL_eco := eco-
XPROP_DIR_base := $(XPROP_DIR)
XPROP_DIR_eco := $(XPROP_DIR)/eco
XPROP_LEVELS_base := slu_lane slu_gather slu
XPROP_LEVELS_eco := slu_lane slu
XPROP_VIEWS_base := rtl netlist final
XPROP_VIEWS_eco := rtl final

# RTL of each level, and what must exist before it is read
$(foreach level,$(XPROP_LEVELS_base),$(eval XPROP_SOURCES_base_$(level) = $$(SOURCES_$(level))))
$(foreach level,$(XPROP_LEVELS_eco),$(eval XPROP_SOURCES_eco_$(level) = $$(addprefix $(ECO_BUILD)/src/,$$(SOURCES_$(level)))))
$(foreach level,$(XPROP_LEVELS_base),$(eval XPROP_READY_base_$(level) = $$(SOURCES_$(level))))
$(foreach level,$(XPROP_LEVELS_eco),$(eval XPROP_READY_eco_$(level) = $(ECO_BUILD)/src/patched))

# Netlists of each view, the top's with the partitions' netlists in place of its boxes
# The netlist view is the synthesized one. The final netlists are written from the routed DEFs, without taps and fill.
XPROP_NETLISTS_base_netlist_slu_lane := build/slu_lane/synth/synth.v
XPROP_NETLISTS_base_netlist_slu_gather := build/slu_gather/synth/synth.v
XPROP_NETLISTS_base_netlist_slu := build/slu/synth/synth.v build/slu_lane/synth/synth.v build/slu_gather/synth/synth.v
XPROP_NETLISTS_base_final_slu_lane := build/slu_lane/netlist/final.v
XPROP_NETLISTS_base_final_slu_gather := build/slu_gather/netlist/final.v
XPROP_NETLISTS_base_final_slu := build/slu/netlist/final.v build/slu_lane/netlist/final.v build/slu_gather/netlist/final.v
XPROP_NETLISTS_eco_final_slu_lane := $(ECO_BUILD)/slu_lane/netlist/final.v
XPROP_NETLISTS_eco_final_slu := build/slu/netlist/final.v $(ECO_BUILD)/slu_lane/netlist/final.v build/slu_gather/netlist/final.v

# Cell models of each view
# The RTL and the synthesized netlists keep models of their own, so that their runs need no layout.
XPROP_CELLS_base_rtl = $(XPROP_DIR)/cells.v
XPROP_CELLS_base_netlist = $(XPROP_DIR)/cells.v
XPROP_CELLS_base_final = $(XPROP_DIR)/final/cells.v $(XPROP_DIR)/final/physical.v
XPROP_CELLS_eco_rtl = $(XPROP_DIR_eco)/cells.v $(XPROP_DIR_eco)/physical.v
XPROP_CELLS_eco_final = $(XPROP_DIR_eco)/cells.v $(XPROP_DIR_eco)/physical.v
xprop_models = $(dir $(firstword $(XPROP_CELLS_$(1)_$(2))))cells.json

# Registers that the late change adds, sampled in each view of its runs
XPROP_REGISTERS_eco_slu_lane_rtl := $(XPROP_DIR_eco)/slu_lane/rtl/xprop_registers.svh
XPROP_REGISTERS_eco_slu_lane_final := $(XPROP_DIR_eco)/slu_lane/final/xprop_registers.svh
XPROP_REGISTERS_eco_slu_rtl := $(XPROP_DIR_eco)/slu/rtl/xprop_registers.svh
XPROP_REGISTERS_eco_slu_final := $(XPROP_DIR_eco)/slu/final/xprop_registers.svh

# Register without reset in each bad copy
XPROP_BAD_LEVEL ?= slu_lane
XPROP_BAD_OUTPUT ?= krd_half
XPROP_ECO_BAD_REGISTER ?= u_bank0.refusal_q[0]

xprop_files = $(if $(filter rtl,$(3)),$(XPROP_SOURCES_$(1)_$(2)),-nospecify $(XPROP_NETLISTS_$(1)_$(3)_$(2))) \
  $(XPROP_CELLS_$(1)_$(3))
xprop_options = $(if $(XPROP_REGISTERS_$(1)_$(2)_$(3)),-D XPROP_REGISTERS -I $(dir $(XPROP_REGISTERS_$(1)_$(2)_$(3))))

.PHONY: xprop-bad xprop-final-bad xprop-eco-bad $(foreach revision,$(XPROP_REVISIONS),$(XPROP_TARGET_$(revision)) \
  $(foreach level,$(XPROP_LEVELS_$(revision)),$(foreach view,$(XPROP_VIEWS_$(revision)),$(XPROP_TARGET_$(revision))-$(level)-$(view))))

# Simulate one level: level, view, files, log, more options.
# The verdict file holds PASS or FAIL and the seconds taken, for the summary. A run passes only if Poppy exits 0
# within XPROP_TIMEOUT seconds, the testbench prints its pass line, and every line of the log is the testbench's.
define xprop_simulate
	@mkdir -p $(dir $(strip $(4)))
	@echo "xprop: $(1) $(2): simulating"
	@set +e; start=$$(date +%s.%N); \
	started=$(patsubst %.log,%.started,$(strip $(4))); \
	rm -f $$started; \
	$(call cores,$(XPROP_THREADS),$$started) timeout $(XPROP_TIMEOUT) $(POPPY) sim --timescale 1ns/1ps $(3) $(XPROP_MODELS) \
	  $(5) -I tests/xprop tests/xprop/$(1)_xprop_tb.sv --top $(1)_xprop_tb --threads 1 --build-threads $(XPROP_THREADS) \
	  +view=$(2) 2>&1 | tee $(strip $(4)) | grep --line-buffered -e '^xprop: ' -e 'XPROP '; \
	status=$${PIPESTATUS[0]}; \
	if [ -f $$started ]; then start=$$(cat $$started); fi; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	unparsed=$$(grep -c -v -e '^xprop: ' -e '^XPROP PASS ' $(strip $(4))); \
	if [ $$status -eq 0 ] && [ $$unparsed -eq 0 ] && grep -q '^XPROP PASS' $(strip $(4)); then verdict=PASS; else verdict=FAIL; fi; \
	if [ $$status -eq 124 ]; then echo "xprop: $(1) $(2): no verdict within $(XPROP_TIMEOUT) s"; \
	elif [ $$status -eq 0 ] && [ $$unparsed -ne 0 ]; then \
	  echo "xprop: $(1) $(2): $$unparsed lines of the log are not the testbench's:"; \
	  grep -v -e '^xprop: ' -e '^XPROP PASS ' $(strip $(4)) | head -n 10; \
	elif [ $$verdict = FAIL ] && ! grep -q 'XPROP FAIL' $(strip $(4)); then tail -n 20 $(strip $(4)); fi; \
	echo "$$verdict $$seconds" > $(patsubst %.log,%.verdict,$(strip $(4))); \
	echo "xprop: $(1) $(2): $$verdict in $$seconds s, log $(strip $(4))"
endef

# Write models of the kit cells that the synthesized netlists and the RTL use
$(XPROP_DIR)/cells.v: scripts/xprop_netlist.py $(XPROP_NETLISTS_base_netlist_slu) $(SOURCES_slu)
	@mkdir -p $(@D)
	@python3 scripts/xprop_netlist.py cells $@ $(XPROP_NETLISTS_base_netlist_slu) $(SOURCES_slu)

# Write models of the kit cells in the final netlists, and empty ones of the physical-only cells: folder, netlists,
# sources, what the sources need
define xprop_final_cells
$(1)/cells.v $(1)/physical.v &: scripts/xprop_netlist.py scripts/xprop_final.py $(2) $(4)
	@mkdir -p $(1)
	@python3 scripts/xprop_final.py cell-types $(1)/cells.txt $(1)/physical.v $(2) $(3)
	@python3 scripts/xprop_netlist.py cells $(1)/cells.v $(1)/cells.txt
endef

$(eval $(call xprop_final_cells,$(XPROP_DIR)/final,$(XPROP_NETLISTS_base_final_slu),$$(SOURCES_slu),$$(SOURCES_slu)))
$(eval $(call xprop_final_cells,$(XPROP_DIR_eco),$(XPROP_NETLISTS_eco_final_slu),$$(XPROP_SOURCES_eco_slu),$(ECO_BUILD)/src/patched))

# List the registers that the late change adds to the lane, as each view names them: level, view
define xprop_registers
$(XPROP_REGISTERS_eco_$(1)_$(2)): scripts/xprop_final.py $(XPROP_CELLS_eco_$(2)) build/slu_lane/netlist/final.v \
  $(ECO_BUILD)/slu_lane/netlist/final.v $(if $(filter slu,$(1)),build/slu/netlist/final.v)
	@python3 scripts/xprop_final.py registers --cells $(XPROP_DIR_eco)/cells.json --view $(2) \
	  $(if $(filter slu,$(1)),--top build/slu/netlist/final.v) build/slu_lane/netlist/final.v \
	  $(ECO_BUILD)/slu_lane/netlist/final.v $$@
endef

$(foreach level,$(XPROP_LEVELS_eco),$(foreach view,$(XPROP_VIEWS_eco),$(eval $(call xprop_registers,$(level),$(view)))))

# Run one level in one view, with the registers behind any unknown netlist output named: revision, level, view
define xprop_level
$(XPROP_TARGET_$(1))-$(2)-$(3): $(XPROP_CELLS_$(1)_$(3)) $(XPROP_TESTS) $(XPROP_REGISTERS_$(1)_$(2)_$(3)) \
  $(if $(filter rtl,$(3)),$(XPROP_READY_$(1)_$(2)),$(XPROP_NETLISTS_$(1)_$(3)_$(2)))
	$$(call xprop_simulate,$(2),$(XPROP_LABEL_$(1))$(3),$(call xprop_files,$(1),$(2),$(3)), \
	  $(XPROP_DIR_$(1))/$(2)/$(3).log,$(call xprop_options,$(1),$(2),$(3)))
	@outputs=$$$$(sed -n 's/^xprop: \([a-z0-9_]*\) is unknown in cycle.*/\1/p' $(XPROP_DIR_$(1))/$(2)/$(3).log); \
	if [ "$(3)" != rtl ] && [ -n "$$$$outputs" ]; then \
	  python3 scripts/xprop_netlist.py drivers $(call xprop_models,$(1),$(3)) $(firstword $(XPROP_NETLISTS_$(1)_$(3)_$(2))) \
	    $$$$outputs; \
	fi
	@grep -q '^PASS' $(XPROP_DIR_$(1))/$(2)/$(3).verdict || [ -n "$$(XPROP_KEEP_GOING)" ]
endef

$(foreach revision,$(XPROP_REVISIONS),$(foreach level,$(XPROP_LEVELS_$(revision)),$(foreach view,$(XPROP_VIEWS_$(revision)),\
  $(eval $(call xprop_level,$(revision),$(level),$(view))))))

# Run every level of a revision in every view, then fail if any run failed: revision
define xprop_summary
$(XPROP_TARGET_$(1)): XPROP_KEEP_GOING := 1
$(XPROP_TARGET_$(1)): $(foreach level,$(XPROP_LEVELS_$(1)),$(foreach view,$(XPROP_VIEWS_$(1)),$(XPROP_TARGET_$(1))-$(level)-$(view)))
	@failed=0; \
	echo "$(XPROP_TARGET_$(1)): level       view     verdict  seconds"; \
	for level in $(XPROP_LEVELS_$(1)); do \
	  for view in $(XPROP_VIEWS_$(1)); do \
	    read verdict seconds < $(XPROP_DIR_$(1))/$$$$level/$$$$view.verdict || verdict=FAIL; \
	    printf '$(XPROP_TARGET_$(1)): %-11s %-8s %-8s %7s\n' $$$$level $$$$view $$$$verdict $$$$seconds; \
	    [ "$$$$verdict" = PASS ] || failed=1; \
	  done; \
	done; \
	if [ $$$$failed -eq 0 ]; then echo "$(XPROP_TARGET_$(1)): every control output is known after reset"; \
	else echo "$(XPROP_TARGET_$(1)): some control output is unknown after reset"; exit 1; fi
endef

$(foreach revision,$(XPROP_REVISIONS),$(eval $(call xprop_summary,$(revision))))

# Take the reset away from the register behind one output in a copy of a
# partition's synthesized netlist, and require the check to fail on that output
xprop-bad: $(XPROP_DIR)/cells.v $(XPROP_TESTS) $(XPROP_NETLISTS_base_netlist_$(XPROP_BAD_LEVEL))
	@python3 scripts/xprop_netlist.py unreset $(XPROP_DIR)/cells.json build/$(XPROP_BAD_LEVEL)/synth/synth.v \
	  $(XPROP_DIR)/bad/$(XPROP_BAD_LEVEL).v $(XPROP_BAD_OUTPUT)
	$(call xprop_simulate,$(XPROP_BAD_LEVEL),netlist,-nospecify $(XPROP_DIR)/bad/$(XPROP_BAD_LEVEL).v \
	  $(filter-out build/$(XPROP_BAD_LEVEL)/synth/synth.v,$(XPROP_NETLISTS_base_netlist_$(XPROP_BAD_LEVEL))) $(XPROP_DIR)/cells.v, \
	  $(XPROP_DIR)/bad/$(XPROP_BAD_LEVEL).log)
	@if grep -q '^xprop: $(XPROP_BAD_OUTPUT) is unknown' $(XPROP_DIR)/bad/$(XPROP_BAD_LEVEL).log \
	  && grep -q '^FAIL' $(XPROP_DIR)/bad/$(XPROP_BAD_LEVEL).verdict; then \
	  echo "xprop-bad: the check failed on $(XPROP_BAD_OUTPUT), as it must"; \
	else \
	  echo "xprop-bad: the check missed the register without reset behind $(XPROP_BAD_OUTPUT)"; exit 1; \
	fi

# Take the reset away from one register in a copy of the lane's final netlist, and require the check to fail
# naming the register or the output behind it: target, revision, register option, name to fail on
define xprop_final_bad
$(1): $(XPROP_CELLS_$(2)_final) $(XPROP_TESTS) $(XPROP_NETLISTS_$(2)_final_slu_lane) $(XPROP_REGISTERS_$(2)_slu_lane_final)
	@python3 scripts/xprop_final.py unreset $(call xprop_models,$(2),final) $(XPROP_NETLISTS_$(2)_final_slu_lane) \
	  $(dir $(firstword $(XPROP_CELLS_$(2)_final)))bad/slu_lane.v $(3)
	$$(call xprop_simulate,slu_lane,$(XPROP_LABEL_$(2))final,-nospecify $(dir $(firstword $(XPROP_CELLS_$(2)_final)))bad/slu_lane.v \
	  $(XPROP_CELLS_$(2)_final),$(dir $(firstword $(XPROP_CELLS_$(2)_final)))bad/slu_lane.log,$(call xprop_options,$(2),slu_lane,final))
	@if grep -qF 'xprop: $(4) is unknown' $(dir $(firstword $(XPROP_CELLS_$(2)_final)))bad/slu_lane.log \
	  && grep -q '^FAIL' $(dir $(firstword $(XPROP_CELLS_$(2)_final)))bad/slu_lane.verdict; then \
	  echo "$(1): the check failed on $(4), as it must"; \
	else \
	  echo "$(1): the check missed the register without reset at $(4)"; exit 1; \
	fi
endef

$(eval $(call xprop_final_bad,xprop-final-bad,base,--output $(XPROP_BAD_OUTPUT),$(XPROP_BAD_OUTPUT)))
$(eval $(call xprop_final_bad,xprop-eco-bad,eco,--register '$(XPROP_ECO_BAD_REGISTER)',$(XPROP_ECO_BAD_REGISTER)))
