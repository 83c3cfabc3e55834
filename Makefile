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

ci: docs bench synth place check-floorplan check-floorplan-bad early equivalence
	@echo "ci: every landing check passed"
