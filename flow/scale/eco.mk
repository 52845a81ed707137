# The ECO stage of per-layer output scaling on the changed top's routed database: target
# netlist, netlist update, placement of the new cells, routing, repair, then final files,
# timing, equivalence, scan shift and the count of start cells left in place

# scale.mk, which names this folder SC_DIR, is read after this file.
SC_TOP_DIR := $(BUILD)/ulcomb_top_scale
SC_ECO := $(SC_TOP_DIR)/eco
SC_FINAL := $(SC_TOP_DIR)/final
SC_START := $(BUILD)/ulcomb_top/route/ulcomb_top
# The changed top's final layout, which is the frozen top's own
SC_START_DEF := $(BUILD)/ulcomb_top_eco/final/ulcomb_top.def
SC_NETLIST := $(SC_TOP_DIR)/synth/ulcomb_top.v
SC_MIN_UNMOVED := 95

SC_PART_VIEWS := $(BUILD)/ulcomb_part_eco/abstract
SC_PART_LEF := $(SC_PART_VIEWS)/ulcomb_part.lef
SC_PART_GDS := $(BUILD)/ulcomb_part_eco/final/ulcomb_part.gds
SC_PART_NETLIST := $(BUILD)/ulcomb_part_eco/route/ulcomb_part.v
SC_SDC := constraints/ulcomb_top_func.sdc

SC_LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
    MACRO_LEFS="$(MACRO_LEFS) $(SC_PART_LEF)" LIBS_SS="$(LIBS_SS) $(SC_PART_VIEWS)/ulcomb_part_SS.lib" \
    LIBS_FF="$(LIBS_FF) $(SC_PART_VIEWS)/ulcomb_part_FF.lib" DONT_USE="$(DONT_USE)" TOP_SDC=$(SC_SDC) \
    SCALE_HOOKS=tools/scale_hooks.tcl

# The recorded run of the stage was made on 4 threads, and a layout repeats exactly only
# at one thread count.
SC_THREADS := 4
$(SC_ECO)/%: private TOP_THREADS = $(SC_THREADS)

## scale-eco        the ECO stage on the routed top, through setup and hold repair
## scale-eco-target the patched netlist with the start's scan chains, as the stage's target
.PHONY: scale-eco scale-eco-target scale-eco-netlist scale-eco-place scale-eco-route
scale-eco: $(SC_ECO)/ulcomb_top.odb
scale-eco-target: $(SC_ECO)/target/ulcomb_top.v
scale-eco-netlist: $(SC_ECO)/netlist/ulcomb_top.odb
scale-eco-place: $(SC_ECO)/place/ulcomb_top.odb
scale-eco-route: $(SC_ECO)/route/ulcomb_top.odb

# Scan links of the start
$(SC_ECO)/links/inputs.sha: FORCE
	$(call content_stamp,$(SC_START).def flow/scale/links.tcl flow/scale/scan_links.tcl,)

$(SC_ECO)/links/scan_links.tcl: $(SC_ECO)/links/inputs.sha
	$(call run_top_layout,flow/scale/links.tcl,$(@D)/links.log,\
	    $(SC_LAYOUT_ENV) START_ODB=$(SC_START).odb SCAN_LINKS=$@)
	@grep -h "^scan links" $(@D)/links.log

# Target netlist
$(SC_ECO)/target/inputs.sha: FORCE | $(SC_NETLIST) $(SC_ECO)/links/scan_links.tcl
	$(call content_stamp,$(SC_NETLIST) $(SC_ECO)/links/scan_links.tcl flow/scale/target.tcl \
	    flow/scale/scan_links.tcl flow/common/scan.tcl,)

$(SC_ECO)/target/ulcomb_top.v: $(SC_ECO)/target/inputs.sha
	$(call run_top_layout,flow/scale/target.tcl,$(@D)/target.log,\
	    $(SC_LAYOUT_ENV) SYNTH_NETLIST=$(SC_NETLIST) SCAN_LINKS=$(SC_ECO)/links/scan_links.tcl SCAN_TARGET=$@)
	@grep -h "^target" $(@D)/target.log

# Netlist update
$(SC_ECO)/netlist/inputs.sha: FORCE | $(SC_ECO)/target/ulcomb_top.v
	$(call content_stamp,$(SC_ECO)/target/ulcomb_top.v $(SC_START).def flow/scale/netlist.tcl tools/scale_hooks.tcl,)

$(SC_ECO)/netlist/ulcomb_top.odb: $(SC_ECO)/netlist/inputs.sha
	$(call run_top_layout,flow/scale/netlist.tcl,$(@D)/netlist.log,\
	    $(SC_LAYOUT_ENV) START_ODB=$(SC_START).odb SCAN_TARGET=$(SC_ECO)/target/ulcomb_top.v STAGE_DIR=$(@D))
	@grep -h "^netlist\|ECO-00" $(@D)/netlist.log

# Placement of the new cells and scan stitching
$(SC_ECO)/place/inputs.sha: FORCE | $(SC_ECO)/netlist/ulcomb_top.odb
	$(call content_stamp,$(SC_ECO)/netlist/ulcomb_top.def $(SC_ECO)/netlist/changes.tcl $(SC_SDC) \
	    flow/scale/place.tcl flow/scale/scan_links.tcl,)

$(SC_ECO)/place/ulcomb_top.odb: $(SC_ECO)/place/inputs.sha
	$(call run_top_layout,flow/scale/place.tcl,$(@D)/place.log,\
	    $(SC_LAYOUT_ENV) NETLIST_ODB=$(SC_ECO)/netlist/ulcomb_top.odb NETLIST_CHANGES=$(SC_ECO)/netlist/changes.tcl STAGE_DIR=$(@D))
	@grep -h "^place" $(@D)/place.log

# Incremental routing
$(SC_ECO)/route/inputs.sha: FORCE | $(SC_ECO)/place/ulcomb_top.odb
	$(call content_stamp,$(SC_ECO)/place/ulcomb_top.def $(SC_SDC) flow/scale/route.tcl $(TOP_ROUTE_HOOKS),)

$(SC_ECO)/route/ulcomb_top.odb: $(SC_ECO)/route/inputs.sha
	$(call run_top_layout,flow/scale/route.tcl,$(@D)/route.log,\
	    $(SC_LAYOUT_ENV) PLACED_ODB=$(SC_ECO)/place/ulcomb_top.odb STAGE_DIR=$(@D))
	@grep -h "^route" $(@D)/route.log

# Setup and hold repair on the open extractor's parasitics of the routed step
$(SC_ECO)/route/ulcomb_top.spef: $(SC_ECO)/route/ulcomb_top.odb flow/common/routed_parasitics.tcl
	$(call routed_parasitics,$(SC_ECO)/route/ulcomb_top.def,$@,$(SC_LAYOUT_ENV))

$(SC_ECO)/inputs.sha: FORCE | $(SC_ECO)/route/ulcomb_top.spef
	$(call content_stamp,$(SC_ECO)/route/ulcomb_top.def $(SC_ECO)/route/ulcomb_top.spef $(SC_SDC) \
	    flow/scale/repair.tcl flow/ulcomb_top/crossing_hold.tcl $(TOP_ROUTE_HOOKS) tools/scale_hooks.tcl,)

$(SC_ECO)/ulcomb_top.odb: $(SC_ECO)/inputs.sha
	$(call run_top_layout,flow/scale/repair.tcl,$(SC_ECO)/repair.log,\
	    $(SC_LAYOUT_ENV) ROUTED_ODB=$(SC_ECO)/route/ulcomb_top.odb ECO_SPEF=$(SC_ECO)/route/ulcomb_top.spef STAGE_DIR=$(SC_ECO))
	@grep -h "^repair" $(SC_ECO)/repair.log

## scale-timing     setup and hold in both modes at SS and FF on the open extractor, before and after repair
.PHONY: scale-timing
SC_TIMING_BEFORE := $(SC_TOP_DIR)/timing_route
SC_TIMING := $(SC_TOP_DIR)/route_timing
scale-timing: $(foreach dir,$(SC_TIMING_BEFORE) $(SC_TIMING),\
    $(foreach mode,func shift,$(foreach corner,SS FF,$(dir)/$(mode)_$(corner).summary)))

$(SC_TIMING_BEFORE)/%.summary: $(SC_ECO)/route/ulcomb_top.spef flow/common/routed_timing.tcl constraints/ulcomb_top_func.sdc constraints/ulcomb_top_shift.sdc
	$(call routed_timing,$(SC_ECO)/route/ulcomb_top.def,$<,ulcomb_top,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),$(SC_LAYOUT_ENV))

$(SC_TIMING)/ulcomb_top.spef: $(SC_ECO)/ulcomb_top.odb flow/common/routed_parasitics.tcl
	$(call routed_parasitics,$(SC_ECO)/ulcomb_top.def,$@,$(SC_LAYOUT_ENV))

$(SC_TIMING)/%.summary: $(SC_TIMING)/ulcomb_top.spef flow/common/routed_timing.tcl constraints/ulcomb_top_func.sdc constraints/ulcomb_top_shift.sdc
	$(call routed_timing,$(SC_ECO)/ulcomb_top.def,$<,ulcomb_top,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),$(SC_LAYOUT_ENV))

## scale-final      routed DEF and GDS of the changed top, with the changed partition's GDS merged in
.PHONY: scale-final
scale-final: $(SC_FINAL)/ulcomb_top.gds

$(SC_FINAL)/ulcomb_top.gds: $(SC_ECO)/ulcomb_top.odb $(SC_PART_GDS) $(SC_PART_LEF) flow/common/gds.py flow/ulcomb_top/gds_merge.py
	@mkdir -p $(@D)
	cp $(SC_ECO)/ulcomb_top.def $(SC_FINAL)/ulcomb_top.def
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def=$(SC_FINAL)/ulcomb_top.def -rd out=$(SC_FINAL)/ulcomb_top.cells.gds \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(SC_PART_LEF))" \
	    -rd gds="$(CELL_GDS)" -rd empty="fakeram_256x64 ulcomb_part" -r flow/common/gds.py > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -rd top=$(SC_FINAL)/ulcomb_top.cells.gds -rd block=$(SC_PART_GDS) -rd out=$@ \
	    -r flow/ulcomb_top/gds_merge.py >> $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	rm -f $(SC_FINAL)/ulcomb_top.cells.gds

## scale-bumps      bump feed points of the changed top, for [power] in its sign-off configuration
.PHONY: scale-bumps
scale-bumps: $(SC_FINAL)/bumps.toml

$(SC_FINAL)/bumps.toml: $(SC_FINAL)/ulcomb_top.gds flow/ulcomb_top/bumps.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(SC_PART_LEF)" \
	BUMP_DEF=$(SC_FINAL)/ulcomb_top.def BUMP_OUT=$@ \
	openroad -exit -no_init flow/ulcomb_top/bumps.tcl > $(SC_FINAL)/bumps.log 2>&1 || { tail -20 $(SC_FINAL)/bumps.log; exit 1; }
	@grep "^bumps:" $(SC_FINAL)/bumps.log

## scale-unmoved    start cells left in place by the ECO, against the specification's 95%
.PHONY: scale-unmoved
scale-unmoved: $(SC_TOP_DIR)/unmoved.pass

$(SC_TOP_DIR)/unmoved.pass: $(SC_FINAL)/ulcomb_top.gds eco/compare_def.py
	@rm -f $@
	$(PYTHON) eco/compare_def.py $(SC_START_DEF) $(SC_FINAL)/ulcomb_top.def --min-unmoved $(SC_MIN_UNMOVED) \
	    --macros fakeram_256x64,ulcomb_part | tee $(SC_TOP_DIR)/unmoved.txt
	@grep -q "^PASS" $(SC_TOP_DIR)/unmoved.txt
	@touch $@

## scale-equiv-route  prove the ECO's final netlist, scan chains stitched, equal to the patched RTL
.PHONY: scale-equiv-route
scale-equiv-route: $(SC_TOP_DIR)/equiv_route/pass

$(SC_TOP_DIR)/equiv_route/pass: $(SC_ECO)/ulcomb_top.odb tools/top_equiv.sh
	$(call run_top_equiv,$(SC_ECO)/ulcomb_top.v,$(SC_TOP_DIR)/synth/stages,$(SC_TOP_RTL),$(SC_INC),$(@D),scan_out)

## scale-scan       scan shift through the 16 chains of the changed top and its four changed partitions
.PHONY: scale-scan
scale-scan: $(SC_ECO)/ulcomb_top.odb
	$(MAKE) --no-print-directory scan-top SCAN_BUILD=$(SC_TOP_DIR)/scan \
	    SCAN_TOP_NETLIST=$(SC_ECO)/ulcomb_top.v SCAN_PART_NETLIST=$(SC_PART_NETLIST)

## scale-picture    picture of the strip with the ECO's new cells marked
.PHONY: scale-picture
scale-picture: $(SC_FINAL)/ulcomb_top-strip.png

$(SC_FINAL)/ulcomb_top-strip.png: $(SC_FINAL)/ulcomb_top.gds flow/scale/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(SC_PART_LEF)" \
	PICTURE_DEF=$(SC_FINAL)/ulcomb_top.def PICTURE_PNG=$@ START_DEF=$(SC_START_DEF) \
	openroad -gui -no_init flow/scale/picture.tcl > $(SC_FINAL)/picture.log 2>&1 \
	    || { tail -20 $(SC_FINAL)/picture.log; exit 1; }
	@grep -h "^picture" $(SC_FINAL)/picture.log

## scale-frozen-except  the except list of [frozen] in signoff/ulcomb_top_scale.toml, from the start and final DEFs
.PHONY: scale-frozen-except
scale-frozen-except: $(SC_FINAL)/ulcomb_top.gds flow/scale/frozen_except.py
	$(PYTHON) flow/scale/frozen_except.py $(SC_START_DEF) $(SC_FINAL)/ulcomb_top.def signoff/ulcomb_top_scale.toml
