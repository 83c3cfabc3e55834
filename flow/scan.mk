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

.PHONY: scan-stitch scan-shift scan-shift-bad

scan-stitch: $(SCAN_STITCHED)

# Shift a pattern through every chain of every level
scan-shift: $(SCAN_STITCHED) scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	@failed=0; \
	for level in $(SCAN_LEVELS); do \
	  python3 scripts/scan_shift.py $$level --stitched '$(SCAN_STITCHED_FOLDER)' --out $(SCAN_BUILD) || failed=1; \
	done; \
	exit $$failed

# Open one scan input in a copy of a netlist, and expect that chain, and
# only that chain, to fail
scan-shift-bad: $(FLOW_BUILD)/$(SCAN_BROKEN_LEVEL)/stitch/$(SCAN_BROKEN_LEVEL).v $(FLOW_BUILD)/$(SCAN_BROKEN_LEVEL)/stitch/chains.txt
	@mkdir -p $(SCAN_BUILD)/$(SCAN_BROKEN_LEVEL)
	@log=$(SCAN_BUILD)/$(SCAN_BROKEN_LEVEL)/shift_bad.log; \
	if python3 scripts/scan_shift.py $(SCAN_BROKEN_LEVEL) --stitched '$(SCAN_STITCHED_FOLDER)' --out $(SCAN_BUILD) \
	    --break-chain $(SCAN_BROKEN_CHAIN) | tee $$log; then \
	  echo "scan shift: passed a broken chain"; exit 1; \
	fi; \
	if ! awk -v chain=$(SCAN_BROKEN_CHAIN) '/^FAIL chain/ { if ($$3 == chain) hit = 1; else other = 1 } \
	    END { exit !(hit && !other) }' $$log; then \
	  echo "scan shift: the broken netlist failed for another reason"; exit 1; \
	fi; \
	echo "scan shift: chain $(SCAN_BROKEN_CHAIN) failed on the broken netlist, as it must"
