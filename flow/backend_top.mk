# =============================================================================
# backend_top.mk    Clock tree, routing and final views of the top
# =============================================================================

TOP_DIR            := $(BUILD)/mcc_top
BACKEND_TOP_COMMON := $(LAYOUT_COMMON) flow/corners.tcl flow/corners_top.tcl
SDC_SHIFT_top      := constraints/mcc_top.shift.sdc

# Each partition's internal clock latency is reported beside its timing
# views, and the top's trunk is balanced against it
PARTITION_LATENCY := $(foreach level,mcc_bank mcc_arb,$(foreach corner,slow fast,$(BUILD)/$(level)/$(level)_$(corner)_latency.rpt))
PARTITION_VIEWS   := $(PARTITION_LEFS) $(PARTITION_LIBS) $(PARTITION_LATENCY)

# Routed layouts of the partitions, merged into the top's GDS
PARTITION_GDS ?= $(BUILD)/mcc_bank/final.gds $(BUILD)/mcc_arb/final.gds

# =============================================================================
# Clock tree
# =============================================================================

$(TOP_DIR)/4_cts.hash: $(TOP_DIR)/3_place.odb $(PARTITION_LIBS) FORCE
	$(call write_hash,$(TOP_DIR)/3_place.odb $(BACKEND_TOP_COMMON) flow/cts_top.tcl \
		$(SDC_PLACE_top) $(SDC_SHIFT_top) $(PARTITION_VIEWS))

$(TOP_DIR)/4_cts.odb: export SDC_SHIFT_FILES := $(SDC_SHIFT_top)
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.hash $(TOP_DIR)/3_place.odb
	$(call openroad_stage,cts_top,mcc_top,$(SDC_PLACE_top))

# =============================================================================
# Routing
# =============================================================================

$(TOP_DIR)/5_1_grt.hash: $(TOP_DIR)/4_cts.odb FORCE
	$(call write_hash,$(TOP_DIR)/4_cts.odb $(BACKEND_TOP_COMMON) flow/global_route_top.tcl \
		$(SDC_PLACE_top) $(PARTITION_VIEWS))

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/5_1_grt.hash $(TOP_DIR)/4_cts.odb
	$(call openroad_stage,global_route_top,mcc_top,$(SDC_PLACE_top))

$(TOP_DIR)/5_route.hash: $(TOP_DIR)/5_1_grt.odb FORCE
	$(call write_hash,$(TOP_DIR)/5_1_grt.odb $(LAYOUT_COMMON) flow/route_top.tcl,$(ROUTE_THREADS_mcc_top))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.hash $(TOP_DIR)/5_1_grt.odb
	$(call openroad_stage,route_top,mcc_top)

# =============================================================================
# Final views
# =============================================================================

$(TOP_DIR)/5_2_eco.hash: $(TOP_DIR)/5_route.odb $(HOLD_LIBS) FORCE
	$(call write_hash,$(TOP_DIR)/5_route.odb $(BACKEND_TOP_COMMON) flow/eco_top.tcl flow/eco_top_session.tcl flow/extract.tcl \
		$(SDC_PLACE_top) $(PARTITION_VIEWS) $(HOLD_LIBS),$(ROUTE_THREADS_mcc_top))

# An ECO that repairs nothing copies the routed database, with its time
$(TOP_DIR)/5_2_eco.odb: $(TOP_DIR)/5_2_eco.hash $(TOP_DIR)/5_route.odb
	$(call openroad_stage,eco_top,mcc_top,$(SDC_PLACE_top))
	@touch $@

$(TOP_DIR)/final.hash: $(TOP_DIR)/5_2_eco.odb FORCE
	$(call write_hash,$(TOP_DIR)/5_2_eco.odb $(BACKEND_TOP_COMMON) flow/finish_top.tcl flow/spares.tcl \
		$(SDC_PLACE_top) $(PARTITION_VIEWS))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.hash $(TOP_DIR)/5_2_eco.odb
	$(call openroad_stage,finish_top,mcc_top,$(SDC_PLACE_top))

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb ;

# The partitions' GDS replace their abstracts. The SRAMs inside them have
# no layout and stay empty, as black boxes.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(PARTITION_GDS)
	@echo "mcc_top: GDS, log in $(@D)/logs/final_gds.log"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
		--output $(@D)/klayout.lyt --lef-files $(GDS_LEFS) $(PARTITION_LEFS) --reference-dir $(@D)
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mcc_top \
		-rd in_def=$(@D)/final.def -rd in_files="$(SC_GDS) $(PARTITION_GDS)" -rd seal_file= \
		-rd out_file=$(@D)/final_part.gds -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/final_gds.log 2>&1 \
		|| { tail -20 $(@D)/logs/final_gds.log; exit 1; }
	@mv $(@D)/final_part.gds $@

.PHONY: cts-top grt-top route-top eco-top final-top
cts-top:   $(TOP_DIR)/4_cts.odb
grt-top:   $(TOP_DIR)/5_1_grt.odb
route-top: $(TOP_DIR)/5_route.odb
eco-top:   $(TOP_DIR)/5_2_eco.odb
final-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds
