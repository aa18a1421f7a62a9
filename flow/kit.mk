# ASAP7 views that every level reads

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Threshold flavours: LVT carries the logic, flops and clock buffers; RVT is read for the clock
# gate that the RTL instantiates; SLVT is for repair on late paths.
KIT_VTS := L R SL
kit_lefs = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
kit_libs = $(foreach vt,$(2),\
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

kit_gds = $(foreach vt,$(1),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt

# released memories
MACRO_DIR := build/macros
MACRO_SET := $(MACRO_DIR)/manifest.txt
MEMORIES := fakeram_256x64 fakeram7_64x28
MEMORY_LEFS := $(foreach name,$(MEMORIES),$(MACRO_DIR)/lef/$(name).lef)
MEMORY_LIBS := $(foreach name,$(MEMORIES),$(MACRO_DIR)/lib/$(name).lib)

# Cells kept out everywhere: DFFHQx4 has no scan twin, latches and flops with an asynchronous
# set or clear have no place in this design, and the fractional sizes crowd the pins. RVT is
# read only for the clock gate cell that the RTL instantiates.
KIT_DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R
KIT_MAY_USE := ICGx1_ASAP7_75t_R
