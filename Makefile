# Stream load unit build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := help

LEVELS = slu_lane slu_gather slu
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CI_CORES ?= 15
comma := ,

# Run a command on several of make's job slots: thread count, file for the time it starts
# Synthesis, layout and the top's mutants, early checks and scan shift make up the two longest chains of make ci,
# so their steps take free slots before the others.
CORES_FIRST = mutants-slu early-slu scan-shift-slu $(FLOW_BUILD)/%
cores = python3 $(CURDIR)/scripts/cores.py $(if $(filter $(CORES_FIRST),$@),--first) $(if $(2),--started $(2)) $(1)

# Hash a target's inputs into a stamp that is rewritten only when their content changes: stamp, inputs
# A rule that depends on the stamp alone is redone on new content and not on new dates, as in a fresh clone.
define content_stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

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

.PHONY: help docs model bench overlap-rate mutants coverage early ci ci-checks signoff release equivalence-routed bump-sources

help:
	@echo "make ci        the landing checks: documents, bench and mutants, synthesis, placement, floorplan check, early sign-off, equivalence"
	@echo "               (side by side on CI_CORES cores, 15 by default)"
	@echo "make model     the protocol model checks (outside CI)"
	@echo "make signoff   every level from a clean checkout, then the sign-off command on each"
	@echo "make release   every level of both revisions with the release bars (RELEASE_CONFIGS for fewer)"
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

# Cores of each sign-off subset
# The bench and the partitions' early checks keep about one core busy. The top's mutants are the longest step of
# make ci, so they take the most.
SIGNOFF_JOBS_bench ?= 1
SIGNOFF_JOBS_coverage ?= 1
SIGNOFF_JOBS_mutants ?= 4
SIGNOFF_JOBS_mutants_slu ?= 6
SIGNOFF_JOBS_early ?= 1
SIGNOFF_JOBS_early_slu ?= 4
signoff_jobs = $(or $(SIGNOFF_JOBS_$(2)_$(1)),$(SIGNOFF_JOBS_$(2)))

# Run one sign-off subset on one level: level, folder suffix, checks or --early database
# Each run gets its own output folder and log. Its summary is printed when it ends, and a failed run fails the
# target after that.
define signoff_level
	@mkdir -p build/signoff
	@echo "$(2): $(1), -j $(call signoff_jobs,$(1),$(2))"
	@status=0; \
	$(call cores,$(call signoff_jobs,$(1),$(2))) $(SIGNOFF) run signoff/$(1).toml -j $(call signoff_jobs,$(1),$(2)) $(3) \
	  --out build/signoff/$(1).$(2) > build/signoff/$(1).$(2).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|ERROR|OPEN|SIGNOFF|  *(fail|error|open|note))' build/signoff/$(1).$(2).log | sed "s/^/$(1): /" \
	  || { tail -n 20 build/signoff/$(1).$(2).log; status=1; }; \
	exit $$status
endef

.PHONY: $(foreach level,$(LEVELS),bench-$(level) coverage-$(level) mutants-$(level) early-$(level))

# Run the bench on the RTL at every level
bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	$(call signoff_level,$*,bench,--only lock$(comma)design$(comma)bench)

# Measure the fill rate of overlapping strided records, which the sign-off runs leave out
overlap-rate:
	@$(MAKE) --no-print-directory bench-sim BENCH_DIR=build/bench/overlap BENCH_RUNS=test=overlap

# Fail the lane-port checks on two bad inputs, in the strided run at STAGE_DEPTH 4: a lane whose input_empty
# leaves out the placement register's word 0 (it then reports fill_idle and fill_done 3 cycles after a lone last
# word), and a bench without the checks' file
LANE_PORTS_BAD_DIR = build/bench/lane_ports_bad
LANE_PORTS_BAD_RTL = $(LANE_PORTS_BAD_DIR)/slu_lane_distribution.sv
.PHONY: bench-lane-ports-bad
bench-lane-ports-bad:
	@mkdir -p $(LANE_PORTS_BAD_DIR)
	@sed 's/~input_valid_q\[0\] & ~place_valid_q\[0\] & ~place_valid_q\[1\];/~input_valid_q[0] \& ~place_valid_q[1] \& ~place_valid_q[1];/' \
	  rtl/lane/slu_lane_distribution.sv > $(LANE_PORTS_BAD_RTL)
	@if cmp -s rtl/lane/slu_lane_distribution.sv $(LANE_PORTS_BAD_RTL); then \
	  echo "bench-lane-ports-bad: the line of input_empty was not found, so no bad lane was made"; exit 1; fi
	@if $(MAKE) --no-print-directory bench-depth BENCH_DEPTH=4 BENCH_RUNS=test=strided BENCH_DIR=$(LANE_PORTS_BAD_DIR)/early \
	  BENCH_FILES="$(subst rtl/lane/slu_lane_distribution.sv,$(LANE_PORTS_BAD_RTL),$(BENCH_FILES))" \
	  > $(LANE_PORTS_BAD_DIR)/early.log 2>&1; then \
	  echo "bench-lane-ports-bad: the bench passed on a lane that reports fill_idle early"; exit 1; fi
	@grep -q 'fill_idle 3 cycles after a word on dist_\*, at least 6 expected' $(LANE_PORTS_BAD_DIR)/early.log || \
	  { echo "bench-lane-ports-bad: the early fill_idle failed the run without the lane-port message"; \
	    tail -n 20 $(LANE_PORTS_BAD_DIR)/early.log; exit 1; }
	@if $(MAKE) --no-print-directory bench-depth BENCH_DEPTH=4 BENCH_RUNS=test=strided BENCH_DIR=$(LANE_PORTS_BAD_DIR)/unbound \
	  BENCH_FILES="$(filter-out tb/slu_tb_lane_ports.sv,$(BENCH_FILES))" > $(LANE_PORTS_BAD_DIR)/unbound.log 2>&1; then \
	  echo "bench-lane-ports-bad: the bench passed without the lane-port checks"; exit 1; fi
	@grep -q 'lane-port checks bound in 0 of 4 lanes' $(LANE_PORTS_BAD_DIR)/unbound.log || \
	  { echo "bench-lane-ports-bad: the bench without the lane-port checks failed for another reason"; \
	    tail -n 20 $(LANE_PORTS_BAD_DIR)/unbound.log; exit 1; }
	@echo "bench-lane-ports-bad: both bad inputs failed as expected (early fill_idle, checks not bound)"

# Measure the bench's line and branch coverage at every level
# Coverage runs beside the bench and not in the same sign-off run, because the run simulates every test twice, once
# with coverage, and the top's bench would then be the longest step of make ci.
coverage: $(addprefix coverage-,$(LEVELS))

$(addprefix coverage-,$(LEVELS)): coverage-%:
	$(call signoff_level,$*,coverage,--only coverage)

# Draw mutants at every level
mutants: $(addprefix mutants-,$(LEVELS))

$(addprefix mutants-,$(LEVELS)): mutants-%:
	$(call signoff_level,$*,mutants,--only mutants)

# Judge the constraints on each placed level
early: $(addprefix early-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval early-$(level): build/$(level)/place/$(level).def))
$(addprefix early-,$(LEVELS)): early-%:
	$(call signoff_level,$*,early,--early build/$*/place/$*.def)

# Rebuild every level to GDS with its routed netlist, make the late change on the lane and write the hand-off views
# that the runs compare with the committed ones, then run the whole sign-off of every level, and the own checks of
# both revisions. The faults of the whole runs plant their bad inputs in copies of these files.
# The partitions of both revisions run side by side, and then the two tops side by side, since each top's check of
# the levels reads its partitions' runs. A level's miss does not stop the others, but fails the target at the end.
# Each run's log is build/signoff/NAME.log, and its summary is printed when the group ends.
SIGNOFF_PARTITION_CONFIGS = signoff/slu_lane.toml signoff/slu_gather.toml signoff/eco/eco_slu_lane.toml signoff/eco/eco_slu_gather.toml
SIGNOFF_TOP_CONFIGS = signoff/eco/eco_slu.toml signoff/slu.toml
SIGNOFF_CONFIGS = $(SIGNOFF_PARTITION_CONFIGS) $(SIGNOFF_TOP_CONFIGS)
SIGNOFF_PARTITION_JOBS ?= 3
SIGNOFF_TOP_JOBS ?= 6

# Own checks of both revisions, which read the whole runs and run side by side
SIGNOFF_CHECKS = check-targets clock-report clock-slew ir-sum flat-timing scan-shift xprop \
  eco-budget clock-slew-eco ir-sum-eco flat-timing-eco eco-scan-shift equivalence-eco xprop-eco check-targets-eco \
  clock-report-eco
SIGNOFF_CHECK_JOBS ?= 3

# Whole runs write their figures to runs/signoff.csv, to be committed, and a release run compares with them
SIGNOFF_RECORD ?= --record

# Run a group of configurations side by side: configurations, thread count of each
define signoff_group
	@mkdir -p build/signoff
	@status=0; pids=""; \
	for config in $(1); do \
	  name=$$(basename $$config .toml); \
	  echo "signoff: $$config, -j $(2), log in build/signoff/$$name.log"; \
	  $(SIGNOFF) run $$config -j $(2) $(SIGNOFF_RECORD) > build/signoff/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(1); do \
	  name=$$(basename $$config .toml); \
	  grep -E '^(FAIL|ERROR|SIGNOFF)' build/signoff/$$name.log | sed "s/^/$$name: /" \
	    || { tail -n 20 build/signoff/$$name.log; status=1; }; \
	done; \
	exit $$status
endef

.PHONY: signoff-partitions signoff-tops signoff-checks
signoff-partitions:
	$(call signoff_group,$(SIGNOFF_PARTITION_CONFIGS),$(SIGNOFF_PARTITION_JOBS))

signoff-tops:
	$(call signoff_group,$(SIGNOFF_TOP_CONFIGS),$(SIGNOFF_TOP_JOBS))

signoff-checks:
	@$(MAKE) --no-print-directory --keep-going -j $(SIGNOFF_CHECK_JOBS) --output-sync=target $(SIGNOFF_CHECKS)

signoff:
	@$(MAKE) synth finish abstract pictures bump-sources netlists
	@$(MAKE) eco
	@$(MAKE) handoff
	@status=0; \
	$(MAKE) --no-print-directory signoff-partitions || status=1; \
	$(MAKE) --no-print-directory signoff-tops || status=1; \
	echo "signoff: $(SIGNOFF_CHECKS)"; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

# Run the configurations of RELEASE_CONFIGS, every level of both revisions by default, with the release bars
# Each run has a folder and a log of its own under build/signoff/release, so that the whole runs of make signoff
# stay. A level that is not signed off does not stop the others, but fails the target at the end.
RELEASE_CONFIGS ?= $(SIGNOFF_CONFIGS)

release:
	@mkdir -p build/signoff/release
	@status=0; \
	for config in $(RELEASE_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  echo "release: $$config into build/signoff/release/$$name"; \
	  $(SIGNOFF) run $$config --release -j $(SIGNOFF_JOBS) --out build/signoff/release/$$name \
	    > build/signoff/release/$$name.log 2>&1 || status=1; \
	  grep -E '^(FAIL|ERROR|SIGNOFF)' build/signoff/release/$$name.log | sed "s/^/$$name: /" \
	    || { tail -n 20 build/signoff/release/$$name.log; status=1; }; \
	done; \
	exit $$status

# Write the top's bump feed points from its routed straps
bump-sources: build/slu/finish/slu.def
	@python3 scripts/bump_sources.py $< signoff/slu_power.toml

# Hold each routed level's router violations, slack and unrouted nets to the pending list
check-routed: $(foreach level,$(LEVELS),build/$(level)/finish/$(level).odb)
	@python3 scripts/check_routed.py $(LEVELS)

# Give the lane a router violation, negative slack, an unrouted net and no router report, and expect the gate to
# fail on each
check-routed-bad: build/slu_lane/finish/slu_lane.odb
	@mkdir -p build/routed_check/slu_lane/route/reports build/routed_check/slu_lane/finish/reports
	@sed 's/^router_violations .*/router_violations 3/' build/slu_lane/route/reports/summary.txt \
	  > build/routed_check/slu_lane/route/reports/summary.txt
	@sed 's/^wns_ps .*/wns_ps -12.5/' build/slu_lane/finish/reports/summary.txt \
	  > build/routed_check/slu_lane/finish/reports/summary.txt
	@rm -f build/routed_check/slu_lane/route/reports/drc.rpt
	@awk '$$1 == "-" && $$2 == "rst_core_n" && $$3 == "(" { print $$0 " ;"; cut = 1; next } \
	  cut { if (/;[[:space:]]*$$/) cut = 0; next } { print }' build/slu_lane/finish/slu_lane.def \
	  > build/routed_check/slu_lane/finish/slu_lane.def
	@if CHECK_BUILD=build/routed_check CHECK_PENDING=/dev/null python3 scripts/check_routed.py slu_lane \
	  > build/routed_check/bad.log 2>&1; then \
	  cat build/routed_check/bad.log; echo "check_routed: passed a bad layout"; exit 1; \
	fi
	@grep -E '^FAIL' build/routed_check/bad.log || true
	@grep -q '^FAIL slu_lane:routing' build/routed_check/bad.log && grep -q '^FAIL slu_lane:slack:setup' build/routed_check/bad.log \
	  && grep -q '^FAIL slu_lane:drc_report' build/routed_check/bad.log \
	  && grep -q -E '^FAIL slu_lane:unrouted: 1 of .*: rst_core_n$$' build/routed_check/bad.log \
	  || { echo "check_routed: the bad layout failed for another reason"; cat build/routed_check/bad.log; exit 1; }
	@echo "check_routed: failed on the bad layout, as it must"

# Prove each finished layout's netlist equal to the RTL, scan held off
NETLIST_LEFS_slu_lane = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
NETLIST_LEFS_slu_gather = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
NETLIST_LEFS_slu = build/slu_lane/abstract/slu_lane.lef build/slu_gather/abstract/slu_gather.lef

define netlist_rule
$(call content_stamp,build/$(1)/netlist/inputs.sha256,build/$(1)/finish/$(1).def scripts/write_netlist.tcl $(NETLIST_LEFS_$(1)))

build/$(1)/netlist/final.v: build/$(1)/netlist/inputs.sha256
	@mkdir -p $$(@D)
	@NETLIST_LEFS="$(NETLIST_LEFS_$(1))" NETLIST_DEF=build/$(1)/finish/$(1).def NETLIST_OUT=$$@ \
	  openroad -no_splash -exit scripts/write_netlist.tcl > $$(@D)/write.log 2>&1 || { tail -n 20 $$(@D)/write.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call netlist_rule,$(level))))

# Write every level's routed netlist, which the own checks and their faults read
.PHONY: netlists
netlists: $(foreach level,$(LEVELS),build/$(level)/netlist/final.v)

# Each level's proof runs in a folder of its own, beside the proof of its synthesized netlist
equivalence-routed: $(addprefix equivalence-routed-,$(LEVELS))

.PHONY: $(addprefix equivalence-routed-,$(LEVELS))
$(addprefix equivalence-routed-,$(LEVELS)): equivalence-routed-%: build/%/netlist/final.v
	@$(MAKE) --no-print-directory equivalence-level-$* EQUIVALENCE_NETLIST=$< EQUIVALENCE_EXTRA_LIBS='$$(RVT_LIBS)' \
	  EQUIVALENCE_FOLDER=equivalence_routed

# Run the landing checks side by side on CI_CORES cores
# Every step takes as many job slots as it runs threads, and its thread count is fixed, so that its results
# match a serial run. The top's mutants and the layout are named first, because they are the two longest chains
# of steps. A failing step stops none of the others, but fails the run at the end.
ci:
	@start=$$(date +%s); \
	status=0; \
	$(MAKE) --no-print-directory -j$(CI_CORES) --output-sync=target --keep-going ci-checks || status=1; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then verdict="every landing check passed in"; else verdict="failed after"; fi; \
	echo "ci: $$verdict $$(( seconds / 60 )) min $$(( seconds % 60 )) s"; \
	exit $$status

ci-checks: mutants-slu synth place early finish abstract docs bench coverage bench-depth bench-lane-ports-bad eco-bench-depth mutants check-floorplan \
  check-floorplan-bad check-routed check-routed-bad equivalence equivalence-routed xprop xprop-bad xprop-final-bad scan-shift scan-shift-bad \
  clock-slew-bad
