# Cases and benches of per-layer output scaling: every run of the design file on the
# patched copy, and the change's own runs on the late change's RTL, where each must fail

SC_CASES := tests/cases_scale
SC_SIM := $(BUILD)/sim_scale

## scale-cases      the change's top cases, written again by the patched model with a shift a layer
# The generator is the copy's, so scale-source runs first; the next scale-source then
# copies the new folder.
.PHONY: scale-cases
scale-cases: scale-source
	rm -rf $(SC_CASES)
	$(PYTHON) $(SC_SOURCE)/model/check_model.py
	$(PYTHON) $(SC_SOURCE)/model/gen_cases.py --layer-shifts --psum-rule saturate --out $(SC_CASES)

.PHONY: scale-bench scale-bench-frozen

## scale-bench      the bench of per-layer output scaling, every run, on the patched copy
scale-bench: scale-source
	$(call run_bench,$(SC_JSON),$(SC_SIM)/bench,$(SC_RTL),$(SC_INC),pass)

## scale-bench-frozen  the change's own runs on the late change's RTL, each of which must fail
# Every run there fails first at the ID read (revision 0x01), so each log must also name
# a wrong value elsewhere for the check to count.
SC_NEW_RUNS := +test=lshift_workload;+test=lshift_pairing;+test=lshift_regs;+test=lshift_split;\
    +test=lshift_symbol;+test=lshift_reset_apb;+test=lshift_reset_core
scale-bench-frozen: BENCH_RUNS = $(SC_NEW_RUNS)
scale-bench-frozen: scale-source part-eco-source
	$(call run_bench,$(SC_JSON),$(SC_SIM)/bench_frozen,$(ECO_TOP_RTL),$(ECO_TOP_INC),fail)
	@for log in $(SC_SIM)/bench_frozen/run*.log; do \
	    if ! grep 'BENCH FAIL' $$log | grep -v 'APB read 000:' | grep -q ', expected '; then \
	        echo "$$log: no wrong value beyond the ID read"; exit 1; fi; \
	done
	@echo "scale-bench-frozen: every run fails beyond the ID read"

## scale-bench-held-mutant  the presetn run on the RTL with a held LSHIFT0 word kept through presetn, where it must fail
# The mutant of review finding S7: the held word and its flag keep their values while
# presetn is asserted. The mutant check of sign-off draws its mutants at random, so this
# one is built here on purpose.
SC_MUTANT := $(SC_SIM)/held_mutant
scale-bench-held-mutant: BENCH_RUNS = +test=lshift_reset_apb
scale-bench-held-mutant: scale-source
	rm -rf $(SC_MUTANT)/rtl
	mkdir -p $(SC_MUTANT)
	cp -r $(SC_SOURCE)/rtl $(SC_MUTANT)/rtl
	sed -i -e 's/^\( *\)held_shifts <= {4{5.d10}};/\1held_shifts <= held_shifts;/' \
	    -e '/held_shifts <= held_shifts;/{n;s/lshift_held <= 1.b0;/lshift_held <= lshift_held;/}' $(SC_MUTANT)/rtl/top/apb_regs.v
	@grep -q "held_shifts <= held_shifts;" $(SC_MUTANT)/rtl/top/apb_regs.v || { echo "held mutant: the edit found no reset of the held word"; exit 1; }
	@grep -q "lshift_held <= lshift_held;" $(SC_MUTANT)/rtl/top/apb_regs.v || { echo "held mutant: the edit found no reset of the flag"; exit 1; }
	$(call run_bench,$(SC_JSON),$(SC_MUTANT)/bench,$(subst $(SC_SOURCE)/rtl,$(SC_MUTANT)/rtl,$(SC_RTL)),$(SC_MUTANT)/rtl/common,fail)

## scale-bench-cfg-match-unmended  the run cfg_match on the scaling RTL without the CFG_MATCH mend, where it must fail
# The copy takes every patch of the scaling copy but the mend, so the bench is the same.
# Each of the three cases must show a wrong layer sample.
SC_UNMENDED := $(SC_SIM)/unmended
.PHONY: scale-bench-cfg-match-unmended
scale-bench-cfg-match-unmended: BENCH_RUNS = +test=cfg_match
scale-bench-cfg-match-unmended: scale-source
	rm -rf $(SC_UNMENDED)/source
	mkdir -p $(SC_UNMENDED)/source
	cp -r rtl tb model tests $(SC_UNMENDED)/source/
	for patch in $(filter-out eco/cfg_match_rtl.patch,$(SC_PATCHES)); do \
	    patch -d $(SC_UNMENDED)/source -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@! grep -q config_current $(SC_UNMENDED)/source/rtl/top/apb_regs.v || { echo "unmended copy: the mend is in"; exit 1; }
	$(call run_bench,$(SC_JSON),$(SC_UNMENDED)/bench,$(subst $(SC_SOURCE)/,$(SC_UNMENDED)/source/,$(SC_RTL)),$(SC_UNMENDED)/source/rtl/common,fail)
	@grep ' tries, ' $(SC_UNMENDED)/bench/run1.log
	@for name in COMP GROUP LSHIFT; do \
	    grep -q "^$$name try .*lyr_data .*, expected" $(SC_UNMENDED)/bench/run1.log \
	        || { echo "scale-bench-cfg-match-unmended: no wrong layer sample in case $$name"; exit 1; }; \
	done
	@echo "scale-bench-cfg-match-unmended: every case fails on a wrong layer sample"
