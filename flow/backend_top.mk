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
	$(call write_hash,$(TOP_DIR)/5_1_grt.odb $(LAYOUT_COMMON) flow/route_top.tcl,$(THREADS))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.hash $(TOP_DIR)/5_1_grt.odb
	$(call openroad_stage,route_top,mcc_top)

# =============================================================================
# Final views
# =============================================================================

$(TOP_DIR)/5_2_eco.hash: $(TOP_DIR)/5_route.odb FORCE
	$(call write_hash,$(TOP_DIR)/5_route.odb $(BACKEND_TOP_COMMON) flow/eco_top.tcl flow/extract.tcl \
		$(SDC_PLACE_top) $(PARTITION_VIEWS),$(THREADS))

# One pass with both corners, then one for each corner alone, as sign-off
# times them. A pass that repairs nothing copies its source.
define eco_pass
	@echo "mcc_top: eco pass $(1), log in $(TOP_DIR)/logs/5_2_eco_$(1).log"
	@start=$$(date +%s); \
	LEVEL=mcc_top BUILD_DIR=$(TOP_DIR) BUILD_ROOT=$(BUILD) SDC_FILES="$(SDC_PLACE_top)" \
	ECO_PASS=$(1) ECO_CORNERS="$(2)" ECO_SOURCE=$(3) ECO_RESULT=$(4) \
		$(OPENROAD) -no_init -no_splash -exit flow/eco_top.tcl > $(TOP_DIR)/logs/5_2_eco_$(1).log 2>&1; \
	status=$$?; \
	echo "elapsed $$(( $$(date +%s) - start )) s" >> $(TOP_DIR)/logs/5_2_eco_$(1).log; \
	if [ $$status -ne 0 ]; then grep -E -m 20 'ERROR|Error' $(TOP_DIR)/logs/5_2_eco_$(1).log; exit $$status; fi
endef

$(TOP_DIR)/5_2_eco.odb: $(TOP_DIR)/5_2_eco.hash $(TOP_DIR)/5_route.odb
	@mkdir -p $(TOP_DIR)/logs
	$(call eco_pass,both,slow fast,5_route,5_2_eco_both)
	$(call eco_pass,fast,fast,5_2_eco_both,5_2_eco_fast)
	$(call eco_pass,typical,typical,5_2_eco_fast,5_2_eco_typical)
	$(call eco_pass,slow,slow,5_2_eco_typical,5_2_eco)
	@touch $@

$(TOP_DIR)/final.hash: $(TOP_DIR)/5_2_eco.odb FORCE
	$(call write_hash,$(TOP_DIR)/5_2_eco.odb $(BACKEND_TOP_COMMON) flow/finish_top.tcl \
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
