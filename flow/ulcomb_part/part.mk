# Partition flow: synthesis, equivalence, floorplan, placement, views, early sign-off

PART := ulcomb_part
PART_DIR := $(BUILD)/$(PART)
PART_JSON := designs/$(PART).json
PART_RTL = $(call design_files,$(PART_JSON))
PART_INC = $(call design_includes,$(PART_JSON))
PART_SDC_FUNC := constraints/$(PART)_func.sdc
PART_SDC_SHIFT := constraints/$(PART)_shift.sdc
PART_SDC_ALL := $(PART_SDC_FUNC) $(PART_SDC_SHIFT) constraints/$(PART)_io.sdc
# The constraints that the views are written on; a flow whose stages run on budgets of
# their own names the partition's here, and the stages that the views need keep theirs.
PART_VIEW_SDC = $(PART_SDC_FUNC)

PART_NETLIST := $(PART_DIR)/synth/$(PART).v
PART_SIGNOFF := signoff/$(PART).toml

# The last stage of the layout; a respin adds one after routing.
PART_FINAL_STAGE ?= route
PART_FINAL_ODB = $(PART_DIR)/$(PART_FINAL_STAGE)/$(PART).odb

# The recorded partition layouts were made on 8 threads, and a layout repeats exactly
# only at one thread count.
PART_THREADS := 8
$(PART_DIR)/%: private LAYOUT_THREADS = $(PART_THREADS)

# The late change replaces the partial-sum add, so it keeps its own borders.
PART_KEEP_MODULES := psum_add

## part-synth       synthesize the partition at the slow corner
.PHONY: part-synth
part-synth: $(PART_NETLIST)

$(PART_DIR)/synth/inputs.sha: FORCE
	$(call content_stamp,$(PART_RTL) $(PART_JSON) $(PART_SDC_ALL) tools/synth.tcl,$(VT_LIST) $(DONT_USE) $(PART_KEEP_MODULES) $(SYNTH_LEAK_PRICE))

$(PART_NETLIST): $(PART_DIR)/synth/inputs.sha
	$(call run_synthesis,$(PART),$(PART_RTL),$(or $(PART_INC),none),$(PART_SDC_FUNC),none,$(PART_DIR)/synth,$(PART_KEEP_MODULES))

## part-equiv       prove the synthesized netlist equal to the RTL
.PHONY: part-equiv
part-equiv: $(PART_DIR)/equiv/pass

$(PART_DIR)/equiv/pass: $(PART_NETLIST)
	@echo "equivalence: $(PART_NETLIST)"
	@tools/equiv.sh $(PART) $(PART_DIR)/equiv $(PART_NETLIST) $(PART_DIR)/synth/stages \
	    "$(LIBS_SS)" "$(PART_RTL)" "$(or $(PART_INC),none)" none

## part-floorplan   outline, banks, pins, taps, grid and scan flops
.PHONY: part-floorplan
part-floorplan: $(PART_DIR)/floorplan/$(PART).odb

# A derivative's settings files, which config.tcl sources after its own
PART_SETTINGS ?=
export PART_SETTINGS
# Stage scripts, which a respin may replace with its own
PART_PLACE_TCL ?= flow/ulcomb_part/place.tcl
PART_CLOCK_TCL ?= flow/ulcomb_part/clock.tcl
PART_LAYOUT_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/ulcomb_part/config.tcl tools/layout_hooks.tcl $(PART_SETTINGS)

$(PART_DIR)/floorplan/inputs.sha: FORCE | $(PART_NETLIST)
	$(call content_stamp,$(PART_NETLIST) $(PART_SDC_ALL) $(PART_LAYOUT_COMMON) \
	    flow/ulcomb_part/floorplan.tcl flow/ulcomb_part/pdn.tcl flow/common/memory_vias.tcl,$(VT_LIST) $(DONT_USE))

$(PART_DIR)/floorplan/$(PART).odb: $(PART_DIR)/floorplan/inputs.sha
	$(call run_layout,flow/ulcomb_part/floorplan.tcl,$(@D)/floorplan.log,\
	    STAGE_NETLIST=$(PART_NETLIST) STAGE_DIR=$(@D) PART_SDC=$(PART_SDC_FUNC))

## part-place       global placement, scan chains, repair and legal placement
.PHONY: part-place
part-place: $(PART_DIR)/place/$(PART).odb

$(PART_DIR)/place/inputs.sha: FORCE | $(PART_DIR)/floorplan/$(PART).odb
	$(call content_stamp,$(PART_DIR)/floorplan/$(PART).def $(PART_SDC_ALL) $(PART_LAYOUT_COMMON) \
	    $(PART_PLACE_TCL),$(VT_LIST) $(DONT_USE))

$(PART_DIR)/place/$(PART).odb: $(PART_DIR)/place/inputs.sha
	$(call run_layout,$(PART_PLACE_TCL),$(@D)/place.log,\
	    FLOORPLAN_ODB=$(PART_DIR)/floorplan/$(PART).odb STAGE_DIR=$(@D) PART_SDC=$(PART_SDC_FUNC))

## part-picture-route picture of the routed partition from its GDS
.PHONY: part-picture-route
part-picture-route: $(PART_DIR)/final/$(PART)-route.png

$(PART_DIR)/final/$(PART)-route.png: $(PART_DIR)/final/$(PART).gds flow/common/gds_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$< -rd png=$@ -rd width=1600 -r flow/common/gds_picture.py

## part-picture     picture of the placed partition
.PHONY: part-picture
part-picture: $(PART_DIR)/place/$(PART).png

$(PART_DIR)/place/$(PART).png: $(PART_DIR)/place/$(PART).odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART_DIR)/place/$(PART).def PICTURE_PNG=$@ \
	openroad -exit -no_init flow/common/picture.tcl > $(PART_DIR)/place/picture.log 2>&1 \
	    || { tail -20 $(PART_DIR)/place/picture.log; exit 1; }

## part-abstract    LEF and per-corner Liberty of the partition for the top
# The views follow the routed database; PART_VIEW_STAGE=place gives the early ones.
PART_VIEW_STAGE ?= route

.PHONY: part-abstract
part-abstract: $(PART_DIR)/abstract/$(PART).lef $(PART_DIR)/abstract/$(PART)_TT.lib $(PART_DIR)/abstract/$(PART)_FF.lib

$(PART_DIR)/abstract/$(PART).lef: $(PART_DIR)/abstract/$(PART)_SS.lib

# a flow's settings for its abstract, and files that they name
PART_ABSTRACT_SETTINGS ?=
PART_ABSTRACT_INPUTS ?=
$(PART_DIR)/abstract/$(PART)_%.lib: $(PART_DIR)/$(PART_VIEW_STAGE)/$(PART).odb flow/ulcomb_part/abstract.tcl tools/layout_hooks.tcl $(PART_SDC_ALL) \
    $(PART_ABSTRACT_SETTINGS) $(PART_ABSTRACT_INPUTS)
	$(call run_layout,flow/ulcomb_part/abstract.tcl,$(@D)/abstract_$*.log,\
	    VIEW_ODB=$< VIEW_STAGE=$(PART_VIEW_STAGE) STAGE_DIR=$(@D) PART_SDC=$(PART_VIEW_SDC) PART_VIEW_CORNER=$* \
	    PART_ABSTRACT_SETTINGS=$(PART_ABSTRACT_SETTINGS))

# The router's checks of the last stage that the routed gate judges
PART_DRC_REPORTS ?= $(PART_DIR)/$(PART_FINAL_STAGE)/$(PART_FINAL_STAGE).drc.rpt

# CI gate of the placed or routed partition in one mode. A constraint that matches nothing
# shows as a warning of the timer while the constraints are read.
define part_gate
	@rm -f $@
	@mkdir -p $(@D)
	-$(call run_layout,flow/ulcomb_part/gate.tcl,$(@D)/$*.log,\
	    GATE_ODB=$< GATE_STAGE=$(1) GATE_SDC=constraints/$(PART)_$*.sdc GATE_MODE=$* GATE_DIR=$(@D) \
	    GATE_DRC_REPORT="$(PART_DRC_REPORTS)" GATE_TIMING_DIR=$(PART_TIMING_DIR))
	@grep -h "^gate" $(@D)/$*.log
	@if grep -E "STA-(0349|0350|0351|0352|0353|0366)|not found" $(@D)/$*.log; then \
	    echo "gate $*: a constraint matches nothing"; exit 1; fi
	@grep -q "^gate $*: 0 failures" $(@D)/$*.log
	@touch $@
endef

$(PART_DIR)/gate/%.pass: $(PART_DIR)/place/$(PART).odb flow/ulcomb_part/gate.tcl $(PART_SDC_ALL)
	$(call part_gate,place)

# Routed timing of the partition in each mode and corner, on the open extractor's parasitics
PART_TIMING_DIR := $(PART_DIR)/route_timing
PART_ROUTED_SPEF := $(PART_TIMING_DIR)/$(PART).spef

$(PART_ROUTED_SPEF): $(PART_FINAL_ODB) flow/common/routed_parasitics.tcl
	$(call routed_parasitics,$(PART_DIR)/$(PART_FINAL_STAGE)/$(PART).def,$@,)

$(PART_TIMING_DIR)/%.summary: $(PART_ROUTED_SPEF) flow/common/routed_timing.tcl $(PART_SDC_ALL)
	$(call routed_timing,$(PART_DIR)/$(PART_FINAL_STAGE)/$(PART).def,$<,$(PART),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),)

## part-route-timing setup and hold of the routed partition in both modes at SS and FF, as sign-off reads it
.PHONY: part-route-timing
part-route-timing: $(foreach mode,func shift,$(foreach corner,SS FF,$(PART_TIMING_DIR)/$(mode)_$(corner).summary))

$(PART_DIR)/gate_route/%.pass: $(PART_FINAL_ODB) flow/ulcomb_part/gate.tcl $(PART_SDC_ALL) \
    $(PART_TIMING_DIR)/%_SS.summary $(PART_TIMING_DIR)/%_FF.summary
	$(call part_gate,route)

## part-gate        CI gate of the placed partition in both modes
.PHONY: part-gate part-gate-route
part-gate: $(PART_DIR)/gate/func.pass $(PART_DIR)/gate/shift.pass

## part-gate-route  CI gate of the routed partition in both modes
part-gate-route: $(PART_DIR)/gate_route/func.pass $(PART_DIR)/gate_route/shift.pass

## part-early       early sign-off of the placed partition (constraints and taps)
.PHONY: part-early
part-early: $(PART_DIR)/place/$(PART).odb
	signoff run $(PART_SIGNOFF) --early $(PART_DIR)/place/$(PART).def --out $(BUILD)/signoff-early/$(notdir $(PART_DIR)) -j 4

## part-ci          the partition's flow at full size for CI: synthesis to routing, gates, views, early sign-off
.PHONY: part-ci
part-ci: part-synth part-equiv part-place part-gate part-route part-gate-route \
    part-equiv-final part-abstract part-early

## part-equiv-place prove the placed netlist, scan chains stitched, equal to the RTL
## part-equiv-route prove the routed netlist equal to the RTL
## part-equiv-final prove the last stage's netlist equal to the RTL
.PHONY: part-equiv-place part-equiv-route part-equiv-final
part-equiv-place: $(PART_DIR)/equiv_place/pass
part-equiv-route: $(PART_DIR)/equiv_route/pass
part-equiv-final: $(PART_DIR)/equiv_$(PART_FINAL_STAGE)/pass

$(PART_DIR)/equiv_%/pass: $(PART_DIR)/%/$(PART).odb
	@echo "equivalence: $(PART_DIR)/$*/$(PART).v"
	@tools/equiv.sh $(PART) $(PART_DIR)/equiv_$* $(PART_DIR)/$*/$(PART).v $(PART_DIR)/synth/stages \
	    "$(LIBS_SS)" "$(PART_RTL)" "$(or $(PART_INC),none)" none scan_out

## part-clock       clock tree, then setup and hold repair at the slow and fast corners
.PHONY: part-clock
part-clock: $(PART_DIR)/clock/$(PART).odb

$(PART_DIR)/clock/inputs.sha: FORCE | $(PART_DIR)/place/$(PART).odb
	$(call content_stamp,$(PART_DIR)/place/$(PART).def $(PART_SDC_ALL) $(PART_LAYOUT_COMMON) \
	    $(PART_CLOCK_TCL),$(VT_LIST) $(DONT_USE))

$(PART_DIR)/clock/$(PART).odb: $(PART_DIR)/clock/inputs.sha
	$(call run_layout,$(PART_CLOCK_TCL),$(@D)/clock.log,\
	    PLACED_ODB=$(PART_DIR)/place/$(PART).odb STAGE_DIR=$(@D) PART_SDC=$(PART_SDC_FUNC))

## part-route       global and detailed routing, extracted timing at the slow and fast corners
.PHONY: part-route
part-route: $(PART_DIR)/route/$(PART).odb

$(PART_DIR)/route/inputs.sha: FORCE | $(PART_DIR)/clock/$(PART).odb
	$(call content_stamp,$(PART_DIR)/clock/$(PART).def $(PART_SDC_ALL) $(PART_LAYOUT_COMMON) \
	    flow/ulcomb_part/route.tcl tools/layout_hooks.tcl,$(VT_LIST) $(DONT_USE))

$(PART_DIR)/route/$(PART).odb: $(PART_DIR)/route/inputs.sha
	$(call run_layout,flow/ulcomb_part/route.tcl,$(@D)/route.log,\
	    CLOCK_ODB=$(PART_DIR)/clock/$(PART).odb STAGE_DIR=$(@D) PART_SDC=$(PART_SDC_FUNC))

## part-recover     recovery stage on the routed database, for a flow that names its script
.PHONY: part-recover
part-recover: $(PART_DIR)/recover/$(PART).odb

PART_RECOVER_TCL ?=
# files that the recovery script reads beside itself
PART_RECOVER_INPUTS ?=
$(PART_DIR)/recover/inputs.sha: FORCE | $(PART_DIR)/route/$(PART).odb
	@[ -n "$(PART_RECOVER_TCL)" ] || { echo "part-recover: this flow has no recovery stage"; exit 1; }
	$(call content_stamp,$(PART_DIR)/route/$(PART).def $(PART_SDC_ALL) $(PART_LAYOUT_COMMON) \
	    $(PART_RECOVER_TCL) $(PART_RECOVER_INPUTS),$(VT_LIST) $(DONT_USE))

$(PART_DIR)/recover/$(PART).odb: $(PART_DIR)/recover/inputs.sha
	$(call run_layout,$(PART_RECOVER_TCL),$(@D)/recover.log,\
	    ROUTED_ODB=$(PART_DIR)/route/$(PART).odb STAGE_DIR=$(@D) PART_SDC=$(PART_SDC_FUNC))

## part-final       routed DEF and GDS where the sign-off configuration reads them
.PHONY: part-final
part-final: $(PART_DIR)/final/$(PART).gds

$(PART_DIR)/final/$(PART).gds: $(PART_DIR)/$(PART_FINAL_STAGE)/$(PART).odb flow/common/gds.py
	@mkdir -p $(@D)
	cp $(PART_DIR)/$(PART_FINAL_STAGE)/$(PART).def $(PART_DIR)/final/$(PART).def
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def=$(PART_DIR)/final/$(PART).def -rd out=$@ \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    -rd gds="$(CELL_GDS)" -rd empty="fakeram_256x64" -r flow/common/gds.py > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
