# Scan stitching and shift targets

FLOW_BUILD ?= build
SCAN_BUILD = $(FLOW_BUILD)/scan
SCAN_NETLIST ?= $(FLOW_BUILD)/{level}/netlist/final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/{level}/stitch/chains.txt
SCAN_LEVELS = slu_lane slu_gather slu
SCAN_BROKEN_LEVEL = slu_gather
SCAN_BROKEN_CHAIN = 3
SCAN_DROPPED_CHAIN = 5

# Take the chains and netlist that the flow's stitch stage writes
define scan_stitch_rule
$(FLOW_BUILD)/$(1)/stitch/$(1).v $(FLOW_BUILD)/$(1)/stitch/chains.txt: $(FLOW_BUILD)/$(1)/stitch/$(1).odb
	@test -s $$@ || { echo "scan: $$@ was not written by the stitch stage"; exit 1; }
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_stitch_rule,$(level))))

SCAN_STITCHED = $(foreach level,$(SCAN_LEVELS),$(FLOW_BUILD)/$(level)/stitch/$(level).v $(FLOW_BUILD)/$(level)/stitch/chains.txt)
SCAN_JOBS ?= 4

# Shift on the routed netlists. Routing renames no flop, so the stitch stage's chain list still holds, and the
# script traces every chain in the netlist against it. The top's chains run through its partitions' netlists.
scan_inputs = $(subst {level},$(1),$(SCAN_NETLIST) $(SCAN_CHAINS))
$(foreach level,$(SCAN_LEVELS),$(eval SCAN_INPUTS_$(level) = $(call scan_inputs,$(level))))
SCAN_INPUTS_slu = $(foreach level,$(SCAN_LEVELS),$(call scan_inputs,$(level)))
scan_shift = $(call cores,$(SCAN_JOBS)) python3 scripts/scan_shift.py $(1) --netlist '$(SCAN_NETLIST)' --out $(SCAN_BUILD) \
  --simulator '$(SCAN_SIMULATOR)'

.PHONY: scan-stitch scan-shift scan-shift-bad $(addprefix scan-shift-,$(SCAN_LEVELS))

scan-stitch: $(SCAN_STITCHED)

# Shift a pattern through every chain of every level
scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

$(foreach level,$(SCAN_LEVELS),$(eval scan-shift-$(level): $(SCAN_INPUTS_$(level))))
$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%: scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	@$(call scan_shift,$*) --chains '$(SCAN_CHAINS)'

# Open one scan input in a copy of a netlist, and expect that chain, and only that chain, to fail. Then drop
# another chain from a copy of the list, and expect the check to miss exactly that chain.
SCAN_DROPPED_LIST = $(SCAN_BUILD)/$(SCAN_BROKEN_LEVEL)/shift_missing/chains.txt

scan-shift-bad: $(SCAN_INPUTS_$(SCAN_BROKEN_LEVEL)) scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	@mkdir -p $(SCAN_BUILD)/$(SCAN_BROKEN_LEVEL)/shift_missing
	@log=$(SCAN_BUILD)/$(SCAN_BROKEN_LEVEL)/shift_bad.log; \
	if $(call scan_shift,$(SCAN_BROKEN_LEVEL)) --chains '$(SCAN_CHAINS)' --break-chain $(SCAN_BROKEN_CHAIN) | tee $$log; then \
	  echo "scan shift: passed a broken chain"; exit 1; \
	fi; \
	if ! awk -v chain=$(SCAN_BROKEN_CHAIN) '/^FAIL chain/ { if ($$3 == chain) hit = 1; else other = 1 } \
	    END { exit !(hit && !other) }' $$log; then \
	  echo "scan shift: the broken netlist failed for another reason"; exit 1; \
	fi; \
	echo "scan shift: chain $(SCAN_BROKEN_CHAIN) failed on the broken netlist, as it must"
	@awk -v chain=$(SCAN_DROPPED_CHAIN) '/^chain / { keep = $$2 != chain } keep' $(subst {level},$(SCAN_BROKEN_LEVEL),$(SCAN_CHAINS)) \
	  > $(SCAN_DROPPED_LIST)
	@log=$(SCAN_BUILD)/$(SCAN_BROKEN_LEVEL)/shift_missing.log; \
	if $(call scan_shift,$(SCAN_BROKEN_LEVEL)) --chains $(SCAN_DROPPED_LIST) | tee $$log; then \
	  echo "scan shift: passed a chain list without chain $(SCAN_DROPPED_CHAIN)"; exit 1; \
	fi; \
	grep -q '^FAIL chain $(SCAN_DROPPED_CHAIN) .* is not in the chain list$$' $$log \
	  && grep -q '^FAIL chains: 7 in the chain list, 8 in the netlist, 8 in the specification$$' $$log \
	  && test "$$(grep -c '^FAIL' $$log)" = 2 \
	  || { echo "scan shift: the short chain list failed for another reason"; exit 1; }; \
	echo "scan shift: chain $(SCAN_DROPPED_CHAIN) was missed in the short chain list, as it must"
