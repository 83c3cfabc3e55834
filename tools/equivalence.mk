# Equivalence targets

EQCHECK ?= eqcheck
EQCHECK_WALL ?= 3600
EQCHECK_THREADS ?= 4

# The layout's repair also takes RVT cells, so a routed netlist needs their libraries
RVT_LIBS = $(foreach group,INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz \
  OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))

CLOCKS_slu_lane = 'clk_core'
CLOCKS_slu_gather = 'clk_core'
CLOCKS_slu = 'clk_core', 'pclk'

# Two clocks leave the guard against pulses to the crossing check of sign-off
CONTROL_RULE_slu_lane = on
CONTROL_RULE_slu_gather = on
CONTROL_RULE_slu = off

BOXES_slu = --blackbox slu_lane --blackbox slu_gather

.PHONY: eqcheck eqcheck-slu_lane eqcheck-slu_gather eqcheck-slu

eqcheck: eqcheck-slu_lane eqcheck-slu_gather eqcheck-slu

# Prove one netlist equal to its RTL: top, synthesis folder, work folder, RTL files, netlist, more libraries
# The checker refuses links and inputs in its own folder, so it runs in the resolved folder with its inputs in
# in/. Scan outputs are taken off both sides and scan_en is held low. Where the reference holds x or undriven
# values, they may take any value that serves, as the reference's findings ask.
define eqcheck_run
	@set -e; \
	echo "equivalence: $(1) against $(5)"; \
	work=$$(realpath -m $(3)); \
	rm -rf $$work; \
	mkdir -p $$work/in; \
	libs="$$(cat $(2)/liberty.txt) $(6)"; \
	$(call cores,$(EQCHECK_THREADS)) $(GATESYN) ref --top $(1) $$(for lib in $$libs; do echo --lib $$lib; done) $(BOXES_$(1)) \
	  --ignore-assertions --threads $(EQCHECK_THREADS) --remove-port scan_out --findings $$work/in/ref.found \
	  -o $$work/in/ref.v $(4) \
	  > $$work/ref.log 2>&1 || { tail -n 20 $$work/ref.log; exit 1; }; \
	golden_x=free; \
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' $$work/in/ref.found; then golden_x=dont_care; fi; \
	echo "equivalence: golden_x $$golden_x"; \
	python3 scripts/drop_port.py scan_out $(5) > $$work/in/net.v; \
	cp -r $(2)/stages $$work/in/stages; \
	liberty=$$(for lib in $$libs; do printf "'%s', " $$lib; done); \
	sed -e 's|@TOP@|$(1)|' -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e "s|@CLOCKS@|$(CLOCKS_$(1))|" -e 's|@CONTROL_RULE@|$(CONTROL_RULE_$(1))|' -e 's|@WALL@|$(EQCHECK_WALL)|' \
	  -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
	  tools/eqcheck.job > $$work/job.yaml; \
	cd $$work; \
	start=$$(date +%s); \
	status=0; \
	$(call cores,$(EQCHECK_THREADS),$$work/started) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	grep -h 'Verdict' eqcheck.log || tail -n 5 eqcheck.log; \
	if [ -f $$work/started ]; then start=$$(cut -d. -f1 $$work/started); fi; \
	echo "equivalence: $(1) exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

# Prove one level's netlist equal to its RTL (another netlist by EQCHECK_NETLIST)
eqcheck-slu_lane eqcheck-slu_gather eqcheck-slu: eqcheck-%: build/%/synth/synth.v
	$(call eqcheck_run,$*,build/$*/synth,build/$*/$(EQCHECK_FOLDER),$(SOURCES_$*),$(or $(EQCHECK_NETLIST),$<),$(EQCHECK_EXTRA_LIBS))

# Prove the late change's routed lane equal to the patched RTL, with the hints of its own synthesis
.PHONY: eqcheck-eco-slu_lane
eqcheck-eco-slu_lane: $(ECO_LANE)/netlist/final.v $(ECO_LANE)/synth/synth.v
	$(call eqcheck_run,slu_lane,$(ECO_LANE)/synth,$(ECO_LANE)/eqcheck,$(ECO_SOURCES_slu_lane),$<,$(RVT_LIBS))

# Tool-neutral names for the top Makefile
EQCHECK_NETLIST ?= $(EQUIVALENCE_NETLIST)
EQCHECK_EXTRA_LIBS ?= $(EQUIVALENCE_EXTRA_LIBS)
EQCHECK_FOLDER ?= $(or $(EQUIVALENCE_FOLDER),eqcheck)
.PHONY: equivalence equivalence-level-% equivalence-eco
equivalence: eqcheck
equivalence-level-%: eqcheck-%
	@true
equivalence-eco: eqcheck-eco-slu_lane
