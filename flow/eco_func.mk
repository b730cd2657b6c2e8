# =============================================================================
# eco_func.mk    A functional ECO on the routed top of a released design
# =============================================================================
#
# Release 1.2 was made so, on release 1.1's routed top, with new cells
# (flow/eco_func_top.tcl); release 2.0 took that change into rtl/ and tb/.
# Release 3.1 is a metal-only ECO on release 3.0's routed top (commit
# 284198f): the released design (rtl/, tb/, the layout scripts and
# constraints) stays as it is, so that make rebuilds release 3.0's
# databases in $(BUILD)/mcc_bank, mcc_arb and mcc_top by the usual stages,
# and the changes are the patches of eco/. The changed top is built beside
# the release, in $(ECO_ROOT):
#   1. eco-source: a copy of rtl/ and tb/ with the patches of eco/ applied
#      (the RTL change and the bench's tests of it);
#   2. the copy's top is synthesised by the same script into
#      $(ECO_DIR)/synth.v, and scripts/eco_patch.py compares it with the
#      release's synthesis register by register and derives the logic
#      patch for the release's routed netlist;
#   3. scripts/eco_spares.py maps that patch onto the release's spare cells
#      (spares.txt): which spares, in which groups, on which nets;
#   4. flow/eco_metal_top.tcl reconnects the spares on the release's final
#      database and routes the touched nets in a session of their own, and
#      flow/eco_metal_splice.tcl copies only their wiring into the
#      reconnected database, where every other net keeps the release's
#      wiring; scripts/eco_wires.py checks the splice;
#   5. the final stage (flow/finish_top.tcl) writes the views, the GDS is
#      merged as for the release, and scripts/eco_diff.py holds the final
#      DEF to the ECO's list of changes: no cell added, removed, moved or
#      resized, no filler changed, no untouched net's wiring moved;
#   6. scripts/gds_layer_diff.py measures the mask layers that differ from
#      the release's GDS (flow/gds_diff.mk).
# $(ECO_ROOT) links the partitions, so that the project's checks read it as
# a build folder (CHECK_INPUT).

ECO_ROOT   := $(BUILD)/eco
ECO_SOURCE := $(ECO_ROOT)/source
ECO_DIR    := $(ECO_ROOT)/mcc_top
ECO_PREFIX ?= eco31
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The release whose routed top the ECO starts from (its commit, given on
# make's command line), and the frozen files that must be that release's
# own for make to rebuild it
ECO_RELEASE ?= 284198ff76f2a6f6fd3c6d116b7a13ed6762e703
RELEASE_COMMIT = $(ECO_RELEASE)
FROZEN_FILES = $(filter-out %.mk,$(shell git ls-tree -r --name-only $(RELEASE_COMMIT) flow constraints 2>/dev/null)) \
	flow/platform.mk designs/mcc_top.json designs/mcc_bank.json designs/mcc_arb.json \
	$(FILES_mcc_top) $(wildcard tb/*.sv tb/models/*.v)

.PHONY: frozen-unchanged eco-source eco-synth eco-patch eco-spares eco-func final-eco eco-test-first

frozen-unchanged:
	@test -n "$(RELEASE_COMMIT)" || { echo "FAIL no start release: make $@ ECO_RELEASE=COMMIT"; exit 1; }
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null \
		|| { echo "FAIL release commit $(RELEASE_COMMIT) is not in this checkout's history"; exit 1; }
	@git diff --quiet $(RELEASE_COMMIT) -- $(FROZEN_FILES) \
		|| { git diff --stat $(RELEASE_COMMIT) -- $(FROZEN_FILES); \
		     echo "FAIL these files of the frozen design differ from release commit $(RELEASE_COMMIT)"; exit 1; }
	@echo "frozen design equal to release commit $(RELEASE_COMMIT): $(words $(FROZEN_FILES)) files"

# The check must fail against release 1.1 (commit ca36066), whose CONTROL
# reset value and bench differ from this checkout's, and without a start
.PHONY: frozen-unchanged-bad
frozen-unchanged-bad:
	@mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory frozen-unchanged ECO_RELEASE=ca360660151a40c7676ce86abe393fa910b17c8b \
		> $(BUILD)/frozen-bad.log 2>&1; then cat $(BUILD)/frozen-bad.log; \
		echo "FAIL frozen-unchanged passed against release 1.1"; exit 1; fi
	@grep -q 'rtl/top/mcc_config.sv' $(BUILD)/frozen-bad.log && grep -q 'tb/mcc_tb.sv' $(BUILD)/frozen-bad.log \
		|| { cat $(BUILD)/frozen-bad.log; echo "FAIL frozen-unchanged missed the changed RTL or bench"; exit 1; }
	@if $(MAKE) --no-print-directory frozen-unchanged ECO_RELEASE= > $(BUILD)/frozen-bad.log 2>&1; then \
		echo "FAIL frozen-unchanged passed without a start release"; exit 1; fi
	@echo "frozen-unchanged fails against release 1.1 and without a start release"

# =============================================================================
# Patched copy of the RTL and the bench
# =============================================================================

$(ECO_ROOT)/source.hash: FORCE
	$(call write_hash,$(ECO_PATCHES) $(FILES_mcc_top) $(wildcard tb/*.sv))

$(ECO_SOURCE)/applied: $(ECO_ROOT)/source.hash
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
		patch -s -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch \
			|| { echo "FAIL $$patch does not apply"; exit 1; }; \
		echo "applied $$patch"; \
	done
	@ln -sfn ../mcc_bank $(ECO_ROOT)/mcc_bank
	@ln -sfn ../mcc_arb $(ECO_ROOT)/mcc_arb
	@touch $@

eco-source: $(ECO_SOURCE)/applied

# =============================================================================
# Synthesis of the changed top
# =============================================================================

ECO_OWN_FILES = $(addprefix $(ECO_SOURCE)/,$(OWN_FILES_mcc_top))

$(ECO_DIR)/synth.hash: $(ECO_SOURCE)/applied FORCE
	$(call write_hash,designs/mcc_top_eco.json $(ECO_OWN_FILES) $(FILES_mcc_bank) $(FILES_mcc_arb) $(SYNTH_SCRIPTS),\
		"$(BOX_ARGUMENT_mcc_top)" "$(ECO_OWN_FILES)" "$(PERIOD_PS_mcc_top)" \
		"$(SYNTH_LIBS)" "$(SYNTH_FLOP_LIB)" "$(RAM_LIBS)" "$(DONT_USE_CELLS)" \
		"$(SYNTH_DRIVER) $(SYNTH_LOAD_FF) $(SYNTH_BUFFER)" \
		"$(SYNTH_TIE_HIGH) $(SYNTH_TIE_LOW) $(SYNTH_CARRY_MAP)")

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.hash | $(SYNTH_LIBS) $(PLAIN_LIBS_SS)
	@echo "synthesis of the changed mcc_top, log in $(@D)/synth.log"
	DESIGN=mcc_top SYNTH_OUT=$(@D) CLOCK_PERIOD_PS=$(PERIOD_PS_mcc_top) \
	SYNTH_FILES="$(ECO_OWN_FILES)" SYNTH_PARTITIONS="$(BOX_ARGUMENT_mcc_top)" \
	yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 \
		|| { grep -E -m 20 'ERROR|error:' $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth_summary.txt

eco-synth: $(ECO_DIR)/synth.v

# =============================================================================
# Logic patch
# =============================================================================

RELEASE_TOP := $(BUILD)/mcc_top
ECO_PATCH_INPUTS = $(RELEASE_TOP)/synth.v $(ECO_DIR)/synth.v $(RELEASE_TOP)/final.v \
	$(RELEASE_TOP)/final.def $(BUILD)/mcc_bank/mcc_bank_slow.lib $(BUILD)/mcc_arb/mcc_arb_slow.lib

$(ECO_DIR)/eco_patch.hash: $(ECO_PATCH_INPUTS) FORCE
	$(call write_hash,$(ECO_PATCH_INPUTS) scripts/eco_patch.py $(PLAIN_LIBS_SS) $(RAM_LIBS),$(ECO_PREFIX))

$(ECO_DIR)/eco_patch.json: $(ECO_DIR)/eco_patch.hash | frozen-unchanged
	@echo "mcc_top: logic patch, report in $(@D)/eco_patch.rpt"
	python3 scripts/eco_patch.py --top mcc_top \
		--release-synth $(RELEASE_TOP)/synth.v --changed-synth $(ECO_DIR)/synth.v \
		--routed $(RELEASE_TOP)/final.v --routed-def $(RELEASE_TOP)/final.def \
		--liberty $(PLAIN_LIBS_SS) \
		--block-liberty $(BUILD)/mcc_bank/mcc_bank_slow.lib $(BUILD)/mcc_arb/mcc_arb_slow.lib $(RAM_LIBS) \
		--hold scan_en=0 scan_mode=0 --inserted 'scan_out*' --prefix $(ECO_PREFIX) \
		--work $(@D)/eco_patch --patch $@.part --report $(@D)/eco_patch.rpt > $(@D)/eco_patch.log 2>&1 \
		|| { tail -20 $(@D)/eco_patch.log; exit 1; }
	@mv $@.part $@
	@cat $(@D)/eco_patch.rpt

eco-patch: $(ECO_DIR)/eco_patch.json

# =============================================================================
# Spare cells
# =============================================================================

ECO_SPARE_INPUTS = $(ECO_DIR)/eco_patch.json $(RELEASE_TOP)/spares.txt $(RELEASE_TOP)/final.def

# The release's spare list is written by its final stage (flow/spares.tcl
# in flow/finish_top.tcl), with its final database
$(RELEASE_TOP)/spares.txt: $(RELEASE_TOP)/final.odb ;

# Spare gates used as buffers for hold, on the inputs of the error
# register's new gates. axi_rlast had no hold buffer in release 3.0 (it was
# unread), and the patch takes the response bits before the last of their
# hold buffers (hold14245, which drove the old gate alone). Without them
# (trial E3) hold at fill_err_reg read -0.0498 ns from axi_rlast and
# -0.0130 ns from axi_rresp at FF, -0.0690 ns from axi_rlast at SS; the
# margin is 5 ps.
ECO_DELAY ?= axi_rlast=5 hold14705/Y=2 hold14243/Y=2

$(ECO_DIR)/eco_spares.hash: $(ECO_SPARE_INPUTS) FORCE
	$(call write_hash,$(ECO_SPARE_INPUTS) scripts/eco_spares.py scripts/eco_patch.py $(PLAIN_LIBS_SS),$(ECO_PREFIX) $(ECO_DELAY))

$(ECO_DIR)/eco_spares.json: $(ECO_DIR)/eco_spares.hash
	@echo "mcc_top: the patch on spare cells, report in $(@D)/eco_spares.rpt"
	python3 scripts/eco_spares.py --patch $(ECO_DIR)/eco_patch.json --spares $(RELEASE_TOP)/spares.txt \
		--routed-def $(RELEASE_TOP)/final.def --liberty $(PLAIN_LIBS_SS) --prefix $(ECO_PREFIX) --delay $(ECO_DELAY) \
		--out $@.part --report $(@D)/eco_spares.rpt > $(@D)/eco_spares.log 2>&1 \
		|| { tail -20 $(@D)/eco_spares.log; exit 1; }
	@mv $@.part $@
	@cat $(@D)/eco_spares.rpt

eco-spares: $(ECO_DIR)/eco_spares.json

# =============================================================================
# Metal-only ECO on the release's final database
# =============================================================================

$(ECO_DIR)/5_2_eco.hash: $(ECO_DIR)/eco_spares.json $(RELEASE_TOP)/final.odb $(RELEASE_TOP)/final.def FORCE
	$(call write_hash,$(RELEASE_TOP)/final.odb $(RELEASE_TOP)/final.def $(ECO_DIR)/eco_spares.json $(LAYOUT_COMMON) \
		flow/eco_metal_top.tcl flow/eco_metal_fix.py flow/eco_metal_route.tcl flow/eco_metal_splice.tcl \
		scripts/eco_wires.py scripts/eco_diff.py,$(ROUTE_THREADS_mcc_top))

# The reconnection; every untouched net held FIXED; the routing
# session; the splice into the reconnected database, which takes the name
# that the final stage reads; the splice's check
ECO_STEP = LEVEL=mcc_top BUILD_DIR=$(ECO_DIR) BUILD_ROOT=$(BUILD) THREADS=$(ROUTE_THREADS_mcc_top)

$(ECO_DIR)/5_2_eco.odb: export ECO_START := $(RELEASE_TOP)/final.odb
$(ECO_DIR)/5_2_eco.odb: export ECO_SPARES := $(ECO_DIR)/eco_spares.json
$(ECO_DIR)/5_2_eco.odb: $(ECO_DIR)/5_2_eco.hash $(ECO_DIR)/eco_spares.json
	@rm -f $@ $(@D)/5_2_eco_connect.odb $(@D)/5_2_eco_hold.odb $(@D)/5_2_eco_routed.odb $(@D)/5_2_eco_routed.def
	@mkdir -p $(@D)/logs
	@echo "mcc_top: metal-only ECO, logs in $(@D)/logs/5_2_eco_*.log"
	$(ECO_STEP) $(OPENROAD) -no_init -no_splash -exit flow/eco_metal_top.tcl > $(@D)/logs/5_2_eco_connect.log 2>&1 \
		|| { grep -E -m 20 'ERROR|Error' $(@D)/logs/5_2_eco_connect.log; exit 1; }
	$(ECO_STEP) $(OPENROAD) -python -no_init -no_splash flow/eco_metal_fix.py > $(@D)/logs/5_2_eco_hold.log 2>&1 \
		|| { tail -20 $(@D)/logs/5_2_eco_hold.log; exit 1; }
	@test -f $(@D)/5_2_eco_hold.odb || { tail -20 $(@D)/logs/5_2_eco_hold.log; exit 1; }
	$(ECO_STEP) $(OPENROAD) -no_init -no_splash -exit flow/eco_metal_route.tcl > $(@D)/logs/5_2_eco_route.log 2>&1 \
		|| { grep -E -m 20 'ERROR|Error' $(@D)/logs/5_2_eco_route.log; exit 1; }
	$(ECO_STEP) $(OPENROAD) -no_init -no_splash -exit flow/eco_metal_splice.tcl > $(@D)/logs/5_2_eco_splice.log 2>&1 \
		|| { tail -20 $(@D)/logs/5_2_eco_splice.log; exit 1; }
	python3 scripts/eco_wires.py $(RELEASE_TOP)/final.def $(@D)/5_2_eco_routed.def $(@D)/5_2_eco.def \
		$(@D)/eco_touched.json --changes $(@D)/eco_changes.json --moves $(@D)/eco_router_moves.txt \
		| tee $(@D)/eco_wires.rpt || { rm -f $@; exit 1; }
	@test -f $@

eco-func: $(ECO_DIR)/5_2_eco.odb

# Final stage as for the release: the views, extraction and reports. The
# scan chains and the placed database are the release's, which the ECO
# keeps. The final DEF is then held to the ECO's own list of changes, with
# no room for a net that the router alone moved, and the spare list loses
# the spares that the ECO took into use.
$(ECO_DIR)/final.hash: $(ECO_DIR)/5_2_eco.odb FORCE
	$(call write_hash,$(ECO_DIR)/5_2_eco.odb $(BACKEND_TOP_COMMON) flow/finish_top.tcl scripts/eco_diff.py \
		$(RELEASE_TOP)/final.def $(RELEASE_TOP)/scan_chains.txt $(SDC_PLACE_top) $(PARTITION_VIEWS))

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.hash $(ECO_DIR)/5_2_eco.odb
	$(call openroad_stage,finish_top,mcc_top,$(SDC_PLACE_top))
	cp $(RELEASE_TOP)/scan_chains.txt $(@D)/scan_chains.txt
	ln -sfn $(abspath $(RELEASE_TOP))/3_place.odb $(@D)/3_place.odb
	python3 scripts/eco_diff.py $(RELEASE_TOP)/final.def $(@D)/final.def $(@D)/eco_changes.json \
		--report $(@D)/eco_diff.rpt | cut -c1-300 || { rm -f $@; exit 1; }
	python3 -c 'import json, sys; used = {s["inst"] for s in json.load(open(sys.argv[1]))["spares"]}; \
		lines = open(sys.argv[2]).read().splitlines(); \
		kept = [l for l in lines if l.split()[0] not in used]; \
		assert len(lines) - len(kept) == len(used), "a used spare is not in the list"; \
		open(sys.argv[2], "w").write("\n".join(kept[:1] + ["# less the %d spares that the metal-only ECO uses (eco_spares.json)" % len(used)] + kept[1:]) + "\n")' \
		$(ECO_DIR)/eco_spares.json $(@D)/spares.txt

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/spares.txt: $(ECO_DIR)/final.odb ;

# The GDS as the release's (flow/backend_top.mk)
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(PARTITION_GDS)
	@echo "mcc_top: GDS of the ECO, log in $(@D)/logs/final_gds.log"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
		--output $(@D)/klayout.lyt --lef-files $(GDS_LEFS) $(PARTITION_LEFS) --reference-dir $(@D)
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mcc_top \
		-rd in_def=$(@D)/final.def -rd in_files="$(SC_GDS) $(PARTITION_GDS)" -rd seal_file= \
		-rd out_file=$(@D)/final_part.gds -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/final_gds.log 2>&1 \
		|| { tail -20 $(@D)/logs/final_gds.log; exit 1; }
	@mv $(@D)/final_part.gds $@

final-eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds

# =============================================================================
# A new test on the RTL before its change
# =============================================================================

# The bench's test control_reset (release 1.2's change, now in rtl/ and
# tb/) on the RTL of release 1.1 (commit ca36066), taken from history:
# it must fail there, on the value that CONTROL reads after reset
TEST_FIRST_COMMIT := ca360660151a40c7676ce86abe393fa910b17c8b
ECO_FIRST_DIR := $(ECO_ROOT)/test_first

eco-test-first:
	@rm -rf $(ECO_FIRST_DIR) && mkdir -p $(ECO_FIRST_DIR)/old
	@git archive $(TEST_FIRST_COMMIT) rtl | tar -x -C $(ECO_FIRST_DIR)/old \
		|| { echo "FAIL commit $(TEST_FIRST_COMMIT) is not in this checkout's history"; exit 1; }
	@! cmp -s rtl/top/mcc_config.sv $(ECO_FIRST_DIR)/old/rtl/top/mcc_config.sv \
		|| { echo "FAIL the RTL of release 1.1 equals this checkout's"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
		--x-initial unique --x-assign unique --output-split-cfuncs 1000 \
		--top-module $(BENCH_TOP_mcc_top) --Mdir $(ECO_FIRST_DIR) -o bench \
		$(addprefix $(ECO_FIRST_DIR)/old/,$(FILES_mcc_top)) $(wildcard tb/models/*.v) $(wildcard tb/*.sv) \
		> $(ECO_FIRST_DIR)/build.log 2>&1 || { tail -30 $(ECO_FIRST_DIR)/build.log; exit 1; }
	@if $(ECO_FIRST_DIR)/bench +test=control_reset +period_ns=$(PERIOD_NS_mcc_top) +verilator+quiet \
		< /dev/null > $(ECO_FIRST_DIR)/control_reset.log 2>&1 \
		&& [ "$$(grep -v '^- ' $(ECO_FIRST_DIR)/control_reset.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "FAIL control_reset passed on the RTL of release 1.1"; exit 1; fi
	@grep -q 'BENCH FAIL CONTROL reads 0x00000100 after rst_n and presetn, expected 0x00000102' \
		$(ECO_FIRST_DIR)/control_reset.log \
		|| { tail -5 $(ECO_FIRST_DIR)/control_reset.log; echo "FAIL control_reset failed, but not on CONTROL's reset value"; exit 1; }
	@grep -m 1 'BENCH FAIL' $(ECO_FIRST_DIR)/control_reset.log
	@echo "control_reset fails on the RTL of release 1.1"
