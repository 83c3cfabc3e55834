# Stream load unit build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := help

LEVELS = slu_lane slu_gather slu
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
comma := ,

include tools/flow.mk
include flow/flow.mk
include scripts/checks.mk
include flow/scan.mk
include flow/handoff.mk
include flow/eco.mk
include tools/equivalence.mk
-include tools/sim.mk
-include tools/xprop.mk
include eco/eco.mk

.PHONY: help docs model bench mutants coverage early ci signoff equivalence-routed bump-sources

help:
	@echo "make ci        the landing checks: documents, bench and mutants, synthesis, placement, floorplan check, early sign-off, equivalence"
	@echo "make model     the protocol model checks (outside CI)"
	@echo "make signoff   every level from a clean checkout, then the sign-off command on each"
	@echo "make handoff   the views of every level for integration, in both revisions (REVISION=base or eco for one)"
	@echo "make eco       the late change on the routed lane, its views, the top's GDS with it, and the cell budget"

# Build the documents and stop on any warning
docs:
	@mkdir -p build/doc
	@for page in doc/*.rst; do \
	  echo "docs: $$page"; \
	  python3 -m docutils --halt=warning $$page build/doc/$$(basename $$page .rst).html; \
	done

model:
	$(MAKE) -C model model

# Run one sign-off subset on every level side by side: folder suffix, checks or --early database pattern
# Each level gets its own output folder and log, and a failing level fails the target after all have ended.
define signoff_levels
	@for level in $(LEVELS); do \
	  echo "$(1): $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_LEVEL_JOBS) $(2) --out build/signoff/$$level.$(1) \
	    > build/signoff/$$level.$(1).log 2>&1 & \
	done; \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for level in $(LEVELS); do \
	  grep -E '^(PASS|FAIL|ERROR|OPEN|SIGNOFF|  *(fail|error|open|note))' build/signoff/$$level.$(1).log | sed "s/^/$$level: /"; \
	done; \
	exit $$status
endef

SIGNOFF_LEVEL_JOBS ?= 4

# Run the bench on the RTL at every level
bench:
	@mkdir -p build/signoff
	$(call signoff_levels,bench,--only lock$(comma)design$(comma)bench)

# Draw mutants at every level
mutants:
	@mkdir -p build/signoff
	$(call signoff_levels,mutants,--only mutants)

# Judge the constraints on each placed level
early: $(foreach level,$(LEVELS),build/$(level)/place/$(level).def)
	@mkdir -p build/signoff
	$(call signoff_levels,early,--early build/$$level/place/$$level.def)

# Rebuild every level to GDS, then run the whole sign-off one level at a time and the own checks
# A level's miss does not stop the others, but fails the target at the end.
signoff:
	@$(MAKE) synth finish abstract pictures bump-sources
	@status=0; \
	for level in $(LEVELS); do \
	  echo "signoff: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	for check in check-targets clock-report clock-slew ir-sum flat-timing scan-shift xprop; do \
	  echo "signoff: $$check"; \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# Write the top's bump feed points from its routed straps
bump-sources: build/slu/finish/slu.def
	@python3 scripts/bump_sources.py $< signoff/slu_power.toml

# Hold each routed level's router violations and slack to the pending list
check-routed: $(foreach level,$(LEVELS),build/$(level)/finish/$(level).odb)
	@python3 scripts/check_routed.py $(LEVELS)

# Give the lane a router violation and negative slack, and expect the gate to fail
check-routed-bad: build/slu_lane/finish/slu_lane.odb
	@mkdir -p build/routed_check/slu_lane/route/reports build/routed_check/slu_lane/finish/reports
	@sed 's/^router_violations .*/router_violations 3/' build/slu_lane/route/reports/summary.txt \
	  > build/routed_check/slu_lane/route/reports/summary.txt
	@sed 's/^wns_ps .*/wns_ps -12.5/' build/slu_lane/finish/reports/summary.txt \
	  > build/routed_check/slu_lane/finish/reports/summary.txt
	@if CHECK_BUILD=build/routed_check CHECK_PENDING=/dev/null python3 scripts/check_routed.py slu_lane \
	  > build/routed_check/bad.log 2>&1; then \
	  cat build/routed_check/bad.log; echo "check_routed: passed a bad layout"; exit 1; \
	fi
	@grep -q '^FAIL slu_lane:routing' build/routed_check/bad.log && grep -q '^FAIL slu_lane:slack:setup' build/routed_check/bad.log \
	  || { echo "check_routed: the bad layout failed for another reason"; cat build/routed_check/bad.log; exit 1; }
	@echo "check_routed: failed on the bad layout, as it must"

# Prove each finished layout's netlist equal to the RTL, scan held off
NETLIST_LEFS_slu_lane = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
NETLIST_LEFS_slu_gather = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
NETLIST_LEFS_slu = build/slu_lane/abstract/slu_lane.lef build/slu_gather/abstract/slu_gather.lef

define netlist_rule
build/$(1)/netlist/final.v: build/$(1)/finish/$(1).odb scripts/write_netlist.tcl
	@mkdir -p $$(@D)
	@NETLIST_LEFS="$(NETLIST_LEFS_$(1))" NETLIST_DEF=build/$(1)/finish/$(1).def NETLIST_OUT=$$@ \
	  openroad -no_splash -exit scripts/write_netlist.tcl > $$(@D)/write.log 2>&1 || { tail -n 20 $$(@D)/write.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call netlist_rule,$(level))))

equivalence-routed: $(foreach level,$(LEVELS),build/$(level)/netlist/final.v)
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory equivalence-level-$$level EQUIVALENCE_NETLIST=build/$$level/netlist/final.v EQUIVALENCE_EXTRA_LIBS='$$(RVT_LIBS)'; \
	done

ci: docs bench bench-depth mutants synth place check-floorplan check-floorplan-bad early finish abstract check-routed check-routed-bad \
  equivalence equivalence-routed xprop xprop-bad scan-shift scan-shift-bad clock-slew-bad
	@echo "ci: every landing check passed"
