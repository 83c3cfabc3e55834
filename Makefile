# Stream load unit build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := help

LEVELS = slu_lane slu_gather slu
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

include tools/flow.mk
include flow/flow.mk
include scripts/checks.mk
include flow/scan.mk
include tools/equivalence.mk
-include tools/sim.mk
-include tools/xprop.mk

.PHONY: help docs model bench mutants coverage early ci signoff

help:
	@echo "make ci        the landing checks: documents, bench and mutants, synthesis, placement, floorplan check, early sign-off, equivalence"
	@echo "make model     the protocol model checks (outside CI)"
	@echo "make signoff   every level from a clean checkout, then the sign-off command on each"

# Build the documents and stop on any warning
docs:
	@mkdir -p build/doc
	@for page in doc/*.rst; do \
	  echo "docs: $$page"; \
	  python3 -m docutils --halt=warning $$page build/doc/$$(basename $$page .rst).html; \
	done

model:
	$(MAKE) -C model model

# Run the bench on the RTL at every level
bench:
	@for level in $(LEVELS); do \
	  echo "bench: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/$$level.bench; \
	done

# Draw mutants at every level
mutants:
	@for level in $(LEVELS); do \
	  echo "mutants: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/$$level.mutants; \
	done

# Judge the constraints on each placed level
early: $(foreach level,$(LEVELS),build/$(level)/place/$(level).def)
	@for level in $(LEVELS); do \
	  echo "early: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --early build/$$level/place/$$level.def --out build/signoff/$$level.early; \
	done

# Rebuild every level to GDS, then run the whole sign-off one level at a time and the own checks
# A level's miss does not stop the others, but fails the target at the end.
signoff:
	@$(MAKE) synth finish abstract pictures
	@status=0; \
	for level in $(LEVELS); do \
	  echo "signoff: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	for check in check-targets clock-report ir-sum flat-timing scan-shift xprop; do \
	  echo "signoff: $$check"; \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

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

ci: docs bench synth place check-floorplan check-floorplan-bad early equivalence
	@echo "ci: every landing check passed"
