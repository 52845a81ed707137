# Simulator command lines for the project's own simulations

SIM_BUILD ?= build/sim
SIM_SEED ?= 1
POPPY ?= poppy
VERILATOR ?= verilator

sim_list = $(shell python3 -c 'import json; v = json.load(open("$(1)"))$(2); print(" ".join(v) if isinstance(v, list) else v)')

SIM_MODELS := tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v
SIM_PART_RTL := $(call sim_list,designs/ulcomb_part.json,["files"])
SIM_TOP_RTL := $(call sim_list,designs/ulcomb_top.json,["files"])

# A derivative points these at its own copy of the RTL and its header.
SIM_INCLUDE ?= rtl/common
POPPY_SIM := $(POPPY) sim --threads 1 --build-threads 2 --seed $(SIM_SEED) -I $(SIM_INCLUDE)

.PHONY: xprop xprop-part xprop-top xprop-selftest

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

# A design file's bench, built and run as the sign-off command does it: design file,
# build folder, RTL files, include folders, and what every run must give. With pass,
# its last line is BENCH PASS. With fail, it stops on a wrong value, which its BENCH
# FAIL line names, so a missing file or a hang is never taken for the failure that was
# wanted. BENCH_RUNS, plusargs entries separated by semicolons, replaces the file's runs.
BENCH_RUNS ?=

define run_bench
	@rm -rf $(2)
	@mkdir -p $(2)
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $(addprefix -I,$(4)) \
	  --top-module $(call sim_list,$(1),["bench"]["top"]) -Mdir $(2)/obj \
	  $(3) $(SIM_MODELS) $(call sim_list,$(1),["bench"]["files"]) > $(2)/build.log 2>&1 \
	  || { tail -n 20 $(2)/build.log; exit 1; }
	@$(PYTHON) -c 'import json, sys; runs = sys.argv[2].split(";") if sys.argv[2] else \
	  json.load(open(sys.argv[1]))["bench"]["plusargs"]; print("\n".join(run.strip() for run in runs))' \
	  $(1) "$(BENCH_RUNS)" > $(2)/runs.txt
	@passed=0; failed=0; wrong=0; number=0; \
	while read -r args; do \
	  number=$$((number + 1)); \
	  log=$(2)/run$$number.log; \
	  start=$$(date +%s%N); \
	  $(2)/obj/V$(call sim_list,$(1),["bench"]["top"]) $$args \
	    +period_ns=$(call sim_list,$(1),["clocks"][0]["period_ns"]) > $$log 2>&1; \
	  seconds=$$((($$(date +%s%N) - start) / 10000000)); seconds=$$((seconds / 100)).$$(printf %02d $$((seconds % 100))); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$args  ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "fail  $$args  ($$seconds s, $$log)"; grep -m 2 'BENCH FAIL' $$log; \
	    if grep -q 'BENCH FAIL.*, expected ' $$log && ! grep -q 'BENCH FAIL.*\(cannot read\|watchdog\)' $$log; then \
	      wrong=$$((wrong + 1)); fi; \
	  fi; \
	done < $(2)/runs.txt; \
	echo "bench $(1): $$passed passed, $$failed failed"; \
	if [ "$(5)" = "fail" ]; then test $$wrong -eq $$number; else test $$passed -eq $$number; fi
endef

.PHONY: bench-part bench-top

# frozen benches, every run of their design files
bench-part:
	$(call run_bench,designs/ulcomb_part.json,$(SIM_BUILD)/bench_part,$(SIM_PART_RTL),rtl/common,pass)

bench-top:
	$(call run_bench,designs/ulcomb_top.json,$(SIM_BUILD)/bench_top,$(SIM_TOP_RTL),rtl/common,pass)

# section buffer probe around the top bench: a beat write and a word read that meet
# on one memory, in the run that shows most of them
.PHONY: probe-sect-buf
probe-sect-buf:
	@mkdir -p $(SIM_BUILD)
	$(POPPY_SIM) $(SIM_TOP_RTL) $(SIM_MODELS) tb/ulcomb_top_tb.sv tb/sect_buf_probe_tb.sv --top sect_buf_probe_tb \
	  +test=backpressure +meetings_min=1 > $(SIM_BUILD)/probe_sect_buf.log 2>&1; \
	  status=$$?; grep -E '^PROBE|meetings' $(SIM_BUILD)/probe_sect_buf.log | tail -n 3; \
	  test $$status -eq 0 && grep -q '^PROBE PASS' $(SIM_BUILD)/probe_sect_buf.log
