# Simulator command lines for the project's own simulations

SIM_BUILD ?= build/sim
SIM_SEED ?= 1
POPPY ?= poppy
VERILATOR ?= verilator

sim_list = $(shell python3 -c 'import json; v = json.load(open("$(1)"))$(2); print(" ".join(v) if isinstance(v, list) else v)')

SIM_MODELS := tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v
SIM_PART_RTL := $(call sim_list,designs/ulcomb_part.json,["files"])
SIM_TOP_RTL := $(call sim_list,designs/ulcomb_top.json,["files"])
PART_BENCH := $(call sim_list,designs/ulcomb_part.json,["bench"]["files"])
PART_PERIOD := $(call sim_list,designs/ulcomb_part.json,["clocks"][0]["period_ns"])

POPPY_SIM := $(POPPY) sim --threads 1 --build-threads 2 --seed $(SIM_SEED) -I rtl/common

.PHONY: xprop xprop-part xprop-top xprop-selftest bench-part

xprop: xprop-part xprop-top

# four-state reset checks
xprop-part:
	@mkdir -p $(SIM_BUILD)
	$(POPPY_SIM) $(SIM_PART_RTL) $(SIM_MODELS) tb/xprop_part_tb.sv --top xprop_part_tb > $(SIM_BUILD)/xprop_part.log 2>&1; \
	  status=$$?; tail -n 3 $(SIM_BUILD)/xprop_part.log; \
	  test $$status -eq 0 && grep -q '^XPROP PASS' $(SIM_BUILD)/xprop_part.log

xprop-top:
	@mkdir -p $(SIM_BUILD)
	$(POPPY_SIM) $(SIM_TOP_RTL) $(SIM_MODELS) tb/xprop_top_tb.sv --top xprop_top_tb > $(SIM_BUILD)/xprop_top.log 2>&1; \
	  status=$$?; tail -n 3 $(SIM_BUILD)/xprop_top.log; \
	  test $$status -eq 0 && grep -q '^XPROP PASS' $(SIM_BUILD)/xprop_top.log

# Each check must fail when one control input is left unknown.
xprop-selftest:
	@mkdir -p $(SIM_BUILD)
	! $(POPPY_SIM) $(SIM_PART_RTL) $(SIM_MODELS) tb/xprop_part_tb.sv --top xprop_part_tb +x_input=smp_in_first > $(SIM_BUILD)/xprop_part_bad.log 2>&1
	grep -q '^XPROP FAIL' $(SIM_BUILD)/xprop_part_bad.log
	! $(POPPY_SIM) $(SIM_TOP_RTL) $(SIM_MODELS) tb/xprop_top_tb.sv --top xprop_top_tb +x_input=fft_valid > $(SIM_BUILD)/xprop_top_bad.log 2>&1
	grep -q '^XPROP FAIL' $(SIM_BUILD)/xprop_top_bad.log

# partition bench, every run of the design file, as the sign-off command builds it
bench-part:
	@mkdir -p $(SIM_BUILD)/part_bench
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Irtl/common \
	  --top-module ulcomb_part_tb -Mdir $(SIM_BUILD)/part_bench \
	  $(SIM_PART_RTL) $(SIM_MODELS) $(PART_BENCH) > $(SIM_BUILD)/part_bench.log 2>&1
	python3 -c 'import json; print("\n".join(json.load(open("designs/ulcomb_part.json"))["bench"]["plusargs"]))' | \
	  while read args; do \
	    echo "$$args"; \
	    $(SIM_BUILD)/part_bench/Vulcomb_part_tb $$args +period_ns=$(PART_PERIOD) > $(SIM_BUILD)/run.log 2>&1; \
	    grep -v '^- ' $(SIM_BUILD)/run.log | tail -n 2; \
	    grep -v '^- ' $(SIM_BUILD)/run.log | tail -n 1 | grep -qx 'BENCH PASS' || exit 1; \
	  done

# section buffer probe around the top bench: a beat write and a word read that meet
# on one memory, in the run that shows most of them
.PHONY: probe-sect-buf
probe-sect-buf:
	@mkdir -p $(SIM_BUILD)
	$(POPPY_SIM) $(SIM_TOP_RTL) $(SIM_MODELS) tb/ulcomb_top_tb.sv tb/sect_buf_probe_tb.sv --top sect_buf_probe_tb \
	  +test=backpressure +meetings_min=1 > $(SIM_BUILD)/probe_sect_buf.log 2>&1; \
	  status=$$?; grep -E '^PROBE|meetings' $(SIM_BUILD)/probe_sect_buf.log | tail -n 3; \
	  test $$status -eq 0 && grep -q '^PROBE PASS' $(SIM_BUILD)/probe_sect_buf.log
