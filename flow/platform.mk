PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
export PLACE_SITE = asap7sc7p5t

LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS = R L SL
VT_NAMES = RVT LVT SLVT

# standard cells at the slow corner, all three thresholds
corner_libs = $(foreach vt,$(VT_NAMES),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIB_FILES = $(call corner_libs,SS)
TYPICAL_LIB_FILES = $(call corner_libs,TT)
FAST_LIB_FILES = $(call corner_libs,FF)

# the memories have a typical view only, used at every corner
MACRO_LIB_FILES = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x256.lib
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# small cells crowd the pins, and the x4 flops have no scan twin
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*

# synthesis leaves scan flops and lockup latches to the flow, the asynchronous flop to the
# wrappers that instantiate it, and clock gating to the wrapper's gate cell
SYNTH_DONT_USE = $(LAYOUT_DONT_USE) SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TIELO_CELL = TIELOx1_ASAP7_75t_R
export TIEHI_CELL = TIEHIx1_ASAP7_75t_R
export LOCKUP_LATCH_CELL = DLLx1_ASAP7_75t_R
export SLOW_LIB_FILES FAST_LIB_FILES
