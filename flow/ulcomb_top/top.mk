# Top flow: synthesis, equivalence, floorplan, placement, picture, early sign-off

TOP := ulcomb_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_JSON := designs/$(TOP).json
TOP_SIGNOFF := signoff/$(TOP).toml
# The gates' keys of a listed slack miss in signoff/pending
TOP_PENDING_KEY := top
# The partition is a black box here: only its module declaration is read.
TOP_RTL = $(filter-out rtl/part/%,$(call design_files,$(TOP_JSON))) rtl/part/ulcomb_part.v
TOP_INC = $(call design_includes,$(TOP_JSON))
TOP_SDC_FUNC := constraints/$(TOP)_func.sdc
TOP_SDC_SHIFT := constraints/$(TOP)_shift.sdc

PART_ABSTRACT := $(BUILD)/ulcomb_part/abstract
PART_LEF := $(PART_ABSTRACT)/ulcomb_part.lef
PART_LIB_SS := $(PART_ABSTRACT)/ulcomb_part_SS.lib
PART_LIB_FF := $(PART_ABSTRACT)/ulcomb_part_FF.lib
PART_GDS := $(BUILD)/ulcomb_part/final/ulcomb_part.gds

TOP_NETLIST := $(TOP_DIR)/synth/$(TOP).v
TOP_FLOORPLAN := $(TOP_DIR)/floorplan/$(TOP).odb
TOP_PLACED := $(TOP_DIR)/place/$(TOP).odb
TOP_CLOCK := $(TOP_DIR)/clock/$(TOP).odb
TOP_ROUTED := $(TOP_DIR)/route/$(TOP).odb
# The stage whose layout the final files, the routed gates and the routed timing take:
# route, or eco where the top takes the hold ECO after routing
TOP_LAST_STAGE := route
TOP_LAST := $(TOP_DIR)/$(TOP_LAST_STAGE)/$(TOP)
TOP_FINAL := $(TOP_DIR)/final

# Views and settings that every layout step of the top reads
TOP_LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
    MACRO_LEFS="$(MACRO_LEFS) $(PART_LEF)" LIBS_SS="$(LIBS_SS) $(PART_LIB_SS)" LIBS_FF="$(LIBS_FF) $(PART_LIB_FF)" \
    DONT_USE="$(DONT_USE)" TOP_SDC=$(TOP_SDC_FUNC)
# The partition LEF is read into every stage, so a change of its shapes redoes them all.
TOP_LAYOUT_COMMON := flow/common/setup.tcl flow/common/scan.tcl $(TOP_SDC_FUNC) $(PART_LEF)

## top-synth        synthesize the top, partitions as black boxes, at the slow corner
.PHONY: top-synth
top-synth: $(TOP_NETLIST)

$(TOP_DIR)/synth/inputs.sha: FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_JSON) $(TOP_SDC_FUNC) $(PART_LIB_SS) tools/synth.tcl,$(VT_LIST) $(DONT_USE))

$(TOP_NETLIST): $(TOP_DIR)/synth/inputs.sha
	$(call run_top_synthesis,$(TOP_RTL),$(or $(TOP_INC),none),$(TOP_SDC_FUNC),$(PART_LIB_SS),$(@D))

## top-equiv        prove the top's netlist equal to its RTL
.PHONY: top-equiv
top-equiv: $(TOP_DIR)/equiv/pass

$(TOP_DIR)/equiv/pass: $(TOP_NETLIST) tools/top_equiv.sh
	$(call run_top_equiv,$(TOP_NETLIST),$(TOP_DIR)/synth/stages,$(TOP_RTL),$(TOP_INC),$(@D))

## top-equiv-route  prove the routed netlist, scan chains stitched, equal to the RTL
.PHONY: top-equiv-route
top-equiv-route: $(TOP_DIR)/equiv_route/pass

$(TOP_DIR)/equiv_route/pass: $(TOP_LAST).odb tools/top_equiv.sh
	$(call run_top_equiv,$(TOP_LAST).v,$(TOP_DIR)/synth/stages,$(TOP_RTL),$(TOP_INC),$(@D),scan_out)

## top-floorplan    die, partition row, keep-outs, memories, pins, taps, grid, scan flops
.PHONY: top-floorplan
top-floorplan: $(TOP_FLOORPLAN)

$(TOP_DIR)/floorplan/inputs.sha: FORCE | $(TOP_NETLIST)
	$(call content_stamp,$(TOP_NETLIST) $(PART_LEF) $(TOP_LAYOUT_COMMON) \
	    flow/ulcomb_top/floorplan.tcl flow/ulcomb_top/pdn.tcl flow/common/memory_vias.tcl,$(VT_LIST) $(DONT_USE))

$(TOP_FLOORPLAN): $(TOP_DIR)/floorplan/inputs.sha
	$(call run_top_layout,flow/ulcomb_top/floorplan.tcl,$(@D)/floorplan.log,\
	    $(TOP_LAYOUT_ENV) STAGE_NETLIST=$(TOP_NETLIST) STAGE_DIR=$(@D))

## top-place        placement at the slow corner with scan chains stitched
.PHONY: top-place
top-place: $(TOP_PLACED)

$(TOP_DIR)/place/inputs.sha: FORCE | $(TOP_FLOORPLAN)
	$(call content_stamp,$(TOP_DIR)/floorplan/$(TOP).def $(TOP_LAYOUT_COMMON) \
	    flow/ulcomb_top/place.tcl flow/ulcomb_top/scan_stitch.tcl,$(VT_LIST) $(DONT_USE))

$(TOP_PLACED): $(TOP_DIR)/place/inputs.sha
	$(call run_top_layout,flow/ulcomb_top/place.tcl,$(@D)/place.log,\
	    $(TOP_LAYOUT_ENV) FLOORPLAN_ODB=$(TOP_FLOORPLAN) STAGE_DIR=$(@D))

## top-clock        H-tree to the partitions, register trees, setup and hold repair at SS and FF
.PHONY: top-clock
top-clock: $(TOP_CLOCK)

$(TOP_DIR)/clock/inputs.sha: FORCE | $(TOP_PLACED)
	$(call content_stamp,$(TOP_DIR)/place/$(TOP).def $(PART_LIB_FF) $(TOP_LAYOUT_COMMON) \
	    flow/ulcomb_top/clock.tcl flow/ulcomb_top/clock_report.tcl flow/ulcomb_top/crossing_hold.tcl $(TOP_CLOCK_HOOKS),$(VT_LIST) $(DONT_USE))

$(TOP_CLOCK): $(TOP_DIR)/clock/inputs.sha
	$(call run_top_layout,flow/ulcomb_top/clock.tcl,$(@D)/clock.log,\
	    $(TOP_LAYOUT_ENV) PLACED_ODB=$(TOP_PLACED) STAGE_DIR=$(@D))

## top-route        global and detailed routing on M2 to M7, extracted timing at SS and FF
.PHONY: top-route
top-route: $(TOP_ROUTED)

$(TOP_DIR)/route/inputs.sha: FORCE | $(TOP_CLOCK)
	$(call content_stamp,$(TOP_DIR)/clock/$(TOP).def $(TOP_LAYOUT_COMMON) \
	    flow/ulcomb_top/route.tcl flow/ulcomb_top/clock_report.tcl flow/ulcomb_top/crossing_hold.tcl $(TOP_ROUTE_HOOKS),$(VT_LIST) $(DONT_USE))

$(TOP_ROUTED): $(TOP_DIR)/route/inputs.sha
	$(call run_top_layout,flow/ulcomb_top/route.tcl,$(@D)/route.log,\
	    $(TOP_LAYOUT_ENV) CLOCK_ODB=$(TOP_CLOCK) STAGE_DIR=$(@D))

## top-final        routed DEF and GDS, with the partition's and the kit's layouts merged in
.PHONY: top-final
top-final: $(TOP_FINAL)/$(TOP).gds

$(TOP_FINAL)/$(TOP).gds: $(TOP_LAST).odb $(PART_GDS) flow/common/gds.py flow/ulcomb_top/gds_merge.py
	@mkdir -p $(@D)
	cp $(TOP_LAST).def $(@D)/$(TOP).def
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def=$(@D)/$(TOP).def -rd out=$(@D)/$(TOP).cells.gds \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(PART_LEF))" \
	    -rd gds="$(CELL_GDS)" -rd empty="fakeram_256x64 ulcomb_part" -r flow/common/gds.py > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -rd top=$(@D)/$(TOP).cells.gds -rd block=$(PART_GDS) -rd out=$@ \
	    -r flow/ulcomb_top/gds_merge.py >> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	rm -f $(@D)/$(TOP).cells.gds

## top-bumps        bump plan and its feed points, for [power] in the sign-off configuration
.PHONY: top-bumps
top-bumps: $(TOP_FINAL)/bumps.toml

$(TOP_FINAL)/bumps.toml: $(TOP_FINAL)/$(TOP).gds flow/ulcomb_top/bumps.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(PART_LEF)" \
	BUMP_DEF=$(TOP_FINAL)/$(TOP).def BUMP_OUT=$@ \
	openroad -exit -no_init flow/ulcomb_top/bumps.tcl > $(TOP_FINAL)/bumps.log 2>&1 || { tail -20 $(TOP_FINAL)/bumps.log; exit 1; }
	@grep "^bumps:" $(TOP_FINAL)/bumps.log

## top-picture-route picture of the routed top with its partitions, from the merged GDS, M1 to M6
.PHONY: top-picture-route
top-picture-route: $(TOP_FINAL)/$(TOP)-route.png

$(TOP_FINAL)/$(TOP)-route.png: $(TOP_FINAL)/$(TOP).gds flow/common/gds_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$< -rd png=$@ -rd width=2400 -rd layers="19 20 30 40 50 60" -r flow/common/gds_picture.py

## top-picture      picture of the placed top
.PHONY: top-picture
top-picture: $(TOP_DIR)/place/$(TOP).png

$(TOP_DIR)/place/$(TOP).png: $(TOP_PLACED) flow/ulcomb_top/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(PART_LEF)" \
	PICTURE_DEF=$(TOP_DIR)/place/$(TOP).def PICTURE_PNG=$@ \
	openroad -exit -no_init flow/ulcomb_top/picture.tcl > $(TOP_DIR)/place/picture.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/place/picture.log; exit 1; }

## top-early        early sign-off of the placed top (constraints and taps)
.PHONY: top-early
top-early: $(TOP_PLACED)
	signoff run $(TOP_SIGNOFF) --early $(TOP_DIR)/place/$(TOP).def --out $(BUILD)/signoff-early/$(notdir $(TOP_DIR)) -j $(TOP_THREADS)

# Floorplan and scan check of one placed level: level, DEF, flow folder, macro LEFs, log.
# It prints its findings and passes its exit status on.
define run_floorplan_check
	@mkdir -p $(dir $(5))
	@CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_FLOW=$(3) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(4)" \
	openroad -exit -no_init checks/floorplan_check.tcl > $(5) 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|INFO)|floorplan check" $(5) || tail -20 $(5); exit $$status
endef

CHECK_DIR := $(BUILD)/checks
PART_PLACED_DEF := $(BUILD)/ulcomb_part/place/ulcomb_part.def
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan/*.tcl)

## check-floorplan  floorplan and scan targets of both placed levels
.PHONY: check-floorplan check-floorplan-top check-floorplan-part
check-floorplan: check-floorplan-part check-floorplan-top

check-floorplan-top: $(TOP_PLACED)
	$(call run_floorplan_check,$(TOP),$(TOP_DIR)/place/$(TOP).def,flow/ulcomb_top,$(MACRO_LEFS) $(PART_LEF),$(CHECK_DIR)/$(TOP).log)

check-floorplan-part: $(PART_PLACED_DEF)
	$(call run_floorplan_check,ulcomb_part,$(PART_PLACED_DEF),flow/ulcomb_part,$(MACRO_LEFS),$(CHECK_DIR)/ulcomb_part.log)

## check-floorplan-cases  the check on the placed top and on each bad case, which must fail as marked
.PHONY: check-floorplan-cases
check-floorplan-cases: check-floorplan-top
	@mkdir -p $(CHECK_DIR)/cases
	@for edit in $(FLOORPLAN_CASES); do \
	    case=$$(basename $$edit .tcl); \
	    expect=$$(sed -n 's/^# expect: //p' $$edit); \
	    [ -n "$$expect" ] || { echo "case $$case: no expect line"; exit 1; }; \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(PART_LEF)" \
	    CASE_DEF=$(TOP_DIR)/place/$(TOP).def CASE_EDIT=$$edit CASE_OUT=$(CHECK_DIR)/cases/$$case.def \
	    openroad -exit -no_init checks/make_case.tcl > $(CHECK_DIR)/cases/$$case.make.log 2>&1 \
	        || { echo "case $$case: edit failed"; tail -5 $(CHECK_DIR)/cases/$$case.make.log; exit 1; }; \
	    CHECK_LEVEL=$(TOP) CHECK_DEF=$(CHECK_DIR)/cases/$$case.def CHECK_FLOW=flow/ulcomb_top \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(PART_LEF)" \
	    openroad -exit -no_init checks/floorplan_check.tcl > $(CHECK_DIR)/cases/$$case.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ]; then echo "case $$case: the check passed a bad input"; exit 1; fi; \
	    grep -q "^FAIL $$expect:" $(CHECK_DIR)/cases/$$case.log \
	        || { echo "case $$case: failed, but not on $$expect"; grep "^FAIL" $(CHECK_DIR)/cases/$$case.log; exit 1; }; \
	    echo "case $$case: fails as expected: $$(grep -m1 "^FAIL $$expect:" $(CHECK_DIR)/cases/$$case.log)"; \
	done

# CI gate of the placed or routed top in one mode: stage, then the key under which
# signoff/pending may list negative slack (setup when placed, setup or hold when routed).
define top_gate
	@rm -f $@
	$(call run_top_layout,flow/ulcomb_top/gate.tcl,$(@D)/$*.log,\
	    $(TOP_LAYOUT_ENV) TOP_SDC=constraints/$(TOP)_$*.sdc GATE_ODB=$< GATE_STAGE=$(1) GATE_MODE=$* GATE_DIR=$(@D) \
	    GATE_DRC_REPORT=$(TOP_DIR)/$(TOP_LAST_STAGE)/$(TOP_LAST_STAGE).drc.rpt GATE_TIMING_DIR=$(TOP_TIMING_DIR))
	@grep -h "^gate" $(@D)/$*.log
	@if grep -E "STA-[0-9]+.*(not found|matches no|no match)" $(@D)/$*.log; then \
	    echo "gate $*: a constraint matches nothing"; exit 1; fi
	@worst=$$(awk '/^(wns_ps|hold_wns_ps)/ {print $$2}' $(@D)/$*.slack | sort -g | head -1); \
	if awk "BEGIN {exit !($$worst < 0)}"; then \
	    if grep -q "^$(2)" signoff/pending 2>/dev/null; then echo "gate $*: negative slack, listed in signoff/pending"; \
	    else echo "gate $*: negative slack $$worst ps, not listed in signoff/pending"; exit 1; fi; fi
	@touch $@
endef

$(TOP_DIR)/gate/%.pass: $(TOP_PLACED) flow/ulcomb_top/gate.tcl constraints/$(TOP)_%.sdc
	$(call top_gate,place,$(TOP_PENDING_KEY)_place_slack)

# Routed timing of the top in each mode and corner, on the open extractor's parasitics
TOP_TIMING_DIR := $(TOP_DIR)/route_timing
TOP_ROUTED_SPEF := $(TOP_TIMING_DIR)/$(TOP).spef

$(TOP_ROUTED_SPEF): $(TOP_LAST).odb flow/common/routed_parasitics.tcl
	$(call routed_parasitics,$(TOP_LAST).def,$@,$(TOP_LAYOUT_ENV))

$(TOP_TIMING_DIR)/%.summary: $(TOP_ROUTED_SPEF) flow/common/routed_timing.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
	$(call routed_timing,$(TOP_LAST).def,$<,$(TOP),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),$(TOP_LAYOUT_ENV))

## top-hold-eco     buffers ahead of the routed top's ends that the open extractor shows short of hold at FF
# A design that sets TOP_PORT_CLOCK_LIMIT (ps) also resizes the clk leaf buffers of port
# registers beyond it from the mean arrival.
TOP_PORT_CLOCK_LIMIT ?=
# A design takes this stage by naming eco as TOP_LAST_STAGE.
.PHONY: top-hold-eco
top-hold-eco: $(TOP_DIR)/eco/$(TOP).odb

$(TOP_DIR)/eco/route.spef: $(TOP_ROUTED) flow/common/routed_parasitics.tcl
	$(call routed_parasitics,$(TOP_DIR)/route/$(TOP).def,$@,$(TOP_LAYOUT_ENV))

$(TOP_DIR)/eco/$(TOP).odb: $(TOP_DIR)/eco/route.spef flow/ulcomb_top/hold_eco.tcl flow/ulcomb_top/crossing_hold.tcl $(TOP_SDC_FUNC)
	$(call run_top_layout,flow/ulcomb_top/hold_eco.tcl,$(@D)/eco.log,\
	    $(TOP_LAYOUT_ENV) ROUTED_ODB=$(TOP_ROUTED) ECO_SPEF=$< STAGE_DIR=$(@D) TOP_PORT_CLOCK_LIMIT=$(TOP_PORT_CLOCK_LIMIT))

## top-route-timing setup and hold of the routed top in both modes at SS and FF, as sign-off reads it
.PHONY: top-route-timing
top-route-timing: $(foreach mode,func shift,$(foreach corner,SS FF,$(TOP_TIMING_DIR)/$(mode)_$(corner).summary))

$(TOP_DIR)/gate_route/%.pass: $(TOP_LAST).odb flow/ulcomb_top/gate.tcl constraints/$(TOP)_%.sdc \
    $(TOP_TIMING_DIR)/%_SS.summary $(TOP_TIMING_DIR)/%_FF.summary
	$(call top_gate,route,$(TOP_PENDING_KEY)_route_slack)

## top-gate-route   CI gate of the routed top in both modes
.PHONY: top-gate-route
top-gate-route: $(TOP_DIR)/gate_route/func.pass $(TOP_DIR)/gate_route/shift.pass

## top-ci           the top's flow at full size for CI: synthesis to routing, gates, early sign-off, check
.PHONY: top-ci
top-ci: top-synth top-equiv top-place $(TOP_DIR)/gate/func.pass $(TOP_DIR)/gate/shift.pass top-early check-floorplan-top \
    top-route $(TOP_LAST).odb top-gate-route top-equiv-route
