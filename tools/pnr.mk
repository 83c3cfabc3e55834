# Place and route tool

PNR ?= laypnr
PNR_THREADS ?= 4

# Step of the router's own that layout scripts call after routing, where they look for one
PNR_ROUTED_REPAIR ?= tools/eco_routed.tcl

# Step of the router's own that the route stage calls on the routed wires, where a level asks for it
PNR_ROUTE_REPAIR ?= tools/route_repair.tcl

# Run one flow script: script, level, input database, output folder, and
# optionally the corners and the folder that holds the partitions' views.
# The thread count is pinned, because the placer's result depends on it. The time taken is counted from when the
# run got its cores.
define pnr_stage
	@mkdir -p $(4)
	@echo "router: $(2) $(1) into $(4)"
	@start=$$(date +%s); \
	started=$(4)/$(1)$(if $(5),_$(5)).started; \
	rm -f $$started; \
	FLOW_LEVEL=$(2) FLOW_INPUT=$(3) FLOW_OUTPUT=$(4) FLOW_THREADS=$(PNR_THREADS) \
	FLOW_NETLIST=$(NETLIST_$(2)) FLOW_SDC=$(SDC_$(2)) FLOW_BLOCKS=$(or $(6),$(FLOW_BUILD)) FLOW_CORNERS="$(5)" \
	FLOW_ROUTED_REPAIR=$(PNR_ROUTED_REPAIR) FLOW_ROUTE_REPAIR=$(PNR_ROUTE_REPAIR) \
	  $(call cores,$(PNR_THREADS),$$started) $(PNR) -exit flow/$(1).tcl > $(4)/$(1)$(if $(5),_$(5)).log 2>&1 \
	  || { tail -n 30 $(4)/$(1)$(if $(5),_$(5)).log; exit 1; }; \
	if [ -f $$started ]; then start=$$(cut -d. -f1 $$started); fi; \
	echo "router: $(2) $(1) took $$(( $$(date +%s) - start )) s"
endef
