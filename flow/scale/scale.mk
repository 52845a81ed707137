# Per-layer output scaling, a functional ECO on the routed top of the late change.
# Its RTL, benches, model and cases are a copy of the tree with the late change's
# patches and the scaling patches applied; the tree and the late change stay as they are.

SC_DIR := $(BUILD)/ulcomb_top_scale
SC_SOURCE := $(SC_DIR)/source
SC_PATCHES = $(ECO_PATCHES) $(wildcard eco/lshift_rtl.patch eco/lshift_bench.patch eco/lshift_cases.patch)
SC_JSON := designs/ulcomb_top_scale.json

## scale-source     copy of the RTL, benches, model and cases with the late change's and the scaling patches applied
.PHONY: scale-source
scale-source: $(SC_SOURCE)/applied

$(SC_SOURCE)/inputs.sha: FORCE
	$(call content_stamp,$(shell find rtl tb model tests -type f | sort) $(SC_PATCHES),)

# The copy is made beside the old one and swapped in, so that a run reading the old
# copy finds every file in place.
$(SC_SOURCE)/applied: $(SC_SOURCE)/inputs.sha
	rm -rf $(SC_SOURCE).next
	mkdir -p $(SC_SOURCE).next
	cp -r rtl tb model tests $(SC_SOURCE).next/
	for patch in $(SC_PATCHES); do patch -d $(SC_SOURCE).next -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	for folder in rtl tb model tests; do \
	    rm -rf $(SC_SOURCE)/$$folder.old; \
	    if [ -d $(SC_SOURCE)/$$folder ]; then mv $(SC_SOURCE)/$$folder $(SC_SOURCE)/$$folder.old; fi; \
	    mv $(SC_SOURCE).next/$$folder $(SC_SOURCE)/$$folder; \
	    rm -rf $(SC_SOURCE)/$$folder.old; \
	done
	rm -rf $(SC_SOURCE).next
	@touch $@

SC_RTL = $(call design_files,$(SC_JSON))
SC_INC = $(call design_includes,$(SC_JSON))

# The top's own flow steps, pointed at the patched copy and the changed partition's views
SC_TOP_RTL = $(filter-out $(SC_SOURCE)/rtl/part/%,$(SC_RTL)) $(SC_SOURCE)/rtl/part/ulcomb_part.v
SC_TOP_VARS = TOP_DIR=$(SC_DIR) TOP_JSON=$(SC_JSON) TOP_RTL="$(SC_TOP_RTL)" \
    PART_ABSTRACT=$(BUILD)/ulcomb_part_eco/abstract PART_GDS=$(BUILD)/ulcomb_part_eco/final/ulcomb_part.gds \
    TOP_SIGNOFF=signoff/ulcomb_top_scale.toml TOP_PENDING_KEY=scale_top CHECK_DIR=$(BUILD)/checks_scale

## scale-synth      synthesis of the patched top, partitions as black boxes, at the slow corner
## scale-equiv      prove the patched top's netlist equal to its RTL
.PHONY: scale-synth scale-equiv
scale-synth: scale-source
	$(MAKE) top-synth $(SC_TOP_VARS)

scale-equiv: scale-source
	$(MAKE) top-equiv $(SC_TOP_VARS)
