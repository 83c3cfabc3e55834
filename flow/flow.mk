# Floorplan and placement targets

include tools/pnr.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_BUILD ?= build
PARTITIONS = slu_lane slu_gather
LEVELS = $(PARTITIONS) slu
PLATFORM_LEFS = $(FLOW_HOME)/platforms/asap7/lef

# Inputs by level
$(foreach level,$(LEVELS),$(eval NETLIST_$(level) ?= $(FLOW_BUILD)/$(level)/synth/synth.v))
$(foreach level,$(LEVELS),$(eval SDC_$(level) ?= constraints/$(level).sdc))
FLOW_COMMON = flow/platform.tcl
ABSTRACTS = $(foreach level,$(PARTITIONS),$(addprefix $(FLOW_BUILD)/$(level)/abstract/,$(level).lef $(level)_slow.lib $(level)_fast.lib $(level)_typical.lib))

stage_inputs_floorplan = flow/floorplan.tcl $(NETLIST_$(1)) $(SDC_$(1)) $(if $(filter slu,$(1)),$(ABSTRACTS))
stage_inputs_scan_swap = flow/scan_swap.tcl $(FLOW_BUILD)/$(1)/floorplan/$(1).odb
stage_inputs_pdn = flow/pdn.tcl $(FLOW_BUILD)/$(1)/scan_swap/$(1).odb
stage_inputs_place = flow/place.tcl $(FLOW_BUILD)/$(1)/pdn/$(1).odb $(SDC_$(1))
stage_inputs_abstract = flow/abstract.tcl $(FLOW_BUILD)/$(1)/place/$(1).odb $(SDC_$(1))
previous_floorplan =
previous_scan_swap = floorplan
previous_pdn = scan_swap
previous_place = pdn
previous_abstract = place

# Hash a stage's inputs into its stamp, and touch the stamp only when a hash
# changes, so that a stage is redone when its inputs' content changes
define stage_rule
$(FLOW_BUILD)/$(1)/$(2)/inputs.sha256: FORCE $(FLOW_COMMON) flow/$(1).cfg.tcl $(call stage_inputs_$(2),$(1))
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/$(2)/$(1).odb $(FLOW_BUILD)/$(1)/$(2)/$(1).def &: $(FLOW_BUILD)/$(1)/$(2)/inputs.sha256
	$$(call pnr_stage,$(2),$(1),$(if $(previous_$(2)),$(FLOW_BUILD)/$(1)/$(previous_$(2))/$(1).odb),$$(@D))
endef
$(foreach level,$(LEVELS),$(foreach stage,floorplan scan_swap pdn place,$(eval $(call stage_rule,$(level),$(stage)))))

# Write each partition's views in a session of their own corner, since a
# session with both gives the fast view the slow clock-to-output
define abstract_rule
$(FLOW_BUILD)/$(1)/abstract/inputs.sha256: FORCE $(FLOW_COMMON) flow/$(1).cfg.tcl $(call stage_inputs_abstract,$(1))
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/abstract/$(1).lef $(FLOW_BUILD)/$(1)/abstract/$(1)_slow.lib &: $(FLOW_BUILD)/$(1)/abstract/inputs.sha256
	$$(call pnr_stage,abstract,$(1),$(FLOW_BUILD)/$(1)/place/$(1).odb,$$(@D),slow)

$(FLOW_BUILD)/$(1)/abstract/$(1)_fast.lib: $(FLOW_BUILD)/$(1)/abstract/inputs.sha256
	$$(call pnr_stage,abstract,$(1),$(FLOW_BUILD)/$(1)/place/$(1).odb,$$(@D),fast)

$(FLOW_BUILD)/$(1)/abstract/$(1)_typical.lib: $(FLOW_BUILD)/$(1)/abstract/inputs.sha256
	$$(call pnr_stage,abstract,$(1),$(FLOW_BUILD)/$(1)/place/$(1).odb,$$(@D),typical)
endef
$(foreach level,$(PARTITIONS),$(eval $(call abstract_rule,$(level))))

.PHONY: floorplan place abstract pictures check-floorplan check-floorplan-bad FORCE
FORCE:

floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
abstract: $(ABSTRACTS)

$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(FLOW_BUILD)/$(level)/pdn/$(level).odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(FLOW_BUILD)/$(level)/place/$(level).odb))
.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) place-$(level))

# Draw each level's placed layout
PICTURE_LEFS_slu_lane = $(PLATFORM_LEFS)/fakeram_256x64.lef
PICTURE_LEFS_slu_gather = $(PLATFORM_LEFS)/fakeram7_128x64.lef $(PLATFORM_LEFS)/fakeregfile_128x64.lef
PICTURE_LEFS_slu = $(FLOW_BUILD)/slu_lane/abstract/slu_lane.lef $(FLOW_BUILD)/slu_gather/abstract/slu_gather.lef

pictures: $(foreach level,$(LEVELS),runs/$(level).png)

define picture_rule
runs/$(1).png: $(FLOW_BUILD)/$(1)/place/$(1).odb flow/picture.tcl
	@echo "picture: $(1) into $$@"
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS_$(1))" PICTURE_DEF=$(FLOW_BUILD)/$(1)/place/$(1).def \
	  PICTURE_PNG=$(CURDIR)/$$@ openroad -gui -no_splash flow/picture.tcl > $(FLOW_BUILD)/$(1)/place/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/$(1)/place/picture.log; exit 1; }
	@test -s $$@ || { echo "picture: $$@ was not written"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rule,$(level))))

# Hold the placed layouts and the flow's settings to the floorplan targets
CHECK_LEFS_slu_lane = $(PICTURE_LEFS_slu_lane)
CHECK_LEFS_slu_gather = $(PICTURE_LEFS_slu_gather)
CHECK_LEFS_slu = $(PICTURE_LEFS_slu)

check_floorplan = CHECK_LEVEL=$(1) CHECK_LEFS="$(CHECK_LEFS_$(1))" CHECK_DEF=$(2) \
  CHECK_SWAPPED_DEF=$(FLOW_BUILD)/$(1)/scan_swap/$(1).def openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(foreach level,$(LEVELS),$(FLOW_BUILD)/$(level)/place/$(level).odb)
	@$(foreach level,$(LEVELS),$(call check_floorplan,$(level),$(FLOW_BUILD)/$(level)/place/$(level).def) &&) true

# Turn the west lane macros to face the die's edge and move the kernel
# pins to the north edge, and expect the check to fail
check-floorplan-bad: $(FLOW_BUILD)/slu_lane/place/slu_lane.odb
	@mkdir -p $(FLOW_BUILD)/flow_check
	@top=$$(awk '/^DIEAREA/ { print $$8 - 42 }' $(FLOW_BUILD)/slu_lane/place/slu_lane.def); \
	sed -e '/ fakeram_256x64 + FIXED /s/ FN ;$$/ N ;/' \
	  -e "/^ *- krd_/,/;\$$/s/PLACED ( \([0-9]*\) [0-9]* ) N/PLACED ( \1 $$top ) S/" \
	  $(FLOW_BUILD)/slu_lane/place/slu_lane.def > $(FLOW_BUILD)/flow_check/slu_lane_bad.def
	@if $(call check_floorplan,slu_lane,$(FLOW_BUILD)/flow_check/slu_lane_bad.def) > $(FLOW_BUILD)/flow_check/bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/flow_check/bad.log; echo "check_floorplan: passed a bad layout"; exit 1; \
	fi
	@grep -E '^FAIL' $(FLOW_BUILD)/flow_check/bad.log || true
	@grep -q '^FAIL macro_columns' $(FLOW_BUILD)/flow_check/bad.log && grep -q '^FAIL pins_krd_' $(FLOW_BUILD)/flow_check/bad.log \
	  || { echo "check_floorplan: the bad layout failed for another reason"; tail -n 5 $(FLOW_BUILD)/flow_check/bad.log; exit 1; }
	@echo "check_floorplan: failed on the bad layout, as it must"
