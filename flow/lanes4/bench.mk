# Benches and top cases of the derivative: every run of both design files on the
# derivative's copy, and the saturation runs on a 4-lane copy with the wrapping add,
# where each must fail

L4_PART_JSON := designs/ulcomb_part_lanes4.json
L4_TOP_JSON := designs/ulcomb_top_lanes4.json
L4_CASES := tests/cases_lanes4

## lanes4-cases     the derivative's top cases, written again by the model at 4 lanes with saturating sums
.PHONY: lanes4-cases
lanes4-cases:
	rm -rf $(L4_CASES)
	$(PYTHON) model/gen_cases.py --lanes 4 --psum-rule saturate --out $(L4_CASES)

# The same RTL at 4 lanes with release 1.0's wrapping add
L4_WRAP := $(BUILD)/lanes4/wrap

$(L4_WRAP)/inputs.sha: FORCE
	$(call content_stamp,$(shell find rtl -type f | sort) lanes4/lanes4.patch,)

$(L4_WRAP)/applied: $(L4_WRAP)/inputs.sha
	rm -rf $(L4_WRAP)/rtl
	cp -r rtl $(L4_WRAP)/
	patch -d $(L4_WRAP) -p1 -s --no-backup-if-mismatch < lanes4/lanes4.patch
	@touch $@

l4_files = $(call design_files,$(1))
l4_wrap_files = $(patsubst $(L4_SOURCE)/%,$(L4_WRAP)/%,$(call design_files,$(1)))

.PHONY: lanes4-part-bench lanes4-top-bench lanes4-part-bench-wrap lanes4-top-bench-wrap

## lanes4-part-bench  the derivative partition's bench, every run, on its copy
lanes4-part-bench: lanes4-source
	$(call run_bench,$(L4_PART_JSON),$(SIM_BUILD)/lanes4_part_bench,$(call l4_files,$(L4_PART_JSON)),$(L4_SOURCE)/rtl/common,pass)

## lanes4-top-bench   the derivative top's bench, every run, on its copy
lanes4-top-bench: lanes4-source
	$(call run_bench,$(L4_TOP_JSON),$(SIM_BUILD)/lanes4_top_bench,$(call l4_files,$(L4_TOP_JSON)),$(L4_SOURCE)/rtl/common,pass)

## lanes4-part-bench-wrap  the partition's run limits on the 4-lane RTL with the wrapping add, where it must fail
lanes4-part-bench-wrap: BENCH_RUNS = +test=limits +seed=12 +psum=saturate
lanes4-part-bench-wrap: lanes4-source $(L4_WRAP)/applied
	$(call run_bench,$(L4_PART_JSON),$(SIM_BUILD)/lanes4_part_bench_wrap,$(call l4_wrap_files,$(L4_PART_JSON)),$(L4_WRAP)/rtl/common,fail)

## lanes4-top-bench-wrap   the top's saturation cases on the 4-lane RTL with the wrapping add, each run of which must fail
# The case comp_change passes with either add, so its run fails only if the case played
# after it is checked.
lanes4-top-bench-wrap: BENCH_RUNS = +test=datapath +then=sat_pos,sat_neg,sat_wrap,sat_limits;+test=sat_pos;\
    +test=sat_neg;+test=sat_wrap;+test=sat_limits;+test=comp_change +then=sat_limits
lanes4-top-bench-wrap: lanes4-source $(L4_WRAP)/applied
	$(call run_bench,$(L4_TOP_JSON),$(SIM_BUILD)/lanes4_top_bench_wrap,$(call l4_wrap_files,$(L4_TOP_JSON)),$(L4_WRAP)/rtl/common,fail)

## lanes4-top-bench-cfg-match-unmended  the run cfg_match on the derivative's RTL without the CFG_MATCH mend, where it must fail
# The copy takes every patch of the derivative's copy but the mend, so the bench is the
# same. The COMP and GROUP cases must each show a wrong layer sample.
L4_UNMENDED := $(BUILD)/lanes4/unmended
.PHONY: lanes4-top-bench-cfg-match-unmended
lanes4-top-bench-cfg-match-unmended: BENCH_RUNS = +test=cfg_match
lanes4-top-bench-cfg-match-unmended: lanes4-source
	rm -rf $(L4_UNMENDED)/source
	mkdir -p $(L4_UNMENDED)/source
	cp -r rtl tb model tests $(L4_UNMENDED)/source/
	for patch in $(filter-out lanes4/cfg_match_rtl.patch,$(L4_PATCHES)); do \
	    patch -d $(L4_UNMENDED)/source -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@! grep -q config_current $(L4_UNMENDED)/source/rtl/top/apb_regs.v || { echo "unmended copy: the mend is in"; exit 1; }
	$(call run_bench,$(L4_TOP_JSON),$(L4_UNMENDED)/bench,$(patsubst $(L4_SOURCE)/%,$(L4_UNMENDED)/source/%,$(call l4_files,$(L4_TOP_JSON))),$(L4_UNMENDED)/source/rtl/common,fail)
	@grep ' tries, ' $(L4_UNMENDED)/bench/run1.log
	@for name in COMP GROUP; do \
	    grep -q "^$$name try .*lyr_data .*, expected" $(L4_UNMENDED)/bench/run1.log \
	        || { echo "lanes4-top-bench-cfg-match-unmended: no wrong layer sample in case $$name"; exit 1; }; \
	done
	@echo "lanes4-top-bench-cfg-match-unmended: both cases fail on a wrong layer sample"
