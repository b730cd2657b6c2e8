# =============================================================================
# checks.mk    Scan, reset, clock tree, flat timing and spare checks
# =============================================================================

# Layout databases are read from CHECK_INPUT, which may be another build
# folder, and every result is written under CHECK_DIR.
CHECK_INPUT ?= $(BUILD)
CHECK_DIR   ?= $(BUILD)/checks
SCAN_STAGE  ?= 3_place
SIGNOFF_OUT ?= $(BUILD)/signoff
CHECK_CORNERS := slow fast

# A session that hangs fails after half an hour
CHECK_OPENROAD = timeout 1800 $(OPENROAD) -no_init -no_splash -exit

# Tool chatter is kept in the logs, the results are printed
CHECK_FILTER := grep -v -E '^\[(INFO|WARNING)|^Warning|^$$'

.PHONY: check-scan check-scan-bank check-scan-arb check-scan-top check-scan-bad \
	check-reset-xprop check-reset-xprop-bad \
	check-clock-levels check-clock-levels-bad check-clock-spares-bad \
	check-flat-timing check-flat-timing-flow check-flat-timing-placed check-flat-timing-bad check-bad \
	check-spares check-spares-bank check-spares-bad check-spares-scan-bad

# =============================================================================
# Scan shift
# =============================================================================

# Netlist of one level's database. Arguments: level, netlist.
define check_netlist
	@mkdir -p $(dir $(2))
	@test -f $(CHECK_INPUT)/$(1)/$(SCAN_STAGE).odb \
		|| { echo "FAIL no database $(CHECK_INPUT)/$(1)/$(SCAN_STAGE).odb"; exit 1; }
	DATABASE=$(CHECK_INPUT)/$(1)/$(SCAN_STAGE).odb NETLIST=$(2) \
		$(CHECK_OPENROAD) scripts/write_netlist.tcl > $(2:.v=.log) 2>&1 \
		|| { tail -5 $(2:.v=.log); exit 1; }
endef

SCAN_DIR := $(CHECK_DIR)/scan

check-scan-bank check-scan-arb:
	$(call check_netlist,$(LEVEL_$(@:check-scan-%=%)),$(SCAN_DIR)/$(LEVEL_$(@:check-scan-%=%)).v)
	python3 scripts/scan_shift.py $(LEVEL_$(@:check-scan-%=%)) \
		--netlist $(SCAN_DIR)/$(LEVEL_$(@:check-scan-%=%)).v \
		--chains $(LEVEL_$(@:check-scan-%=%))=$(CHECK_INPUT)/$(LEVEL_$(@:check-scan-%=%))/scan_chains.txt \
		--work $(SCAN_DIR)/$(LEVEL_$(@:check-scan-%=%))

# The top's chains 0 to 9 run through the partitions' own netlists
check-scan-top:
	$(call check_netlist,mcc_top,$(SCAN_DIR)/mcc_top.v)
	$(call check_netlist,mcc_bank,$(SCAN_DIR)/mcc_bank.v)
	$(call check_netlist,mcc_arb,$(SCAN_DIR)/mcc_arb.v)
	python3 scripts/scan_shift.py mcc_top \
		--netlist $(SCAN_DIR)/mcc_top.v --netlist $(SCAN_DIR)/mcc_bank.v --netlist $(SCAN_DIR)/mcc_arb.v \
		$(foreach level,mcc_top mcc_bank mcc_arb,--chains $(level)=$(CHECK_INPUT)/$(level)/scan_chains.txt) \
		--work $(SCAN_DIR)/mcc_top_full

check-scan: check-scan-bank check-scan-arb check-scan-top

# The bank with one flop's scan input cut must fail in the trace and in
# the shift
check-scan-bad:
	@mkdir -p $(SCAN_DIR)/bad
	DATABASE=$(CHECK_INPUT)/mcc_bank/$(SCAN_STAGE).odb CHAINS=$(CHECK_INPUT)/mcc_bank/scan_chains.txt \
	NETLIST=$(SCAN_DIR)/bad/mcc_bank.v \
		$(CHECK_OPENROAD) tests/cases/scan_bad/cut_chain.tcl > $(SCAN_DIR)/bad/cut_chain.log 2>&1 \
		|| { tail -5 $(SCAN_DIR)/bad/cut_chain.log; exit 1; }
	@if python3 scripts/scan_shift.py mcc_bank --netlist $(SCAN_DIR)/bad/mcc_bank.v \
		--chains mcc_bank=$(CHECK_INPUT)/mcc_bank/scan_chains.txt \
		--work $(SCAN_DIR)/bad > $(SCAN_DIR)/bad/scan_shift.log 2>&1; then \
		cat $(SCAN_DIR)/bad/scan_shift.log; echo "FAIL scan_shift.py passed a cut chain"; exit 1; fi
	@for expected in 'FAIL chain 1: chain ends' 'FAIL chain 1 shift: output never known'; do \
		grep -q "$$expected" $(SCAN_DIR)/bad/scan_shift.log \
			|| { cat $(SCAN_DIR)/bad/scan_shift.log; echo "FAIL scan_shift.py missed: $$expected"; exit 1; }; \
	done
	@grep '^FAIL' $(SCAN_DIR)/bad/scan_shift.log
	@echo "scan_shift.py rejects the cut chain"

# =============================================================================
# Four-state reset simulation
# =============================================================================

XPROP_DIR   := $(CHECK_DIR)/reset_xprop
XPROP_FILES  = $(1)/top/*.sv $(1)/arb/*.sv $(1)/bank/*.sv tb/mcc_tb_pkg.sv tb/models/*.v

# Compile and run the testbench on an RTL tree. Arguments: RTL folder, work
# folder. Icarus warns that it makes some always_comb blocks sensitive to a
# whole vector, which changes no result.
define xprop_run
	@mkdir -p $(2)
	iverilog -g2012 -o $(2)/reset_xprop.vvp -s reset_xprop_tb scripts/reset_xprop_tb.sv \
		$(call XPROP_FILES,$(1)) > $(2)/compile.log 2>&1 || { cat $(2)/compile.log; exit 1; }
	timeout 600 vvp -n $(2)/reset_xprop.vvp > $(2)/simulation.log 2>&1; echo "exit $$?" >> $(2)/simulation.log
endef

# Pass: the end line with no errors, the DR-17 strobe with every handshake
# low, and no failure line
xprop_judge = grep -q '^RESET XPROP END errors 0$$' $(1) && grep -q '^DR-17 at .* all low 1$$' $(1) \
	&& grep -q '^exit 0$$' $(1) && ! grep -q '^FAIL' $(1)

# The RTL folder may be a patched copy (XPROP_RTL)
XPROP_RTL ?= rtl

check-reset-xprop:
	$(call xprop_run,$(XPROP_RTL),$(XPROP_DIR))
	@grep -E '^(FAIL|DR-17|tag clear|APB read|RESET)' $(XPROP_DIR)/simulation.log
	@if $(call xprop_judge,$(XPROP_DIR)/simulation.log); then echo "RESET XPROP PASS"; \
		else echo "RESET XPROP FAIL, see $(XPROP_DIR)/simulation.log"; exit 1; fi

# A copy of the RTL whose credit counter has lost its reset must fail
check-reset-xprop-bad:
	@rm -rf $(XPROP_DIR)/bad && mkdir -p $(XPROP_DIR)/bad
	cp -r rtl $(XPROP_DIR)/bad/rtl
	patch -s -d $(XPROP_DIR)/bad -p1 < tests/cases/reset_xprop_bad/mcc_port_station.patch
	$(call xprop_run,$(XPROP_DIR)/bad/rtl,$(XPROP_DIR)/bad)
	@if $(call xprop_judge,$(XPROP_DIR)/bad/simulation.log); then \
		echo "FAIL the reset testbench passed an unreset credit counter"; exit 1; fi
	@grep -q "FAIL .*(tag clear): req_ready xxxx" $(XPROP_DIR)/bad/simulation.log \
		|| { tail -20 $(XPROP_DIR)/bad/simulation.log; echo "FAIL unknown req_ready not reported"; exit 1; }
	@grep -m 3 '^FAIL' $(XPROP_DIR)/bad/simulation.log
	@echo "the reset testbench rejects the unreset credit counter"

# =============================================================================
# Clock insertion delay and skew
# =============================================================================

CLOCK_DIR := $(CHECK_DIR)/clock

# Both levels on the flat design, from the flow's final netlists and SPEF
# in CHECK_INPUT. One corner per session. Arguments: corner, result folder,
# SDC.
define flat_clock_run
	mkdir -p $(2) && CORNER=$(1) TOP_VIEW=$(CHECK_INPUT)/mcc_top BANK_VIEW=$(CHECK_INPUT)/mcc_bank \
	ARB_VIEW=$(CHECK_INPUT)/mcc_arb VIEW_STYLE=flow FLAT_SDC=$(3) OUT_DIR=$(2) \
		timeout 1800 sta -no_init -no_splash -exit scripts/flat_clock.tcl > $(2)/flat_clock_$(1).log 2>&1; \
		status=$$?; sed -n '/^flat clock at/,$$p' $(2)/flat_clock_$(1).log; \
		grep -q '^flat clock at' $(2)/flat_clock_$(1).log || grep -E -m 5 '^(Error|FAIL)' $(2)/flat_clock_$(1).log \
			|| tail -5 $(2)/flat_clock_$(1).log; \
		grep -q "^FLAT CLOCK $(1) PASS\$$" $(2)/flat_clock_$(1).log && [ $$status -eq 0 ]
endef

CLOCK_LEVELS_DIR := $(CLOCK_DIR)/levels

# Every corner is run before the verdict
check-clock-levels:
	@failed=0; for corner in $(CHECK_CORNERS); do \
		{ $(call flat_clock_run,$$corner,$(CLOCK_LEVELS_DIR),constraints/mcc_top.func.sdc); } || failed=1; \
	done; exit $$failed

# The flat design with one clock leaf of u_bank2 held back must fail on
# insertion and skew, with its latest sink in u_bank2
check-clock-levels-bad:
	@mkdir -p $(CLOCK_LEVELS_DIR)/bad
	cat constraints/mcc_top.func.sdc tests/cases/clock_levels_bad/late_leaf.sdc > $(CLOCK_LEVELS_DIR)/bad/late_leaf.sdc
	@if { $(call flat_clock_run,slow,$(CLOCK_LEVELS_DIR)/bad,$(CLOCK_LEVELS_DIR)/bad/late_leaf.sdc); } > /dev/null; then \
		echo "FAIL flat_clock.tcl passed a late clock leaf"; exit 1; fi
	@for expected in '^FAIL flat clk insertion' '^FAIL flat clk skew' '^clk +all +late +[0-9.]+ u_bank2/'; do \
		grep -E -q "$$expected" $(CLOCK_LEVELS_DIR)/bad/flat_clock_slow.log \
			|| { tail -20 $(CLOCK_LEVELS_DIR)/bad/flat_clock_slow.log; echo "FAIL flat_clock.tcl missed: $$expected"; exit 1; }; \
	done
	@grep -E '^(FAIL|late leaf|clk +(u_bank2|all) )' $(CLOCK_LEVELS_DIR)/bad/flat_clock_slow.log
	@echo "flat_clock.tcl rejects the late clock leaf"

# The check leaves out only spare flip-flops (spare_g*) whose clock a tie
# cell holds. In a copy of the top's final netlist, the first spare flop of
# group 0 is renamed out of the spares, and the second has its clock moved
# onto the partition reset net, which no tie cell drives: both must fail
# as flops without a clock. The parasitics stay the flow's.
CLOCK_SPARES_BAD := $(CLOCK_DIR)/spares_bad

check-clock-spares-bad:
	@rm -rf $(CLOCK_SPARES_BAD) && mkdir -p $(CLOCK_SPARES_BAD)/mcc_top
	@grep -q '^ SDFHx1_ASAP7_75t_R spare_g0_0 (.CLK(spare_g0_lo0),$$' $(CHECK_INPUT)/mcc_top/final.v \
		&& grep -q '^ SDFHx1_ASAP7_75t_R spare_g0_1 (.CLK(spare_g0_lo0),$$' $(CHECK_INPUT)/mcc_top/final.v \
		|| { echo "FAIL the top's final netlist has no spare flops spare_g0_0 and spare_g0_1 as expected"; exit 1; }
	@sed -e 's/^ SDFHx1_ASAP7_75t_R spare_g0_0 (/ SDFHx1_ASAP7_75t_R unlisted_g0_0 (/' \
		-e 's/^ SDFHx1_ASAP7_75t_R spare_g0_1 (.CLK(spare_g0_lo0),/ SDFHx1_ASAP7_75t_R spare_g0_1 (.CLK(partition_reset_n_q),/' \
		$(CHECK_INPUT)/mcc_top/final.v > $(CLOCK_SPARES_BAD)/mcc_top/final.v
	@ln -s $(abspath $(CHECK_INPUT)/mcc_top/final.spef) $(CLOCK_SPARES_BAD)/mcc_top/final.spef
	@if { CORNER=slow TOP_VIEW=$(CLOCK_SPARES_BAD)/mcc_top BANK_VIEW=$(CHECK_INPUT)/mcc_bank \
		ARB_VIEW=$(CHECK_INPUT)/mcc_arb VIEW_STYLE=flow FLAT_SDC=constraints/mcc_top.func.sdc OUT_DIR=$(CLOCK_SPARES_BAD) \
		timeout 1800 sta -no_init -no_splash -exit scripts/flat_clock.tcl > $(CLOCK_SPARES_BAD)/flat_clock_slow.log 2>&1; }; then \
		echo "FAIL flat_clock.tcl passed an unlisted tied flop and a spare flop on a logic net"; exit 1; fi
	@for expected in "^FAIL unlisted_g0_0/CLK is clocked by ''" "^FAIL spare_g0_1/CLK is clocked by ''"; do \
		grep -E -q "$$expected" $(CLOCK_SPARES_BAD)/flat_clock_slow.log \
			|| { tail -20 $(CLOCK_SPARES_BAD)/flat_clock_slow.log; echo "FAIL flat_clock.tcl missed: $$expected"; exit 1; }; \
	done
	@grep -E '^(FAIL|spare flip-flops)' $(CLOCK_SPARES_BAD)/flat_clock_slow.log
	@echo "flat_clock.tcl rejects the unlisted tied flop and the spare flop on a logic net"

# =============================================================================
# Flat timing
# =============================================================================

FLAT_DIR   := $(CHECK_DIR)/flat_timing
FLAT_MODES := func shift

# One mode and corner in one session. Arguments: mode, corner, folder of the
# levels' views, their layout (signoff or flow), clocks, result folder,
# optional SDC in place of the mode's own.
define flat_run
	mkdir -p $(6) && MODE=$(1) CORNER=$(2) TOP_VIEW=$(3)/mcc_top BANK_VIEW=$(3)/mcc_bank ARB_VIEW=$(3)/mcc_arb \
	VIEW_STYLE=$(4) CLOCKS=$(5) FLAT_SDC=$(or $(7),constraints/mcc_top.$(1).sdc) OUT_DIR=$(6) \
		timeout 1800 sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(6)/flat_$(1)_$(2).log 2>&1; \
		echo "exit $$?" >> $(6)/flat_$(1)_$(2).log
endef

# Table, failures and verdict of one session. Arguments: mode, corner,
# result folder.
define flat_verdict
	log=$(3)/flat_$(1)_$(2).log; \
	sed -n '/^flat timing, mode/,$$p' $$log | grep -v -E '^(Warning|exit)'; \
	grep -q '^flat timing, mode' $$log || grep -E -m 5 '^(Error|FAIL)' $$log || tail -5 $$log; \
	grep -q "^FLAT TIMING $(1) $(2) PASS$$" $$log && grep -q '^exit 0$$' $$log
endef

# Every mode and corner at once, one session each, then the verdicts.
# Arguments as for flat_run, less the mode and corner.
define flat_sessions
	@for mode in $(FLAT_MODES); do for corner in $(CHECK_CORNERS); do \
		{ $(call flat_run,$${mode},$${corner},$(1),$(2),$(3),$(4)); } & \
	done; done; wait; \
	failed=0; for mode in $(FLAT_MODES); do for corner in $(CHECK_CORNERS); do \
		{ $(call flat_verdict,$${mode},$${corner},$(4)); } || failed=1; \
	done; done; exit $$failed
endef

# Sign-off's netlist and extracted parasitics of every level
check-flat-timing:
	$(call flat_sessions,$(SIGNOFF_OUT),signoff,propagated,$(FLAT_DIR))

# The flow's own final netlist and extraction, before sign-off has run
check-flat-timing-flow:
	$(call flat_sessions,$(CHECK_INPUT),flow,propagated,$(FLAT_DIR)-flow)

# Placed levels with the placer's wire estimate and ideal clocks. Every
# figure of this run is an estimate.
FLAT_PLACED_DIR := $(CHECK_DIR)/flat_timing_placed

# The placed views alone, which the bad inputs below read
.PHONY: flat-placed-views
flat-placed-views:
	$(foreach level,mcc_top mcc_bank mcc_arb,@mkdir -p $(FLAT_PLACED_DIR)/$(level)$(newline)\
	LEVEL=$(level) BUILD_DIR=$(FLAT_PLACED_DIR)/$(level) BUILD_ROOT=$(CHECK_INPUT) \
	DATABASE=$(CHECK_INPUT)/$(level)/3_place.odb OUT_DIR=$(FLAT_PLACED_DIR)/$(level) \
		$(CHECK_OPENROAD) scripts/estimated_views.tcl > $(FLAT_PLACED_DIR)/$(level)/views.log 2>&1 \
		|| { tail -5 $(FLAT_PLACED_DIR)/$(level)/views.log; exit 1; }$(newline))

check-flat-timing-placed: flat-placed-views
	$(call flat_sessions,$(FLAT_PLACED_DIR),signoff,ideal,$(FLAT_PLACED_DIR))

# Five bad inputs on the placed views in functional mode at the slow
# corner, each of which must fail: the bank's slow SPEF missing, a clock
# period cut to 500 ps, a hold uncertainty raised to 500 ps, port budgets
# with no reference register for the check to choose, and a 300 ps
# edge at the first gate behind one lane pin of u_bank2. The placed views
# fail on their own fill and scan slews, so each case is judged by its own
# failure line.
FLAT_BAD_DIR := $(FLAT_DIR)/bad

check-flat-timing-bad:
	@rm -rf $(FLAT_BAD_DIR) && mkdir -p $(FLAT_BAD_DIR)/views/mcc_bank/parasitics
	@test -f $(FLAT_PLACED_DIR)/mcc_top/layout/final.v || { echo "FAIL run make flat-placed-views first"; exit 1; }
	ln -s $(abspath $(FLAT_PLACED_DIR))/mcc_top $(abspath $(FLAT_PLACED_DIR))/mcc_arb $(FLAT_BAD_DIR)/views/
	ln -s $(abspath $(FLAT_PLACED_DIR))/mcc_bank/layout $(FLAT_BAD_DIR)/views/mcc_bank/layout
	sed -f tests/cases/flat_timing_bad/short_period.sed constraints/mcc_top.func.sdc > $(FLAT_BAD_DIR)/short_period.sdc
	sed -f tests/cases/flat_timing_bad/hold_margin.sed constraints/mcc_top.func.sdc > $(FLAT_BAD_DIR)/hold_margin.sdc
	sed -f tests/cases/flat_timing_bad/fixed_reference.sed constraints/mcc_top.func.sdc > $(FLAT_BAD_DIR)/fixed_reference.sdc
	cat constraints/mcc_top.func.sdc tests/cases/flat_timing_bad/slow_lane_pin.sdc > $(FLAT_BAD_DIR)/slow_lane_pin.sdc
	@for case in short_period hold_margin fixed_reference; do \
		! cmp -s constraints/mcc_top.func.sdc $(FLAT_BAD_DIR)/$$case.sdc \
			|| { echo "FAIL $$case.sed no longer matches the SDC"; exit 1; }; \
	done
	@{ $(call flat_run,func,slow,$(FLAT_BAD_DIR)/views,signoff,ideal,$(FLAT_BAD_DIR)/missing_spef); } & \
	for case in short_period hold_margin fixed_reference slow_lane_pin; do \
		{ $(call flat_run,func,slow,$(FLAT_PLACED_DIR),signoff,ideal,$(FLAT_BAD_DIR)/$$case,$(FLAT_BAD_DIR)/$$case.sdc); } & \
	done; wait
	@for case in missing_spef short_period hold_margin fixed_reference slow_lane_pin; do \
		if { $(call flat_verdict,func,slow,$(FLAT_BAD_DIR)/$$case); } > /dev/null; then \
			echo "FAIL flat_timing.tcl passed the bad input $$case"; exit 1; fi; \
	done
	@grep -m 1 '^FAIL no SPEF .*mcc_bank/parasitics/SS.spef' $(FLAT_BAD_DIR)/missing_spef/flat_func_slow.log \
		|| { echo "FAIL missing SPEF not reported"; exit 1; }
	@grep -m 1 '^FAIL bus .* setup slack -' $(FLAT_BAD_DIR)/short_period/flat_func_slow.log \
		|| { echo "FAIL negative setup slack not reported"; exit 1; }
	@grep -m 1 '^FAIL bus .* hold slack -' $(FLAT_BAD_DIR)/hold_margin/flat_func_slow.log \
		|| { echo "FAIL negative hold slack not reported"; exit 1; }
	@grep -m 1 '^FAIL no at_mean_arrival in ' $(FLAT_BAD_DIR)/fixed_reference/flat_func_slow.log \
		|| { echo "FAIL constraints without the port reference not reported"; exit 1; }
	@grep -m 1 '^FAIL bus lane W0 u_bank2 slew 0.3000 ns at a partition input pin' $(FLAT_BAD_DIR)/slow_lane_pin/flat_func_slow.log \
		|| { echo "FAIL the slow lane pin was not reported"; exit 1; }
	@! grep '^FAIL bus lane' $(FLAT_BAD_DIR)/slow_lane_pin/flat_func_slow.log | grep -v '^FAIL bus lane W0 u_bank2 ' \
		|| { echo "FAIL the slow lane pin was reported at another position"; exit 1; }
	@echo "flat_timing.tcl rejects the missing SPEF, the cut period, the hold margin, the constraints without a port reference and the slow lane pin"

# =============================================================================
# Spare cells
# =============================================================================

# Farthest a logic cell may lie from the centre of its nearest spare group,
# in um: half the longest wire that a metal-only ECO may add, out to the
# group and back, whose delay at SS the lower quartile of the level's
# endpoint slacks covers and whose slew at the sink stays within 320 ps,
# for the weakest X1 spare (make spare-reach, scripts/spare_reach.tcl, on
# release 2.0's final layout: bank 22.0, arbiter 22.9 and top 52.5 um,
# the top's bound by slew), rounded down
SPARE_REACH_mcc_bank := 22
SPARE_REACH_mcc_arb  := 22
SPARE_REACH_mcc_top  := 52

SPARE_DIR   := $(CHECK_DIR)/spares
SPARE_CASES := tests/cases/spares

# One level's spare list against its DEF. Arguments: level, spare list,
# DEF, reach.
spare_check = python3 scripts/check_spares.py $(1) --list $(2) --def $(3) --lef $(SC_LEFS) --max-distance $(4) \
	$(if $(SPARE_USED_$(1)),--used $(SPARE_USED_$(1)))

# The spares that a metal-only ECO took into use (eco_spares.json), given as
# SPARE_USED_mcc_top=FILE when the ECO's folder is checked: they are out of
# its spare list, their inputs on the ECO's nets or on their group's tie nets
SPARE_USED_mcc_top ?=

# The ECO's final DEF against its spare list, without the ECO's list of
# used spares: it must fail on the first of them
.PHONY: check-spares-used-bad
check-spares-used-bad:
	@test -n "$(SPARE_USED_mcc_top)" || { echo "FAIL give SPARE_USED_mcc_top"; exit 1; }
	@mkdir -p $(SPARE_DIR)
	@if $(call spare_check,mcc_top_unused,$(CHECK_INPUT)/mcc_top/spares.txt,$(CHECK_INPUT)/mcc_top/final.def,$(SPARE_REACH_mcc_top)) \
		> $(SPARE_DIR)/used_bad.log 2>&1; then cat $(SPARE_DIR)/used_bad.log; \
		echo "FAIL check_spares.py passed the ECO's layout without its used spares"; exit 1; fi
	@grep -m 1 "^FAIL component spare_g.* is not in the spare list" $(SPARE_DIR)/used_bad.log \
		|| { tail -5 $(SPARE_DIR)/used_bad.log; echo "FAIL check_spares.py stopped, but not on a used spare"; exit 1; }
	@echo "check_spares.py fails on the ECO's layout without the list of used spares"

# The final DEF of every level, each checked before the verdict
check-spares:
	@mkdir -p $(SPARE_DIR)
	@failed=0; \
	$(foreach level,mcc_bank mcc_arb mcc_top,\
		$(call spare_check,$(level),$(CHECK_INPUT)/$(level)/spares.txt,$(CHECK_INPUT)/$(level)/final.def,$(SPARE_REACH_$(level))) \
			| tee $(SPARE_DIR)/$(level)_final.txt || failed=1; echo;) \
	exit $$failed

# The bank at placement, from a DEF of its placed database
check-spares-bank:
	@mkdir -p $(SPARE_DIR)
	@test -f $(CHECK_INPUT)/mcc_bank/3_place.odb \
		|| { echo "FAIL no database $(CHECK_INPUT)/mcc_bank/3_place.odb"; exit 1; }
	DATABASE=$(CHECK_INPUT)/mcc_bank/3_place.odb DEF=$(SPARE_DIR)/mcc_bank_3_place.def \
		$(CHECK_OPENROAD) scripts/write_def.tcl > $(SPARE_DIR)/mcc_bank_3_place_def.log 2>&1 \
		|| { tail -5 $(SPARE_DIR)/mcc_bank_3_place_def.log; exit 1; }
	$(call spare_check,mcc_bank,$(CHECK_INPUT)/mcc_bank/3_place_spares.txt,$(SPARE_DIR)/mcc_bank_3_place.def,$(SPARE_REACH_mcc_bank)) \
		| tee $(SPARE_DIR)/mcc_bank_3_place.txt

# The small case passes at a reach of 20 um, and each of its four faulty
# copies must fail with its own message alone
SPARE_BAD_CASES := \
	"floating_input:input B of spare spare_g0_1 floats" \
	"driving_output:output Y of spare spare_g1_0 is on net n1" \
	"unlisted_spare:component spare_g0_3 (BUFx2_ASAP7_75t_R) is not in the spare list" \
	"far_cell:logic cell u_far lies 41.526 um (x plus y) from its nearest spare group (group 0), limit 20 um"

check-spares-bad: check-spares-scan-bad
	@mkdir -p $(SPARE_DIR)/bad
	@$(call spare_check,spare_case,$(SPARE_CASES)/spares.txt,$(SPARE_CASES)/good.def,20) > $(SPARE_DIR)/bad/good.log 2>&1 \
		|| { cat $(SPARE_DIR)/bad/good.log; echo "FAIL check_spares.py failed the good case"; exit 1; }
	@for item in $(SPARE_BAD_CASES); do \
		case=$${item%%:*}; expected="FAIL $${item#*:}"; log=$(SPARE_DIR)/bad/$$case.log; \
		if $(call spare_check,spare_case,$(SPARE_CASES)/spares.txt,$(SPARE_CASES)/$$case.def,20) > $$log 2>&1; then \
			cat $$log; echo "FAIL check_spares.py passed $$case"; exit 1; fi; \
		[ "$$(grep '^FAIL' $$log)" = "$$expected" ] \
			|| { cat $$log; echo "FAIL check_spares.py missed: $$expected"; exit 1; }; \
		echo "$$case: $$expected"; \
	done
	@echo "check_spares.py rejects the open input, the driving spare, the unlisted spare and the far cell"

# The floorplan check leaves spare flops off the chains only when the spare
# list names them and its tie cells hold every input. The placed bank must
# fail with the first spare flop left out of a copy of the list, and with
# that flop's SI moved onto a logic net.
SPARE_SCAN_DIR := $(SPARE_DIR)/scan_bad

check-spares-scan-bad:
	@mkdir -p $(SPARE_SCAN_DIR)
	@test -f $(CHECK_INPUT)/mcc_bank/3_place_spares.txt \
		|| { echo "FAIL no spare list $(CHECK_INPUT)/mcc_bank/3_place_spares.txt"; exit 1; }
	@flop=$$(awk '$$2 ~ /^SDFH/ && $$3 == "spare" {print $$1; exit}' $(CHECK_INPUT)/mcc_bank/3_place_spares.txt); \
	[ -n "$$flop" ] || { echo "FAIL no spare flop in $(CHECK_INPUT)/mcc_bank/3_place_spares.txt"; exit 1; }; \
	grep -v "^$$flop " $(CHECK_INPUT)/mcc_bank/3_place_spares.txt > $(SPARE_SCAN_DIR)/unlisted_flop.txt; \
	DATABASE=$(CHECK_INPUT)/mcc_bank/3_place.odb SPARE_FLOP=$$flop OUT=$(SPARE_SCAN_DIR)/untied_flop.odb \
		$(CHECK_OPENROAD) tests/cases/spares_scan_bad/untie_flop.tcl > $(SPARE_SCAN_DIR)/untie_flop.log 2>&1 \
		|| { tail -5 $(SPARE_SCAN_DIR)/untie_flop.log; exit 1; }; \
	for item in "unlisted_flop:--odb $(CHECK_INPUT)/mcc_bank/3_place.odb --spares $(SPARE_SCAN_DIR)/unlisted_flop.txt:1 scan flops on no chain, e.g. $$flop" \
		"untied_flop:--odb $(SPARE_SCAN_DIR)/untied_flop.odb --spares $(CHECK_INPUT)/mcc_bank/3_place_spares.txt:spare flop $$flop: input SI is not held by a tie cell of the spare list"; do \
		IFS=: read -r case arguments expected <<< "$$item"; log=$(SPARE_SCAN_DIR)/$$case.log; \
		if BUILD_ROOT=$(CHECK_INPUT) $(OPENROAD) -python scripts/check_floorplan.py mcc_bank --build $(CHECK_INPUT) \
			$$arguments > $$log 2>&1; then cat $$log; echo "FAIL check_floorplan.py passed $$case"; exit 1; fi; \
		grep -q -x -F "FAIL $$expected" $$log \
			|| { grep -E '^(FAIL|     )' $$log; echo "FAIL check_floorplan.py missed: $$expected"; exit 1; }; \
		echo "$$case: FAIL $$expected"; \
	done
	@echo "check_floorplan.py rejects the unlisted and the untied spare flop"

# =============================================================================
# Every bad case
# =============================================================================

check-bad: check-scan-bad check-reset-xprop-bad check-clock-levels-bad check-clock-spares-bad check-flat-timing-bad

# =============================================================================
# Cell counts
# =============================================================================

# Each level's cells after synthesis, at placement and in the final
# database, by kind, and over all levels with the bank counted four times.
# Spare cells and their tie cells (prefix spare_) are counted apart.
CELL_COUNTS := $(CHECK_DIR)/cell_counts.txt

.PHONY: cell-counts
cell-counts:
	@mkdir -p $(CHECK_DIR) && rm -f $(CELL_COUNTS).part
	@echo "level stage instances standard logic flops latches clock_gates buffers_inverters ties taps fillers decaps macros spares spare_ties slvt slvt_pct" > $(CELL_COUNTS).part
	@for item in mcc_bank:place:$(BUILD)/mcc_bank/3_place.odb mcc_bank:final:$(BUILD)/mcc_bank/final.odb \
		mcc_arb:place:$(BUILD)/mcc_arb/3_place.odb mcc_arb:final:$(BUILD)/mcc_arb/final.odb \
		mcc_top:place:$(BUILD)/mcc_top/3_place.odb mcc_top:final:$(BUILD)/mcc_top/final.odb; do \
		IFS=: read -r level stage database <<< "$$item"; \
		LEVEL=$$level STAGE=$$stage DATABASE=$$database OUT=$(CELL_COUNTS).part \
			$(CHECK_OPENROAD) scripts/cell_counts.tcl > $(CHECK_DIR)/cell_counts_$${level}_$$stage.log 2>&1 \
			|| { tail -5 $(CHECK_DIR)/cell_counts_$${level}_$$stage.log; echo "FAIL cell count of $$database"; exit 1; }; \
	done
	@python3 scripts/cell_table.py $(CELL_COUNTS).part \
		--synth mcc_bank=$(BUILD)/mcc_bank/synth_summary.txt mcc_arb=$(BUILD)/mcc_arb/synth_summary.txt \
		mcc_top=$(BUILD)/mcc_top/synth_summary.txt
	@mv $(CELL_COUNTS).part $(CELL_COUNTS)

# =============================================================================
# Spare reach
# =============================================================================

# What a metal-only ECO's added wire costs at SS, against the setup slack
# of each level's endpoints in its final layout (scripts/spare_reach.tcl)
SPARE_REACH_DIR := $(CHECK_DIR)/spare_reach
SDC_REACH_mcc_bank := constraints/mcc_bank.ports.sdc constraints/mcc_bank.func.sdc
SDC_REACH_mcc_arb  := constraints/mcc_arb.ports.sdc constraints/mcc_arb.func.sdc
SDC_REACH_mcc_top  := constraints/mcc_top.func.sdc

.PHONY: spare-reach
spare-reach:
	@mkdir -p $(SPARE_REACH_DIR)
	@$(foreach level,mcc_bank mcc_arb mcc_top,LEVEL=$(level) VIEW=$(CHECK_INPUT)/$(level) \
		SDC_FILES="$(SDC_REACH_$(level))" OUT=$(SPARE_REACH_DIR)/$(level).txt \
		PARTITION_LIBS="$(foreach p,mcc_bank mcc_arb,$(CHECK_INPUT)/$(p)/$(p)_slow.lib)" \
		timeout 1800 sta -no_init -no_splash -exit scripts/spare_reach.tcl > $(SPARE_REACH_DIR)/$(level).log 2>&1 \
		|| { tail -20 $(SPARE_REACH_DIR)/$(level).log; exit 1; }; cat $(SPARE_REACH_DIR)/$(level).txt; echo;$(newline))
