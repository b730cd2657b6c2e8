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

# Uncompressed view of a list of Liberty files
plain_libs = $(patsubst $(LIB_DIR)/%.lib.gz,$(VIEW_CACHE)/%.lib,$(1))

export PLAIN_LIBS_SS := $(call plain_libs,$(LIBS_SS))
export PLAIN_LIBS_FF := $(call plain_libs,$(LIBS_FF))
export PLAIN_LIBS_TT := $(call plain_libs,$(LIBS_TT))

$(VIEW_CACHE)/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.part
	mv $@.part $@

.PHONY: views
views: $(PLAIN_LIBS_SS) $(PLAIN_LIBS_FF) $(PLAIN_LIBS_TT)

# =============================================================================
# Synthesis
# =============================================================================

# SLVT is left to timing repair, so synthesis maps to LVT and RVT only
SYNTH_VT_TAGS := L R
export SYNTH_LIBS := $(call plain_libs,$(foreach vt,$(SYNTH_VT_TAGS),$(call lib_set,$(vt),SS)))

# Flip-flops are RVT, and the scan swap during layout keeps the flavour
export SYNTH_FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Mapping targets and boundary conditions
export SYNTH_DRIVER    := BUFx2_ASAP7_75t_R
export SYNTH_LOAD_FF   := 3.898
export SYNTH_BUFFER    := BUFx2_ASAP7_75t_R A Y
export SYNTH_TIE_HIGH  := TIEHIx1_ASAP7_75t_R H
export SYNTH_TIE_LOW   := TIELOx1_ASAP7_75t_R L
export SYNTH_CARRY_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
