# ASAP7 platform files and the threshold flavours in use

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Threshold flavours; the first gives the tap, tie and filler cells.
VT_LIST := RVT LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_VT_TAG := $(call vt_tag,$(firstword $(VT_LIST)))

# Synthesis counts the leakiest flavour this much larger than its twins. At 0.2 the
# partition came out at 17% SLVT, against the specification's limit of 25% of cells.
SYNTH_LEAK_PRICE := 0.2

# Liberty by corner, macros last
corner_libs = $(foreach vt,$(VT_LIST),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The memory ships one typical view, used at every corner.
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef

LIBS_SS := $(call corner_libs,SS) $(MACRO_LIBS)
LIBS_TT := $(call corner_libs,TT) $(MACRO_LIBS)
LIBS_FF := $(call corner_libs,FF) $(MACRO_LIBS)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, scan flops come in
# by the swap after the floorplan, and the x1p/xp sizes crowd the pins.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* SDF* ICG* DHL* DLL*

export PLATFORM_DIR LIB_DIR VT_LIST

# Layout scripts read the platform from the environment.
export TECH_LEF CELL_LEFS MACRO_LEFS LIBS_SS LIBS_TT LIBS_FF DONT_USE
