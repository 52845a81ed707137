# Tool command lines of the project's own timing checks: flat timing, port register clocks

CHECKS_TIMING := $(BUILD)/checks-timing
CHECKS_THREADS ?= 2
OPENROAD_EXE ?= openroad

# Sign-off outputs of each level that the flat timing and port clock checks read: the
# final netlist and the parasitics of each corner
PART_SIGNOFF_OUT ?= $(BUILD)/signoff/ulcomb_part
TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/ulcomb_top
TIMING_INSTANCES := u_part0 u_part1 u_part2 u_part3
TIMING_PART_ABSTRACT := $(BUILD)/ulcomb_part/abstract

# One flat timing session: mode, corner, output folder, SDC, partition and top sign-off
# outputs. It prints its verdicts and passes its exit status on. The timer hook makes the
# router's timer take the inputs of a gate one by one, as sign-off's does.
define timing_session
TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_OUT=$(3) TIMING_SDC=$(4) TIMING_INSTANCES="$(TIMING_INSTANCES)" \
TIMING_PART_OUT=$(5) TIMING_TOP_OUT=$(6) LAYOUT_HOOKS=tools/layout_hooks.tcl \
$(PNR_EXE) -threads $(CHECKS_THREADS) -exit -no_init checks/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1; \
status=$$?; grep -E "^(PASS|FAIL|PENDING|INFO)" $(3)/$(1)_$(2).log || tail -20 $(3)/$(1)_$(2).log
endef

TIMING_MODES := func shift
TIMING_CORNERS := SS FF
FLAT_DIR := $(CHECKS_TIMING)/flat

## flat-timing      setup and hold flat across both levels, on the sign-off outputs of each
.PHONY: flat-timing flat-timing-selftest
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing of $(PART_SIGNOFF_OUT) in $(TOP_SIGNOFF_OUT)"
	@failed=0; sessions=0; \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	    start=$$(date +%s); \
	    $(call timing_session,$${mode},$${corner},$(FLAT_DIR),constraints/ulcomb_top_$$mode.sdc,$(PART_SIGNOFF_OUT),$(TOP_SIGNOFF_OUT)); \
	    echo "time $$mode $$corner: $$(( $$(date +%s) - start )) s"; \
	    sessions=$$((sessions + 1)); \
	    [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; done; \
	echo "flat timing: $$failed of $$sessions sessions failed"; \
	exit $$failed

# The check must fail on a cut clock period, a missing partition SPEF, a partition SPEF
# that has lost some of its nets and one that names a net that the netlist lacks. Each
# bad partition case gets a folder that holds the partition's netlist and the bad file.
SELFTEST_DIR := $(CHECKS_TIMING)/selftest
define selftest_outputs
	rm -rf $(1) && mkdir -p $(1)/layout $(1)/parasitics && \
	ln -s $(abspath $(PART_SIGNOFF_OUT))/layout/final.v $(1)/layout/final.v
endef

flat-timing-selftest:
	@mkdir -p $(SELFTEST_DIR)/period
	sed 's/-period 678.168/-period 600/' constraints/ulcomb_top_func.sdc > $(SELFTEST_DIR)/period/cut_period.sdc
	! grep -q "678.168" $(SELFTEST_DIR)/period/cut_period.sdc
	@$(call timing_session,func,SS,$(SELFTEST_DIR)/period,$(SELFTEST_DIR)/period/cut_period.sdc,$(PART_SIGNOFF_OUT),$(TOP_SIGNOFF_OUT)); \
	[ $$status -ne 0 ] && grep -q "^FAIL flat_timing_setup_func_ss" $(SELFTEST_DIR)/period/func_SS.log \
	    && echo "selftest period: fails as expected" || { echo "selftest period: the check passed a cut period"; exit 1; }
	@$(call selftest_outputs,$(SELFTEST_DIR)/missing/part); \
	$(call timing_session,func,SS,$(SELFTEST_DIR)/missing,constraints/ulcomb_top_func.sdc,$(SELFTEST_DIR)/missing/part,$(TOP_SIGNOFF_OUT)); \
	[ $$status -ne 0 ] && grep -q "^FAIL input: cannot read" $(SELFTEST_DIR)/missing/func_SS.log \
	    && echo "selftest missing: fails as expected" || { echo "selftest missing: the check passed without a partition SPEF"; exit 1; }
	@for range in "1 40" "1001 1040"; do \
	    set -- $$range; \
	    dir=$(SELFTEST_DIR)/dropped_$$1; \
	    $(call selftest_outputs,$$dir/part); \
	    awk -v first=$$1 -v last=$$2 '/^\*D_NET/ { nets++ } nets >= first && nets <= last { next } { print }' \
	        $(PART_SIGNOFF_OUT)/parasitics/SS.spef > $$dir/part/parasitics/SS.spef; \
	    $(call timing_session,func,SS,$$dir,constraints/ulcomb_top_func.sdc,$$dir/part,$(TOP_SIGNOFF_OUT)); \
	    [ $$status -ne 0 ] && grep -q "^FAIL annotation" $$dir/func_SS.log \
	        && echo "selftest dropped nets $$1 to $$2: fails as expected" \
	        || { echo "selftest dropped nets $$1 to $$2: the check passed a SPEF without them"; exit 1; }; \
	done
	@dir=$(SELFTEST_DIR)/foreign; \
	$(call selftest_outputs,$$dir/part); \
	sed '0,/^\*D_NET \(\S*\) /s//*D_NET no_such_net /' $(PART_SIGNOFF_OUT)/parasitics/SS.spef > $$dir/part/parasitics/SS.spef; \
	$(call timing_session,func,SS,$$dir,constraints/ulcomb_top_func.sdc,$$dir/part,$(TOP_SIGNOFF_OUT)); \
	[ $$status -ne 0 ] && grep -q "^FAIL parasitics" $$dir/func_SS.log \
	    && echo "selftest foreign net: fails as expected" || { echo "selftest foreign net: the check passed a SPEF with a net that the netlist lacks"; exit 1; }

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
port-clocks:
	@mkdir -p $(CLOCKS_DIR)
	@failed=0; \
	for corner in $(TIMING_CORNERS); do \
	    $(call clock_session,ulcomb_part,$${corner},route,$(PART_SIGNOFF_OUT)/layout/final.v,$(PART_SIGNOFF_OUT)/parasitics/$${corner}.spef,$(CLOCKS_DIR)); \
	    [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	    $(call clock_session,ulcomb_top,$${corner},route,$(TOP_SIGNOFF_OUT)/layout/final.v,$(TOP_SIGNOFF_OUT)/parasitics/$${corner}.spef,$(CLOCKS_DIR)); \
	    [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	echo "port clocks: $$failed sessions failed"; \
	exit $$failed

# The check must fail when the leaf clock net of the partition's farthest port register
# is made a thousand times more resistive.
port-clocks-selftest:
	@mkdir -p $(CLOCKS_DIR)/selftest
	@$(call clock_session,ulcomb_part,SS,route,$(PART_SIGNOFF_OUT)/layout/final.v,$(PART_SIGNOFF_OUT)/parasitics/SS.spef,$(CLOCKS_DIR)/selftest) >/dev/null; \
	net=$$(awk '$$1 == "clk" {print $$NF}' $(CLOCKS_DIR)/selftest/ulcomb_part_ss.summary); \
	[ -n "$$net" ] || { echo "selftest: no clock net found"; exit 1; }; \
	echo "selftest: clock net $$net made resistive"; \
	awk -v net="$$net" '$$1 ~ /^\*[0-9]+$$/ && $$2 == net { id = $$1 } \
	    /^\*D_NET/ { inside = ($$2 == id) } /^\*RES/ { res = 1 } /^\*(CAP|END|CONN)/ { res = 0 } \
	    inside && res && NF == 4 { $$4 = $$4 * 1000 } { print }' $(PART_SIGNOFF_OUT)/parasitics/SS.spef > $(CLOCKS_DIR)/selftest/resistive.spef; \
	$(call clock_session,ulcomb_part,SS,route,$(PART_SIGNOFF_OUT)/layout/final.v,$(CLOCKS_DIR)/selftest/resistive.spef,$(CLOCKS_DIR)/selftest); \
	[ $$status -ne 0 ] && grep -q "^FAIL port_clocks_ulcomb_part" $(CLOCKS_DIR)/selftest/ulcomb_part_SS.log \
	    && echo "selftest resistive: fails as expected" || { echo "selftest resistive: the check passed a skewed port register"; exit 1; }

# SLVT share over the whole chip: four partitions and the top's own cells, counted by
# the floorplan check on each level's latest DEF. Its other findings are printed as
# they stand, since some of them (utilization with fill) only hold before routing.
SHARE_DIR := $(CHECKS_TIMING)/share
SLVT_MAX_PCT := 25
TIMING_PART_DEF := $(BUILD)/ulcomb_part/route/ulcomb_part.def
TIMING_TOP_DIR := $(BUILD)/ulcomb_top/$(if $(wildcard $(BUILD)/ulcomb_top/route/ulcomb_top.def),route,place)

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
