# Scan stitching and shift targets

FLOW_BUILD ?= build
SCAN_BUILD = $(FLOW_BUILD)/scan
SCAN_STITCHED_FOLDER ?= $(FLOW_BUILD)/{level}/stitch
SCAN_LEVELS = slu_lane slu_gather slu
SCAN_BROKEN_LEVEL = slu_gather
SCAN_BROKEN_CHAIN = 3

# Take the chains and netlist that the flow's stitch stage writes
define scan_stitch_rule
$(FLOW_BUILD)/$(1)/stitch/$(1).v $(FLOW_BUILD)/$(1)/stitch/chains.txt: $(FLOW_BUILD)/$(1)/stitch/$(1).odb
	@test -s $$@ || { echo "scan: $$@ was not written by the stitch stage"; exit 1; }
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_stitch_rule,$(level))))

SCAN_STITCHED = $(foreach level,$(SCAN_LEVELS),$(FLOW_BUILD)/$(level)/stitch/$(level).v $(FLOW_BUILD)/$(level)/stitch/chains.txt)
SCAN_JOBS ?= 4

# The top's chains run through its partitions' netlists
$(foreach level,$(SCAN_LEVELS),$(eval SCAN_INPUTS_$(level) = $(FLOW_BUILD)/$(level)/stitch/$(level).v $(FLOW_BUILD)/$(level)/stitch/chains.txt))
SCAN_INPUTS_slu = $(SCAN_STITCHED)

.PHONY: scan-stitch scan-shift scan-shift-bad $(addprefix scan-shift-,$(SCAN_LEVELS))

scan-stitch: $(SCAN_STITCHED)

# Shift a pattern through every chain of every level
scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

$(foreach level,$(SCAN_LEVELS),$(eval scan-shift-$(level): $(SCAN_INPUTS_$(level))))
$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%: scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	@$(call cores,$(SCAN_JOBS)) python3 scripts/scan_shift.py $* --stitched '$(SCAN_STITCHED_FOLDER)' --out $(SCAN_BUILD) \
	  --jobs $(SCAN_JOBS)

# Open one scan input in a copy of a netlist, and expect that chain, and
# only that chain, to fail
scan-shift-bad: $(FLOW_BUILD)/$(SCAN_BROKEN_LEVEL)/stitch/$(SCAN_BROKEN_LEVEL).v $(FLOW_BUILD)/$(SCAN_BROKEN_LEVEL)/stitch/chains.txt
	@mkdir -p $(SCAN_BUILD)/$(SCAN_BROKEN_LEVEL)
	@log=$(SCAN_BUILD)/$(SCAN_BROKEN_LEVEL)/shift_bad.log; \
	if $(call cores,$(SCAN_JOBS)) python3 scripts/scan_shift.py $(SCAN_BROKEN_LEVEL) --stitched '$(SCAN_STITCHED_FOLDER)' \
	    --out $(SCAN_BUILD) --jobs $(SCAN_JOBS) --break-chain $(SCAN_BROKEN_CHAIN) | tee $$log; then \
	  echo "scan shift: passed a broken chain"; exit 1; \
	fi; \
	if ! awk -v chain=$(SCAN_BROKEN_CHAIN) '/^FAIL chain/ { if ($$3 == chain) hit = 1; else other = 1 } \
	    END { exit !(hit && !other) }' $$log; then \
	  echo "scan shift: the broken netlist failed for another reason"; exit 1; \
	fi; \
	echo "scan shift: chain $(SCAN_BROKEN_CHAIN) failed on the broken netlist, as it must"
