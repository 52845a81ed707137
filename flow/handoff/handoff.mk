# Hand-off views of both levels, for the frozen and the changed design
#
# GDS, LEF and one Liberty a corner come from the flow; the final netlist and one SPEF a
# corner are the sign-off command's, so both sign-off runs of a design must have been
# made first. SDC is each mode's, with the port budgets resolved on the routed tree.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
SIGNOFF_OUT := $(BUILD)/signoff


# Views of the top itself, with the partition's Liberty of the same corner: design,
# partition views, routed top, layout settings
define top_views
$(HANDOFF_DIR)/$(1)/ulcomb_top/ulcomb_top_%.lib: $(3) flow/ulcomb_top/abstract.tcl $(TOP_SDC_FUNC) $(2)/ulcomb_part_%.lib
	$$(call run_layout,flow/ulcomb_top/abstract.tcl,$$(@D)/abstract_$$*.log,\
	    $(4) LIBS_TT="$(LIBS_TT) $(2)/ulcomb_part_TT.lib" \
	    LIBS_SS="$(LIBS_SS) $(2)/ulcomb_part_SS.lib" LIBS_FF="$(LIBS_FF) $(2)/ulcomb_part_FF.lib" \
	    VIEW_ODB=$(3) VIEW_CORNER=$$* STAGE_DIR=$$(@D))

$(HANDOFF_DIR)/$(1)/ulcomb_top/ulcomb_top.lef: $(HANDOFF_DIR)/$(1)/ulcomb_top/ulcomb_top_SS.lib

$(HANDOFF_DIR)/$(1)/ulcomb_top/ulcomb_top_%.sdc: $(3) flow/common/views_sdc.tcl constraints/ulcomb_top_%.sdc $(2)/ulcomb_part_SS.lib
	$$(call run_layout,flow/common/views_sdc.tcl,$$(@D)/sdc_$$*.log,\
	    $(4) LIBS_SS="$(LIBS_SS) $(2)/ulcomb_part_SS.lib" \
	    VIEW_ODB=$(3) VIEW_SDC=constraints/ulcomb_top_$$*.sdc VIEW_OUT=$$@)
endef
$(eval $(call top_views,frozen,$(PART_ABSTRACT),$(TOP_ROUTED),$(TOP_LAYOUT_ENV)))
$(eval $(call top_views,changed,$(ECO_VIEWS),$(TOP_ROUTED),$(TOP_LAYOUT_ENV)))
$(eval $(call top_views,scale,$(ECO_VIEWS),$(SC_ECO)/ulcomb_top.odb,$(TOP_LAYOUT_ENV)))

# The derivative's top reads its own partition's views.
L4_VIEWS := $(L4_PART_DIR)/abstract
L4_TOP_LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
    MACRO_LEFS="$(MACRO_LEFS) $(L4_VIEWS)/ulcomb_part.lef" DONT_USE="$(DONT_USE)" TOP_SDC=$(TOP_SDC_FUNC)
$(eval $(call top_views,lanes4,$(L4_VIEWS),$(L4_TOP_DIR)/eco/ulcomb_top.odb,$(L4_TOP_LAYOUT_ENV)))

# The top of release 1.2 with the respun partition reads the respin's views.
LP_VIEWS = $(LP_PART_DIR)/abstract
LP_TOP_LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
    MACRO_LEFS="$(MACRO_LEFS) $(LP_VIEWS)/ulcomb_part.lef" DONT_USE="$(DONT_USE)" TOP_SDC=$(TOP_SDC_FUNC)
$(eval $(call top_views,lp,$(LP_VIEWS),$(SC_ECO)/ulcomb_top.odb,$(LP_TOP_LAYOUT_ENV)))

# Resolved constraints of the partition
define part_sdc
$(HANDOFF_DIR)/$(1)/ulcomb_part/ulcomb_part_%.sdc: $(2) flow/common/views_sdc.tcl constraints/ulcomb_part_%.sdc
	$$(call run_layout,flow/common/views_sdc.tcl,$$(@D)/sdc_$$*.log,\
	    PLATFORM_DIR=$(PLATFORM_DIR) LIBS_SS="$(LIBS_SS)" VIEW_ODB=$(2) VIEW_SDC=constraints/ulcomb_part_$$*.sdc VIEW_OUT=$$@)
endef
$(eval $(call part_sdc,frozen,$(BUILD)/ulcomb_part/route/ulcomb_part.odb))
$(eval $(call part_sdc,changed,$(ECO_ROUTED).odb))
$(eval $(call part_sdc,scale,$(ECO_ROUTED).odb))
$(eval $(call part_sdc,lanes4,$(L4_PART_DIR)/route/ulcomb_part.odb))
$(eval $(call part_sdc,lp,$(LP_PART_DIR)/recover/ulcomb_part.odb))

## handoff          hand-off views of both levels, frozen, changed, the derivative, per-layer scaling and the
##                  power recovery respin, and runs/handoff-manifest.csv
# Everything that the flow does not write here is copied by the collector, which stops
# on a missing file and writes the manifest.
.PHONY: handoff
handoff: $(foreach design,frozen changed lanes4 scale lp,\
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(design)/ulcomb_top/ulcomb_top_$(corner).lib) \
    $(HANDOFF_DIR)/$(design)/ulcomb_top/ulcomb_top.lef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(design)/ulcomb_top/ulcomb_top_$(mode).sdc \
        $(HANDOFF_DIR)/$(design)/ulcomb_part/ulcomb_part_$(mode).sdc)) \
    $(PART_GDS) $(ECO_FINAL).gds $(TOP_FINAL)/ulcomb_top.gds $(ECO_TOP).gds \
    $(L4_PART_DIR)/final/ulcomb_part.gds $(L4_TOP_DIR)/final/ulcomb_top.gds $(SC_FINAL)/ulcomb_top.gds \
    $(LP_PART_GDS) $(LP_TOP_DIR)/final/ulcomb_top.gds flow/handoff/collect.py
	$(PYTHON) flow/handoff/collect.py --out $(HANDOFF_DIR) --manifest runs/handoff-manifest.csv \
	    --view frozen/ulcomb_part/ulcomb_part.gds=$(PART_GDS) \
	    --view changed/ulcomb_part/ulcomb_part.gds=$(ECO_FINAL).gds \
	    --view frozen/ulcomb_top/ulcomb_top.gds=$(TOP_FINAL)/ulcomb_top.gds \
	    --view changed/ulcomb_top/ulcomb_top.gds=$(ECO_TOP).gds \
	    --view lanes4/ulcomb_part/ulcomb_part.gds=$(L4_PART_DIR)/final/ulcomb_part.gds \
	    --view lanes4/ulcomb_top/ulcomb_top.gds=$(L4_TOP_DIR)/final/ulcomb_top.gds \
	    --view scale/ulcomb_part/ulcomb_part.gds=$(ECO_FINAL).gds \
	    --view scale/ulcomb_top/ulcomb_top.gds=$(SC_FINAL)/ulcomb_top.gds \
	    --view scale/ulcomb_part/ulcomb_part.lef=$(ECO_VIEWS)/ulcomb_part.lef \
	    --view lp/ulcomb_part/ulcomb_part.gds=$(LP_PART_GDS) \
	    --view lp/ulcomb_top/ulcomb_top.gds=$(LP_TOP_DIR)/final/ulcomb_top.gds \
	    --view lp/ulcomb_part/ulcomb_part.lef=$(LP_VIEWS)/ulcomb_part.lef \
	    --view lanes4/ulcomb_part/ulcomb_part.lef=$(L4_VIEWS)/ulcomb_part.lef \
	    --view frozen/ulcomb_part/ulcomb_part.lef=$(PART_LEF) \
	    --view changed/ulcomb_part/ulcomb_part.lef=$(ECO_VIEWS)/ulcomb_part.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),\
	        --view frozen/ulcomb_part/ulcomb_part_$(corner).lib=$(PART_ABSTRACT)/ulcomb_part_$(corner).lib \
	        --view changed/ulcomb_part/ulcomb_part_$(corner).lib=$(ECO_VIEWS)/ulcomb_part_$(corner).lib \
	        --view lanes4/ulcomb_part/ulcomb_part_$(corner).lib=$(L4_VIEWS)/ulcomb_part_$(corner).lib \
	        --view scale/ulcomb_part/ulcomb_part_$(corner).lib=$(ECO_VIEWS)/ulcomb_part_$(corner).lib \
	        --view lp/ulcomb_part/ulcomb_part_$(corner).lib=$(LP_VIEWS)/ulcomb_part_$(corner).lib) \
	    --signoff frozen/ulcomb_part=$(SIGNOFF_OUT)/ulcomb_part \
	    --signoff changed/ulcomb_part=$(SIGNOFF_OUT)/ulcomb_part_eco \
	    --signoff frozen/ulcomb_top=$(SIGNOFF_OUT)/ulcomb_top \
	    --signoff changed/ulcomb_top=$(SIGNOFF_OUT)/ulcomb_top_eco \
	    --signoff lanes4/ulcomb_part=$(SIGNOFF_OUT)/ulcomb_part_lanes4 \
	    --signoff lanes4/ulcomb_top=$(SIGNOFF_OUT)/ulcomb_top_lanes4 \
	    --signoff scale/ulcomb_part=$(SIGNOFF_OUT)/ulcomb_part_eco \
	    --signoff scale/ulcomb_top=$(SIGNOFF_OUT)/ulcomb_top_scale \
	    --signoff lp/ulcomb_part=$(SIGNOFF_OUT)/ulcomb_part_lp \
	    --signoff lp/ulcomb_top=$(SIGNOFF_OUT)/ulcomb_top_lp \
	    --corners "$(HANDOFF_CORNERS)"
