# =============================================================================
# backend.mk    Clock tree, routing and final views of the partitions
# =============================================================================

BACKEND_COMMON := $(LAYOUT_COMMON) flow/corners.tcl

# The shift mode is read after the functional one to repair scan hold
SDC_SHIFT_bank := constraints/mcc_bank.ports.sdc constraints/mcc_bank.shift.sdc
SDC_SHIFT_arb  := constraints/mcc_arb.ports.sdc constraints/mcc_arb.shift.sdc

# KLayout reads the LEFs named in a run-time copy of the platform's .lyt,
# with paths counted from the folder of the DEF
GDS_LEFS := $(TECH_LEF) $(SC_LEFS) $(RAM_LEFS)
PYTHON_EXE ?= python3

# =============================================================================
# Stages of one partition
# =============================================================================

define backend_level
$(BUILD)/$(LEVEL_$(1))/4_cts.hash: $(BUILD)/$(LEVEL_$(1))/3_place.odb FORCE
	$$(call write_hash,$(BUILD)/$(LEVEL_$(1))/3_place.odb $(BACKEND_COMMON) flow/cts.tcl \
		$(SDC_PLACE_$(1)) $(SDC_SHIFT_$(1)))

$(BUILD)/$(LEVEL_$(1))/4_cts.odb: export SDC_SHIFT_FILES := $(SDC_SHIFT_$(1))
$(BUILD)/$(LEVEL_$(1))/4_cts.odb: $(BUILD)/$(LEVEL_$(1))/4_cts.hash $(BUILD)/$(LEVEL_$(1))/3_place.odb
	$$(call openroad_stage,cts,$(LEVEL_$(1)),$(SDC_PLACE_$(1)))

$(BUILD)/$(LEVEL_$(1))/5_1_grt.hash: $(BUILD)/$(LEVEL_$(1))/4_cts.odb FORCE
	$$(call write_hash,$(BUILD)/$(LEVEL_$(1))/4_cts.odb $(BACKEND_COMMON) flow/global_route.tcl \
		$(SDC_PLACE_$(1)))

$(BUILD)/$(LEVEL_$(1))/5_1_grt.odb: $(BUILD)/$(LEVEL_$(1))/5_1_grt.hash $(BUILD)/$(LEVEL_$(1))/4_cts.odb
	$$(call openroad_stage,global_route,$(LEVEL_$(1)),$(SDC_PLACE_$(1)))

$(BUILD)/$(LEVEL_$(1))/5_route.hash: $(BUILD)/$(LEVEL_$(1))/5_1_grt.odb FORCE
	$$(call write_hash,$(BUILD)/$(LEVEL_$(1))/5_1_grt.odb $(BACKEND_COMMON) flow/route.tcl,$(ROUTE_THREADS_$(LEVEL_$(1))))

$(BUILD)/$(LEVEL_$(1))/5_route.odb: $(BUILD)/$(LEVEL_$(1))/5_route.hash $(BUILD)/$(LEVEL_$(1))/5_1_grt.odb
	$$(call openroad_stage,route,$(LEVEL_$(1)),$(SDC_PLACE_$(1)))

$(BUILD)/$(LEVEL_$(1))/5_2_eco.hash: $(BUILD)/$(LEVEL_$(1))/5_route.odb FORCE
	$$(call write_hash,$(BUILD)/$(LEVEL_$(1))/5_route.odb $(BACKEND_COMMON) flow/eco.tcl \
		$(SDC_PLACE_$(1)),$(ROUTE_THREADS_$(LEVEL_$(1))))

# An ECO that repairs nothing copies the routed database, with its time
$(BUILD)/$(LEVEL_$(1))/5_2_eco.odb: $(BUILD)/$(LEVEL_$(1))/5_2_eco.hash $(BUILD)/$(LEVEL_$(1))/5_route.odb
	$$(call openroad_stage,eco,$(LEVEL_$(1)),$(SDC_PLACE_$(1)))
	@touch $$@

$(BUILD)/$(LEVEL_$(1))/final.hash: $(BUILD)/$(LEVEL_$(1))/5_2_eco.odb FORCE
	$$(call write_hash,$(BUILD)/$(LEVEL_$(1))/5_2_eco.odb $(BACKEND_COMMON) flow/finish.tcl flow/spares.tcl \
		$(SDC_PLACE_$(1)))

$(BUILD)/$(LEVEL_$(1))/final.odb: $(BUILD)/$(LEVEL_$(1))/final.hash $(BUILD)/$(LEVEL_$(1))/5_2_eco.odb
	$$(call openroad_stage,finish,$(LEVEL_$(1)),$(SDC_PLACE_$(1)))

# The DEF, netlist and parasitics come with the database
$(BUILD)/$(LEVEL_$(1))/final.def $(BUILD)/$(LEVEL_$(1))/final.v: $(BUILD)/$(LEVEL_$(1))/final.odb ;

# Cells stay instances of the library's GDS. The SRAMs have no layout and
# stay empty, as black boxes.
$(BUILD)/$(LEVEL_$(1))/final.gds: $(BUILD)/$(LEVEL_$(1))/final.def
	@echo "$(LEVEL_$(1)): GDS, log in $$(@D)/logs/final_gds.log"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
		--output $$(@D)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $$(@D)
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(LEVEL_$(1)) \
		-rd in_def=$$(@D)/final.def -rd in_files="$(SC_GDS)" -rd seal_file= \
		-rd out_file=$$@ -rd tech_file=$$(@D)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $$(@D)/logs/final_gds.log 2>&1 \
		|| { tail -20 $$(@D)/logs/final_gds.log; exit 1; }

.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1)
cts-$(1):   $(BUILD)/$(LEVEL_$(1))/4_cts.odb
grt-$(1):   $(BUILD)/$(LEVEL_$(1))/5_1_grt.odb
route-$(1): $(BUILD)/$(LEVEL_$(1))/5_route.odb
eco-$(1):   $(BUILD)/$(LEVEL_$(1))/5_2_eco.odb
final-$(1): $(BUILD)/$(LEVEL_$(1))/final.odb $(BUILD)/$(LEVEL_$(1))/final.gds
endef
$(foreach short,bank arb,$(eval $(call backend_level,$(short))))
