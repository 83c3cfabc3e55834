# Late change on the routed lane

ECO_BUILD ?= build/eco
ECO_BUDGET ?= 300
ECO_LANE = $(ECO_BUILD)/slu_lane
ECO_SOURCES_slu_lane = $(addprefix $(ECO_BUILD)/src/,$(SOURCES_slu_lane))
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
ECO_VIEWS = $(addprefix $(ECO_LANE)/abstract/,slu_lane.lef slu_lane_slow.lib slu_lane_fast.lib slu_lane_typical.lib)

.PHONY: eco eco-lane eco-budget eco-budget-bad eco-top eco-scan-shift eco-scan-shift-bad equivalence-eco-bad

eco: eco-lane eco-top eco-budget
eco-lane: $(ECO_LANE)/finish/slu_lane.gds $(ECO_VIEWS) $(ECO_LANE)/netlist/final.v
eco-top: $(ECO_BUILD)/slu/finish/slu.gds

# List the cells and connections that take the base layout to the changed netlist, and map the copied
# cones again for area as one module
$(eval $(call content_stamp,$(ECO_LANE)/diff/inputs.sha256,build/slu_lane/netlist/final.v $(ECO_LANE)/synth/synth.v \
  flow/eco_diff.py flow/eco_patch.py tools/eco_patch.tcl))
$(ECO_LANE)/diff/changes.txt: $(ECO_LANE)/diff/inputs.sha256
	@mkdir -p $(@D)
	@echo "eco: comparing the base layout's netlist with the changed one"
	@python3 flow/eco_diff.py $(addprefix --liberty ,$(ECO_LIBERTY)) --scan-output 'scan_out*' \
	  build/slu_lane/netlist/final.v $(ECO_LANE)/synth/synth.v $(@D)/copied.txt > $(@D)/diff.log 2>&1 || { tail -n 20 $(@D)/diff.log; exit 1; }
	@grep -E '^eco_diff: ([0-9]+ (changed|cells|gates|nets)|feed)' $(@D)/diff.log
	@python3 flow/eco_patch.py $(addprefix --liberty ,$(ECO_LIBERTY)) write $(@D)/copied.txt $(@D)/patch.v
	$(call synthesize_patch,$(@D)/patch.v,$(@D)/patch_mapped.v)
	@python3 flow/eco_patch.py $(addprefix --liberty ,$(ECO_LIBERTY)) merge $(@D)/copied.txt $(@D)/patch_mapped.v $@

# Edit, place, repair and route the change on the base lane's finished database
ECO_STAGE = $(ECO_LANE)/finish/slu_lane.odb $(ECO_LANE)/finish/slu_lane.def
$(ECO_STAGE): export ECO_CHANGES = $(ECO_LANE)/diff/changes.txt
$(ECO_STAGE): export ECO_CHAINS = build/slu_lane/stitch/chains.txt
$(ECO_STAGE): export ECO_BUDGET := $(ECO_BUDGET)
$(eval $(call content_stamp,$(ECO_LANE)/finish/inputs.sha256,build/slu_lane/finish/slu_lane.odb $(ECO_LANE)/diff/changes.txt \
  build/slu_lane/stitch/chains.txt flow/eco.tcl flow/platform.tcl flow/slu_lane.cfg.tcl constraints/slu_lane.sdc $(PNR_ROUTED_REPAIR)))
$(ECO_STAGE) &: $(ECO_LANE)/finish/inputs.sha256
	$(call pnr_stage,eco,slu_lane,build/slu_lane/finish/slu_lane.odb,$(ECO_LANE)/finish)

# Stream the changed lane to GDS
$(eval $(call content_stamp,$(ECO_LANE)/finish/stream.sha256,$(ECO_LANE)/finish/slu_lane.def flow/stream.py))
$(ECO_LANE)/finish/slu_lane.gds: $(ECO_LANE)/finish/stream.sha256
	@echo "stream: slu_lane into $@"
	@klayout -zz -r flow/stream.py -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEFS) $(MACRO_LEFS_slu_lane))" \
	  -rd gds_files="$(abspath $(PLATFORM_GDS))" -rd def_file=$(ECO_LANE)/finish/slu_lane.def -rd top_name=slu_lane \
	  -rd allow_empty='fake(ram|regfile).*' -rd out_file=$@ > $(@D)/stream.log 2>&1 \
	  || { tail -n 20 $(@D)/stream.log; exit 1; }

# Write the changed lane's abstract and a timing view of each corner, one corner a session
$(eval $(call content_stamp,$(ECO_LANE)/abstract/inputs.sha256,$(ECO_LANE)/finish/slu_lane.odb flow/abstract.tcl \
  $(FLOW_COMMON) flow/slu_lane.cfg.tcl constraints/slu_lane.sdc))
$(ECO_LANE)/abstract/slu_lane.lef $(ECO_LANE)/abstract/slu_lane_slow.lib $(ECO_LANE)/abstract/slu_lane_slow.spef &: $(ECO_LANE)/abstract/inputs.sha256
	$(call pnr_stage,abstract,slu_lane,$(ECO_LANE)/finish/slu_lane.odb,$(@D),slow)

$(ECO_LANE)/abstract/slu_lane_fast.lib $(ECO_LANE)/abstract/slu_lane_fast.spef &: $(ECO_LANE)/abstract/inputs.sha256
	$(call pnr_stage,abstract,slu_lane,$(ECO_LANE)/finish/slu_lane.odb,$(@D),fast)

$(ECO_LANE)/abstract/slu_lane_typical.lib $(ECO_LANE)/abstract/slu_lane_typical.spef &: $(ECO_LANE)/abstract/inputs.sha256
	$(call pnr_stage,abstract,slu_lane,$(ECO_LANE)/finish/slu_lane.odb,$(@D),typical)

# Write the changed lane's final netlist
$(eval $(call content_stamp,$(ECO_LANE)/netlist/inputs.sha256,$(ECO_LANE)/finish/slu_lane.def scripts/write_netlist.tcl))
$(ECO_LANE)/netlist/final.v: $(ECO_LANE)/netlist/inputs.sha256
	@mkdir -p $(@D)
	@NETLIST_LEFS="$(NETLIST_LEFS_slu_lane)" NETLIST_DEF=$(ECO_LANE)/finish/slu_lane.def NETLIST_OUT=$@ \
	  openroad -no_splash -exit scripts/write_netlist.tcl > $(@D)/write.log 2>&1 || { tail -n 20 $(@D)/write.log; exit 1; }

# Stream the base top with the changed lane in each lane's place
$(eval $(call content_stamp,$(ECO_BUILD)/slu/finish/stream.sha256,build/slu/finish/slu.def $(ECO_LANE)/finish/slu_lane.gds \
  $(ECO_LANE)/abstract/slu_lane.lef build/slu_gather/finish/slu_gather.gds build/slu_gather/abstract/slu_gather.lef flow/stream.py))
$(ECO_BUILD)/slu/finish/slu.gds: $(ECO_BUILD)/slu/finish/stream.sha256
	@mkdir -p $(@D)
	@echo "stream: slu with the changed lane into $@"
	@klayout -zz -r flow/stream.py -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEFS) $(ECO_LANE)/abstract/slu_lane.lef \
	    build/slu_gather/abstract/slu_gather.lef)" \
	  -rd gds_files="$(abspath $(PLATFORM_GDS) $(ECO_LANE)/finish/slu_lane.gds build/slu_gather/finish/slu_gather.gds)" \
	  -rd def_file=build/slu/finish/slu.def -rd top_name=slu -rd allow_empty='fake(ram|regfile).*' -rd out_file=$@ > $(@D)/stream.log 2>&1 \
	  || { tail -n 20 $(@D)/stream.log; exit 1; }

# Hold the changed lane to the cell budget against the base lane, by cell name and place
eco-budget: build/slu_lane/finish/slu_lane.def $(ECO_LANE)/finish/slu_lane.def scripts/eco_budget.py
	@python3 scripts/eco_budget.py $(word 1,$^) $(word 2,$^) --budget $(ECO_BUDGET) --list $(ECO_LANE)/finish/budget.txt

# Give the check a budget of 10 cells and then a missing layout, and expect it to fail on both. Then turn 400
# cells of the changed layout over, and expect the moves to break the budget of 300.
ECO_BUDGET_BAD = $(ECO_BUILD)/budget_check/slu_lane.def

eco-budget-bad: build/slu_lane/finish/slu_lane.def $(ECO_LANE)/finish/slu_lane.def scripts/eco_budget.py
	@mkdir -p $(ECO_BUILD)/budget_check
	@if python3 scripts/eco_budget.py $(word 1,$^) $(word 2,$^) --budget 10 > $(ECO_BUILD)/budget_check/small.log 2>&1; then \
	  cat $(ECO_BUILD)/budget_check/small.log; echo "eco_budget: passed a budget of 10 cells"; exit 1; \
	fi
	@grep -q '^FAIL eco_budget: .* over the budget of 10$$' $(ECO_BUILD)/budget_check/small.log \
	  || { echo "eco_budget: the small budget failed for another reason"; cat $(ECO_BUILD)/budget_check/small.log; exit 1; }
	@if python3 scripts/eco_budget.py $(word 1,$^) $(ECO_BUILD)/budget_check/missing.def > $(ECO_BUILD)/budget_check/missing.log 2>&1; then \
	  cat $(ECO_BUILD)/budget_check/missing.log; echo "eco_budget: passed a missing layout"; exit 1; \
	fi
	@grep -q '^FAIL eco_budget: cannot read' $(ECO_BUILD)/budget_check/missing.log \
	  || { echo "eco_budget: the missing layout failed for another reason"; cat $(ECO_BUILD)/budget_check/missing.log; exit 1; }
	@awk '/^ *- / && !/FILLER|DECAP|TAPCELL/ && / PLACED \( -?[0-9]+ -?[0-9]+ \) N ;/ && turned < 400 { sub(/ N ;$$/, " FN ;"); turned++ } \
	  { print }' $(word 2,$^) > $(ECO_BUDGET_BAD)
	@if python3 scripts/eco_budget.py $(word 1,$^) $(ECO_BUDGET_BAD) --budget $(ECO_BUDGET) > $(ECO_BUILD)/budget_check/turned.log 2>&1; then \
	  cat $(ECO_BUILD)/budget_check/turned.log; echo "eco_budget: passed 400 turned cells"; exit 1; \
	fi
	@grep '^FAIL' $(ECO_BUILD)/budget_check/turned.log
	@grep -q '^FAIL eco_budget: .* over the budget of $(ECO_BUDGET)$$' $(ECO_BUILD)/budget_check/turned.log \
	  || { echo "eco_budget: the turned cells failed for another reason"; cat $(ECO_BUILD)/budget_check/turned.log; exit 1; }
	@echo "eco_budget: failed on a budget of 10 cells, on a missing layout and on 400 turned cells, as it must"

# Shift a pattern through every scan chain of the changed lane, the new flops among them. The change's own
# stage writes the chain list that holds for its layout.
ECO_SCAN_CHAINS = $(ECO_LANE)/finish/chains.txt
ECO_BROKEN_CHAIN = 2
eco_scan_shift = python3 scripts/scan_shift.py slu_lane --netlist $(ECO_LANE)/netlist/final.v --chains $(ECO_SCAN_CHAINS) \
  --out $(ECO_BUILD)/scan --simulator '$(SCAN_SIMULATOR)'

eco-scan-shift: $(ECO_LANE)/netlist/final.v $(ECO_LANE)/finish/slu_lane.def scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	@test -s $(ECO_SCAN_CHAINS) || { echo "scan shift: no chain list $(ECO_SCAN_CHAINS)"; exit 1; }
	@$(eco_scan_shift)

# Open the scan input of a flop in chain 2, which holds new flops, in a copy of the changed lane's netlist, and
# expect that chain, and only that chain, to fail
eco-scan-shift-bad: $(ECO_LANE)/netlist/final.v $(ECO_LANE)/finish/slu_lane.def scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	@log=$(ECO_BUILD)/scan/slu_lane/shift_bad.log; \
	mkdir -p $$(dirname $$log); \
	if $(eco_scan_shift) --break-chain $(ECO_BROKEN_CHAIN) | tee $$log; then \
	  echo "scan shift: passed a broken chain of the changed lane"; exit 1; \
	fi; \
	if ! awk -v chain=$(ECO_BROKEN_CHAIN) '/^FAIL chain/ { if ($$3 == chain) hit = 1; else other = 1 } END { exit !(hit && !other) }' $$log; then \
	  echo "scan shift: the broken netlist of the changed lane failed for another reason"; exit 1; \
	fi; \
	echo "scan shift: chain $(ECO_BROKEN_CHAIN) of the changed lane failed on the broken netlist, as it must"

# Turn the first AND2 of the changed lane's netlist into an OR2 in a copy, and expect the proof to fail. The proof
# runs on a copy of the change's synthesis folder, since it takes the hints from beside the netlist's RTL.
ECO_EQUIVALENCE_BAD = $(ECO_BUILD)/equivalence_bad/slu_lane

equivalence-eco-bad: $(ECO_LANE)/netlist/final.v $(ECO_LANE)/synth/synth.v
	@rm -rf $(ECO_EQUIVALENCE_BAD)
	@mkdir -p $(ECO_EQUIVALENCE_BAD)/netlist
	@cp -r $(ECO_LANE)/synth $(ECO_EQUIVALENCE_BAD)/synth
	@sed '0,/^\( *\)AND2x2_ASAP7_75t_\([LRS]*\) /s//\1OR2x2_ASAP7_75t_\2 /' $< > $(ECO_EQUIVALENCE_BAD)/netlist/final.v
	@cmp -s $< $(ECO_EQUIVALENCE_BAD)/netlist/final.v && { echo "equivalence: no AND2 to swap in $<"; exit 1; } || true
	@if $(MAKE) --no-print-directory equivalence-eco ECO_LANE=$(ECO_EQUIVALENCE_BAD) -o $(ECO_EQUIVALENCE_BAD)/netlist/final.v \
	    -o $(ECO_EQUIVALENCE_BAD)/synth/synth.v 2>&1 | tee $(ECO_EQUIVALENCE_BAD)/equivalence.log; then \
	  echo "equivalence: passed the changed lane with an OR2 for an AND2"; exit 1; \
	fi
	@grep -q '^equivalence: slu_lane exit 1 ' $(ECO_EQUIVALENCE_BAD)/equivalence.log \
	  || { echo "equivalence: the swapped gate failed for another reason"; exit 1; }
	@echo "equivalence: the changed lane failed with an OR2 for an AND2, as it must"
