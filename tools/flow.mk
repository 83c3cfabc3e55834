# Synthesis targets

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
GATESYN ?= gatesyn
SYNTH_THREADS ?= 4
SLVT_LIMIT ?= 0.28

# Sources by level, packages first
packages_first = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
SOURCES_slu_lane = $(call packages_first,$(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv)))
SOURCES_slu_gather = $(call packages_first,$(sort $(wildcard rtl/common/*.sv rtl/gather/*.sv)))
SOURCES_slu = $(call packages_first,$(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/gather/*.sv rtl/top/*.sv)))

# Synthesize one level: level, output folder, parameters
# The SLVT share is checked from the cell report, so a run without that report fails too.
define synthesize
	@echo "synthesis: $(1) into $(2) $(3)"
	@mkdir -p $(2)
	@SYNTH_THREADS=$(SYNTH_THREADS) $(call cores,$(SYNTH_THREADS)) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(SOURCES_$(1)) \
	  > $(2)/synth.log 2>&1 \
	  || { tail -n 30 $(2)/synth.log; rm -f $(2)/synth.v; exit 1; }
	@grep -h 'FLOW-040' $(2)/synth.log
	@awk -v limit=$(SLVT_LIMIT) ' \
	  $$1 == "slvt_share" { found = 1; share = $$2 } \
	  { print "  " $$0 } \
	  END { \
	    if (!found) { print "synthesis: no SLVT share in the cell report"; exit 1 } \
	    if (share > limit) { printf "synthesis: SLVT share %.1f%% is over %.0f%%\n", 100 * share, 100 * limit; exit 1 } \
	  }' $(2)/cells.rpt || { rm -f $(2)/synth.v; exit 1; }
endef

.PHONY: synth synth-slu_lane synth-slu_gather synth-slu

synth: synth-slu_lane synth-slu_gather synth-slu

synth-slu_lane: build/slu_lane/synth/synth.v
synth-slu_gather: build/slu_gather/synth/synth.v
synth-slu: build/slu/synth/synth.v

# Hash each level's synthesis inputs into a stamp that changes only with their content, so that a
# touched but unchanged file does not start synthesis and every stage after it
define synth_stamp
build/$(1)/synth/inputs.sha256: FORCE $$(SOURCES_$(1)) constraints/$(1).sdc tools/synth.tcl
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach level,slu_lane slu_gather slu,$(eval $(call synth_stamp,$(level))))

build/slu_lane/synth/synth.v: build/slu_lane/synth/inputs.sha256
	$(call synthesize,slu_lane,$(@D))

build/slu_gather/synth/synth.v: build/slu_gather/synth/inputs.sha256
	$(call synthesize,slu_gather,$(@D))

# The top keeps the partitions as boxes
build/slu/synth/synth.v: build/slu/synth/inputs.sha256
	$(call synthesize,slu,$(@D))

# Map a late change's patch logic for area: module, netlist
define synthesize_patch
	@echo "synthesis: patch logic $(1) into $(2)"
	@$(GATESYN) tools/eco_patch.tcl $(1) $(2) > $(2).log 2>&1 || { tail -n 30 $(2).log; exit 1; }
	@grep -h 'FLOW-040' $(2).log
endef

# Lane at another staging depth, for sizing (make synth-slu_lane-depth-20)
synth-slu_lane-depth-%: build/slu_lane/synth/depth_%/synth.v
	@true

build/slu_lane/synth/depth_%/synth.v: $(SOURCES_slu_lane) constraints/slu_lane.sdc tools/synth.tcl
	$(call synthesize,slu_lane,$(@D),STAGE_DEPTH=$*)
