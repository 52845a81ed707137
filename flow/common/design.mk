# Build folder, design descriptions and content stamps

BUILD := build
PYTHON ?= python3

# RTL files and include folders of a design description
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
design_includes = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc", [])))' $(1))

# A stamp file changes only when the content of its inputs or settings does, so make
# redoes a stage on an edit and never on a touched date. Call with files, then settings.
# The new stamp is written to a file of this shell's own and moved into place, so makes
# that run side by side and check one stamp never read each other's half-written file.
define content_stamp
	@mkdir -p $(@D)
	@next=$@.next.$$$$; { sha256sum $(1) && echo '$(2)'; } > $$next || { rm -f $$next; exit 1; }; \
	    if cmp -s $$next $@; then rm $$next; else mv $$next $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# Routed timing with the open tools, which read a routed layout as sign-off does: the
# extractor's parasitics of the routed DEF, then one session for each mode and corner
ROUTED_THREADS ?= 2

# Parasitics: DEF, SPEF, settings.
define routed_parasitics
	@mkdir -p $(dir $(2))
	@echo "routed parasitics: $(2)"
	@$(3) ROUTED_DEF=$(1) ROUTED_SPEF=$(2) openroad -threads $(ROUTED_THREADS) -exit -no_init \
	    flow/common/routed_parasitics.tcl > $(2:.spef=.log) 2>&1 || { tail -20 $(2:.spef=.log); exit 1; }
endef

# One session: DEF, SPEF, level, mode, corner, output folder, settings. It reads the
# level's own SDC of the mode.
define routed_timing
	@mkdir -p $(6)
	@$(7) ROUTED_DEF=$(1) ROUTED_SPEF=$(2) ROUTED_SDC=constraints/$(3)_$(4).sdc ROUTED_MODE=$(4) ROUTED_CORNER=$(5) \
	ROUTED_TIMING_DIR=$(6) openroad -threads $(ROUTED_THREADS) -exit -no_init flow/common/routed_timing.tcl \
	    > $(6)/$(4)_$(5).log 2>&1 || { tail -20 $(6)/$(4)_$(5).log; exit 1; }
	@grep -h "^routed timing" $(6)/$(4)_$(5).log
endef
