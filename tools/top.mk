# Top level: synthesis with the partitions as black boxes, and its equivalence proof

TOP_THREADS ?= 2

# Synthesis of the top: RTL files, include folders, SDC, partition Liberty, output folder.
# The partition stays an instance and is timed by its abstract's Liberty.
define run_top_synthesis
	@mkdir -p $(5)
	@echo "synthesis: ulcomb_top into $(5)"
	@SYNTH_TOP=ulcomb_top SYNTH_RTL="$(1)" SYNTH_INCLUDES="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOXES=ulcomb_part \
	SYNTH_OUT_DIR=$(5) SYNTH_LIBS="$(LIBS_SS) $(4)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(TOP_THREADS) \
	$(SYNTH_EXE) --run-record $(5)/run.json tools/synth.tcl > $(5)/synth.log 2>&1 \
	    || { tail -30 $(5)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(5)/synth.log || true
endef

# Equivalence of the top's netlist to its RTL: netlist, stages, RTL, includes, output folder.
define run_top_equiv
	EQUIV_THREADS=$(TOP_THREADS) tools/top_equiv.sh $(5) $(1) $(2) "$(LIBS_SS)" "$(3)" "$(4)" $(6)
endef

# Hooks that the top's routing sources for the router's own repair after detailed routing,
# and the top's clock tree options
TOP_ROUTE_HOOKS := tools/layout_hooks.tcl
TOP_CLOCK_HOOKS := tools/top_hooks.tcl

# A layout step of the top, on its own share of the cores: script, log, settings.
define run_top_layout
	@mkdir -p $(dir $(2))
	@echo "layout: $(1) into $(dir $(2))"
	@$(3) LAYOUT_HOOKS=$(TOP_ROUTE_HOOKS) TOP_HOOKS=$(TOP_CLOCK_HOOKS) $(PNR_EXE) -threads $(TOP_THREADS) -exit -no_init $(1) > $(2) 2>&1 \
	    || { tail -40 $(2); exit 1; }
endef
