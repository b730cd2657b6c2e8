# =============================================================================
# final_report.mk    Top timing reports by corner from a final database
# =============================================================================

# The final database and parasitics of a top, by default the functional
# ECO's. Each corner is timed in an openroad session of its own, and so is
# each mode, because one mode's exceptions and port budgets can't be taken
# back before the next mode's constraints are read.
FINAL_REPORT_DIR     ?= $(BUILD)/eco/mcc_top
FINAL_REPORT_ROOT     = $(abspath $(FINAL_REPORT_DIR)/..)
FINAL_REPORT_CORNERS := slow typical fast
FINAL_REPORT_MODES   := func shift
FINAL_REPORTS         = $(foreach corner,$(FINAL_REPORT_CORNERS),$(FINAL_REPORT_DIR)/final_$(corner).rpt)
FINAL_REPORT_BAD_DIR  = $(BUILD)/final_report_bad

.PHONY: final-report final-report-check final-report-check-bad

# =============================================================================
# Reports
# =============================================================================

# The views are taken as the folder holds them, and a missing one fails the
# session, because a plain prerequisite would start the build that makes it
FINAL_REPORT_VIEWS = $(wildcard $(FINAL_REPORT_DIR)/final.odb $(FINAL_REPORT_DIR)/final.spef \
	$(foreach corner,$(FINAL_REPORT_CORNERS),$(FINAL_REPORT_ROOT)/mcc_bank/mcc_bank_$(corner).lib \
	$(FINAL_REPORT_ROOT)/mcc_arb/mcc_arb_$(corner).lib))

$(FINAL_REPORTS): $(FINAL_REPORT_DIR)/final_%.rpt: $(FINAL_REPORT_VIEWS) flow/final_report_top.tcl \
  flow/common.tcl flow/corners.tcl $(FINAL_REPORT_MODES:%=constraints/mcc_top.%.sdc)
	@mkdir -p $(@D)/logs
	@rm -f $@.part
	@for mode in $(FINAL_REPORT_MODES); do \
		log=$(@D)/logs/final_$*_$$mode.log; \
		echo "mcc_top: final report at $*, mode $$mode, log in $$log"; \
		LEVEL=mcc_top BUILD_DIR=$(@D) BUILD_ROOT=$(FINAL_REPORT_ROOT) CORNER=$* MODE=$$mode \
		CHANGED_PATHS='$(CHANGED_PATHS)' \
		SDC_FILES=$(CURDIR)/constraints/mcc_top.$$mode.sdc REPORT=$@.part \
			timeout 1800 $(OPENROAD) -no_init -no_splash -exit flow/final_report_top.tcl > $$log 2>&1 \
			|| { grep -E -m 20 'ERROR|Error' $$log || tail -5 $$log; echo "FAIL final report at $*, mode $$mode"; exit 1; }; \
	done
	@mv $@.part $@

final-report: $(FINAL_REPORTS)

# The paths that release 3.1's metal-only ECO changed: axi_rlast from its
# north pin to the error register against the AXI budget, the response
# bits beside it, and the two bits of the APB read data that carry the ID's
# layout revision. Each must meet the top's margins at every corner and in
# both modes: setup slack of 0 or more, hold slack of 5 ps or more (the
# margin of the top's timing ECO).
CHANGED_PATHS ?= {axi_rlast} {-from axi_rlast -to fill_err_reg/D} \
	{axi_rresp} {-from axi_rresp* -to fill_err_reg/D} \
	{prdata[0]} {-to apb_prdata?0?_reg/D} \
	{prdata[1]} {-to apb_prdata?1?_reg/D}
CHANGED_SETUP_NS ?= 0
CHANGED_HOLD_NS  ?= 0.005

check_changed_paths = awk -v setup=$(2) -v hold=$(3) -v want=$(4) ' \
	$$1 == "changed_path" { count++; limit = ($$3 == "setup") ? setup : hold; \
		if ($$4 + 0 < limit + 0) { print "FAIL " FILENAME ": changed path " $$2 " " $$3 " slack " $$4 " ns, margin " limit " ns"; bad = 1 } \
		else printf "%s: changed path %s %s slack %s ns (margin %s ns)\n", FILENAME, $$2, $$3, $$4, limit } \
	END { if (count != want) { print "FAIL " FILENAME ": " count + 0 " changed-path lines, expected " want; bad = 1 } exit bad }' $(1)

.PHONY: changed-paths-check changed-paths-check-bad
changed-paths-check: $(FINAL_REPORTS)
	@for corner in $(FINAL_REPORT_CORNERS); do \
		$(call check_changed_paths,$(FINAL_REPORT_DIR)/final_$$corner.rpt,$(CHANGED_SETUP_NS),$(CHANGED_HOLD_NS),16) || exit 1; \
	done
	@echo "changed paths meet the top's margins at $(FINAL_REPORT_CORNERS), both modes"

# The check must fail with a hold margin of 1 ns and on a report without
# the changed paths
changed-paths-check-bad: $(FINAL_REPORT_DIR)/final_fast.rpt
	@mkdir -p $(FINAL_REPORT_BAD_DIR)
	@if $(call check_changed_paths,$<,$(CHANGED_SETUP_NS),1.0,16) > $(FINAL_REPORT_BAD_DIR)/changed_margin.log 2>&1; then \
		echo "FAIL the changed-path check passed a 1 ns hold margin"; exit 1; fi
	@grep -v '^changed_path' $< > $(FINAL_REPORT_BAD_DIR)/no_changed.rpt
	@if $(call check_changed_paths,$(FINAL_REPORT_BAD_DIR)/no_changed.rpt,$(CHANGED_SETUP_NS),$(CHANGED_HOLD_NS),16) \
		> $(FINAL_REPORT_BAD_DIR)/changed_missing.log 2>&1; then \
		echo "FAIL the changed-path check passed a report without them"; exit 1; fi
	@grep -m 1 '^FAIL' $(FINAL_REPORT_BAD_DIR)/changed_margin.log
	@grep -m 1 '^FAIL' $(FINAL_REPORT_BAD_DIR)/changed_missing.log
	@echo "the changed-path check fails on a 1 ns hold margin and on a report without the paths"

# =============================================================================
# Completeness
# =============================================================================

# A report passes when every mode has its section at the report's own corner,
# with the four figures, at least one setup and one hold path and the closing
# line. Timing misses are printed and left to sign-off.
FINAL_REPORT_AWK = \
	BEGIN { count = split(modes, list, " "); bad = 0 } \
	/^\# mode / { mode = $$3; sub(/,$$/, "", mode); seen[mode] = 1; section = ""; \
		if ($$5 != corner) { print "FAIL " file ": mode " mode " was timed at " $$5 ", not " corner; bad = 1 } } \
	/^\# [a-z]+ worst setup paths$$/ { section = "setup" } \
	/^\# [a-z]+ worst hold paths$$/ { section = "hold" } \
	/slack \((MET|VIOLATED)\)/ && section != "" { paths[mode, section]++ } \
	$$2 ~ /^-?[0-9]+\.[0-9]+$$/ { value[$$1] = $$2 } \
	/^\# end of mode / { closed[$$5] = 1 } \
	END { \
		if (count == 0) { print "FAIL no modes to check"; exit 1 } \
		for (i = 1; i <= count; i++) { \
			m = list[i]; \
			if (!(m in seen)) { print "FAIL " file ": no section of mode " m; bad = 1; continue } \
			split("worst_setup_slack_ns setup_tns_ns worst_hold_slack_ns hold_tns_ns", keys, " "); \
			for (k = 1; k <= 4; k++) if (!((m "_" keys[k]) in value)) { print "FAIL " file ": mode " m " has no " m "_" keys[k]; bad = 1 } \
			if (!((m, "setup") in paths)) { print "FAIL " file ": mode " m " lists no setup path"; bad = 1 } \
			if (!((m, "hold") in paths)) { print "FAIL " file ": mode " m " lists no hold path"; bad = 1 } \
			if (!(m in closed)) { print "FAIL " file ": mode " m " has no closing line"; bad = 1 } \
			if (!bad) printf "%s: %s at %s, setup %s ns (TNS %s), hold %s ns (TNS %s)\n", file, m, corner, \
				value[m "_worst_setup_slack_ns"], value[m "_setup_tns_ns"], value[m "_worst_hold_slack_ns"], value[m "_hold_tns_ns"] \
		} \
		exit bad \
	}

# $(call check_final_report,REPORT,CORNER)
check_final_report = test -f $(1) || { echo "FAIL $(1) is missing"; exit 1; }; \
	awk -v file=$(1) -v corner=$(2) -v modes="$(FINAL_REPORT_MODES)" '$(FINAL_REPORT_AWK)' $(1)

final-report-check: $(FINAL_REPORTS)
	@for corner in $(FINAL_REPORT_CORNERS); do \
		$(call check_final_report,$(FINAL_REPORT_DIR)/final_$$corner.rpt,$$corner) || exit 1; \
	done
	@echo "final reports complete: $(FINAL_REPORT_CORNERS) in $(FINAL_REPORT_DIR)"

# The check must fail on an empty report, on one cut before its last mode's
# paths, on one timed at another corner and on a missing one
final-report-check-bad: $(FINAL_REPORT_DIR)/final_fast.rpt
	@rm -rf $(FINAL_REPORT_BAD_DIR) && mkdir -p $(FINAL_REPORT_BAD_DIR)
	@: > $(FINAL_REPORT_BAD_DIR)/empty.rpt
	@sed '/^# $(lastword $(FINAL_REPORT_MODES)) worst setup paths$$/,$$d' $< > $(FINAL_REPORT_BAD_DIR)/truncated.rpt
	@cp $< $(FINAL_REPORT_BAD_DIR)/other_corner.rpt
	@for case in empty:fast truncated:fast other_corner:slow missing:fast; do \
		report=$(FINAL_REPORT_BAD_DIR)/$${case%%:*}.rpt; corner=$${case##*:}; \
		if ( $(call check_final_report,$$report,$$corner) ) > $(FINAL_REPORT_BAD_DIR)/$${case%%:*}.log 2>&1; then \
			cat $(FINAL_REPORT_BAD_DIR)/$${case%%:*}.log; echo "FAIL the check passed the bad report $$report"; exit 1; \
		fi; \
		grep -m 1 '^FAIL' $(FINAL_REPORT_BAD_DIR)/$${case%%:*}.log \
			|| { echo "FAIL the check stopped on $$report without saying why"; exit 1; }; \
	done
	@echo "final-report-check fails on an empty, a truncated, another corner's and a missing report"
