# Scan shift through every chain of the stitched netlists, in the simulator

SCAN_BUILD := $(BUILD)/scan
SCAN_CHAINS := 16
POPPY ?= poppy

# The latest stitched netlist of each level
SCAN_PART_NETLIST ?= $(firstword $(wildcard $(foreach stage,route clock place,$(BUILD)/ulcomb_part/$(stage)/ulcomb_part.v)))
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(foreach stage,route clock place,$(BUILD)/ulcomb_top/$(stage)/ulcomb_top.v)))

SCAN_KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_MACRO_MODELS := tb/models/fakeram_256x64.v
SCAN_CELLS := $(SCAN_BUILD)/cells
SCAN_CELL_COPIES := $(foreach vt,$(VT_LIST),$(foreach model,$(SCAN_KIT_MODELS),\
    $(SCAN_CELLS)/$(basename $(notdir $(model)))_$(call vt_tag,$(vt)).v))
SCAN_TRACE := $(PYTHON) tb/scan_chains.py --chains $(SCAN_CHAINS) --cells $(SCAN_KIT_MODELS) $(SCAN_MACRO_MODELS)
SCAN_SIM := $(POPPY) sim --threads 1 --build-threads 2 --seed 1 -nospecify $(SCAN_CELL_COPIES) $(SCAN_MACRO_MODELS)
scan_comma := ,

.PHONY: scan scan-part scan-top scan-selftest scan-cells

## scan             scan shift through every chain of both levels
scan: scan-part scan-top

# Cell models for the simulator, one copy for each threshold flavour. The kit ships only the
# RVT models. Flop and latch outputs get 10 ps, so that no flop sees its neighbour's new
# value through a zero-delay clock tree, whatever order the simulator takes the events in.
scan-cells: $(SCAN_CELLS)/stamp

$(SCAN_CELLS)/stamp: $(SCAN_KIT_MODELS) tools/scan.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for tag in $(foreach vt,$(VT_LIST),$(call vt_tag,$(vt))); do \
	    for model in $(SCAN_KIT_MODELS); do \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$tag/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' \
	            $$model > $(@D)/$$(basename $$model .v)_$$tag.v; \
	    done; \
	done
	@grep -q 'buf #0.01 (QN' $(@D)/*SEQ*_R.v || { echo "SCAN FAIL: flop outputs of the cell models were not found"; exit 1; }
	@touch $@

# Trace a netlist: netlist, top module, folder, extra tracer options
define scan_trace
	rm -f $(3)/$(2)_chains.json $(3)/$(2)_chains.f; \
	$(SCAN_TRACE) --netlist $(1) --top $(2) --json $(3)/$(2)_chains.json --plusargs $(3)/$(2)_chains.f $(4) > $(3)/$(2)_trace.log 2>&1; \
	    status=$$?; cat $(3)/$(2)_trace.log; exit $$status
endef

# Shift run: netlists, bench, plusarg file, log. It passes only on the bench's own pass line.
define scan_shift
	$(SCAN_SIM) $(1) $(2) --top $(basename $(notdir $(2))) -f $(3) > $(4) 2>&1; \
	    status=$$?; grep -E '^(chain|SCAN)' $(4) || tail -n 20 $(4); \
	    test $$status -eq 0 && grep -q '^SCAN PASS' $(4)
endef

define scan_copy_netlist
	@test -f "$(1)" || { echo "SCAN FAIL: no stitched netlist '$(1)'"; exit 1; }
	@mkdir -p $(2)
	cp $(1) $(2)/
endef

## scan-part        scan shift through the 16 chains of the partition
scan-part: scan-cells
	$(call scan_copy_netlist,$(SCAN_PART_NETLIST),$(SCAN_BUILD)/part)
	@$(call scan_trace,$(SCAN_BUILD)/part/ulcomb_part.v,ulcomb_part,$(SCAN_BUILD)/part)
	@$(call scan_shift,$(SCAN_BUILD)/part/ulcomb_part.v,tb/scan_shift_part_tb.sv,$(SCAN_BUILD)/part/ulcomb_part_chains.f,$(SCAN_BUILD)/part/shift.log)

## scan-top         scan shift through the 16 chains of the top and its four partitions
scan-top: scan-cells
	$(call scan_copy_netlist,$(SCAN_PART_NETLIST),$(SCAN_BUILD)/top)
	$(call scan_copy_netlist,$(SCAN_TOP_NETLIST),$(SCAN_BUILD)/top)
	@$(call scan_trace,$(SCAN_BUILD)/top/ulcomb_part.v,ulcomb_part,$(SCAN_BUILD)/top)
	@$(call scan_trace,$(SCAN_BUILD)/top/ulcomb_top.v,ulcomb_top,$(SCAN_BUILD)/top,--part $(SCAN_BUILD)/top/ulcomb_part_chains.json)
	@$(call scan_shift,$(SCAN_BUILD)/top/ulcomb_part.v $(SCAN_BUILD)/top/ulcomb_top.v,tb/scan_shift_top_tb.sv,$(SCAN_BUILD)/top/ulcomb_top_chains.f,$(SCAN_BUILD)/top/shift.log)

# A self-test case must exit non-zero and print the given line: name, command, log, pattern.
define scan_expect_fail
	@if $(2) > $(3) 2>&1; then echo "selftest $(1): passed a bad input"; exit 1; fi; \
	    grep -q -E '$(4)' $(3) || { echo "selftest $(1): failed, but not as expected"; tail -n 5 $(3); exit 1; }; \
	    echo "selftest $(1): fails as expected: $$(grep -m1 -E '$(4)' $(3))"
endef

# A netlist copy with one scan fault: netlist, top module, fault and chain, folder, extra tracer options
define scan_fault
	@mkdir -p $(4)
	@$(SCAN_TRACE) --netlist $(1) --top $(2) --json $(4)/good.json --plusargs $(4)/good.f $(5) \
	    --fault $(3) $(4)/$(notdir $(1)) > $(4)/fault.log 2>&1 || { tail -n 3 $(4)/fault.log; exit 1; }
	@grep '^fault' $(4)/fault.log
endef

SCAN_SELFTEST := $(SCAN_BUILD)/selftest

## scan-selftest    the tracer and both benches on netlists with one scan fault each
scan-selftest: scan-cells
	$(call scan_copy_netlist,$(SCAN_PART_NETLIST),$(SCAN_SELFTEST))
	$(call scan_copy_netlist,$(SCAN_TOP_NETLIST),$(SCAN_SELFTEST))
	@$(call scan_trace,$(SCAN_SELFTEST)/ulcomb_part.v,ulcomb_part,$(SCAN_SELFTEST))
	@$(call scan_trace,$(SCAN_SELFTEST)/ulcomb_top.v,ulcomb_top,$(SCAN_SELFTEST),--part $(SCAN_SELFTEST)/ulcomb_part_chains.json)
	$(call scan_fault,$(SCAN_SELFTEST)/ulcomb_part.v,ulcomb_part,skip 5,$(SCAN_SELFTEST)/skip)
	$(call scan_fault,$(SCAN_SELFTEST)/ulcomb_part.v,ulcomb_part,enable 9,$(SCAN_SELFTEST)/enable)
	$(call scan_fault,$(SCAN_SELFTEST)/ulcomb_top.v,ulcomb_top,cross 3,$(SCAN_SELFTEST)/cross,--part $(SCAN_SELFTEST)/ulcomb_part_chains.json)
	$(call scan_expect_fail,skip-trace,\
	    $(SCAN_TRACE) --netlist $(SCAN_SELFTEST)/skip/ulcomb_part.v --top ulcomb_part --json $(SCAN_SELFTEST)/skip/chains.json --plusargs $(SCAN_SELFTEST)/skip/chains.f,\
	    $(SCAN_SELFTEST)/skip/trace.log,^SCAN TRACE FAIL: 1 scan flops lie on no chain)
	$(call scan_expect_fail,skip-shift,\
	    $(SCAN_SIM) $(SCAN_SELFTEST)/skip/ulcomb_part.v tb/scan_shift_part_tb.sv --top scan_shift_part_tb -f $(SCAN_SELFTEST)/ulcomb_part_chains.f,\
	    $(SCAN_SELFTEST)/skip/shift.log,^chain  5: FAIL traced length [0-9]+ inverting$(scan_comma) observed [0-9]+ non-inverting)
	@$(SCAN_TRACE) --netlist $(SCAN_SELFTEST)/enable/ulcomb_part.v --top ulcomb_part --json $(SCAN_SELFTEST)/enable/chains.json \
	    --plusargs $(SCAN_SELFTEST)/enable/chains.f > $(SCAN_SELFTEST)/enable/trace.log 2>&1 \
	    || { echo "selftest enable-trace: the chains of the enable fault no longer trace"; tail -n 3 $(SCAN_SELFTEST)/enable/trace.log; exit 1; }
	@echo "selftest enable-trace: the chains still trace, so only the shift can see this fault"
	$(call scan_expect_fail,enable-shift,\
	    $(SCAN_SIM) $(SCAN_SELFTEST)/enable/ulcomb_part.v tb/scan_shift_part_tb.sv --top scan_shift_part_tb -f $(SCAN_SELFTEST)/ulcomb_part_chains.f,\
	    $(SCAN_SELFTEST)/enable/shift.log,^chain  9: FAIL)
	$(call scan_expect_fail,cross-trace,\
	    $(SCAN_TRACE) --netlist $(SCAN_SELFTEST)/cross/ulcomb_top.v --top ulcomb_top --part $(SCAN_SELFTEST)/ulcomb_part_chains.json --json $(SCAN_SELFTEST)/cross/chains.json --plusargs $(SCAN_SELFTEST)/cross/chains.f,\
	    $(SCAN_SELFTEST)/cross/trace.log,^SCAN TRACE FAIL: chain 3 passes chain 4)
	$(call scan_expect_fail,cross-shift,\
	    $(SCAN_SIM) $(SCAN_SELFTEST)/ulcomb_part.v $(SCAN_SELFTEST)/cross/ulcomb_top.v tb/scan_shift_top_tb.sv --top scan_shift_top_tb -f $(SCAN_SELFTEST)/ulcomb_top_chains.f,\
	    $(SCAN_SELFTEST)/cross/shift.log,^chain  3: FAIL)
	$(call scan_expect_fail,no-lengths,\
	    $(SCAN_SIM) $(SCAN_SELFTEST)/ulcomb_part.v tb/scan_shift_part_tb.sv --top scan_shift_part_tb,\
	    $(SCAN_SELFTEST)/no_lengths.log,^SCAN FAIL: no traced length)
	$(call scan_expect_fail,no-netlist,\
	    $(MAKE) --no-print-directory scan-part SCAN_PART_NETLIST=$(SCAN_SELFTEST)/missing.v,\
	    $(SCAN_SELFTEST)/no_netlist.log,^SCAN FAIL: no stitched netlist)
