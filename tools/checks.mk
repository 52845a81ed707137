# Tool command lines of the project's own timing checks: flat timing, port register clocks

CHECKS_TIMING := $(BUILD)/checks-timing
CHECKS_THREADS ?= 2
OPENROAD_EXE ?= openroad

# Levels as the checks read them. The top is taken routed once its flow writes
# route/, and placed until then.
TIMING_PART_DIR := $(BUILD)/ulcomb_part/route
TIMING_TOP_STAGE := $(if $(wildcard $(BUILD)/ulcomb_top/route/ulcomb_top.def),route,place)
TIMING_TOP_DIR := $(BUILD)/ulcomb_top/$(TIMING_TOP_STAGE)
TIMING_INSTANCES := u_part0 u_part1 u_part2 u_part3
TIMING_PART_ABSTRACT := $(BUILD)/ulcomb_part/abstract

# Parasitics of a level: the router extracts a routed DEF, pricing every net exactly
# (-exact), and stops on shorts and opens unless TIMING_LAYOUT_FAULTS=keep. For a
# placed DEF the estimate comes from OpenROAD, because the router's SPEF of its
# placement estimate names the wrong instances on its nets (seen on the placed top).
TIMING_LAYOUT_FAULTS ?= stop
EXTRACT_ARGS := -exact $(if $(filter keep,$(TIMING_LAYOUT_FAULTS)),-allow_connection_faults)

define level_parasitics
	@mkdir -p $(dir $(4))
	PARASITICS_DEF=$(1) PARASITICS_STAGE=$(2) PARASITICS_SPEF=$(4) MACRO_LEFS="$(MACRO_LEFS) $(3)" \
	PARASITICS_EXTRACT_ARGS="$(EXTRACT_ARGS)" \
	LIBS_SS="$(LIBS_SS) $(wildcard $(TIMING_PART_ABSTRACT)/ulcomb_part_SS.lib)" \
	$(if $(filter route,$(2)),$(PNR_EXE),$(OPENROAD_EXE)) -threads $(CHECKS_THREADS) -exit -no_init \
	    checks/level_parasitics.tcl > $(4:.spef=.log) 2>&1 || { tail -20 $(4:.spef=.log); exit 1; }
endef

FAULTS_TAG := $(if $(filter keep,$(TIMING_LAYOUT_FAULTS)),_faults)
TIMING_PART_SPEF := $(CHECKS_TIMING)/spef/ulcomb_part$(FAULTS_TAG).spef
TIMING_TOP_SPEF := $(CHECKS_TIMING)/spef/ulcomb_top_$(TIMING_TOP_STAGE)$(FAULTS_TAG).spef

$(TIMING_PART_SPEF): $(TIMING_PART_DIR)/ulcomb_part.def checks/level_parasitics.tcl
	$(call level_parasitics,$<,route,,$@)

$(TIMING_TOP_SPEF): $(TIMING_TOP_DIR)/ulcomb_top.def checks/level_parasitics.tcl
	$(call level_parasitics,$<,$(TIMING_TOP_STAGE),$(TIMING_PART_ABSTRACT)/ulcomb_part.lef,$@)
TIMING_SPEFS := $(TIMING_PART_SPEF) $(TIMING_TOP_SPEF)

# One timing session: scope (flat, ulcomb_part or ulcomb_top), mode, corner, output
# folder, SDC, partition SPEF. It prints its verdicts and passes its exit status on.
define timing_session
TIMING_SCOPE=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_OUT=$(4) TIMING_SDC=$(5) \
TIMING_TOP_STAGE=$(TIMING_TOP_STAGE) TIMING_INSTANCES="$(TIMING_INSTANCES)" \
TIMING_PART_NETLIST=$(TIMING_PART_DIR)/ulcomb_part.v TIMING_PART_SPEF=$(6) \
TIMING_TOP_NETLIST=$(TIMING_TOP_DIR)/ulcomb_top.v TIMING_TOP_SPEF=$(TIMING_TOP_SPEF) \
TIMING_PART_LIB=$(TIMING_PART_ABSTRACT)/ulcomb_part_$(3).lib \
TIMING_PART_LATENCY=$(CHECKS_TIMING)/ulcomb_part/$(2)_$$(echo $(3) | tr A-Z a-z).latency \
$(PNR_EXE) -threads $(CHECKS_THREADS) -exit -no_init checks/flat_timing.tcl > $(4)/$(2)_$(3).log 2>&1; \
status=$$?; grep -E "^(PASS|FAIL|PENDING|INFO)" $(4)/$(2)_$(3).log || tail -20 $(4)/$(2)_$(3).log; \
if grep -E "STA-3192|STA-3366" $(4)/$(2)_$(3).log; then echo "FAIL annotation: the timer found nets that its parasitics do not reach"; status=1; fi
endef

TIMING_MODES := func shift
TIMING_CORNERS := SS FF

## flat-timing      setup and hold flat across both levels, and of each level alone for comparison
.PHONY: flat-timing flat-timing-selftest
flat-timing: $(TIMING_SPEFS)
	@failed=0; \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	    for scope in ulcomb_part ulcomb_top flat; do \
	        level=$$([ $$scope = flat ] && echo ulcomb_top || echo $$scope); \
	        mkdir -p $(CHECKS_TIMING)/$$scope; \
	        start=$$(date +%s); \
	        $(call timing_session,$${scope},$${mode},$${corner},$(CHECKS_TIMING)/$${scope},constraints/$${level}_$$mode.sdc,$(TIMING_PART_SPEF)); \
	        echo "time $$scope $$mode $$corner: $$(( $$(date +%s) - start )) s"; \
	        [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	    done; \
	done; done; \
	echo "flat timing on the $(TIMING_TOP_STAGE) top$(if $(FAULTS_TAG), extracted despite its layout faults): $$failed sessions failed"; \
	exit $$failed

# The check must fail on a halved clock period, a missing partition SPEF and a
# partition SPEF that has lost some of its nets.
SELFTEST_DIR := $(CHECKS_TIMING)/selftest
flat-timing-selftest: $(TIMING_SPEFS)
	@mkdir -p $(SELFTEST_DIR)/period $(SELFTEST_DIR)/missing
	sed 's/-period 678.168/-period 339.084/' constraints/ulcomb_top_func.sdc > $(SELFTEST_DIR)/period/half_period.sdc
	! grep -q "678.168" $(SELFTEST_DIR)/period/half_period.sdc
	@$(call timing_session,flat,func,SS,$(SELFTEST_DIR)/period,$(SELFTEST_DIR)/period/half_period.sdc,$(TIMING_PART_SPEF)); \
	[ $$status -ne 0 ] && grep -q "^FAIL flat_timing_setup_func_ss" $(SELFTEST_DIR)/period/func_SS.log \
	    && echo "selftest period: fails as expected" || { echo "selftest period: the check passed a halved period"; exit 1; }
	@$(call timing_session,flat,func,SS,$(SELFTEST_DIR)/missing,constraints/ulcomb_top_func.sdc,$(SELFTEST_DIR)/missing/none.spef); \
	[ $$status -ne 0 ] && grep -q "^FAIL input: cannot read" $(SELFTEST_DIR)/missing/func_SS.log \
	    && echo "selftest missing: fails as expected" || { echo "selftest missing: the check passed without a partition SPEF"; exit 1; }
	@for range in "1 40" "1001 1040"; do \
	    set -- $$range; \
	    dir=$(SELFTEST_DIR)/dropped_$$1; mkdir -p $$dir; \
	    awk -v first=$$1 -v last=$$2 '/^\*D_NET/ { nets++ } nets >= first && nets <= last { next } { print }' \
	        $(TIMING_PART_SPEF) > $$dir/ulcomb_part.spef; \
	    $(call timing_session,flat,func,SS,$$dir,constraints/ulcomb_top_func.sdc,$$dir/ulcomb_part.spef); \
	    [ $$status -ne 0 ] && grep -q "^FAIL annotation" $$dir/func_SS.log \
	        && echo "selftest dropped nets $$1 to $$2: fails as expected" \
	        || { echo "selftest dropped nets $$1 to $$2: the check passed a SPEF without them"; exit 1; }; \
	done

# One port clock session: level, corner, stage, netlist, SPEF, output folder.
define clock_session
CLOCKS_LEVEL=$(1) CLOCKS_CORNER=$(2) CLOCKS_STAGE=$(3) CLOCKS_NETLIST=$(4) CLOCKS_SPEF=$(5) CLOCKS_OUT=$(6) \
CLOCKS_SDC=constraints/$(1)_func.sdc CLOCKS_LIMIT_PS=$(PORT_CLOCK_LIMIT_PS) \
CLOCKS_PART_LIB=$(TIMING_PART_ABSTRACT)/ulcomb_part_$(2).lib \
$(PNR_EXE) -threads $(CHECKS_THREADS) -exit -no_init checks/port_clocks.tcl > $(6)/$(1)_$(2).log 2>&1; \
status=$$?; grep -E "^(PASS|FAIL|PENDING|INFO)" $(6)/$(1)_$(2).log || tail -20 $(6)/$(1)_$(2).log
endef

PORT_CLOCK_LIMIT_PS := 30
CLOCKS_DIR := $(CHECKS_TIMING)/port_clocks

## port-clocks      clock arrival at the port registers of each level, within 30 ps of the mean
.PHONY: port-clocks port-clocks-selftest
port-clocks: $(TIMING_SPEFS)
	@mkdir -p $(CLOCKS_DIR)
	@failed=0; \
	for corner in $(TIMING_CORNERS); do \
	    $(call clock_session,ulcomb_part,$${corner},route,$(TIMING_PART_DIR)/ulcomb_part.v,$(TIMING_PART_SPEF),$(CLOCKS_DIR)); \
	    [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	    $(call clock_session,ulcomb_top,$${corner},$(TIMING_TOP_STAGE),$(TIMING_TOP_DIR)/ulcomb_top.v,$(TIMING_TOP_SPEF),$(CLOCKS_DIR)); \
	    [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	echo "port clocks: $$failed sessions failed"; \
	exit $$failed

# The check must fail when the leaf clock net of the partition's farthest port register
# is made a thousand times more resistive.
port-clocks-selftest: $(TIMING_SPEFS)
	@mkdir -p $(CLOCKS_DIR)/selftest
	@$(call clock_session,ulcomb_part,SS,route,$(TIMING_PART_DIR)/ulcomb_part.v,$(TIMING_PART_SPEF),$(CLOCKS_DIR)/selftest) >/dev/null; \
	net=$$(awk '$$1 == "clk" {print $$NF}' $(CLOCKS_DIR)/selftest/ulcomb_part_ss.summary); \
	[ -n "$$net" ] || { echo "selftest: no clock net found"; exit 1; }; \
	echo "selftest: clock net $$net made resistive"; \
	awk -v net="$$net" '$$1 ~ /^\*[0-9]+$$/ && $$2 == net { id = $$1 } \
	    /^\*D_NET/ { inside = ($$2 == id) } /^\*RES/ { res = 1 } /^\*(CAP|END|CONN)/ { res = 0 } \
	    inside && res && NF == 4 { $$4 = $$4 * 1000 } { print }' $(TIMING_PART_SPEF) > $(CLOCKS_DIR)/selftest/resistive.spef; \
	$(call clock_session,ulcomb_part,SS,route,$(TIMING_PART_DIR)/ulcomb_part.v,$(CLOCKS_DIR)/selftest/resistive.spef,$(CLOCKS_DIR)/selftest); \
	[ $$status -ne 0 ] && grep -q "^FAIL port_clocks_ulcomb_part" $(CLOCKS_DIR)/selftest/ulcomb_part_SS.log \
	    && echo "selftest resistive: fails as expected" || { echo "selftest resistive: the check passed a skewed port register"; exit 1; }

# SLVT share over the whole chip: four partitions and the top's own cells, counted by
# the floorplan check on each level's latest DEF. Its other findings are printed as
# they stand, since some of them (utilization with fill) only hold before routing.
SHARE_DIR := $(CHECKS_TIMING)/share
SLVT_MAX_PCT := 25
TIMING_PART_DEF := $(TIMING_PART_DIR)/ulcomb_part.def

## cell-share       SLVT share and utilization of each level and of the whole chip
.PHONY: cell-share
cell-share: $(TIMING_PART_DEF) $(TIMING_TOP_DIR)/ulcomb_top.def
	@mkdir -p $(SHARE_DIR)
	@for level in ulcomb_part ulcomb_top; do \
	    def=$$([ $$level = ulcomb_part ] && echo $(TIMING_PART_DEF) || echo $(TIMING_TOP_DIR)/ulcomb_top.def); \
	    lefs="$(MACRO_LEFS) $$([ $$level = ulcomb_top ] && echo $(TIMING_PART_ABSTRACT)/ulcomb_part.lef)"; \
	    CHECK_LEVEL=$$level CHECK_DEF=$$def CHECK_FLOW=flow/$$level TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$$lefs" \
	    $(OPENROAD_EXE) -threads $(CHECKS_THREADS) -exit -no_init checks/floorplan_check.tcl > $(SHARE_DIR)/$$level.log 2>&1; \
	    echo "$$level ($$def):"; grep -E "^(PASS|FAIL|INFO) (utilization|slvt):" $(SHARE_DIR)/$$level.log \
	        || { echo "cell share: no utilization or SLVT line for $$level"; tail -5 $(SHARE_DIR)/$$level.log; exit 1; }; \
	done
	@part=$$(sed -n 's/^[A-Z]* slvt: \([0-9]*\) of \([0-9]*\) cells.*/\1 \2/p' $(SHARE_DIR)/ulcomb_part.log); \
	top=$$(sed -n 's/^[A-Z]* slvt: \([0-9]*\) of \([0-9]*\) cells.*/\1 \2/p' $(SHARE_DIR)/ulcomb_top.log); \
	[ $$(echo $$part $$top | wc -w) -eq 4 ] || { echo "cell share: unparsed SLVT lines"; exit 1; }; \
	echo $$part $$top | awk -v limit=$(SLVT_MAX_PCT) -v copies=$(words $(TIMING_INSTANCES)) \
	    '{ slvt = copies * $$1 + $$3; cells = copies * $$2 + $$4; share = 100 * slvt / cells; \
	       printf "%s chip slvt: %d of %d cells, %.1f%%, at most %d%%\n", share <= limit ? "PASS" : "FAIL", slvt, cells, share, limit; \
	       exit share > limit }'
