# =============================================================================
# handoff.mk    Hand-off views of the hard macro
# =============================================================================

# The macro, and the partitions whose netlists, parasitics and abstracts
# ship with it for flat timing. Any routed level can be named as the macro.
HANDOFF_LEVEL      ?= mcc_top
HANDOFF_PARTITIONS ?= mcc_bank mcc_arb

HANDOFF_DIR    := $(BUILD)/handoff
HANDOFF_WORK   := $(BUILD)/handoff_work
HANDOFF_SOURCE := $(BUILD)/$(HANDOFF_LEVEL)
HANDOFF_VIEWS  := $(HANDOFF_WORK)/$(HANDOFF_LEVEL)
HANDOFF_MODES  := func shift

# Project constraints of each mode, as the back-end stages read them
HANDOFF_SHORT     := $(patsubst mcc_%,%,$(HANDOFF_LEVEL))
HANDOFF_SDC_func  := $(SDC_PLACE_$(HANDOFF_SHORT))
HANDOFF_SDC_shift := $(SDC_SHIFT_$(HANDOFF_SHORT))

# The top is timed with the partitions' own timing views
HANDOFF_TOP         := $(filter mcc_top,$(HANDOFF_LEVEL))
HANDOFF_LEVEL_VIEWS := $(if $(HANDOFF_TOP),$(PARTITION_LIBS))
HANDOFF_SDC_SCRIPTS := $(LAYOUT_COMMON) flow/corners.tcl $(if $(HANDOFF_TOP),flow/corners_top.tcl) \
                       flow/handoff_sdc.tcl /opt/signoff/sdc.tcl

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(ABSTRACT_SOURCE),final)
$(error The hand-off views need the routed partitions, so ABSTRACT_SOURCE must be final)
endif
ifeq ($(HANDOFF_SDC_func)$(HANDOFF_SDC_shift),)
$(error No constraints of $(HANDOFF_LEVEL): include handoff.mk after the back-end rules)
endif
endif

# =============================================================================
# Copies into the hand-off folder
# =============================================================================

# A missing or empty input stops the rule, so no file is left out
handoff_require = @for file in $(1); do test -s $$file || { echo "missing or empty: $$file"; exit 1; }; done

# Arguments: file in the hand-off folder, its source, and the target that
# writes the source where that is another file
define handoff_copy
$(HANDOFF_WORK)/copy/$(1).hash: $(or $(3),$(2)) FORCE
	$$(call handoff_require,$(2))
	$$(call write_hash,$(2))

$(HANDOFF_DIR)/$(1): $(HANDOFF_WORK)/copy/$(1).hash $(or $(3),$(2))
	@mkdir -p $$(@D)
	cp $(2) $$@.part
	mv $$@.part $$@
endef

# Layout, netlist and parasitics of the macro. The SPEF is written by the
# final stage with its database.
$(eval $(call handoff_copy,$(HANDOFF_LEVEL).gds,$(HANDOFF_SOURCE)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_LEVEL).v,$(HANDOFF_SOURCE)/final.v))
$(eval $(call handoff_copy,$(HANDOFF_LEVEL).spares.txt,$(HANDOFF_SOURCE)/spares.txt,$(HANDOFF_SOURCE)/final.odb))
$(eval $(call handoff_copy,$(HANDOFF_LEVEL).spef,$(HANDOFF_SOURCE)/final.spef,$(HANDOFF_SOURCE)/final.odb))

# Partitions
define handoff_partition
$(eval $(call handoff_copy,partitions/$(1).v,$(BUILD)/$(1)/final.v))
$(eval $(call handoff_copy,partitions/$(1).spares.txt,$(BUILD)/$(1)/spares.txt,$(BUILD)/$(1)/final.odb))
$(eval $(call handoff_copy,partitions/$(1).spef,$(BUILD)/$(1)/final.spef,$(BUILD)/$(1)/final.odb))
$(eval $(call handoff_copy,partitions/$(1).lef,$(BUILD)/$(1)/$(1).lef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_copy,partitions/$(1)_$(corner).lib,$(BUILD)/$(1)/$(1)_$(corner).lib)))
$(foreach file,ports func shift,$(eval $(call handoff_copy,partitions/$(1).$(file).sdc,constraints/$(1).$(file).sdc)))
endef
$(foreach partition,$(HANDOFF_PARTITIONS),$(eval $(call handoff_partition,$(partition))))

# =============================================================================
# Abstract and timing views of the macro
# =============================================================================

# abstract.tcl reads the database beside its outputs, so the work folder
# links the level's final database and parasitics
$(HANDOFF_VIEWS)/final.odb: $(HANDOFF_SOURCE)/final.odb
	@mkdir -p $(@D)
	ln -sfn $(abspath $(HANDOFF_SOURCE)/final.odb) $@
	ln -sfn $(abspath $(HANDOFF_SOURCE)/final.spef) $(@D)/final.spef

# The timing views read the functional constraints without the port
# drivers, because write_timing_model would count the clock port's driver
# into every arc. The file is replaced only when its content changes.
$(HANDOFF_VIEWS)/view.func.sdc: FORCE
	@mkdir -p $(@D)
	@sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(HANDOFF_SDC_func) > $@.new
	@if grep -q set_driving_cell $@.new; then echo "set_driving_cell left in $@.new"; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(HANDOFF_VIEWS)/views.hash: $(HANDOFF_SOURCE)/final.odb $(HANDOFF_VIEWS)/view.func.sdc $(HANDOFF_LEVEL_VIEWS) FORCE
	$(call handoff_require,$(HANDOFF_SOURCE)/final.odb $(HANDOFF_LEVEL_VIEWS))
	$(call write_hash,$(HANDOFF_SOURCE)/final.odb $(HANDOFF_VIEWS)/view.func.sdc $(LAYOUT_COMMON) \
		flow/abstract.tcl flow/corners.tcl $(HANDOFF_LEVEL_VIEWS))

$(HANDOFF_VIEWS)/$(HANDOFF_LEVEL).lef: $(HANDOFF_VIEWS)/views.hash $(HANDOFF_VIEWS)/final.odb
	$(call openroad_stage,abstract,$(HANDOFF_LEVEL),,lef)
	@test -s $@

# One session for each corner
define handoff_timing_view
$(HANDOFF_VIEWS)/$(HANDOFF_LEVEL)_$(1).lib: $(HANDOFF_VIEWS)/views.hash $(HANDOFF_VIEWS)/final.odb \
  $(HANDOFF_VIEWS)/view.func.sdc
	$$(call openroad_stage,abstract,$(HANDOFF_LEVEL),$(HANDOFF_VIEWS)/view.func.sdc,$(1))
	@test -s $$@

$(eval $(call handoff_copy,$(HANDOFF_LEVEL)_$(1).lib,$(HANDOFF_VIEWS)/$(HANDOFF_LEVEL)_$(1).lib))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_timing_view,$(corner))))

$(eval $(call handoff_copy,$(HANDOFF_LEVEL).lef,$(HANDOFF_VIEWS)/$(HANDOFF_LEVEL).lef))

# =============================================================================
# Stand-alone constraints of the macro
# =============================================================================

define handoff_constraints
$(HANDOFF_VIEWS)/sdc_$(1).hash: $(HANDOFF_SOURCE)/final.odb $(HANDOFF_LEVEL_VIEWS) FORCE
	$$(call handoff_require,$(HANDOFF_SOURCE)/final.odb $(HANDOFF_SOURCE)/final.spef $(HANDOFF_LEVEL_VIEWS))
	$$(call write_hash,$(HANDOFF_SOURCE)/final.odb $(HANDOFF_SOURCE)/final.spef \
		$(HANDOFF_SDC_SCRIPTS) $(HANDOFF_SDC_$(1)) $(HANDOFF_LEVEL_VIEWS))

$(HANDOFF_VIEWS)/$(HANDOFF_LEVEL).$(1).sdc: $(HANDOFF_VIEWS)/sdc_$(1).hash $(HANDOFF_VIEWS)/final.odb
	$$(call openroad_stage,handoff_sdc,$(HANDOFF_LEVEL),$(HANDOFF_SDC_$(1)),$(1))
	@test -s $$@

$(eval $(call handoff_copy,$(HANDOFF_LEVEL).$(1).sdc,$(HANDOFF_VIEWS)/$(HANDOFF_LEVEL).$(1).sdc))
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(mode))))

# =============================================================================
# Manifest
# =============================================================================

HANDOFF_FILES := $(HANDOFF_LEVEL).gds $(HANDOFF_LEVEL).lef \
                 $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_LEVEL)_$(corner).lib) \
                 $(HANDOFF_LEVEL).v $(HANDOFF_LEVEL).spef $(HANDOFF_LEVEL).spares.txt \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LEVEL).$(mode).sdc) \
                 $(foreach partition,$(HANDOFF_PARTITIONS),partitions/$(partition).v \
                     partitions/$(partition).spef partitions/$(partition).lef \
                     $(foreach corner,$(VIEW_CORNERS),partitions/$(partition)_$(corner).lib) \
                     partitions/$(partition).spares.txt \
                     $(foreach file,ports func shift,partitions/$(partition).$(file).sdc))

HANDOFF_CORNER_slow    := slow (SS 0.63 V 100 C)
HANDOFF_CORNER_typical := typical (TT 0.70 V 25 C)
HANDOFF_CORNER_fast    := fast (FF 0.77 V 0 C)

# Lines of the manifest, each as file, view, corner and source
handoff_line = printf '%-34s %-30s %-26s %s\n' '$(1)' '$(2)' '$(3)' '$(4)';
handoff_timing_lines = $(foreach corner,$(VIEW_CORNERS),$(call handoff_line,$(1)_$(corner).lib,timing model of mode func,$(HANDOFF_CORNER_$(corner)),flow/abstract.tcl))

HANDOFF_LINES := $(call handoff_line,File,View,Corner,Written by) \
  $(call handoff_line,$(HANDOFF_LEVEL).gds,layout$(if $(HANDOFF_TOP), with the partitions),-,final stage and KLayout) \
  $(call handoff_line,$(HANDOFF_LEVEL).lef,abstract,-,flow/abstract.tcl) \
  $(call handoff_timing_lines,$(HANDOFF_LEVEL)) \
  $(call handoff_line,$(HANDOFF_LEVEL).v,netlist after routing,-,final stage) \
  $(call handoff_line,$(HANDOFF_LEVEL).spef,extracted parasitics,slow and fast,final stage) \
  $(call handoff_line,$(HANDOFF_LEVEL).spares.txt,spare cells and their places,-,final stage) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_line,$(HANDOFF_LEVEL).$(mode).sdc,constraints of mode $(mode),slow and fast,flow/handoff_sdc.tcl)) \
  $(foreach partition,$(HANDOFF_PARTITIONS), \
    $(call handoff_line,partitions/$(partition).v,netlist after routing,-,final stage) \
    $(call handoff_line,partitions/$(partition).spef,extracted parasitics,slow and fast,final stage) \
    $(call handoff_line,partitions/$(partition).spares.txt,spare cells and their places,-,final stage) \
    $(call handoff_line,partitions/$(partition).lef,abstract,-,flow/abstract.tcl) \
    $(call handoff_timing_lines,partitions/$(partition)) \
    $(call handoff_line,partitions/$(partition).ports.sdc,port budgets of the partition,slow,constraints) \
    $(foreach mode,func shift,$(call handoff_line,partitions/$(partition).$(mode).sdc,constraints of mode $(mode),slow and fast,constraints)))

$(HANDOFF_DIR)/README.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	@{ printf '%s\n\n' "$(HANDOFF_LEVEL) hand-off views"; \
	printf '%s\n' "$(HANDOFF_LEVEL) is placed as one hard macro. Times are in ps and capacitances in fF." \
		"ASAP7 has one set of extraction rules, so each SPEF serves the slow and the fast corner." \
		"Each port delay in the SDC files counts from the clock pin of the register whose arrival" \
		"is nearest the mean at both corners (its -reference_pin)." ""; \
	$(HANDOFF_LINES) \
	printf '\n%s\n\n' "SHA-256 checksums"; \
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES); } > $@.part
	@mv $@.part $@
	@echo "hand-off views of $(HANDOFF_LEVEL) in $(HANDOFF_DIR), listed in $@"

.PHONY: handoff
handoff: $(HANDOFF_DIR)/README.txt
