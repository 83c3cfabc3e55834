# Own checks of the targets

# These checks read the layouts of CHECK_STAGE as they stand and build none,
# so that they can run beside a flow run. Each script fails on a missing file.
CHECK_STAGE ?= finish
CHECK_DIR = $(FLOW_BUILD)/checks
SIGNOFF_RUN ?= $(FLOW_BUILD)/signoff/%s
IR_REPORTS ?= $(FLOW_BUILD)/signoff/{level}/report.json
CLOCK_MODES = func shift
CHECK_PHYSICAL = TAPCELL_ASAP7_75t_L $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
quiet = grep -v -E '^\[(INFO|WARNING)|^Warning'
ECO_BUILD ?= $(FLOW_BUILD)/eco
ECO_SIGNOFF_RUN = $(subst %s,eco_%s,$(SIGNOFF_RUN))
ECO_IR_REPORTS ?= $(FLOW_BUILD)/signoff/eco_{level}/report.json
ECO_CHECK_DEF = $(ECO_BUILD)/slu_lane/$(CHECK_STAGE)/slu_lane.def

.PHONY: check-targets check-targets-bad clock-report clock-report-bad clock-slew clock-slew-bad clock-slew-weak clock-slew-eco ir-sum ir-sum-bad flat-timing \
  flat-timing-bad flat-timing-eco ir-sum-eco check-targets-eco check-targets-eco-bad clock-report-eco clock-report-eco-bad \
  clock-slew-eco-bad ir-sum-eco-bad flat-timing-eco-bad

# Check the targets on each level's layout
check_targets = CHECK_LEVEL=$(1) CHECK_STAGE=$(CHECK_STAGE) CHECK_BUILD=$(FLOW_BUILD) $(2) \
  openroad -no_splash -threads 1 -exit scripts/check_targets.tcl

check-targets:
	@failed=0; \
	for level in $(LEVELS); do \
	  mkdir -p $(CHECK_DIR)/$$level/$(CHECK_STAGE); \
	  $(call check_targets,$$level) 2>&1 | $(quiet) | tee $(CHECK_DIR)/$$level/$(CHECK_STAGE)/check_targets.log || failed=1; \
	done; \
	exit $$failed

# Hold the changed lane to the base lane's targets. Its netlist before the
# tree and repair is the base lane's scan swap, so utilization counts those
# cells at their sizes in the changed layout.
check-targets-eco:
	@mkdir -p $(CHECK_DIR)/eco/slu_lane/$(CHECK_STAGE)
	@$(call check_targets,slu_lane,CHECK_DEF=$(ECO_CHECK_DEF)) 2>&1 | $(quiet) | tee $(CHECK_DIR)/eco/slu_lane/$(CHECK_STAGE)/check_targets.log

# Turn every lane cell into SLVT and drop the rooms beside the grants, and
# expect the check to fail on exactly those two items: layout, output folder
define targets_bad
	@mkdir -p $(2)
	@layout=$(1); \
	test -f $$layout || { echo "check_targets: no $$layout"; exit 1; }; \
	hard=$$(awk '/^BLOCKAGES/ { inside = 1; next } /^END BLOCKAGES/ { inside = 0 } inside && /^ *- / && !/SOFT/ { count++ } END { print count + 0 }' $$layout); \
	sed -e '/^ *- [^ ]* \(TAPCELL\|FILLER\)/!s/^\( *- [^ ]* [A-Za-z0-9]*_ASAP7_75t_\)[LR] /\1SL /' \
	  -e '/PLACEMENT + SOFT/d' -e "s/^BLOCKAGES [0-9]* ;/BLOCKAGES $$hard ;/" $$layout > $(2)/slu_lane.def
	@if $(call check_targets,slu_lane,CHECK_DEF=$(2)/slu_lane.def) > $(2)/check_targets.log 2>&1; then \
	  $(quiet) $(2)/check_targets.log; echo "check_targets: passed a bad layout"; exit 1; \
	fi
	@grep -E '^FAIL' $(2)/check_targets.log || true
	@test "$$(grep -c '^FAIL' $(2)/check_targets.log)" = 2 \
	  && grep -q '^FAIL slvt_slu_lane' $(2)/check_targets.log && grep -q '^FAIL eco_room' $(2)/check_targets.log \
	  || { echo "check_targets: the bad layout failed for another reason"; tail -n 5 $(2)/check_targets.log; exit 1; }
	@echo "check_targets: failed on the bad layout, as it must"
endef

check-targets-bad:
	$(call targets_bad,$(FLOW_BUILD)/slu_lane/$(CHECK_STAGE)/slu_lane.def,$(CHECK_DIR)/bad)

check-targets-eco-bad:
	$(call targets_bad,$(ECO_CHECK_DEF),$(CHECK_DIR)/bad/eco)

# Report the clock tree of each level, then across the levels. The
# partitions run before the top, which adds their insertion delay to its own.
clock_report = CLOCK_LEVEL=$(1) CLOCK_STAGE=$(CHECK_STAGE) CLOCK_MODE=$(2) CLOCK_BUILD=$(FLOW_BUILD) $(3) \
  openroad -no_splash -threads 1 -exit scripts/clock_report.tcl

define clock_rule
.PHONY: clock-report-$(1)-$(2)
clock-report-$(1)-$(2): $(if $(filter slu,$(1)),$(foreach partition,$(PARTITIONS),clock-report-$(partition)-$(2)))
	@mkdir -p $(CHECK_DIR)/$(1)/$(CHECK_STAGE)
	@$(call clock_report,$(1),$(2)) 2>&1 | $(quiet) | tee $(CHECK_DIR)/$(1)/$(CHECK_STAGE)/clock_$(2).log
endef
$(foreach level,$(LEVELS),$(foreach mode,$(CLOCK_MODES),$(eval $(call clock_rule,$(level),$(mode)))))

clock-report: $(foreach level,$(LEVELS),$(foreach mode,$(CLOCK_MODES),clock-report-$(level)-$(mode)))
	@echo "clock_report: every level passed in every mode"

# Report the clock trees of the late change: the changed lane's, the gather
# partition's, and the base top's with the changed lane's views
define clock_eco_rule
.PHONY: clock-report-eco-slu_lane-$(1) clock-report-eco-slu_gather-$(1) clock-report-eco-slu-$(1)
clock-report-eco-slu_lane-$(1):
	@mkdir -p $(CHECK_DIR)/eco/slu_lane/$(CHECK_STAGE)
	@$$(call clock_report,slu_lane,$(1),CLOCK_BUILD=$(ECO_BUILD) CLOCK_OUT=$(CHECK_DIR)/eco/slu_lane/$(CHECK_STAGE)) 2>&1 \
	  | $$(quiet) | tee $(CHECK_DIR)/eco/slu_lane/$(CHECK_STAGE)/clock_$(1).log

clock-report-eco-slu_gather-$(1):
	@mkdir -p $(CHECK_DIR)/eco/slu_gather/$(CHECK_STAGE)
	@$$(call clock_report,slu_gather,$(1),CLOCK_OUT=$(CHECK_DIR)/eco/slu_gather/$(CHECK_STAGE)) 2>&1 \
	  | $$(quiet) | tee $(CHECK_DIR)/eco/slu_gather/$(CHECK_STAGE)/clock_$(1).log

clock-report-eco-slu-$(1): clock-report-eco-slu_lane-$(1) clock-report-eco-slu_gather-$(1)
	@mkdir -p $(CHECK_DIR)/eco/slu/$(CHECK_STAGE)
	@$$(call clock_report,slu,$(1),CLOCK_BUILD=$(ECO_BUILD) CLOCK_DEF=$(FLOW_BUILD)/slu/$(CHECK_STAGE)/slu.def \
	  CLOCK_SPEF=$(FLOW_BUILD)/slu/$(CHECK_STAGE)/slu.spef CLOCK_REPORTS=$(CHECK_DIR)/eco CLOCK_OUT=$(CHECK_DIR)/eco/slu/$(CHECK_STAGE)) 2>&1 \
	  | $$(quiet) | tee $(CHECK_DIR)/eco/slu/$(CHECK_STAGE)/clock_$(1).log
endef
$(foreach mode,$(CLOCK_MODES),$(eval $(call clock_eco_rule,$(mode))))

clock-report-eco: $(foreach mode,$(CLOCK_MODES),clock-report-eco-slu-$(mode))
	@echo "clock_report: every level of the late change passed in every mode"

# Put the lane's clock tree on weak buffers, and expect the clock pin slew
# to fail: layout, output folder, more settings
define clock_bad
	@mkdir -p $(2)
	@layout=$(1); \
	test -f $$layout || { echo "clock_report: no $$layout"; exit 1; }; \
	sed -e 's/^\( *- clkbuf_[^ ]* \)BUF[A-Za-z0-9]*_ASAP7_75t_L /\1BUFx2_ASAP7_75t_L /' $$layout > $(2)/slu_lane.def
	@if $(call clock_report,slu_lane,func,CLOCK_DEF=$(2)/slu_lane.def CLOCK_OUT=$(2) $(3)) > $(2)/clock_report.log 2>&1; then \
	  $(quiet) $(2)/clock_report.log; echo "clock_report: passed a bad tree"; exit 1; \
	fi
	@$(quiet) $(2)/clock_report.log | grep -E -A5 '^Worst slew|^FAIL' || true
	@grep -q '^FAIL clock_pin_slew' $(2)/clock_report.log \
	  || { echo "clock_report: the bad tree failed for another reason"; tail -n 5 $(2)/clock_report.log; exit 1; }
	@echo "clock_report: failed on the bad tree, as it must"
endef

clock-report-bad:
	$(call clock_bad,$(FLOW_BUILD)/slu_lane/$(CHECK_STAGE)/slu_lane.def,$(CHECK_DIR)/bad/clock)

clock-report-eco-bad:
	$(call clock_bad,$(ECO_CHECK_DEF),$(CHECK_DIR)/bad/eco/clock,CLOCK_BUILD=$(ECO_BUILD))

# Hold every pin of each level's clock trees to the flow's clock-path slew
# limit at every corner and in both modes
clock_slew = SLEW_LEVEL=$(1) SLEW_MODE=$(2) SLEW_STAGE=$(CHECK_STAGE) SLEW_BUILD=$(FLOW_BUILD) SLEW_SIGNOFF='$(SIGNOFF_RUN)' $(3) \
  openroad -no_splash -threads 1 -exit scripts/clock_slew.tcl

clock-slew:
	@failed=0; \
	for level in $(LEVELS); do \
	  mkdir -p $(CHECK_DIR)/$$level/$(CHECK_STAGE); \
	  for mode in $(CLOCK_MODES); do \
	    $(call clock_slew,$$level,$$mode) 2>&1 | $(quiet) | tee $(CHECK_DIR)/$$level/$(CHECK_STAGE)/clock_slew_$$mode.log || failed=1; \
	  done; \
	done; \
	echo "Worst clock-path slew by level, mode and corner"; \
	for level in $(LEVELS); do \
	  for mode in $(CLOCK_MODES); do \
	    grep -h -E '^(PASS|FAIL) ' $(CHECK_DIR)/$$level/$(CHECK_STAGE)/clock_slew_$$mode.log | sed "s/^/  $$level: /"; \
	  done; \
	done; \
	exit $$failed

# Hold the changed lane's clock tree to the same limit, with the parasitics of its own whole run
clock-slew-eco:
	@failed=0; \
	mkdir -p $(CHECK_DIR)/eco/slu_lane/$(CHECK_STAGE); \
	for mode in $(CLOCK_MODES); do \
	  $(call clock_slew,slu_lane,$$mode,SLEW_BUILD=$(ECO_BUILD) SLEW_SIGNOFF='$(ECO_SIGNOFF_RUN)' \
	    SLEW_OUT=$(CHECK_DIR)/eco/slu_lane/$(CHECK_STAGE)) 2>&1 | $(quiet) \
	    | tee $(CHECK_DIR)/eco/slu_lane/$(CHECK_STAGE)/clock_slew_$$mode.log || failed=1; \
	done; \
	exit $$failed

# Put the changed lane's clock tree on weak buffers, and expect the slew to
# fail with the same parasitics as the check
clock-slew-eco-bad:
	@mkdir -p $(CHECK_DIR)/bad/eco/slew
	@layout=$(ECO_CHECK_DEF); \
	test -f $$layout || { echo "clock_slew: no $$layout"; exit 1; }; \
	sed -e 's/^\( *- clkbuf_[^ ]* \)BUF[A-Za-z0-9]*_ASAP7_75t_L /\1BUFx2_ASAP7_75t_L /' $$layout > $(CHECK_DIR)/bad/eco/slew/slu_lane.def
	@if $(call clock_slew,slu_lane,func,SLEW_BUILD=$(ECO_BUILD) SLEW_SIGNOFF='$(ECO_SIGNOFF_RUN)' \
	    SLEW_DEF=$(CHECK_DIR)/bad/eco/slew/slu_lane.def SLEW_OUT=$(CHECK_DIR)/bad/eco/slew) > $(CHECK_DIR)/bad/eco/slew/weak.log 2>&1; then \
	  $(quiet) $(CHECK_DIR)/bad/eco/slew/weak.log; echo "clock_slew: passed a weak tree in the changed lane"; exit 1; \
	fi
	@grep -E '^(FAIL|PASS) ' $(CHECK_DIR)/bad/eco/slew/weak.log || true
	@grep -q -E '^FAIL clock_slew/func/SS: worst [0-9.]+ ps at [^ ]+ \([a-z]+\), [0-9]+ pins over' $(CHECK_DIR)/bad/eco/slew/weak.log \
	  || { echo "clock_slew: the weak tree failed for another reason"; tail -n 5 $(CHECK_DIR)/bad/eco/slew/weak.log; exit 1; }
	@echo "clock_slew: failed on the changed lane's weak tree, as it must"

# Put the lane's clock tree on weak buffers and expect the slew to fail, then
# ask for a stage without parasitics and expect the check to say so
clock-slew-bad: clock-slew-weak
	@if $(call clock_slew,slu_lane,func,SLEW_STAGE=cts SLEW_OUT=$(CHECK_DIR)/bad/slew) > $(CHECK_DIR)/bad/slew/unrouted.log 2>&1; then \
	  $(quiet) $(CHECK_DIR)/bad/slew/unrouted.log; echo "clock_slew: passed without parasitics"; exit 1; \
	fi
	@grep -E '^FAIL' $(CHECK_DIR)/bad/slew/unrouted.log || true
	@grep -q '^FAIL sources: no parasitics ' $(CHECK_DIR)/bad/slew/unrouted.log \
	  || { echo "clock_slew: the stage without parasitics failed for another reason"; tail -n 5 $(CHECK_DIR)/bad/slew/unrouted.log; exit 1; }
	@echo "clock_slew: failed on the weak tree and without parasitics, as it must"

clock-slew-weak: $(FLOW_BUILD)/slu_lane/finish/slu_lane.def
	@mkdir -p $(CHECK_DIR)/bad/slew
	@layout=$(FLOW_BUILD)/slu_lane/$(CHECK_STAGE)/slu_lane.def; \
	test -f $$layout || { echo "clock_slew: no $$layout"; exit 1; }; \
	sed -e 's/^\( *- clkbuf_[^ ]* \)BUF[A-Za-z0-9]*_ASAP7_75t_L /\1BUFx2_ASAP7_75t_L /' $$layout > $(CHECK_DIR)/bad/slew/slu_lane.def
	@if $(call clock_slew,slu_lane,func,SLEW_DEF=$(CHECK_DIR)/bad/slew/slu_lane.def SLEW_OUT=$(CHECK_DIR)/bad/slew) \
	    > $(CHECK_DIR)/bad/slew/weak.log 2>&1; then \
	  $(quiet) $(CHECK_DIR)/bad/slew/weak.log; echo "clock_slew: passed a weak tree"; exit 1; \
	fi
	@grep -E '^(FAIL|PASS) ' $(CHECK_DIR)/bad/slew/weak.log || true
	@grep -q -E '^FAIL clock_slew/func/SS: worst [0-9.]+ ps at [^ ]+ \([a-z]+\), [0-9]+ pins over' $(CHECK_DIR)/bad/slew/weak.log \
	  || { echo "clock_slew: the weak tree failed for another reason"; tail -n 5 $(CHECK_DIR)/bad/slew/weak.log; exit 1; }

# Add the top's static IR drop to each partition's
ir-sum:
	@python3 scripts/ir_sum.py --reports '$(IR_REPORTS)'

# Add the top's drop to each partition's in the late change, whose lane and
# top have runs of their own
ir_sum_eco = python3 scripts/ir_sum.py --reports '$(1)' --report slu_lane=$(subst {level},slu_lane,$(2)) \
  --report slu=$(subst {level},slu,$(2))

ir-sum-eco:
	@$(call ir_sum_eco,$(IR_REPORTS),$(ECO_IR_REPORTS))

# Give the lane and the top drops within their own shares whose sum is over
# the limit, and expect the sum to fail
ir_report = '{"top": "$(1)", "figures": {"ir_drop_pct": $(2)}, "checks": {"ir": {"status": "pass", "items": [{"name": "drop/VDD", "text": "$(2) % (at most 5)"}, {"name": "drop/VSS", "text": "$(3) % (at most 5)"}]}}}'

ir-sum-bad:
	@for level in $(LEVELS); do mkdir -p $(CHECK_DIR)/bad/ir/$$level; done
	@echo $(call ir_report,slu_lane,1.2,0.8) > $(CHECK_DIR)/bad/ir/slu_lane/report.json
	@echo $(call ir_report,slu_gather,0.9,0.7) > $(CHECK_DIR)/bad/ir/slu_gather/report.json
	@echo $(call ir_report,slu,1.4,1.1) > $(CHECK_DIR)/bad/ir/slu/report.json
	@if python3 scripts/ir_sum.py --reports '$(CHECK_DIR)/bad/ir/{level}/report.json' | tee $(CHECK_DIR)/bad/ir/ir_sum.log; then \
	  echo "ir_sum: passed drops over the limit"; exit 1; \
	fi
	@grep -q '^slu_lane *VDD .* FAIL$$' $(CHECK_DIR)/bad/ir/ir_sum.log && test "$$(grep -c 'FAIL$$' $(CHECK_DIR)/bad/ir/ir_sum.log)" = 1 \
	  || { echo "ir_sum: the bad drops failed for another reason"; exit 1; }
	@echo "ir_sum: failed on the lane's VDD, as it must"

# Give the changed lane a drop within its own share whose sum with the top's
# is over the limit, and expect the sum to fail on the lane alone
ir-sum-eco-bad:
	@for level in $(LEVELS); do mkdir -p $(CHECK_DIR)/bad/ir_eco/$$level; done
	@echo $(call ir_report,slu_lane,1.4,0.8) > $(CHECK_DIR)/bad/ir_eco/slu_lane/report.json
	@echo $(call ir_report,slu_gather,0.9,0.7) > $(CHECK_DIR)/bad/ir_eco/slu_gather/report.json
	@echo $(call ir_report,slu,1.4,1.1) > $(CHECK_DIR)/bad/ir_eco/slu/report.json
	@if $(call ir_sum_eco,$(CHECK_DIR)/bad/ir_eco/{level}/report.json,$(CHECK_DIR)/bad/ir_eco/{level}/report.json) \
	    | tee $(CHECK_DIR)/bad/ir_eco/ir_sum.log; then \
	  echo "ir_sum: passed drops of the late change over the limit"; exit 1; \
	fi
	@grep -q '^slu_lane *VDD .* FAIL$$' $(CHECK_DIR)/bad/ir_eco/ir_sum.log && test "$$(grep -c 'FAIL$$' $(CHECK_DIR)/bad/ir_eco/ir_sum.log)" = 1 \
	  || { echo "ir_sum: the bad drops of the late change failed for another reason"; exit 1; }
	@echo "ir_sum: failed on the changed lane's VDD, as it must"

# Time the levels flat. A level without the sign-off run's parasitics is
# timed on the flow's extraction, with a netlist written from the same layout.
define write_netlist
	@layout=$(or $(2),$(FLOW_BUILD))/$(1)/$(CHECK_STAGE)/$(1).def; \
	netlist=$(or $(2),$(FLOW_BUILD))/checks/$(1)/$(CHECK_STAGE)/$(1).v; \
	if [ -f $$layout ] && { [ ! -f $$netlist ] || [ $$layout -nt $$netlist ]; }; then \
	  echo "flat_timing: writing $$netlist"; \
	  mkdir -p $$(dirname $$netlist); \
	  printf '%s\n' $(foreach lef,$(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEFS) $(MACRO_LEFS_$(1)),"read_lef $(lef)") \
	    "read_def $$layout" "write_verilog -remove_cells {$(CHECK_PHYSICAL)} $$netlist" \
	    | openroad -no_splash -threads 1 > $$netlist.log 2>&1 || { tail -n 20 $$netlist.log; exit 1; }; \
	fi

endef

flat-timing:
	$(foreach level,$(LEVELS),$(call write_netlist,$(level)))
	@FLAT_STAGE=$(CHECK_STAGE) FLAT_BUILD=$(FLOW_BUILD) FLAT_SIGNOFF='$(SIGNOFF_RUN)' sta -no_splash -exit scripts/flat_timing.tcl

# Time the late change flat, with its lane from the late change's layout and run
flat_timing_eco = FLAT_STAGE=$(CHECK_STAGE) FLAT_BUILD=$(FLOW_BUILD) FLAT_SIGNOFF='$(SIGNOFF_RUN)' FLAT_LANE_BUILD=$(1) \
  FLAT_LANE_SIGNOFF=$(subst %s,slu_lane,$(ECO_SIGNOFF_RUN)) FLAT_OUTPUT=$(2) sta -no_splash -exit scripts/flat_timing.tcl

flat-timing-eco:
	$(call write_netlist,slu_gather)
	$(call write_netlist,slu)
	$(call write_netlist,slu_lane,$(ECO_BUILD))
	@$(call flat_timing_eco,$(ECO_BUILD),$(CHECK_DIR)/flat_eco/$(CHECK_STAGE))

# Time the late change with a copy of the changed lane's layout that has no
# parasitics, and expect the check to say so
flat-timing-eco-bad:
	@mkdir -p $(CHECK_DIR)/bad/flat_eco/slu_lane/$(CHECK_STAGE)
	@cp $(ECO_CHECK_DEF) $(CHECK_DIR)/bad/flat_eco/slu_lane/$(CHECK_STAGE)/slu_lane.def
	@rm -f $(CHECK_DIR)/bad/flat_eco/slu_lane/$(CHECK_STAGE)/slu_lane.spef
	@if $(call flat_timing_eco,$(CHECK_DIR)/bad/flat_eco,$(CHECK_DIR)/bad/flat_eco/timing) | tee $(CHECK_DIR)/bad/flat_eco/flat_timing.log; then \
	  echo "flat_timing: passed the late change without the lane's parasitics"; exit 1; \
	fi
	@grep -q '^FAIL sources: no SPEF for slu_lane' $(CHECK_DIR)/bad/flat_eco/flat_timing.log \
	  || { echo "flat_timing: the late change failed for another reason"; exit 1; }
	@echo "flat_timing: failed on the late change without the lane's parasitics, as it must"

# Time a stage that has no parasitics, and expect the check to say so
flat-timing-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@if FLAT_STAGE=cts FLAT_BUILD=$(FLOW_BUILD) FLAT_SIGNOFF='$(SIGNOFF_RUN)' sta -no_splash -exit scripts/flat_timing.tcl \
	    | tee $(CHECK_DIR)/bad/flat_timing.log; then \
	  echo "flat_timing: passed without parasitics"; exit 1; \
	fi
	@grep -q '^FAIL sources: no SPEF for' $(CHECK_DIR)/bad/flat_timing.log \
	  || { echo "flat_timing: failed for another reason"; exit 1; }
	@echo "flat_timing: failed without parasitics, as it must"
