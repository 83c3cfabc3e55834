# Late change on a copy of the frozen RTL

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_LANE_SOURCES := $(addprefix $(ECO_SRC)/,$(SOURCES_slu_lane))
ECO_BENCH_FILES = $(foreach file,$(BENCH_FILES),$(if $(filter sim/%,$(file)),$(file),$(ECO_SRC)/$(file))) \
  $(ECO_SRC)/tb/slu_tb_bind.sv
ECO_BENCH_DEPTHS ?= 4 31
VERILATOR ?= verilator

.PHONY: eco-src eco-bench eco-bench-depth eco-review eco-verilate eco-synth

# Hash the copy's inputs, so that it is made again on a change of their content and not of their dates
$(ECO_DIR)/inputs.sha256: FORCE $(shell find rtl tb -type f) $(ECO_PATCHES) eco/eco.mk
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy rtl/ and tb/ and apply every patch in name order
# The patches are made against the frozen RTL, so a hunk that needs fuzz is taken as stale and fails the copy
# like a rejected one.
$(ECO_SRC)/patched: $(ECO_DIR)/inputs.sha256
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  if ! patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch | sed 's/^/  /'; then \
	    echo "eco: $$patch does not apply to the frozen RTL"; \
	    rm -rf $(ECO_SRC); \
	    exit 1; \
	  fi; \
	done
	@touch $@
	@echo "eco: patched copy in $(ECO_SRC)"

eco-src: $(ECO_SRC)/patched

# Fail a run whose workload log does not show the probes and checks in every lane and bank
# A bind that finds no instance leaves its checker out without a message.
eco_bound = $(if $(filter test=workload,$(BENCH_RUNS)),if ! grep -q 'lane probes in 4 lanes$(comma) credit checks in 16 banks' \
  $(1); then echo "  the lane probes and credit checks are not bound$(comma) log $(1)"; status=1; fi,true)

# Run the bench on the patched RTL at the design's depth, or at each depth of ECO_BENCH_DEPTHS
# A failing run does not stop the others, but fails the target at the end.
eco-bench: $(ECO_SRC)/patched
	@status=0; \
	$(MAKE) --no-print-directory bench-sim BENCH_DIR=$(ECO_DIR)/bench BENCH_FILES="$(ECO_BENCH_FILES)" || status=1; \
	$(call eco_bound,$(ECO_DIR)/bench/test-workload.log); \
	exit $$status

eco-bench-depth: $(ECO_SRC)/patched
	@status=0; \
	for depth in $(ECO_BENCH_DEPTHS); do \
	  echo "eco: bench at STAGE_DEPTH $$depth"; \
	  $(MAKE) --no-print-directory bench-depth BENCH_DIR=$(ECO_DIR)/bench BENCH_DEPTH=$$depth \
	    BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_DEPTH_FILE=$(ECO_SRC)/tb/slu_tb_depth.sv || status=1; \
	  $(call eco_bound,$(ECO_DIR)/bench/depth_$$depth/test-workload.log); \
	done; \
	exit $$status

# Run the workload alone at each depth of ECO_REVIEW_DEPTHS, for the figures of the change's known limits
ECO_REVIEW_DEPTHS ?= 4 5 16 31

eco-review: $(ECO_SRC)/patched
	@status=0; \
	for depth in $(ECO_REVIEW_DEPTHS); do \
	  echo "eco: workload at STAGE_DEPTH $$depth"; \
	  $(MAKE) --no-print-directory bench-depth BENCH_DIR=$(ECO_DIR)/review BENCH_DEPTH=$$depth BENCH_RUNS=test=workload \
	    BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_DEPTH_FILE=$(ECO_SRC)/tb/slu_tb_depth.sv || status=1; \
	  $(call eco_bound,$(ECO_DIR)/review/depth_$$depth/test-workload.log); \
	done; \
	exit $$status

# Lint the patched lane and run the bench on it in Verilator, as the sign-off command does
# The bench is built with a timescale, because without one every run stops in its first step with DIDNOTCONVERGE,
# on the frozen RTL too. A failing run does not stop the others, but fails the target at the end.
$(ECO_DIR)/verilator/obj/Vslu_tb: $(ECO_SRC)/patched
	@mkdir -p $(ECO_DIR)/verilator
	@echo "eco: linting the patched lane"
	@$(VERILATOR) --lint-only -Wall -Wno-fatal --top-module slu_lane $(ECO_LANE_SOURCES) sim/fakeram_256x64.sv \
	  $(ECO_SRC)/tb/slu_tb_cells.sv > $(ECO_DIR)/verilator/lint.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/verilator/lint.log; exit 1; }
	@echo "  $$(grep -c '^%Warning' $(ECO_DIR)/verilator/lint.log || true) warnings, log $(ECO_DIR)/verilator/lint.log"
	@echo "eco: building the bench, which takes about 20 minutes"
	@$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 4 --top-module slu_tb \
	  -I$(ECO_SRC)/tb --Mdir $(@D) $(ECO_BENCH_FILES) > $(ECO_DIR)/verilator/build.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/verilator/build.log; exit 1; }

eco-verilate: $(ECO_DIR)/verilator/obj/Vslu_tb
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(ECO_DIR)/verilator/$$(echo $$run | tr '=,' '-_').log; \
	  echo "eco: Verilator $$plusargs"; \
	  if $< $$plusargs > $$log 2>&1 && grep -q '^BENCH PASS' $$log && ! grep -q -i 'BENCH ERROR\|%Error\|assert' $$log; then \
	    echo "  passed"; \
	  else \
	    echo "  failed, log $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Synthesize the patched lane as the frozen one is synthesized, and compare the cell counts
$(ECO_DIR)/slu_lane/synth/synth.v: SOURCES_slu_lane = $(ECO_LANE_SOURCES)
$(eval $(call content_stamp,$(ECO_DIR)/slu_lane/synth/inputs.sha256,$(ECO_SRC)/patched $(ECO_LANE_SOURCES) constraints/slu_lane.sdc \
  tools/synth.tcl))
$(ECO_LANE_SOURCES): $(ECO_SRC)/patched
$(ECO_DIR)/slu_lane/synth/synth.v: $(ECO_DIR)/slu_lane/synth/inputs.sha256
	$(call synthesize,slu_lane,$(@D))

eco-synth: $(ECO_DIR)/slu_lane/synth/synth.v build/slu_lane/synth/synth.v
	@awk '$$1 == "cells" { cells[FILENAME] = $$2 } END { \
	  base = cells[ARGV[1]]; eco = cells[ARGV[2]]; \
	  if (base == "" || eco == "") { print "eco: no cell count in a report"; exit 1 } \
	  printf "eco: lane cells %d frozen, %d patched, %+d\n", base, eco, eco - base }' \
	  build/slu_lane/synth/cells.rpt $(ECO_DIR)/slu_lane/synth/cells.rpt
