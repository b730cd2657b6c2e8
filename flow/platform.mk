# =============================================================================
# platform.mk    ASAP7 views, corners and libraries used by every stage
# =============================================================================

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Threshold flavours
VT_TAGS := L R SL

# Physical views
export TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS   := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SC_GDS    := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export RAM_LEFS  := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export RAM_LIBS  := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x28.lib
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Liberty by corner (SS 0.63 V 100 C, FF 0.77 V 25 C, TT 0.70 V 0 C)
lib_set = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib
export LIBS_SS := $(foreach vt,$(VT_TAGS),$(call lib_set,$(vt),SS))
export LIBS_FF := $(foreach vt,$(VT_TAGS),$(call lib_set,$(vt),FF))
export LIBS_TT := $(foreach vt,$(VT_TAGS),$(call lib_set,$(vt),TT))

# Cells kept out of synthesis and repair
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Run-time copies of compressed views live outside the repository
export VIEW_CACHE ?= $(CURDIR)/build/views
