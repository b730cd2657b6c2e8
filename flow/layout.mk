# =============================================================================
# layout.mk    Floorplan, power grid, placement and abstract rules
# =============================================================================

OPENROAD ?= openroad

# Run one OpenROAD stage of a level with its log. Arguments: script, level,
# constraint files, view.
define openroad_stage
	@mkdir -p $(@D)/logs
	@echo "$(2): $(1), log in $(@D)/logs/$(basename $(@F)).log"
	@start=$$(date +%s); \
	LEVEL=$(2) BUILD_DIR=$(@D) BUILD_ROOT=$(BUILD) SDC_FILES="$(3)" VIEW=$(4) \
	THREADS=$(or $(ROUTE_THREADS_$(strip $(2))),$(THREADS)) \
	ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
		$(OPENROAD) -no_init -no_splash -exit flow/$(1).tcl > $(@D)/logs/$(basename $(@F)).log 2>&1; \
	status=$$?; \
	echo "elapsed $$(( $$(date +%s) - start )) s" >> $(@D)/logs/$(basename $(@F)).log; \
	if [ $$status -ne 0 ]; then grep -E -m 20 'ERROR|Error' $(@D)/logs/$(basename $(@F)).log; exit $$status; fi
endef

# =============================================================================
# Settings
# =============================================================================

LAYOUT_COMMON := flow/common.tcl flow/platform.mk

LEVEL_bank := mcc_bank
LEVEL_arb  := mcc_arb
LEVEL_top  := mcc_top

PDN_bank := pdn_partition
PDN_arb  := pdn_partition
PDN_top  := pdn_top
PLACE_bank := place
PLACE_arb  := place
PLACE_top  := place_top

# Placement reads the port drivers ahead of the mode file, the abstract's
# timing views only the mode file
SDC_PLACE_bank := constraints/mcc_bank.ports.sdc constraints/mcc_bank.func.sdc
SDC_PLACE_arb  := constraints/mcc_arb.ports.sdc constraints/mcc_arb.func.sdc
SDC_PLACE_top  := constraints/mcc_top.func.sdc
SDC_VIEW_bank  := constraints/mcc_bank.func.sdc
SDC_VIEW_arb   := constraints/mcc_arb.func.sdc

# The top balances its tree against the routed partitions' latency. A
# placed source (ABSTRACT_SOURCE=3_place) lets it start before routing.
ABSTRACT_SOURCE ?= final
VIEW_CORNERS    := slow typical fast

PARTITION_LEFS := $(BUILD)/mcc_bank/mcc_bank.lef $(BUILD)/mcc_arb/mcc_arb.lef
PARTITION_LIBS := $(foreach level,mcc_bank mcc_arb,$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(level)/$(level)_$(corner).lib))
# Hold views (flow/hold_view.tcl), which only the top's timing ECO reads
HOLD_LIBS      := $(foreach level,mcc_bank mcc_arb,$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(level)/$(level)_$(corner)_hold.lib))

# =============================================================================
# Stages of one level
# =============================================================================

# Each hash waits for the stage before, since it covers that stage's output,
# and the top's for the partitions' views that it reads, which make -j
# would otherwise build beside it

define layout_level
$(BUILD)/$(LEVEL_$(1))/1_floorplan.hash: $(BUILD)/$(LEVEL_$(1))/synth.v $(if $(filter top,$(1)),$(PARTITION_LEFS)) FORCE
	$$(call write_hash,$(BUILD)/$(LEVEL_$(1))/synth.v $(LAYOUT_COMMON) flow/floorplan.tcl \
		flow/floorplan_$(1).tcl flow/scan_swap.tcl $(if $(filter top,$(1)),$(PARTITION_LEFS)))

$(BUILD)/$(LEVEL_$(1))/1_floorplan.odb: $(BUILD)/$(LEVEL_$(1))/1_floorplan.hash $(BUILD)/$(LEVEL_$(1))/synth.v
	$$(call openroad_stage,floorplan,$(LEVEL_$(1)))

$(BUILD)/$(LEVEL_$(1))/2_pdn.hash: $(BUILD)/$(LEVEL_$(1))/1_floorplan.odb FORCE
	$$(call write_hash,$(BUILD)/$(LEVEL_$(1))/1_floorplan.odb $(LAYOUT_COMMON) flow/$(PDN_$(1)).tcl)

$(BUILD)/$(LEVEL_$(1))/2_pdn.odb: $(BUILD)/$(LEVEL_$(1))/2_pdn.hash $(BUILD)/$(LEVEL_$(1))/1_floorplan.odb
	$$(call openroad_stage,$(PDN_$(1)),$(LEVEL_$(1)))

$(BUILD)/$(LEVEL_$(1))/3_place.hash: $(BUILD)/$(LEVEL_$(1))/2_pdn.odb $(if $(filter top,$(1)),$(PARTITION_LIBS)) FORCE
	$$(call write_hash,$(BUILD)/$(LEVEL_$(1))/2_pdn.odb $(LAYOUT_COMMON) flow/$(PLACE_$(1)).tcl \
		flow/scan_stitch.tcl flow/spares.tcl $(SDC_PLACE_$(1)) $(if $(filter top,$(1)),$(PARTITION_LIBS) flow/stations.tcl flow/spares_top.tcl))

$(BUILD)/$(LEVEL_$(1))/3_place.odb: $(BUILD)/$(LEVEL_$(1))/3_place.hash $(BUILD)/$(LEVEL_$(1))/2_pdn.odb
	$$(call openroad_stage,$(PLACE_$(1)),$(LEVEL_$(1)),$(SDC_PLACE_$(1)))

# Picture of the placed level, drawn by the GUI without a display
$(BUILD)/$(LEVEL_$(1))/3_place.png: $(BUILD)/$(LEVEL_$(1))/3_place.odb flow/layout_image.tcl
	@BUILD_DIR=$$(@D) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit flow/layout_image.tcl \
		> $$(@D)/logs/3_place_image.log 2>&1 || { tail -5 $$(@D)/logs/3_place_image.log; exit 1; }
	@test -s $$@

.PHONY: floorplan-$(1) pdn-$(1) place-$(1) check-floorplan-$(1)
floorplan-$(1): $(BUILD)/$(LEVEL_$(1))/1_floorplan.odb
pdn-$(1):       $(BUILD)/$(LEVEL_$(1))/2_pdn.odb
place-$(1):     $(BUILD)/$(LEVEL_$(1))/3_place.odb $(BUILD)/$(LEVEL_$(1))/3_place.png

check-floorplan-$(1): $(BUILD)/$(LEVEL_$(1))/3_place.odb
	BUILD_ROOT=$(BUILD) $(OPENROAD) -python scripts/check_floorplan.py $(LEVEL_$(1)) --build $(BUILD)
endef
$(foreach short,bank arb top,$(eval $(call layout_level,$(short))))

# =============================================================================
# Abstracts of the partitions
# =============================================================================

define abstract_level
$(BUILD)/$(LEVEL_$(1))/abstract.hash: $(BUILD)/$(LEVEL_$(1))/$(ABSTRACT_SOURCE).odb FORCE
	$$(call write_hash,$(BUILD)/$(LEVEL_$(1))/$(ABSTRACT_SOURCE).odb $(LAYOUT_COMMON) \
		flow/abstract.tcl flow/corners.tcl $(SDC_VIEW_$(1)),$(ABSTRACT_SOURCE))

$(BUILD)/$(LEVEL_$(1))/$(LEVEL_$(1)).lef: $(BUILD)/$(LEVEL_$(1))/abstract.hash \
  $(BUILD)/$(LEVEL_$(1))/$(ABSTRACT_SOURCE).odb
	$$(call openroad_stage,abstract,$(LEVEL_$(1)),,lef)

$(BUILD)/$(LEVEL_$(1))/$(LEVEL_$(1))_%.lib: $(BUILD)/$(LEVEL_$(1))/abstract.hash \
  $(BUILD)/$(LEVEL_$(1))/$(ABSTRACT_SOURCE).odb
	$$(call openroad_stage,abstract,$(LEVEL_$(1)),$(SDC_VIEW_$(1)),$$*)

# The hold view of a corner lowers its timing view's arcs to the shortest
# path, timed on the timing view's extraction
$(BUILD)/$(LEVEL_$(1))/hold_view.hash: $(BUILD)/$(LEVEL_$(1))/$(ABSTRACT_SOURCE).odb FORCE
	$$(call write_hash,$(BUILD)/$(LEVEL_$(1))/$(ABSTRACT_SOURCE).odb $(LAYOUT_COMMON) \
		flow/hold_view.tcl flow/corners.tcl $(SDC_VIEW_$(1)),$(ABSTRACT_SOURCE))

$(BUILD)/$(LEVEL_$(1))/$(LEVEL_$(1))_%_hold.lib: $(BUILD)/$(LEVEL_$(1))/hold_view.hash \
  $(BUILD)/$(LEVEL_$(1))/$(LEVEL_$(1))_%.lib
	$$(call openroad_stage,hold_view,$(LEVEL_$(1)),$(SDC_VIEW_$(1)),$$*)

.PHONY: abstract-$(1)
abstract-$(1): $(BUILD)/$(LEVEL_$(1))/$(LEVEL_$(1)).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(LEVEL_$(1))/$(LEVEL_$(1))_$(corner).lib \
    $(BUILD)/$(LEVEL_$(1))/$(LEVEL_$(1))_$(corner)_hold.lib)
endef
$(foreach short,bank arb,$(eval $(call abstract_level,$(short))))

# =============================================================================
# Floorplan check
# =============================================================================

# The bad case must fail: a macro in R90, a lane pin on the north edge and
# a lane pair at two heights
# Utilization at floorplan of both partitions, on the floorplan stage's
# database alone, so that CI judges it without a placement. The bad case
# builds the arbiter's floorplan on release 2.0's core of 119.448 x
# 36.720 um, which the frozen RTL fills to 56.4%, and must fail on it.
UTILIZATION_BAD_DIR := $(BUILD)/checks/utilization_bad

.PHONY: check-utilization check-utilization-bad
check-utilization: $(BUILD)/mcc_bank/1_floorplan.odb $(BUILD)/mcc_arb/1_floorplan.odb
	$(foreach level,mcc_bank mcc_arb,$(OPENROAD) -python scripts/check_floorplan.py $(level) --build $(BUILD) \
		--odb $(BUILD)/$(level)/1_floorplan.odb --outline-only$(newline))

check-utilization-bad: $(BUILD)/mcc_arb/synth.v
	@rm -rf $(UTILIZATION_BAD_DIR) && mkdir -p $(UTILIZATION_BAD_DIR)
	@cp $(BUILD)/mcc_arb/synth.v $(UTILIZATION_BAD_DIR)/synth.v
	@LEVEL=mcc_arb BUILD_DIR=$(UTILIZATION_BAD_DIR) BUILD_ROOT=$(BUILD) FLOORPLAN_CORE="119.448 36.720" \
		$(OPENROAD) -no_init -no_splash -exit flow/floorplan.tcl > $(UTILIZATION_BAD_DIR)/floorplan.log 2>&1 \
		|| { tail -5 $(UTILIZATION_BAD_DIR)/floorplan.log; echo "FAIL the bad case's floorplan did not run"; exit 1; }
	@if $(OPENROAD) -python scripts/check_floorplan.py mcc_arb --build $(BUILD) --outline-only \
		--odb $(UTILIZATION_BAD_DIR)/1_floorplan.odb --record $(UTILIZATION_BAD_DIR)/1_floorplan.json \
		> $(UTILIZATION_BAD_DIR)/check.log 2>&1; then \
		cat $(UTILIZATION_BAD_DIR)/check.log; echo "FAIL check_floorplan.py passed release 2.0's arbiter core"; exit 1; fi
	@grep -q "^FAIL floorplan utilization 0.5636, target 0.58" $(UTILIZATION_BAD_DIR)/check.log \
		|| { cat $(UTILIZATION_BAD_DIR)/check.log; echo "FAIL check_floorplan.py missed the utilization of 56.4%"; exit 1; }
	@grep '^FAIL' $(UTILIZATION_BAD_DIR)/check.log
	@echo "check_floorplan.py rejects release 2.0's arbiter core at 56.4%"

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: check-floorplan-bank check-floorplan-arb check-floorplan-top

check-floorplan-bad:
	@if $(OPENROAD) -python scripts/check_floorplan.py mcc_bank \
		--def tests/cases/floorplan_bad/mcc_bank.def > $(BUILD)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for expected in 'in R90' 'lane_w1_out\[0\] on the north edge' 'lane_w0_out\[5\] and lane_w0_in\[5\]'; do \
		grep -q "$$expected" $(BUILD)/check_floorplan_bad.log \
			|| { echo "check_floorplan missed: $$expected"; cat $(BUILD)/check_floorplan_bad.log; exit 1; }; \
	done
	@echo "check_floorplan rejects the bad floorplan"
