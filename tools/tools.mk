# Tools behind each step: synthesis, the router, equivalence checking

SYNTH_EXE := gatesyn
PNR_EXE := laypnr
EQUIV_EXE := eqcheck
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
# A layout repeats exactly only at one thread count, so a design's makefile may pin the
# count of its layout steps in LAYOUT_THREADS; otherwise they take PNR_THREADS.
LAYOUT_THREADS = $(PNR_THREADS)

# Synthesis of one level: top, RTL files, include folders, SDC, black boxes, output folder,
# modules that keep their borders.
define run_synthesis
	@mkdir -p $(6)
	@echo "synthesis: $(1) into $(6)"
	@SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_INCLUDES="$(3)" SYNTH_SDC=$(4) SYNTH_BLACKBOXES="$(5)" SYNTH_KEEP_MODULES="$(7)" \
	SYNTH_OUT_DIR=$(6) SYNTH_LIBS="$(LIBS_SS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_EXE) --run-record $(6)/run.json tools/synth.tcl > $(6)/synth.log 2>&1 \
	    || { tail -30 $(6)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(6)/synth.log || true
endef

# A layout step: script, log, settings. The script reads its settings from the environment.
define run_layout
	@mkdir -p $(dir $(2))
	@echo "layout: $(1) into $(dir $(2))"
	@$(3) LAYOUT_HOOKS=tools/layout_hooks.tcl $(PNR_EXE) -threads $(LAYOUT_THREADS) -exit -no_init $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef
