# Partition flow: synthesis, equivalence, floorplan, placement, views, early sign-off

PART := ulcomb_part
PART_DIR := $(BUILD)/$(PART)
PART_JSON := designs/$(PART).json
PART_RTL = $(call design_files,$(PART_JSON))
PART_INC = $(call design_includes,$(PART_JSON))
PART_SDC_FUNC := constraints/$(PART)_func.sdc
PART_SDC_SHIFT := constraints/$(PART)_shift.sdc
PART_SDC_ALL := $(PART_SDC_FUNC) $(PART_SDC_SHIFT) constraints/$(PART)_io.sdc

PART_NETLIST := $(PART_DIR)/synth/$(PART).v

# The late change replaces the partial-sum add, so it keeps its own borders.
PART_KEEP_MODULES := psum_add

## part-synth       synthesize the partition at the slow corner
.PHONY: part-synth
part-synth: $(PART_NETLIST)

$(PART_DIR)/synth/inputs.sha: FORCE
	$(call content_stamp,$(PART_RTL) $(PART_JSON) $(PART_SDC_ALL) tools/synth.tcl,$(VT_LIST) $(DONT_USE) $(PART_KEEP_MODULES))

$(PART_NETLIST): $(PART_DIR)/synth/inputs.sha
	$(call run_synthesis,$(PART),$(PART_RTL),$(or $(PART_INC),none),$(PART_SDC_FUNC),none,$(PART_DIR)/synth,$(PART_KEEP_MODULES))

## part-equiv       prove the synthesized netlist equal to the RTL
.PHONY: part-equiv
part-equiv: $(PART_DIR)/equiv/pass

$(PART_DIR)/equiv/pass: $(PART_NETLIST)
	tools/equiv.sh $(PART) $(PART_DIR)/equiv $(PART_NETLIST) $(PART_DIR)/synth/stages \
	    "$(LIBS_SS)" "$(PART_RTL)" "$(or $(PART_INC),none)" none

## part-floorplan   outline, banks, pins, taps, grid and scan flops
.PHONY: part-floorplan
part-floorplan: $(PART_DIR)/floorplan/$(PART).odb

PART_LAYOUT_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/ulcomb_part/config.tcl

$(PART_DIR)/floorplan/inputs.sha: FORCE | $(PART_NETLIST)
	$(call content_stamp,$(PART_NETLIST) $(PART_SDC_ALL) $(PART_LAYOUT_COMMON) \
	    flow/ulcomb_part/floorplan.tcl flow/ulcomb_part/pdn.tcl,$(VT_LIST) $(DONT_USE))

$(PART_DIR)/floorplan/$(PART).odb: $(PART_DIR)/floorplan/inputs.sha
	$(call run_layout,flow/ulcomb_part/floorplan.tcl,$(@D)/floorplan.log,\
	    STAGE_NETLIST=$(PART_NETLIST) STAGE_DIR=$(@D) PART_SDC=$(PART_SDC_FUNC))
