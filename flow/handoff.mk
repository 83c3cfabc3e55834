# Hand-off views

HANDOFF_DIR = $(FLOW_BUILD)/handoff
REVISIONS = base eco
REVISION ?= $(REVISIONS)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# The late change replaces the lane's layout alone. The gather partition and
# the top keep their base layouts, and the top takes the changed lane's views.
# flow/eco.mk builds the changed lane's layout, GDS and views.
ECO_BUILD ?= $(FLOW_BUILD)/eco
ECO_LANE_STAGE ?= finish
HANDOFF_BUILD_base = $(FLOW_BUILD)
HANDOFF_BUILD_eco = $(ECO_BUILD)

# Layouts by revision, without their extension
$(foreach level,$(LEVELS),$(eval HANDOFF_LAYOUT_base_$(level) = $(FLOW_BUILD)/$(level)/finish/$(level)))
HANDOFF_LAYOUT_eco_slu_lane = $(ECO_BUILD)/slu_lane/$(ECO_LANE_STAGE)/slu_lane
HANDOFF_LAYOUT_eco_slu_gather = $(HANDOFF_LAYOUT_base_slu_gather)
HANDOFF_LAYOUT_eco_slu = $(HANDOFF_LAYOUT_base_slu)

# GDS by revision
$(foreach level,$(LEVELS),$(eval HANDOFF_GDS_base_$(level) = $(HANDOFF_LAYOUT_base_$(level)).gds))
HANDOFF_GDS_eco_slu_lane = $(HANDOFF_LAYOUT_eco_slu_lane).gds
HANDOFF_GDS_eco_slu_gather = $(HANDOFF_GDS_base_slu_gather)
HANDOFF_GDS_eco_slu = $(ECO_BUILD)/slu/finish/slu.gds

# Abstracts, timing views and parasitics by revision
$(foreach level,$(LEVELS),$(eval HANDOFF_VIEWS_base_$(level) = $(FLOW_BUILD)/$(level)/abstract))
HANDOFF_VIEWS_eco_slu_lane = $(ECO_BUILD)/slu_lane/abstract
HANDOFF_VIEWS_eco_slu_gather = $(HANDOFF_VIEWS_base_slu_gather)
HANDOFF_VIEWS_eco_slu = $(ECO_BUILD)/slu/abstract

# Partition views that the top's sessions read, by revision
$(foreach revision,$(REVISIONS),$(eval HANDOFF_BLOCKS_$(revision) = $(foreach level,$(PARTITIONS),\
  $(addprefix $(HANDOFF_BUILD_$(revision))/$(level)/abstract/,$(level).lef $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib)))))

# The abstract stage writes each corner's parasitics beside its timing view
$(foreach level,$(PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(FLOW_BUILD)/$(level)/abstract/$(level)_$(corner).spef: ; @test -s $$@ || { echo "handoff: $$@ was not written by the abstract stage"; exit 1; })))

# Write the views of a layout that the abstract stage does not cover: level,
# database, output folder, folder of the partitions' views, more inputs
define view_rule
$(call content_stamp,$(3)/inputs.sha256,$(2) flow/abstract.tcl $(FLOW_COMMON) flow/$(1).cfg.tcl $(SDC_$(1)) $(5))

$(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_slow.spef &: $(3)/inputs.sha256
	$$(call pnr_stage,abstract,$(1),$(2),$(3),slow,$(4))

$(3)/$(1)_fast.lib $(3)/$(1)_fast.spef &: $(3)/inputs.sha256
	$$(call pnr_stage,abstract,$(1),$(2),$(3),fast,$(4))

$(3)/$(1)_typical.lib $(3)/$(1)_typical.spef &: $(3)/inputs.sha256
	$$(call pnr_stage,abstract,$(1),$(2),$(3),typical,$(4))
endef

$(eval $(call view_rule,slu,$(HANDOFF_LAYOUT_base_slu).odb,$(HANDOFF_VIEWS_base_slu),$(FLOW_BUILD),$(HANDOFF_BLOCKS_base)))
$(eval $(call view_rule,slu,$(HANDOFF_LAYOUT_eco_slu).odb,$(HANDOFF_VIEWS_eco_slu),$(ECO_BUILD),$(HANDOFF_BLOCKS_eco)))

# Give the ECO top's sessions the base gather partition's views
$(ECO_BUILD)/slu_gather/abstract/%: $(FLOW_BUILD)/slu_gather/abstract/%
	@mkdir -p $(@D)
	@cp $< $@

# Macro LEFs of each level's netlist, by revision
$(foreach revision,$(REVISIONS),$(foreach level,$(PARTITIONS),$(eval HANDOFF_MACROS_$(revision)_$(level) = $(MACRO_LEFS_$(level)))))
$(foreach revision,$(REVISIONS),$(eval HANDOFF_MACROS_$(revision)_slu = \
  $(foreach level,$(PARTITIONS),$(HANDOFF_VIEWS_$(revision)_$(level))/$(level).lef)))

# Copy a file, and a view under the project's own header in place of the tool's
VIEW_HEADER = Written by flow/abstract.tcl and make handoff, and committed by make views

define copy_file
@mkdir -p $(@D)
@cp $< $@
@echo "handoff: $@"
endef

define copy_lef
@mkdir -p $(@D)
@{ echo '# $(VIEW_HEADER)'; sed '1{/^#/d}' $<; } > $@
@echo "handoff: $@"
endef

define copy_liberty
@mkdir -p $(@D)
@{ echo '/* $(VIEW_HEADER) */'; sed '1{/^\/\*.*\*\/ *$$/d}' $<; } > $@
@echo "handoff: $@"
endef

# Hand off one level of one revision: revision, level
define handoff_level
HANDOFF_FILES_$(1) += $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/,$(2).odb $(2).def $(2).gds $(2).lef $(2).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc))

$(HANDOFF_DIR)/$(1)/$(2)/$(2).odb: $(HANDOFF_LAYOUT_$(1)_$(2)).odb
	$$(copy_file)

$(HANDOFF_DIR)/$(1)/$(2)/$(2).def: $(HANDOFF_LAYOUT_$(1)_$(2)).def
	$$(copy_file)

$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(HANDOFF_GDS_$(1)_$(2))
	$$(copy_file)

$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(HANDOFF_VIEWS_$(1)_$(2))/$(2).lef
	$$(copy_lef)

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.lib: $(HANDOFF_VIEWS_$(1)_$(2))/$(2)_%.lib
	$$(copy_liberty)

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.spef: $(HANDOFF_VIEWS_$(1)_$(2))/$(2)_%.spef $(HANDOFF_VIEWS_$(1)_$(2))/$(2)_%.lib
	$$(copy_file)

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.sdc: $(HANDOFF_BUILD_$(1))/$(2)/sdc/%/$(2).sdc
	$$(copy_file)

# Write the netlist from the DEF, without taps and fill
$(call content_stamp,$(HANDOFF_DIR)/$(1)/logs/$(2)_netlist.sha256,$(HANDOFF_LAYOUT_$(1)_$(2)).def scripts/write_netlist.tcl \
  $(HANDOFF_MACROS_$(1)_$(2)))

$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(HANDOFF_DIR)/$(1)/logs/$(2)_netlist.sha256
	@mkdir -p $$(@D) $(HANDOFF_DIR)/$(1)/logs
	@NETLIST_LEFS="$(HANDOFF_MACROS_$(1)_$(2))" NETLIST_DEF=$(HANDOFF_LAYOUT_$(1)_$(2)).def NETLIST_OUT=$$@ \
	  openroad -no_splash -exit scripts/write_netlist.tcl > $(HANDOFF_DIR)/$(1)/logs/$(2)_netlist.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/$(1)/logs/$(2)_netlist.log; exit 1; }
	@echo "handoff: $$@"

# Write each mode's constraints with the budgets resolved on this layout.
# SDC_MODE stays private, so that a stage rebuilt on the way reads its own.
HANDOFF_SDC_$(1)_$(2) = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD_$(1))/$(2)/sdc/$(mode)/$(2).sdc)
$$(HANDOFF_SDC_$(1)_$(2)): private export SDC_MODE = $$(notdir $$(@D))
$(call content_stamp,$(HANDOFF_BUILD_$(1))/$(2)/sdc/inputs.sha256,$(HANDOFF_LAYOUT_$(1)_$(2)).odb flow/write_sdc.tcl \
  $(FLOW_COMMON) flow/$(2).cfg.tcl $(SDC_$(2)) $(if $(filter slu,$(2)),$(HANDOFF_BLOCKS_$(1))))

$$(HANDOFF_SDC_$(1)_$(2)): $(HANDOFF_BUILD_$(1))/$(2)/sdc/%/$(2).sdc: $(HANDOFF_BUILD_$(1))/$(2)/sdc/inputs.sha256
	$$(call pnr_stage,write_sdc,$(2),$(HANDOFF_LAYOUT_$(1)_$(2)).odb,$$(@D),,$(HANDOFF_BUILD_$(1)))
endef

$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))

# List every file of a revision with its checksum
define handoff_revision
$(HANDOFF_DIR)/$(1)/SHA256SUMS: $(HANDOFF_FILES_$(1))
	@cd $$(@D) && sha256sum $(patsubst $(HANDOFF_DIR)/$(1)/%,%,$(HANDOFF_FILES_$(1))) > SHA256SUMS
	@echo "handoff: $(1) revision in $$(@D), $(words $(HANDOFF_FILES_$(1))) files"

handoff-$(1): $(HANDOFF_DIR)/$(1)/SHA256SUMS
endef
$(foreach revision,$(REVISIONS),$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff views $(addprefix handoff-,$(REVISIONS))
handoff: $(addprefix handoff-,$(REVISION))

# Write the partitions' hand-off views with every abstract, so that the
# sign-off compares the committed views with fresh ones
VIEW_FILES = $(foreach level,$(PARTITIONS),$(level)/$(level).lef $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).lib))
abstract: $(addprefix $(HANDOFF_DIR)/base/,$(VIEW_FILES))

# Commit the partitions' abstracts and timing views of the base revision, and the changed lane's under eco/
ECO_VIEW_FILES = slu_lane/slu_lane.lef $(foreach corner,$(HANDOFF_CORNERS),slu_lane/slu_lane_$(corner).lib)
views: $(addprefix $(HANDOFF_DIR)/base/,$(VIEW_FILES)) $(addprefix $(HANDOFF_DIR)/eco/,$(ECO_VIEW_FILES))
	@for file in $(VIEW_FILES) $(addprefix eco/,$(ECO_VIEW_FILES)); do \
	  case $$file in eco/*) built=$(HANDOFF_DIR)/$$file ;; *) built=$(HANDOFF_DIR)/base/$$file ;; esac; \
	  mkdir -p views/$$(dirname $$file); \
	  if cmp -s $$built views/$$file; then \
	    echo "views: views/$$file unchanged"; \
	  else \
	    cp $$built views/$$file; \
	    echo "views: views/$$file refreshed"; \
	  fi; \
	done
