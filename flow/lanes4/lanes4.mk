# Derivative for one 50 MHz carrier: release 1.0's function with the saturating partial-sum
# add from the start and four multiply lanes per partition (32 cycles a vector). Its RTL,
# benches, model and cases are a copy of the tree with the derivative's patches applied;
# the tree itself stays release 1.0's.

L4_SOURCE := $(BUILD)/lanes4/source
L4_PATCHES := eco/psum_add_saturate.patch lanes4/lanes4.patch lanes4/cfg_match_rtl.patch eco/top_bench_case_chain.patch lanes4/top_bench_cases.patch lanes4/cfg_match_bench.patch

## lanes4-source    copy of the RTL, benches, model and cases with the derivative's patches applied
.PHONY: lanes4-source
lanes4-source: $(L4_SOURCE)/applied

$(L4_SOURCE)/inputs.sha: FORCE
	$(call content_stamp,$(shell find rtl tb model tests -type f | sort) $(L4_PATCHES),)

# The copy is made beside the old one and swapped in, so that a run reading the old
# copy finds every file in place.
$(L4_SOURCE)/applied: $(L4_SOURCE)/inputs.sha
	rm -rf $(L4_SOURCE).next
	mkdir -p $(L4_SOURCE).next
	cp -r rtl tb model tests $(L4_SOURCE).next/
	for patch in $(L4_PATCHES); do patch -d $(L4_SOURCE).next -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	for folder in rtl tb model tests; do \
	    rm -rf $(L4_SOURCE)/$$folder.old; \
	    if [ -d $(L4_SOURCE)/$$folder ]; then mv $(L4_SOURCE)/$$folder $(L4_SOURCE)/$$folder.old; fi; \
	    mv $(L4_SOURCE).next/$$folder $(L4_SOURCE)/$$folder; \
	    rm -rf $(L4_SOURCE)/$$folder.old; \
	done
	rm -rf $(L4_SOURCE).next
	@touch $@

# Both levels run release 1.0's flow, pointed at the derivative's design files, settings
# and build folders.
L4_PART_DIR := $(BUILD)/ulcomb_part_lanes4
L4_TOP_DIR := $(BUILD)/ulcomb_top_lanes4
L4_PART_VARS = PART_DIR=$(L4_PART_DIR) PART_JSON=designs/ulcomb_part_lanes4.json \
    PART_SETTINGS=flow/lanes4/part.tcl PART_SIGNOFF=signoff/ulcomb_part_lanes4.toml
L4_TOP_RTL = $(filter-out $(L4_SOURCE)/rtl/part/%,$(call design_files,designs/ulcomb_top_lanes4.json)) \
    $(L4_SOURCE)/rtl/part/ulcomb_part.v
L4_TOP_VARS = $(L4_PART_VARS) TOP_DIR=$(L4_TOP_DIR) TOP_JSON=designs/ulcomb_top_lanes4.json \
    TOP_RTL="$(L4_TOP_RTL)" PART_ABSTRACT=$(L4_PART_DIR)/abstract PART_GDS=$(L4_PART_DIR)/final/ulcomb_part.gds \
    TOP_SIGNOFF=signoff/ulcomb_top_lanes4.toml TOP_PENDING_KEY=lanes4_top CHECK_DIR=$(BUILD)/checks_lanes4 TOP_LAST_STAGE=eco \
    TOP_PORT_CLOCK_LIMIT=25

## lanes4-part-STEP  a step of the partition flow for the derivative (lanes4-part-final, lanes4-part-ci, ...)
## lanes4-top-STEP   a step of the top flow for the derivative (lanes4-top-final, lanes4-top-ci, ...)
.PHONY: lanes4-part-% lanes4-top-%
lanes4-part-%: lanes4-source
	$(MAKE) part-$* $(L4_PART_VARS)

lanes4-top-%: lanes4-source
	$(MAKE) top-$* $(L4_TOP_VARS)

## lanes4-bank-trial  the derivative partition to routing with the facing_rows bank arrangement, for its bank-placement record
.PHONY: lanes4-bank-trial
lanes4-bank-trial: lanes4-source
	$(MAKE) part-route part-route-timing $(L4_PART_VARS) PART_DIR=$(BUILD)/ulcomb_part_lanes4_facing_rows \
	    PART_SETTINGS="flow/lanes4/part.tcl flow/lanes4/part_facing_rows.tcl"

# The project's own checks on the derivative, on its sign-off outputs and its latest
# layouts, each in its own folder
L4_SIGNOFF_PART := $(BUILD)/signoff/ulcomb_part_lanes4
L4_SIGNOFF_TOP := $(BUILD)/signoff/ulcomb_top_lanes4
L4_CHECK_VARS = $(L4_TOP_VARS) PART_SIGNOFF_OUT=$(L4_SIGNOFF_PART) TOP_SIGNOFF_OUT=$(L4_SIGNOFF_TOP) \
    TIMING_PART_ABSTRACT=$(L4_PART_DIR)/abstract FLAT_DIR=$(BUILD)/checks-timing/flat_lanes4 \
    CLOCKS_DIR=$(BUILD)/checks-timing/port_clocks_lanes4 SHARE_DIR=$(BUILD)/checks-timing/share_lanes4 \
    TIMING_PART_DEF=$(L4_PART_DIR)/route/ulcomb_part.def TIMING_TOP_DIR=$(L4_TOP_DIR)/eco \
    PART_PLACED_DEF=$(L4_PART_DIR)/place/ulcomb_part.def

## lanes4-scan      scan shift through every chain of the derivative's routed netlists
## lanes4-xprop     four-state reset runs of the derivative's RTL
.PHONY: lanes4-scan lanes4-xprop lanes4-checks lanes4-checks-layout
lanes4-scan:
	$(MAKE) scan SCAN_PART_NETLIST=$(L4_PART_DIR)/route/ulcomb_part.v SCAN_TOP_NETLIST=$(L4_TOP_DIR)/eco/ulcomb_top.v \
	    SCAN_BUILD=$(BUILD)/scan_lanes4

lanes4-xprop: lanes4-source
	$(MAKE) xprop SIM_PART_RTL="$(call design_files,designs/ulcomb_part_lanes4.json)" \
	    SIM_TOP_RTL="$(call design_files,designs/ulcomb_top_lanes4.json)" \
	    SIM_INCLUDE=$(L4_SOURCE)/rtl/common SIM_BUILD=$(BUILD)/sim_lanes4

## lanes4-checks-layout  floorplan and scan targets of both placed derivative levels
lanes4-checks-layout: lanes4-source
	$(MAKE) -k check-floorplan $(L4_CHECK_VARS)

## lanes4-checks    the project's own checks on the derivative's sign-off outputs and layouts
lanes4-checks: lanes4-scan lanes4-xprop lanes4-checks-layout
	$(MAKE) -k flat-timing port-clocks cell-share $(L4_CHECK_VARS)
