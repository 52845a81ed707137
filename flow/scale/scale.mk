# Per-layer output scaling, a functional ECO on the routed top of the late change.
# Its RTL, benches, model and cases are a copy of the tree with the late change's
# patches and the scaling patches applied; the tree and the late change stay as they are.

SC_DIR := $(BUILD)/ulcomb_top_scale
SC_SOURCE := $(SC_DIR)/source
SC_PATCHES = $(ECO_PATCHES) $(wildcard eco/lshift_rtl.patch eco/cfg_match_rtl.patch eco/lshift_bench.patch eco/cfg_match_bench.patch eco/lshift_cases.patch)
SC_JSON := designs/ulcomb_top_scale.json

## scale-source     copy of the RTL, benches, model and cases with the late change's and the scaling patches applied
.PHONY: scale-source
scale-source: $(SC_SOURCE)/applied

$(SC_SOURCE)/inputs.sha: FORCE
	$(call content_stamp,$(shell find rtl tb model tests -type f | sort) $(SC_PATCHES),)

# The copy is made beside the old one and swapped in, so that a run reading the old
# copy finds every file in place.
$(SC_SOURCE)/applied: $(SC_SOURCE)/inputs.sha
	rm -rf $(SC_SOURCE).next
	mkdir -p $(SC_SOURCE).next
	cp -r rtl tb model tests $(SC_SOURCE).next/
	for patch in $(SC_PATCHES); do patch -d $(SC_SOURCE).next -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	for folder in rtl tb model tests; do \
	    rm -rf $(SC_SOURCE)/$$folder.old; \
	    if [ -d $(SC_SOURCE)/$$folder ]; then mv $(SC_SOURCE)/$$folder $(SC_SOURCE)/$$folder.old; fi; \
	    mv $(SC_SOURCE).next/$$folder $(SC_SOURCE)/$$folder; \
	    rm -rf $(SC_SOURCE)/$$folder.old; \
	done
	rm -rf $(SC_SOURCE).next
	@touch $@

SC_RTL = $(call design_files,$(SC_JSON))
SC_INC = $(call design_includes,$(SC_JSON))

# The top's own flow steps, pointed at the patched copy and the changed partition's views
SC_TOP_RTL = $(filter-out $(SC_SOURCE)/rtl/part/%,$(SC_RTL)) $(SC_SOURCE)/rtl/part/ulcomb_part.v
SC_TOP_VARS = TOP_DIR=$(SC_DIR) TOP_JSON=$(SC_JSON) TOP_RTL="$(SC_TOP_RTL)" \
    PART_ABSTRACT=$(BUILD)/ulcomb_part_eco/abstract PART_GDS=$(BUILD)/ulcomb_part_eco/final/ulcomb_part.gds \
    TOP_SIGNOFF=signoff/ulcomb_top_scale.toml TOP_PENDING_KEY=scale_top CHECK_DIR=$(BUILD)/checks_scale

## scale-synth      synthesis of the patched top, partitions as black boxes, at the slow corner
## scale-equiv      prove the patched top's netlist equal to its RTL
.PHONY: scale-synth scale-equiv
scale-synth: scale-source
	$(MAKE) top-synth $(SC_TOP_VARS)

scale-equiv: scale-source
	$(MAKE) top-equiv $(SC_TOP_VARS)

# The project's own checks on the changed top with per-layer scaling, on its sign-off
# outputs and its layout, each in its own folder
SC_SIGNOFF_PART := $(BUILD)/signoff/ulcomb_part_eco
SC_SIGNOFF_TOP := $(BUILD)/signoff/ulcomb_top_scale
SC_CHECK_VARS = PART_SIGNOFF_OUT=$(SC_SIGNOFF_PART) TOP_SIGNOFF_OUT=$(SC_SIGNOFF_TOP) \
    TIMING_PART_ABSTRACT=$(BUILD)/ulcomb_part_eco/abstract FLAT_DIR=$(BUILD)/checks-timing/flat_scale \
    CLOCKS_DIR=$(BUILD)/checks-timing/port_clocks_scale SHARE_DIR=$(BUILD)/checks-timing/share_scale \
    TIMING_PART_DEF=$(BUILD)/ulcomb_part_eco/route/ulcomb_part.def TIMING_TOP_DIR=$(SC_DIR)/eco

## scale-xprop      four-state reset runs of the changed top's RTL with per-layer scaling
## scale-check-floorplan  floorplan and scan targets of the changed top's final layout
## scale-checks     the project's own checks on the changed top's sign-off outputs and layout
.PHONY: scale-xprop scale-check-floorplan scale-checks
scale-xprop: scale-source
	$(MAKE) xprop-top SIM_TOP_RTL="$(SC_RTL)" SIM_INCLUDE=$(SC_SOURCE)/rtl/common SIM_BUILD=$(BUILD)/sim_scale

# The layout is routed, so the check also reads its wires: a copy with one signal wire
# moved up to M8 must fail on the routing layers.
scale-check-floorplan: $(SC_DIR)/eco/ulcomb_top.odb
	$(call run_floorplan_check,ulcomb_top,$(SC_DIR)/eco/ulcomb_top.def,flow/ulcomb_top,\
	    $(MACRO_LEFS) $(BUILD)/ulcomb_part_eco/abstract/ulcomb_part.lef,$(BUILD)/checks_scale/ulcomb_top.log)
	@awk '/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 } \
	    inside && !done && /ROUTED M2 / { sub(/ROUTED M2 /, "ROUTED M8 "); done = 1 } { print }' \
	    $(SC_DIR)/eco/ulcomb_top.def > $(BUILD)/checks_scale/wire_on_m8.def
	@if CHECK_LEVEL=ulcomb_top CHECK_DEF=$(BUILD)/checks_scale/wire_on_m8.def CHECK_FLOW=flow/ulcomb_top TECH_LEF=$(TECH_LEF) \
	    CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(BUILD)/ulcomb_part_eco/abstract/ulcomb_part.lef" \
	    openroad -exit -no_init checks/floorplan_check.tcl > $(BUILD)/checks_scale/wire_on_m8.log 2>&1; then \
	    echo "case wire_on_m8: the check passed a bad input"; exit 1; fi
	@grep "^FAIL routing_layers:" $(BUILD)/checks_scale/wire_on_m8.log \
	    || { echo "case wire_on_m8: failed, but not on routing_layers"; exit 1; }

scale-checks: scale-scan scale-xprop scale-check-floorplan
	$(MAKE) -k flat-timing port-clocks cell-share $(SC_CHECK_VARS)

# Routed timing of the ECO on the open extractor in both modes at SS and FF; negative
# slack passes only where signoff/pending lists it.
.PHONY: scale-gate
scale-gate: $(foreach mode,func shift,$(foreach corner,SS FF,$(SC_DIR)/route_timing/$(mode)_$(corner).summary))
	@worst=$$(cat $^ | awk '/^(wns_ps|hold_wns_ps)/ {print $$2}' | sort -g | head -1); \
	[ -n "$$worst" ] || { echo "scale gate: no slack in $^"; exit 1; }; \
	echo "scale gate: worst setup or hold slack $$worst ps"; \
	if awk "BEGIN {exit !($$worst < 0)}"; then \
	    if grep -q "^scale_top_route_slack" signoff/pending; then echo "scale gate: negative slack, listed in signoff/pending"; \
	    else echo "scale gate: negative slack, not listed in signoff/pending"; exit 1; fi; fi

## scale-ci         the change's flow for CI: synthesis and its proof, the ECO stage through repair,
##                  routed timing, unmoved cells, equivalence of the ECO, early sign-off, own checks
# The start is the changed top's routed layout, which is the frozen top's route stage.
.PHONY: scale-ci
scale-ci: scale-synth scale-equiv
	$(MAKE) scale-eco scale-gate scale-unmoved scale-equiv-route SC_START_DEF=$(BUILD)/ulcomb_top/route/ulcomb_top.def
	signoff run signoff/ulcomb_top_scale.toml --early $(SC_DIR)/eco/ulcomb_top.def --out $(BUILD)/signoff-early/ulcomb_top_scale -j $(TOP_THREADS)
	$(MAKE) scale-scan scale-xprop scale-check-floorplan
