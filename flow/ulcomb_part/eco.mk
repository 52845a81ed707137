# The late change on the frozen routed partition: patched RTL, its synthesis, the ECO
# stage, views, GDS and the count of frozen cells left in place

ECO_DIR := $(BUILD)/ulcomb_part_eco
ECO_PATCHES := eco/psum_add_saturate.patch eco/top_bench_case_chain.patch eco/cases_saturate.patch
ECO_SOURCE := $(ECO_DIR)/source
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(PART_RTL))
ECO_INC = $(addprefix $(ECO_SOURCE)/,$(PART_INC))
ECO_NETLIST := $(ECO_DIR)/synth/ulcomb_part.v
ECO_FROZEN := $(BUILD)/ulcomb_part/route/ulcomb_part
ECO_ROUTED := $(ECO_DIR)/route/ulcomb_part
ECO_FINAL := $(ECO_DIR)/final/ulcomb_part
ECO_VIEWS := $(ECO_DIR)/abstract
ECO_MIN_UNMOVED := 95

# The recorded run of the change was made on 4 threads, and a layout repeats exactly only
# at one thread count.
ECO_THREADS := 4
$(ECO_DIR)/%: private LAYOUT_THREADS = $(ECO_THREADS)

## part-eco         the late change from the frozen routed partition to DEF, GDS and views
.PHONY: part-eco
part-eco: $(ECO_FINAL).gds $(ECO_DIR)/unmoved.pass $(ECO_DIR)/timing.txt $(ECO_VIEWS)/ulcomb_part.lef \
    $(ECO_VIEWS)/ulcomb_part_TT.lib $(ECO_VIEWS)/ulcomb_part_FF.lib

## part-eco-source  copy of the RTL, benches, model and cases with the ECO patches applied
.PHONY: part-eco-source
part-eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/inputs.sha: FORCE
	$(call content_stamp,$(shell find rtl tb model tests -type f | sort) $(ECO_PATCHES),)

# The frozen tree stays as it is; the patches land in a fresh copy each time.
$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs.sha
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/tests
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# Benches of the change: every run of both design files on the patched copy, and
# the runs that aim at saturated sums on the frozen RTL, where each must fail
ECO_TOP_JSON := designs/ulcomb_top_eco.json
ECO_TOP_RTL = $(call design_files,$(ECO_TOP_JSON))
ECO_TOP_INC = $(call design_includes,$(ECO_TOP_JSON))

.PHONY: part-eco-bench top-eco-bench part-eco-bench-frozen top-eco-bench-frozen

## part-eco-bench   the changed partition's bench, every run, on the patched copy
part-eco-bench: part-eco-source
	$(call run_bench,designs/ulcomb_part_eco.json,$(SIM_BUILD)/part_eco_bench,$(ECO_RTL),$(ECO_INC),pass)

## top-eco-bench    the changed top's bench, every run, on the patched copy
top-eco-bench: part-eco-source
	$(call run_bench,$(ECO_TOP_JSON),$(SIM_BUILD)/top_eco_bench,$(ECO_TOP_RTL),$(ECO_TOP_INC),pass)

## part-eco-bench-frozen  the changed partition's bench on the frozen RTL, where it must fail
part-eco-bench-frozen: BENCH_RUNS = +test=limits +seed=12 +psum=saturate
part-eco-bench-frozen: part-eco-source
	$(call run_bench,designs/ulcomb_part_eco.json,$(SIM_BUILD)/part_eco_bench_frozen,$(PART_RTL),$(PART_INC),fail)

## top-eco-bench-frozen  the changed top's saturation cases on the frozen RTL, each run of which must fail
# The case comp_change passes on the frozen RTL, so its run fails only if the case played
# after it is checked.
top-eco-bench-frozen: BENCH_RUNS = +test=datapath +then=sat_pos,sat_neg,sat_wrap,sat_limits;+test=sat_pos;\
    +test=sat_neg;+test=sat_wrap;+test=sat_limits;+test=comp_change +then=sat_limits
top-eco-bench-frozen: part-eco-source
	$(call run_bench,$(ECO_TOP_JSON),$(SIM_BUILD)/top_eco_bench_frozen,$(call design_files,designs/ulcomb_top.json),rtl/common,fail)

## part-eco-synth   synthesis of the patched partition, psum_add keeping its borders
.PHONY: part-eco-synth
part-eco-synth: $(ECO_NETLIST)

$(ECO_DIR)/synth/inputs.sha: FORCE | $(ECO_SOURCE)/applied
	$(call content_stamp,$(ECO_RTL) $(PART_JSON) $(PART_SDC_ALL) tools/synth.tcl,$(VT_LIST) $(DONT_USE) $(PART_KEEP_MODULES) $(SYNTH_LEAK_PRICE))

$(ECO_NETLIST): $(ECO_DIR)/synth/inputs.sha
	$(call run_synthesis,ulcomb_part,$(ECO_RTL),$(or $(ECO_INC),none),$(PART_SDC_FUNC),none,$(ECO_DIR)/synth,$(PART_KEEP_MODULES))

# The changed module's cells and the register pins at its border, as data for the stage
ECO_CONE := $(ECO_DIR)/cone/psum_add.tcl

$(ECO_CONE): $(ECO_NETLIST) flow/ulcomb_part/eco_cone.tcl flow/ulcomb_part/config.tcl
	$(call run_layout,flow/ulcomb_part/eco_cone.tcl,$(@D)/cone.log,ECO_NETLIST=$(ECO_NETLIST) ECO_CONE=$@)
	@grep -h "^eco cone" $(@D)/cone.log

## part-eco-route   the ECO stage: new cone in the fence, incremental routing, timing
.PHONY: part-eco-route
part-eco-route: $(ECO_ROUTED).odb

$(ECO_ROUTED).odb: $(ECO_FROZEN).odb $(ECO_CONE) flow/ulcomb_part/eco.tcl flow/ulcomb_part/config.tcl $(PART_SDC_ALL)
	$(call run_layout,flow/ulcomb_part/eco.tcl,$(@D)/eco.log,\
	    ECO_FROZEN_ODB=$< ECO_CONE=$(ECO_CONE) STAGE_DIR=$(@D) PART_SDC=$(PART_SDC_FUNC))
	@grep -h "^eco:" $(@D)/eco.log
	@cat $(@D)/eco.summary

# Worst setup and hold of the partition and into the module's registers, before and after
$(ECO_DIR)/timing.txt: $(ECO_ROUTED).odb $(ECO_FROZEN).odb $(ECO_CONE) flow/ulcomb_part/eco_timing.tcl
	$(call run_layout,flow/ulcomb_part/eco_timing.tcl,$(ECO_DIR)/timing_frozen.log,\
	    TIMING_ODB=$(ECO_FROZEN).odb TIMING_LABEL=frozen ECO_CONE=$(ECO_CONE) PART_SDC=$(PART_SDC_FUNC))
	$(call run_layout,flow/ulcomb_part/eco_timing.tcl,$(ECO_DIR)/timing_changed.log,\
	    TIMING_ODB=$(ECO_ROUTED).odb TIMING_LABEL=changed ECO_CONE=$(ECO_CONE) PART_SDC=$(PART_SDC_FUNC))
	@grep -h "^timing" $(ECO_DIR)/timing_frozen.log $(ECO_DIR)/timing_changed.log | tee $@

# Frozen standard cells left where they were, against the specification's 95%
$(ECO_DIR)/unmoved.pass: $(ECO_ROUTED).odb eco/compare_def.py
	@rm -f $@
	$(PYTHON) eco/compare_def.py $(ECO_FROZEN).def $(ECO_ROUTED).def --min-unmoved $(ECO_MIN_UNMOVED) \
	    | tee $(ECO_DIR)/unmoved.txt
	@grep -q "^PASS" $(ECO_DIR)/unmoved.txt
	@touch $@

## part-eco-unmoved-selftest  the count of unmoved cells fails on a DEF with every tenth cell shifted
.PHONY: part-eco-unmoved-selftest
part-eco-unmoved-selftest: $(ECO_ROUTED).odb eco/compare_def.py
	@mkdir -p $(ECO_DIR)/selftest
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && /PLACED \(/ && !/FILLER|DECAP/ && ++count % 10 == 0 { sub(/PLACED \( [0-9]+/, "PLACED ( 0") } { print }' \
	    $(ECO_ROUTED).def > $(ECO_DIR)/selftest/shifted.def
	@if $(PYTHON) eco/compare_def.py $(ECO_FROZEN).def $(ECO_DIR)/selftest/shifted.def \
	    --min-unmoved $(ECO_MIN_UNMOVED) > $(ECO_DIR)/selftest/unmoved.txt; then \
	    cat $(ECO_DIR)/selftest/unmoved.txt; echo "selftest: the count passed a DEF with every tenth cell moved"; exit 1; fi
	@grep "^FAIL\|^unmoved_pct" $(ECO_DIR)/selftest/unmoved.txt
	@echo "selftest: the count fails as it should"

## part-eco-final   routed DEF and GDS of the changed partition
.PHONY: part-eco-final
part-eco-final: $(ECO_FINAL).gds

$(ECO_FINAL).gds: $(ECO_ROUTED).odb flow/common/gds.py
	@mkdir -p $(@D)
	cp $(ECO_ROUTED).def $(ECO_FINAL).def
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def=$(ECO_FINAL).def -rd out=$@ \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    -rd gds="$(CELL_GDS)" -rd empty="fakeram_256x64" -r flow/common/gds.py > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }

## part-eco-abstract  LEF and per-corner Liberty of the changed partition, a session each
.PHONY: part-eco-abstract
part-eco-abstract: $(ECO_VIEWS)/ulcomb_part.lef $(ECO_VIEWS)/ulcomb_part_TT.lib $(ECO_VIEWS)/ulcomb_part_FF.lib

$(ECO_VIEWS)/ulcomb_part.lef: $(ECO_VIEWS)/ulcomb_part_SS.lib

$(ECO_VIEWS)/ulcomb_part_%.lib: $(ECO_ROUTED).odb flow/ulcomb_part/abstract.tcl tools/layout_hooks.tcl $(PART_SDC_ALL)
	$(call run_layout,flow/ulcomb_part/abstract.tcl,$(@D)/abstract_$*.log,\
	    VIEW_ODB=$< VIEW_STAGE=route STAGE_DIR=$(@D) PART_SDC=$(PART_SDC_FUNC) PART_VIEW_CORNER=$*)

## part-eco-equiv   prove the changed routed netlist equal to the patched RTL
.PHONY: part-eco-equiv
part-eco-equiv: $(ECO_DIR)/equiv_route/pass

$(ECO_DIR)/equiv_route/pass: $(ECO_ROUTED).odb
	@echo "equivalence: $(ECO_ROUTED).v"
	@tools/equiv.sh ulcomb_part $(ECO_DIR)/equiv_route $(ECO_ROUTED).v $(ECO_DIR)/synth/stages \
	    "$(LIBS_SS)" "$(ECO_RTL)" "$(or $(ECO_INC),none)" none scan_out

## part-eco-gate    CI gate of the changed routed partition in both modes
.PHONY: part-eco-gate
part-eco-gate: $(ECO_DIR)/gate/func.pass $(ECO_DIR)/gate/shift.pass

# Routed timing of the changed partition, read as for the frozen one
ECO_TIMING_DIR := $(ECO_DIR)/route_timing
ECO_ROUTED_SPEF := $(ECO_TIMING_DIR)/ulcomb_part.spef

$(ECO_ROUTED_SPEF): $(ECO_ROUTED).odb flow/common/routed_parasitics.tcl
	$(call routed_parasitics,$(ECO_ROUTED).def,$@,)

$(ECO_TIMING_DIR)/%.summary: $(ECO_ROUTED_SPEF) flow/common/routed_timing.tcl $(PART_SDC_ALL)
	$(call routed_timing,$(ECO_ROUTED).def,$<,ulcomb_part,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),)

$(ECO_DIR)/gate/%.pass: $(ECO_ROUTED).odb flow/ulcomb_part/gate.tcl $(PART_SDC_ALL) \
    $(ECO_TIMING_DIR)/%_SS.summary $(ECO_TIMING_DIR)/%_FF.summary
	@rm -f $@
	@mkdir -p $(@D)
	-$(call run_layout,flow/ulcomb_part/gate.tcl,$(@D)/$*.log,\
	    GATE_ODB=$< GATE_STAGE=route GATE_SDC=constraints/ulcomb_part_$*.sdc GATE_MODE=$* GATE_DIR=$(@D) \
	    GATE_DRC_REPORT=$(ECO_DIR)/route/eco.drc.rpt GATE_TIMING_DIR=$(ECO_TIMING_DIR))
	@grep -h "^gate" $(@D)/$*.log
	@if grep -E "STA-(0349|0350|0351|0352|0353|0366)|not found" $(@D)/$*.log; then \
	    echo "gate $*: a constraint matches nothing"; exit 1; fi
	@grep -q "^gate $*: 0 failures" $(@D)/$*.log
	@touch $@

## part-eco-netlist-diff  eco/netlist_changes.txt and the removed cells for [frozen], from both routed netlists
.PHONY: part-eco-netlist-diff
part-eco-netlist-diff: $(ECO_ROUTED).odb eco/netlist_diff.py
	$(PYTHON) eco/netlist_diff.py $(ECO_FROZEN).v $(ECO_ROUTED).v eco/netlist_changes.txt \
	    --except-toml eco/frozen_except.toml

## top-eco-final    the frozen top's own layout with the changed partition's GDS merged in
ECO_TOP := $(BUILD)/ulcomb_top_eco/final/ulcomb_top

.PHONY: top-eco-final
top-eco-final: $(ECO_TOP).gds $(ECO_TOP).def

# The changed top's own layout is the frozen one, in a file of its own, so that the
# sign-off of the change compares its final layout with the frozen start.
$(ECO_TOP).def: $(BUILD)/ulcomb_top/final/ulcomb_top.def
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP).gds: $(BUILD)/ulcomb_top/final/ulcomb_top.def $(ECO_FINAL).gds $(ECO_VIEWS)/ulcomb_part.lef \
    flow/common/gds.py flow/ulcomb_top/gds_merge.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def=$< -rd out=$(ECO_TOP).cells.gds \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(ECO_VIEWS)/ulcomb_part.lef)" \
	    -rd gds="$(CELL_GDS)" -rd empty="fakeram_256x64 ulcomb_part" -r flow/common/gds.py > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -rd top=$(ECO_TOP).cells.gds -rd block=$(ECO_FINAL).gds -rd out=$@ \
	    -r flow/ulcomb_top/gds_merge.py >> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	rm -f $(ECO_TOP).cells.gds

## top-eco-unchanged  the changed top's own layout equals the frozen top's, byte for byte, with
##                    a bad case (one cell moved) that must fail
# Sign-off's frozen check stops when the start equals the final layout, which is what the
# change intends for the top, so this comparison stands in for it.
.PHONY: top-eco-unchanged
top-eco-unchanged: $(ECO_TOP).def
	@mkdir -p $(BUILD)/ulcomb_top_eco/unchanged
	@if cmp -s $(BUILD)/ulcomb_top/final/ulcomb_top.def $(ECO_TOP).def; then \
	    echo "PASS top unchanged: $$(sha256sum < $(ECO_TOP).def | cut -c1-12), the frozen top's DEF"; \
	else echo "FAIL top unchanged: the changed top's DEF differs from the frozen one"; exit 1; fi
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && /PLACED \(/ && !done { sub(/PLACED \( [0-9]+/, "PLACED ( 0"); done = 1 } { print }' \
	    $(ECO_TOP).def > $(BUILD)/ulcomb_top_eco/unchanged/moved.def
	@if cmp -s $(BUILD)/ulcomb_top/final/ulcomb_top.def $(BUILD)/ulcomb_top_eco/unchanged/moved.def; then \
	    echo "selftest: the comparison passed a DEF with one cell moved"; exit 1; fi
	@echo "selftest: a DEF with one cell moved fails the comparison, as it should"
