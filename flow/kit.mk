# ASAP7 views for synthesis and layout, taken from the installed flow at run time

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      = $(PLATFORM_DIR)/lef

VTS      = LVT RVT SLVT
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

MEMORIES   = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
MACRO_LEFS = $(foreach memory,$(MEMORIES),$(LEF_DIR)/$(memory).lef)

# The memories have one typical view, which serves every corner.
MACRO_LIBS = $(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)

cell_libs = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz))
LIBS_SS = $(call cell_libs,SS)
LIBS_TT = $(call cell_libs,TT)
LIBS_FF = $(call cell_libs,FF)

# Cell layouts and the layer map for streaming GDS
CELL_GDS  = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
