# Sign-off runs of both levels and the CI sequence

SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_OUT := $(BUILD)/ci

## function         lock, design, bench, mutant and coverage checks of both levels, release 1.0, the derivative,
##                  the changed top with per-layer scaling and both levels of the power recovery respin
.PHONY: function function-part function-top function-lanes4-part function-lanes4-top function-scale \
    function-lp-part function-lp-top
function: function-part function-top function-lanes4-part function-lanes4-top function-scale \
    function-lp-part function-lp-top

function-part:
	signoff run signoff/ulcomb_part.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/function_part -j $(SIGNOFF_JOBS)

function-top:
	signoff run signoff/ulcomb_top.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/function_top -j $(SIGNOFF_JOBS)

function-lanes4-part: lanes4-source
	signoff run signoff/ulcomb_part_lanes4.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/function_lanes4_part -j $(SIGNOFF_JOBS)

function-lanes4-top: lanes4-source
	signoff run signoff/ulcomb_top_lanes4.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/function_lanes4_top -j $(SIGNOFF_JOBS)

function-scale: scale-source
	signoff run signoff/ulcomb_top_scale.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/function_scale -j $(SIGNOFF_JOBS)

function-lp-part: lp-source
	signoff run signoff/ulcomb_part_lp.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/function_lp_part -j $(SIGNOFF_JOBS)

function-lp-top: lp-top-source
	signoff run signoff/ulcomb_top_lp.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/function_lp_top -j $(SIGNOFF_JOBS)

## ci               what CI runs: function checks, both flows as far as they go, own checks
.PHONY: ci
ci:
	signoff/ci.sh

## signoff          both levels of the frozen design, the late change, the derivative, the
##                  changed top with per-layer scaling and the power recovery respin from a clean
##                  build to GDS, the whole sign-off run of each, the project's own checks and
##                  the hand-off
.PHONY: signoff
signoff:
	rm -rf $(BUILD)/ulcomb_part $(BUILD)/ulcomb_top $(BUILD)/ulcomb_part_eco $(BUILD)/ulcomb_top_eco $(BUILD)/handoff \
	    $(BUILD)/lanes4 $(BUILD)/ulcomb_part_lanes4 $(BUILD)/ulcomb_top_lanes4 $(BUILD)/ulcomb_top_scale \
	    $(BUILD)/ulcomb_part_lp $(BUILD)/ulcomb_top_lp
	$(MAKE) part-final part-abstract top-final top-bumps part-eco top-eco-final
	$(MAKE) scale-synth
	$(MAKE) scale-final scale-bumps
	$(MAKE) lanes4-part-final lanes4-part-abstract lanes4-top-final lanes4-top-bumps
	$(MAKE) lp-part-final lp-part-abstract
	$(MAKE) lp-top-final
	signoff run signoff/ulcomb_part.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/ulcomb_top.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/ulcomb_part_eco.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/ulcomb_top_eco.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/ulcomb_top_scale.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/ulcomb_part_lanes4.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/ulcomb_top_lanes4.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/ulcomb_part_lp.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/ulcomb_top_lp.toml -j $(SIGNOFF_JOBS)
	$(MAKE) -k scan xprop flat-timing port-clocks cell-share check-floorplan
	$(MAKE) -k flat-timing PART_SIGNOFF_OUT=$(BUILD)/signoff/ulcomb_part_eco TOP_SIGNOFF_OUT=$(BUILD)/signoff/ulcomb_top_eco \
	    FLAT_DIR=$(BUILD)/checks-timing/flat_eco
	$(MAKE) top-eco-unchanged
	$(MAKE) -k lanes4-checks
	$(MAKE) -k scale-checks
	$(MAKE) -k lp-checks
	$(MAKE) handoff
