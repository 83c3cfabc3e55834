# Layout targets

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
VIEWS_slu = $(ABSTRACTS)

stage_inputs_floorplan = flow/floorplan.tcl $(NETLIST_$(1)) $(SDC_$(1))
stage_inputs_scan_swap = flow/scan_swap.tcl $(FLOW_BUILD)/$(1)/floorplan/$(1).odb
stage_inputs_pdn = flow/pdn.tcl $(FLOW_BUILD)/$(1)/scan_swap/$(1).odb
stage_inputs_place = flow/place.tcl $(FLOW_BUILD)/$(1)/pdn/$(1).odb $(SDC_$(1))
stage_inputs_stitch = flow/scan_stitch.tcl $(FLOW_BUILD)/$(1)/place/$(1).odb
stage_inputs_cts = flow/cts.tcl $(FLOW_BUILD)/$(1)/stitch/$(1).odb $(SDC_$(1))
stage_inputs_route = flow/route.tcl $(FLOW_BUILD)/$(1)/cts/$(1).odb $(SDC_$(1)) $(PNR_ROUTE_REPAIR)
stage_inputs_finish = flow/finish.tcl $(FLOW_BUILD)/$(1)/route/$(1).odb $(SDC_$(1))
stage_inputs_abstract = flow/abstract.tcl $(FLOW_BUILD)/$(1)/finish/$(1).odb $(SDC_$(1))
previous_floorplan =
previous_scan_swap = floorplan
previous_pdn = scan_swap
previous_place = pdn
previous_stitch = place
previous_cts = stitch
previous_route = cts
previous_finish = route
previous_abstract = finish
script_stitch = scan_stitch
STAGES = floorplan scan_swap pdn place stitch cts route finish

# Hash a stage's inputs into its stamp, and touch the stamp only when a hash
# changes, so that a stage is redone when its inputs' content changes. Every
# stage of the top reads the partitions' views.
define stage_rule
$(FLOW_BUILD)/$(1)/$(2)/inputs.sha256: FORCE $(FLOW_COMMON) flow/$(1).cfg.tcl $(VIEWS_$(1)) $(call stage_inputs_$(2),$(1))
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/$(2)/$(1).odb $(FLOW_BUILD)/$(1)/$(2)/$(1).def &: $(FLOW_BUILD)/$(1)/$(2)/inputs.sha256
	$$(call pnr_stage,$(or $(script_$(2)),$(2)),$(1),$(if $(previous_$(2)),$(FLOW_BUILD)/$(1)/$(previous_$(2))/$(1).odb),$$(@D))
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

# Write each partition's views in a session of their own corner, since a
# session with both gives the fast view the slow clock-to-output
define abstract_rule
$(FLOW_BUILD)/$(1)/abstract/inputs.sha256: FORCE $(FLOW_COMMON) flow/$(1).cfg.tcl $(call stage_inputs_abstract,$(1))
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/abstract/$(1).lef $(FLOW_BUILD)/$(1)/abstract/$(1)_slow.lib &: $(FLOW_BUILD)/$(1)/abstract/inputs.sha256
	$$(call pnr_stage,abstract,$(1),$(FLOW_BUILD)/$(1)/finish/$(1).odb,$$(@D),slow)

$(FLOW_BUILD)/$(1)/abstract/$(1)_fast.lib: $(FLOW_BUILD)/$(1)/abstract/inputs.sha256
	$$(call pnr_stage,abstract,$(1),$(FLOW_BUILD)/$(1)/finish/$(1).odb,$$(@D),fast)

$(FLOW_BUILD)/$(1)/abstract/$(1)_typical.lib: $(FLOW_BUILD)/$(1)/abstract/inputs.sha256
	$$(call pnr_stage,abstract,$(1),$(FLOW_BUILD)/$(1)/finish/$(1).odb,$$(@D),typical)
endef
$(foreach level,$(PARTITIONS),$(eval $(call abstract_rule,$(level))))

.PHONY: floorplan place abstract pictures check-floorplan check-floorplan-bad FORCE
FORCE:

floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
abstract: $(ABSTRACTS)

$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(FLOW_BUILD)/$(level)/pdn/$(level).odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(FLOW_BUILD)/$(level)/place/$(level).odb))
$(foreach level,$(LEVELS),$(eval cts-$(level): $(FLOW_BUILD)/$(level)/cts/$(level).odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(FLOW_BUILD)/$(level)/route/$(level).odb))
$(foreach level,$(LEVELS),$(eval finish-$(level): $(FLOW_BUILD)/$(level)/finish/$(level).gds))
.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) place-$(level) cts-$(level) route-$(level) finish-$(level))

cts: $(foreach level,$(LEVELS),cts-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
finish: $(foreach level,$(LEVELS),finish-$(level))
.PHONY: cts route finish

# Macro views by level
MACRO_LEFS_slu_lane = $(PLATFORM_LEFS)/fakeram_256x64.lef
MACRO_LEFS_slu_gather = $(PLATFORM_LEFS)/fakeram7_128x64.lef $(PLATFORM_LEFS)/fakeregfile_128x64.lef
MACRO_LEFS_slu = $(FLOW_BUILD)/slu_lane/abstract/slu_lane.lef $(FLOW_BUILD)/slu_gather/abstract/slu_gather.lef

# Stream each finished level to GDS, the top with its partitions' layouts.
# The kit's memories have no layout and stay black boxes.
PLATFORM_TECH_LEF = $(PLATFORM_LEFS)/asap7_tech_1x_201209.lef
PLATFORM_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PLATFORM_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_GDS_slu = $(foreach level,$(PARTITIONS),$(FLOW_BUILD)/$(level)/finish/$(level).gds)

define stream_rule
$(call content_stamp,$(FLOW_BUILD)/$(1)/finish/stream.sha256,$(FLOW_BUILD)/$(1)/finish/$(1).def flow/stream.py $(MACRO_LEFS_$(1)) $(STREAM_GDS_$(1)))

$(FLOW_BUILD)/$(1)/finish/$(1).gds: $(FLOW_BUILD)/$(1)/finish/stream.sha256
	@echo "stream: $(1) into $$@"
	@klayout -zz -r flow/stream.py -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEFS) $(MACRO_LEFS_$(1)))" \
	  -rd gds_files="$(abspath $(PLATFORM_GDS) $(STREAM_GDS_$(1)))" -rd def_file=$(FLOW_BUILD)/$(1)/finish/$(1).def -rd top_name=$(1) \
	  -rd allow_empty='fake(ram|regfile).*' -rd out_file=$$@ > $$(@D)/stream.log 2>&1 \
	  || { tail -n 20 $$(@D)/stream.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call stream_rule,$(level))))

# Draw each level's placed and finished layouts
pictures: $(foreach level,$(LEVELS),runs/$(level).png runs/$(level)_routed.png)

define picture_rule
runs/$(1)$(3).png: $(FLOW_BUILD)/$(1)/$(2)/$(1).odb flow/picture.tcl
	@echo "picture: $(1) into $$@"
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(MACRO_LEFS_$(1))" PICTURE_DEF=$(FLOW_BUILD)/$(1)/$(2)/$(1).def \
	  PICTURE_ROUTED=$(if $(3),1,0) PICTURE_PNG=$(CURDIR)/$$@ \
	  openroad -gui -no_splash flow/picture.tcl > $(FLOW_BUILD)/$(1)/$(2)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/$(1)/$(2)/picture.log; exit 1; }
	@test -s $$@ || { echo "picture: $$@ was not written"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rule,$(level),place,)))
$(foreach level,$(LEVELS),$(eval $(call picture_rule,$(level),finish,_routed)))

# Hold the placed layouts and the flow's settings to the floorplan targets
check_floorplan = CHECK_LEVEL=$(1) CHECK_LEFS="$(MACRO_LEFS_$(1))" CHECK_DEF=$(2) \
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
