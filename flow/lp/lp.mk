# Power recovery respin of the partition (release 1.3): the late change's RTL through the
# partition flow again, with spare clusters, a clock tree built for power and a recovery
# stage on the routed database. The released flows and settings stay as they are.

LP_PART_DIR := $(BUILD)/ulcomb_part_lp
LP_SOURCE := $(LP_PART_DIR)/source
LP_PATCHES = $(ECO_PATCHES) lp/lane_gate.patch

## lp-source        copy of the RTL, benches, model and cases with the late change's and the respin's patches
.PHONY: lp-source
lp-source: $(LP_SOURCE)/applied

$(LP_SOURCE)/inputs.sha: FORCE
	$(call content_stamp,$(shell find rtl tb model tests -type f | sort) $(LP_PATCHES),)

$(LP_SOURCE)/applied: $(LP_SOURCE)/inputs.sha
	rm -rf $(LP_SOURCE)/rtl $(LP_SOURCE)/tb $(LP_SOURCE)/model $(LP_SOURCE)/tests
	cp -r rtl tb model tests $(LP_SOURCE)/
	for patch in $(LP_PATCHES); do patch -d $(LP_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

LP_RTL = $(call design_files,designs/ulcomb_part_lp.json)
LP_INC = $(call design_includes,designs/ulcomb_part_lp.json)

## lp-bench         the respin's bench, every run of the design file, on its patched copy
.PHONY: lp-bench
lp-bench: lp-source
	$(call run_bench,designs/ulcomb_part_lp.json,$(SIM_BUILD)/part_lp_bench,$(LP_RTL),$(LP_INC),pass)

LP_SETTINGS := flow/lp/part.tcl flow/lp/top_edge.tcl
# The respin's flow keeps each port's timing near the released partition's (its flow
# constraints); sign-off judges it on the partition's own.
LP_SDC_ALL := constraints/ulcomb_part_lp_flow.sdc constraints/ulcomb_part_lp_port_slack.tcl constraints/ulcomb_part_lp_top_slack.tcl \
    constraints/ulcomb_part_func.sdc \
    constraints/ulcomb_part_shift.sdc constraints/ulcomb_part_io.sdc
# Files that the recovery stage reads beside its script
LP_RECOVER_INPUTS := flow/lp/recover_cells.tcl flow/lp/port_clocks.tcl \
    tests/cases_lp/released_clocks_ss.txt tests/cases_lp/released_clocks_ff.txt
LP_PART_VARS = PART_DIR=$(LP_PART_DIR) PART_JSON=designs/ulcomb_part_lp.json PART_SETTINGS="$(LP_SETTINGS)" \
    PART_SDC_FUNC=constraints/ulcomb_part_lp_flow.sdc PART_SDC_ALL="$(LP_SDC_ALL)" \
    PART_PLACE_TCL=flow/lp/place.tcl PART_CLOCK_TCL=flow/lp/clock.tcl PART_RECOVER_TCL=flow/lp/recover.tcl PART_FINAL_STAGE=recover \
    PART_RECOVER_INPUTS="$(LP_RECOVER_INPUTS)" \
    PART_DRC_REPORTS="$(LP_PART_DIR)/recover/recover.drc.rpt $(LP_PART_DIR)/recover/recover.saved.drc.rpt" \
    PART_VIEW_STAGE=recover PART_SIGNOFF=signoff/ulcomb_part_lp.toml \
    PART_ABSTRACT_SETTINGS=flow/lp/abstract_settings.tcl PART_ABSTRACT_INPUTS="flow/lp/top_edge.tcl flow/lp/abstract_corridors.py"

## lp-part-STEP     a step of the partition flow for the respin (lp-part-final, lp-part-recover, ...)
.PHONY: lp-part-%
lp-part-%: lp-source
	$(MAKE) part-$* $(LP_PART_VARS)

# The views are written on the partition's own constraints. A view's minimum period
# counts the port paths against their budgets, and on the flow's tighter ones the
# respin's read 678.69 ps, over the period of 678.168 ps, where the top checks it. Only
# the views take them: a stage that the views find out of date is laid out again on the
# flow's budgets.
.PHONY: lp-part-abstract
lp-part-abstract: lp-source
	$(MAKE) part-abstract $(LP_PART_VARS) PART_VIEW_SDC=constraints/ulcomb_part_func.sdc

# The top that takes the respin: the top with per-layer scaling as it is, its GDS merged with
# the respun partition's, and its benches on RTL with the respin's partition
LP_TOP_DIR := $(BUILD)/ulcomb_top_lp
LP_TOP_SOURCE := $(LP_TOP_DIR)/source
LP_TOP_PATCHES = $(SC_PATCHES) lp/lane_gate.patch
LP_TOP_JSON := designs/ulcomb_top_lp.json
LP_PART_LEF = $(LP_PART_DIR)/abstract/ulcomb_part.lef
LP_PART_GDS = $(LP_PART_DIR)/final/ulcomb_part.gds
LP_TOP_START := $(BUILD)/ulcomb_top_scale/final

## lp-top-source    copy of the RTL, benches, model and cases for the top with the respin's partition
.PHONY: lp-top-source
lp-top-source: $(LP_TOP_SOURCE)/applied

$(LP_TOP_SOURCE)/inputs.sha: FORCE
	$(call content_stamp,$(shell find rtl tb model tests -type f | sort) $(LP_TOP_PATCHES),)

$(LP_TOP_SOURCE)/applied: $(LP_TOP_SOURCE)/inputs.sha
	rm -rf $(LP_TOP_SOURCE)/rtl $(LP_TOP_SOURCE)/tb $(LP_TOP_SOURCE)/model $(LP_TOP_SOURCE)/tests
	cp -r rtl tb model tests $(LP_TOP_SOURCE)/
	for patch in $(LP_TOP_PATCHES); do patch -d $(LP_TOP_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

## lp-top-bench     the top's bench, every run, with the respin's partition RTL
.PHONY: lp-top-bench
lp-top-bench: lp-top-source
	$(call run_bench,$(LP_TOP_JSON),$(SIM_BUILD)/top_lp_bench,$(call design_files,$(LP_TOP_JSON)),$(call design_includes,$(LP_TOP_JSON)),pass)

## lp-top-final     the top DEF with per-layer scaling and its GDS merged with the respun partition's
.PHONY: lp-top-final
lp-top-final: $(LP_TOP_DIR)/final/ulcomb_top.gds lp-top-source

$(LP_TOP_DIR)/final/ulcomb_top.gds: $(LP_TOP_START)/ulcomb_top.gds $(LP_PART_GDS) $(LP_PART_LEF) flow/common/gds.py flow/ulcomb_top/gds_merge.py
	@mkdir -p $(@D)
	cp $(LP_TOP_START)/ulcomb_top.def $(@D)/ulcomb_top.def
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def=$(@D)/ulcomb_top.def -rd out=$(@D)/ulcomb_top.cells.gds \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(LP_PART_LEF))" \
	    -rd gds="$(CELL_GDS)" -rd empty="fakeram_256x64 ulcomb_part" -r flow/common/gds.py > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -rd top=$(@D)/ulcomb_top.cells.gds -rd block=$(LP_PART_GDS) -rd out=$@ \
	    -r flow/ulcomb_top/gds_merge.py >> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	rm -f $(@D)/ulcomb_top.cells.gds

## lp-top-unchanged the top's DEF byte for byte that of the top with per-layer scaling, with a bad case that must fail
.PHONY: lp-top-unchanged
lp-top-unchanged: $(LP_TOP_DIR)/final/ulcomb_top.gds
	@cmp $(LP_TOP_START)/ulcomb_top.def $(LP_TOP_DIR)/final/ulcomb_top.def \
	    && echo "PASS lp_top_unchanged: DEF $$(sha256sum < $(LP_TOP_DIR)/final/ulcomb_top.def | cut -c1-12) equals the top with per-layer scaling" \
	    || { echo "FAIL lp_top_unchanged: the top's DEF differs from the top with per-layer scaling"; exit 1; }
	@sed '0,/^COMPONENTS/s//COMPONENTS/; 0,/ PLACED ( [0-9]* /s// PLACED ( 1 /' $(LP_TOP_DIR)/final/ulcomb_top.def > $(LP_TOP_DIR)/final/moved.def; \
	if cmp -s $(LP_TOP_START)/ulcomb_top.def $(LP_TOP_DIR)/final/moved.def; then \
	    echo "selftest: the comparison passed a moved cell"; exit 1; else echo "selftest moved cell: fails as expected"; fi

# The project's own checks that the respin is a drop-in
LP_CHECK_DIR := $(BUILD)/checks_lp

## lp-lef-compare   the respun partition's abstract against the released one: pins, supply pins, obstructions
.PHONY: lp-lef-compare lp-lef-compare-selftest
lp-lef-compare:
	$(MAKE) lp-part-abstract
	python3 checks/lef_compare.py $(BUILD)/ulcomb_part_eco/abstract/ulcomb_part.lef $(LP_PART_LEF) ulcomb_part --pending signoff/pending

# The check must fail when one supply strap of the released abstract moves by one
# track, as a respin's grid would if its straps moved.
lp-lef-compare-selftest:
	@mkdir -p $(LP_CHECK_DIR)
	@awk '/PIN VDD/ { pin = 1 } pin && /^ *RECT / && !done { $$3 = sprintf("%.3f", $$3 + 0.072); $$5 = sprintf("%.3f", $$5 + 0.072); done = 1 } { print }' \
	    $(BUILD)/ulcomb_part_eco/abstract/ulcomb_part.lef > $(LP_CHECK_DIR)/moved_strap.lef
	@if python3 checks/lef_compare.py $(BUILD)/ulcomb_part_eco/abstract/ulcomb_part.lef $(LP_CHECK_DIR)/moved_strap.lef ulcomb_part \
	    > $(LP_CHECK_DIR)/moved_strap.log; then echo "selftest: the comparison passed a moved strap"; exit 1; fi
	@grep -q "^FAIL lef_compare supply pins" $(LP_CHECK_DIR)/moved_strap.log && echo "selftest moved strap: fails as expected"

## lp-edge-reference the top's signal wires inside the partition's outline, from the top DEF with per-layer scaling, into flow/lp/top_edge.tcl
# The committed edge reference (top_edge.tcl) is written from the top with per-layer
# scaling as it now stands, with the mended CFG_MATCH. The committed port budgets
# (ulcomb_part_lp_top_slack.tcl) were written by lp-port-reference at commit 1e7cb8b from
# release 1.2's top: at every one of the 476 partition pins, the allowance that they give
# (half the top's slack less 4 ps) stays at least 7.7 ps below the mended top's slack
# there, as lp-port-reference wrote it at commit 405f89e (least at psum_out_layer[0]:
# 12.2 ps against 19.9 ps), so a respin that meets them leaves the mended top at least
# that much at each pin on the router's extraction. Budgets written from the mended top
# are tighter at 198 pins.
.PHONY: lp-edge-reference
lp-edge-reference: $(LP_TOP_START)/ulcomb_top.gds
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def=$(LP_TOP_START)/ulcomb_top.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(BUILD)/ulcomb_part_eco/abstract/ulcomb_part.lef)" \
	    -rd macro=ulcomb_part -rd layers="M3 M4 M5 M6" -rd grow=0.02 -rd inward=0.3 -rd gap=0.05 -rd depth=1.0 -rd out=flow/lp/top_edge.tcl -r flow/lp/top_edge.py \
	    > $(BUILD)/lp_top_edge.log 2>&1 || { tail -20 $(BUILD)/lp_top_edge.log; exit 1; }
	@grep "^top_edge" $(BUILD)/lp_top_edge.log

## lp-edge-spacing  the respun partition's final wiring against the top's wires in each instance's outline, on
##                  each layer's spacing rule; LP_EDGE_TOP_DEF names the top's DEF
# The recovery stage's DEF is the final one (part-final copies it), and CI has it.
LP_EDGE_TOP_DEF ?= $(LP_TOP_START)/ulcomb_top.def
LP_FINAL_DEF := $(LP_PART_DIR)/recover/ulcomb_part.def

.PHONY: lp-edge-spacing lp-edge-spacing-selftest
lp-edge-spacing:
	@mkdir -p $(LP_CHECK_DIR)
	python3 checks/edge_spacing.py $(LP_FINAL_DEF) $(LP_EDGE_TOP_DEF) $(TECH_LEF) ulcomb_part \
	    --out $(LP_CHECK_DIR)/edge_spacing.rpt

# The check must fail when a wire of psum_out_data[42] is laid over the pin of
# psum_out_data[44] next to it, where the top's wire of that pin's net lands.
lp-edge-spacing-selftest:
	@mkdir -p $(LP_CHECK_DIR)
	@awk '/^ *- / { net = ($$2 == "psum_out_data[42]") } net && /\+ ROUTED/ && !/;$$/ && !done { print; print "      NEW M6 ( 215250 65104 ) ( 215730 * )"; done = 1; next } { print }' \
	    $(LP_FINAL_DEF) > $(LP_CHECK_DIR)/wire_on_pin.def
	@if python3 checks/edge_spacing.py $(LP_CHECK_DIR)/wire_on_pin.def $(LP_EDGE_TOP_DEF) $(TECH_LEF) ulcomb_part \
	    > $(LP_CHECK_DIR)/wire_on_pin.log; then echo "selftest: the check passed a wire over another net's pin"; exit 1; fi
	@grep -q "^SHORT .* M6 psum_out_data\[42\]" $(LP_CHECK_DIR)/wire_on_pin.log \
	    && { grep "^SHORT" $(LP_CHECK_DIR)/wire_on_pin.log; echo "selftest wire on a pin: fails as expected"; }

## lp-port-reference the released changed partition's setup slack at each port, and the top's through each
##                  partition pin, into constraints/ulcomb_part_lp_port_slack.tcl and ulcomb_part_lp_top_slack.tcl
.PHONY: lp-port-reference
lp-port-reference: $(BUILD)/ulcomb_part_eco/route/ulcomb_part.odb $(LP_TOP_START)/ulcomb_top.gds
	$(call run_layout,flow/lp/port_slack.tcl,$(BUILD)/lp_port_slack/port_slack.log,\
	    VIEW_ODB=$< OUT=constraints/ulcomb_part_lp_port_slack.tcl)
	@grep "^port_slack" $(BUILD)/lp_port_slack/port_slack.log
	$(call run_layout,flow/lp/top_port_slack.tcl,$(BUILD)/lp_port_slack/top_port_slack.log,\
	    $(SC_LAYOUT_ENV) VIEW_ODB=$(SC_ECO)/ulcomb_top.odb OUT=constraints/ulcomb_part_lp_top_slack.tcl)
	@grep "^top_port_slack" $(BUILD)/lp_port_slack/top_port_slack.log

## lp-check-floorplan floorplan and scan targets of the placed respin
.PHONY: lp-check-floorplan
lp-check-floorplan:
	$(call run_floorplan_check,ulcomb_part,$(LP_PART_DIR)/place/ulcomb_part.def,flow/lp,$(MACRO_LEFS),$(LP_CHECK_DIR)/floorplan.log)

## lp-spare-reach   every logic cell of the routed respin within 30 um of a spare cluster
LP_SPARE_REACH_UM := 30

.PHONY: lp-spare-reach lp-spare-reach-selftest
lp-spare-reach:
	python3 checks/spare_reach.py $(LP_PART_DIR)/recover/ulcomb_part.def $(LP_SPARE_REACH_UM) $(CELL_LEFS) $(MACRO_LEFS)

# The check must fail when every other cluster is taken out.
lp-spare-reach-selftest:
	@mkdir -p $(LP_CHECK_DIR)
	@grep -v -E '^ *- spare_cluster[0-9]*[13579]_' $(LP_PART_DIR)/recover/ulcomb_part.def > $(LP_CHECK_DIR)/half_spares.def
	@if python3 checks/spare_reach.py $(LP_CHECK_DIR)/half_spares.def $(LP_SPARE_REACH_UM) $(CELL_LEFS) $(MACRO_LEFS) \
	    > $(LP_CHECK_DIR)/half_spares.log; then echo "selftest: the check passed half the clusters"; exit 1; fi
	@grep "^FAIL spare_reach" $(LP_CHECK_DIR)/half_spares.log && echo "selftest half the clusters: fails as expected"

## lp-clock-rules   clock arrivals of the respin's sign-off outputs against the released partition's
## lp-clock-rules-flow the same on the open extractor's parasitics of the recovered layout, for CI
## lp-clock-reference the released partition's reference, from its sign-off outputs, into tests/cases_lp
LP_SIGNOFF_PART := $(BUILD)/signoff/ulcomb_part_lp
LP_RELEASED_PART := $(BUILD)/signoff/ulcomb_part_eco
LP_CLOCK_REFERENCE := tests/cases_lp

.PHONY: lp-clock-rules lp-clock-rules-flow lp-clock-rules-selftest lp-clock-reference
define lp_clock_rules
	@mkdir -p $(3)
	@for corner in SS FF; do \
	    $(call clock_session,ulcomb_part,$${corner},route,$(1),$(2),$(3)); \
	    [ $$status -eq 0 ] || exit 1; \
	done
	python3 checks/clock_rules.py $(LP_CLOCK_REFERENCE) $(3)
endef

lp-clock-rules:
	$(call lp_clock_rules,$(LP_SIGNOFF_PART)/layout/final.v,$(LP_SIGNOFF_PART)/parasitics/$${corner}.spef,$(LP_CHECK_DIR)/clocks_lp)

lp-clock-rules-flow:
	$(MAKE) lp-part-route-timing
	$(call lp_clock_rules,$(LP_PART_DIR)/recover/ulcomb_part.v,$(LP_PART_DIR)/route_timing/ulcomb_part.spef,$(LP_CHECK_DIR)/clocks_flow)

lp-clock-reference:
	@mkdir -p $(LP_CHECK_DIR)/clocks_released
	@for corner in SS FF; do \
	    $(call clock_session,ulcomb_part,$${corner},route,$(LP_RELEASED_PART)/layout/final.v,$(LP_RELEASED_PART)/parasitics/$${corner}.spef,$(LP_CHECK_DIR)/clocks_released); \
	    [ $$status -eq 0 ] || exit 1; \
	done
	python3 checks/clock_rules.py --reference $(LP_CHECK_DIR)/clocks_released $(LP_CLOCK_REFERENCE)

# The rules must fail when every register of the respin arrives 4 ps later. They take the
# arrivals of lp-clock-rules, or of lp-clock-rules-flow with LP_CLOCKS_UNDER_TEST=clocks_flow.
LP_CLOCKS_UNDER_TEST ?= clocks_lp
lp-clock-rules-selftest:
	@mkdir -p $(LP_CHECK_DIR)/clocks_late
	@for corner in ss ff; do \
	    awk '{ $$3 = sprintf("%.2f", $$3 + 4.0); print }' $(LP_CHECK_DIR)/$(LP_CLOCKS_UNDER_TEST)/ulcomb_part_$$corner.arrivals \
	        > $(LP_CHECK_DIR)/clocks_late/ulcomb_part_$$corner.arrivals; \
	done
	@if python3 checks/clock_rules.py $(LP_CLOCK_REFERENCE) $(LP_CHECK_DIR)/clocks_late > $(LP_CHECK_DIR)/clocks_late.log; then \
	    echo "selftest: the rules passed a late clock"; exit 1; fi
	@grep "^FAIL clock_rules mean" $(LP_CHECK_DIR)/clocks_late.log | head -1 && echo "selftest late clock: fails as expected"

## lp-scan          scan shift through every chain of the respun partition and of the top with it
## lp-xprop         four-state reset runs of the respun partition's RTL and of the top with it
.PHONY: lp-scan lp-xprop lp-equiv-late-change
lp-scan:
	$(MAKE) scan SCAN_PART_NETLIST=$(LP_PART_DIR)/recover/ulcomb_part.v \
	    SCAN_TOP_NETLIST=$(BUILD)/ulcomb_top_scale/eco/ulcomb_top.v SCAN_BUILD=$(BUILD)/scan_lp

lp-xprop: lp-source lp-top-source
	$(MAKE) xprop SIM_PART_RTL="$(call design_files,designs/ulcomb_part_lp.json)" \
	    SIM_TOP_RTL="$(call design_files,$(LP_TOP_JSON))" SIM_INCLUDE=$(LP_SOURCE)/rtl/common SIM_BUILD=$(BUILD)/sim_lp

## lp-equiv-late-change the respin's synthesized netlist against the late change's RTL
# The lane and layer-sum registers hold outside the schedule's window where the late
# change's load, so this comparison is expected to name those registers and no others.
lp-equiv-late-change: lp-source part-eco-source
	-tools/equiv.sh ulcomb_part $(LP_PART_DIR)/equiv_late_change $(LP_PART_DIR)/synth/ulcomb_part.v \
	    $(LP_PART_DIR)/synth/stages "$(LIBS_SS)" "$(ECO_RTL)" "$(or $(ECO_INC),none)" none

# The project's own checks on the respin, on its sign-off outputs and layouts, each in
# its own folder
LP_SIGNOFF_TOP := $(BUILD)/signoff/ulcomb_top_lp
LP_CHECK_VARS = PART_SIGNOFF_OUT=$(LP_SIGNOFF_PART) TOP_SIGNOFF_OUT=$(LP_SIGNOFF_TOP) \
    TIMING_PART_ABSTRACT=$(LP_PART_DIR)/abstract FLAT_DIR=$(BUILD)/checks-timing/flat_lp \
    CLOCKS_DIR=$(BUILD)/checks-timing/port_clocks_lp SHARE_DIR=$(BUILD)/checks-timing/share_lp \
    TIMING_PART_DEF=$(LP_PART_DIR)/recover/ulcomb_part.def TIMING_TOP_DIR=$(BUILD)/ulcomb_top_scale/eco

## lp-checks        the project's own checks on the respin's sign-off outputs and layouts
.PHONY: lp-checks
lp-checks:
	$(MAKE) -k lp-scan lp-xprop lp-check-floorplan lp-spare-reach lp-clock-rules lp-lef-compare lp-top-unchanged \
	    lp-edge-spacing flat-timing port-clocks cell-share $(LP_CHECK_VARS)
