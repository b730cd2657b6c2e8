# =============================================================================
# Makefile    Tarnow-MCC build stages for every level
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 4
export THREADS

# The detailed router's and the ECO's thread count, pinned per level so that
# a rebuild repeats the runs of record exactly (bank 8, arbiter 6, top 8).
# Each is part of its stage's inputs; THREADS does not change them.
ROUTE_THREADS_mcc_bank ?= 8
ROUTE_THREADS_mcc_arb  ?= 6
ROUTE_THREADS_mcc_top  ?= 8

# Yosys's abc stalls on a long temporary path
export TMPDIR := /tmp

BUILD  := build
LEVELS := mcc_top mcc_bank mcc_arb

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: synth bench model signoff signoff-early signoff-bench ci ci-function ci-flow ci-model FORCE

include flow/platform.mk
-include flow/layout.mk
-include flow/backend.mk
-include flow/checks.mk
-include flow/backend_top.mk
-include flow/handoff.mk
-include flow/final_report.mk

# =============================================================================
# Design descriptions
# =============================================================================

define newline


endef

# Lists of every level, read in one pass because each start of Python is slow
$(eval $(subst |,$(newline),$(shell python3 flow/synth_designs.py $(LEVELS))))

define level_inputs
OWN_FILES_$(1)    := $$(filter-out $$(foreach p,$$(PARTITIONS_$(1)),$$(FILES_$$(p))),$$(FILES_$(1)))
BOX_ARGUMENT_$(1) := $$(foreach p,$$(PARTITIONS_$(1)),$$(p) {$$(FILES_$$(p))})
endef
$(foreach level,$(LEVELS),$(eval $(call level_inputs,$(level))))

# =============================================================================
# Input hashes
# =============================================================================

# A stage reruns when the content of its inputs changes, not their dates,
# because build/ is often restored from an earlier session. Its hash file is
# rewritten only when the hash differs, and the stage depends on that file.
# Paths are written relative to the view cache, the build folder and the
# checkout, so that a checkout elsewhere with the same build folder reruns
# nothing.
define write_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } | sed -e 's|$(VIEW_CACHE)/|VIEWS/|g' \
		-e 's|$(abspath $(BUILD))/|BUILD/|g' -e 's|$(CURDIR)/||g' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "changed inputs: $@"; fi
endef

FORCE:

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_SCRIPTS := flow/synth.tcl flow/synth_designs.py flow/platform.mk

define synth_level
$(BUILD)/$(1)/synth.hash: FORCE
	$$(call write_hash,designs/$(1).json $$(FILES_$(1)) $$(SYNTH_SCRIPTS),\
		"$$(BOX_ARGUMENT_$(1))" "$$(OWN_FILES_$(1))" "$$(PERIOD_PS_$(1))" \
		"$$(SYNTH_LIBS)" "$$(SYNTH_FLOP_LIB)" "$$(RAM_LIBS)" "$$(DONT_USE_CELLS)" \
		"$$(SYNTH_DRIVER) $$(SYNTH_LOAD_FF) $$(SYNTH_BUFFER)" \
		"$$(SYNTH_TIE_HIGH) $$(SYNTH_TIE_LOW) $$(SYNTH_CARRY_MAP)")

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash | $$(SYNTH_LIBS) $$(PLAIN_LIBS_SS)
	@echo "synthesis of $(1), log in $(BUILD)/$(1)/synth.log"
	DESIGN=$(1) SYNTH_OUT=$(BUILD)/$(1) CLOCK_PERIOD_PS=$$(PERIOD_PS_$(1)) \
	SYNTH_FILES="$$(OWN_FILES_$(1))" SYNTH_PARTITIONS="$$(BOX_ARGUMENT_$(1))" \
	yosys -c flow/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
		|| { grep -E -m 20 'ERROR|error:' $(BUILD)/$(1)/synth.log; exit 1; }
	@cat $(BUILD)/$(1)/synth_summary.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# The layout stages name the netlist by its absolute path
$(CURDIR)/$(BUILD)/%/synth.v: $(BUILD)/%/synth.v ;

.PHONY: synth-top synth-bank synth-arb
synth-top:  $(BUILD)/mcc_top/synth.v
synth-bank: $(BUILD)/mcc_bank/synth.v
synth-arb:  $(BUILD)/mcc_arb/synth.v
synth: synth-bank synth-arb synth-top

# =============================================================================
# Testbench and reference model
# =============================================================================

BENCH_DIR   := $(BUILD)/bench
BENCH_FILES := $(FILES_mcc_top) $(wildcard tb/models/*.v) $(BENCH_FILES_mcc_top)

# Every run of the bench, with the period appended as sign-off does. Split
# functions are built as there too, since they break some fork blocks. The
# simulator's own closing lines start with a dash and are skipped.
bench:
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
		--x-initial unique --x-assign unique --output-split-cfuncs 1000 \
		--top-module $(BENCH_TOP_mcc_top) --Mdir $(BENCH_DIR) -o bench $(BENCH_FILES) \
		> $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -30 $(BENCH_DIR)/build.log; exit 1; }
	@python3 -c 'import json; [print(a) for a in json.load(open("designs/mcc_top.json"))["bench"]["plusargs"]]' \
	| { failed=0; while read -r arguments; do \
		name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
		log=$(BENCH_DIR)/$$name.log; \
		if $(BENCH_DIR)/bench $$arguments +period_ns=$(PERIOD_NS_mcc_top) +verilator+quiet < /dev/null > $$log 2>&1 \
			&& [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' $$log; then \
			echo "pass  $$name  $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
		else echo "FAIL  $$name  ($$log)"; failed=1; fi; \
	done; exit $$failed; }

model:
	$(MAKE) -C model

# =============================================================================
# Sign-off
# =============================================================================

# Every level from the RTL to GDS, the full sign-off of each, the project's
# own checks and the hand-off views. It takes hours and runs outside CI.
# Under make -j the partitions build side by side, their sign-off runs go
# on while the top is built, and the top's run reads their reports (levels).
# SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_FLAGS ?=

signoff_level = signoff run signoff/$(1).toml --out $(SIGNOFF_DIR)/$(1) $(SIGNOFF_FLAGS)

.PHONY: signoff-bank signoff-arb signoff-top
signoff-bank: final-bank
	$(call signoff_level,mcc_bank)

signoff-arb: final-arb
	$(call signoff_level,mcc_arb)

signoff-top: final-top signoff-bank signoff-arb
	$(call signoff_level,mcc_top)

# The checks that read the flow's views and the hand-off views go on beside
# the top's sign-off run; flat timing on the sign-off command's outputs
# follows it.
.PHONY: signoff-checks-flow signoff-handoff
signoff-checks-flow: final-top
	$(MAKE) flat-placed-views
	$(MAKE) check-scan check-reset-xprop check-clock-levels check-bad SCAN_STAGE=final
	$(MAKE) check-spares check-spares-bad
	$(MAKE) check-floorplan check-utilization check-utilization-bad drc-draws-bad
	$(MAKE) cell-counts
	$(MAKE) -j1 final-report-check final-report-check-bad FINAL_REPORT_DIR=$(BUILD)/mcc_top CHANGED_PATHS=

signoff-handoff: final-top
	$(MAKE) handoff

signoff: signoff-top signoff-checks-flow signoff-handoff
	$(MAKE) check-flat-timing

# The release bars at every level, each run in its own folder, after make
# signoff has built and judged every level
.PHONY: signoff-release
signoff-release:
	signoff run signoff/mcc_bank.toml --release --out $(BUILD)/signoff-release/mcc_bank
	signoff run signoff/mcc_arb.toml --release --out $(BUILD)/signoff-release/mcc_arb
	signoff run signoff/mcc_top.toml --release --out $(BUILD)/signoff-release/mcc_top

# Further draws of the sign-off's sampled layout rules check: three seeds
# at each level, each in its own folder, and the windows that the sign-off
# run and the draws have read (scripts/drc_windows.py). Die sizes in um.
DRC_SEEDS    := 1 2 3
DRC_DRAWS    := $(BUILD)/signoff-drc
DIE_mcc_bank := 90.018 122.580
DIE_mcc_arb  := 118.260 38.880
DIE_mcc_top  := 425.088 216.810
CONFIG_mcc_bank := signoff/mcc_bank.toml
CONFIG_mcc_arb  := signoff/mcc_arb.toml
CONFIG_mcc_top  := signoff/mcc_top.toml

.PHONY: drc-draws drc-draws-bad $(foreach level,$(LEVELS),drc-draws-$(level))
drc-draws: $(foreach level,mcc_bank mcc_arb mcc_top,drc-draws-$(level))

$(foreach level,$(LEVELS),drc-draws-$(level)):
	@test -f $(SIGNOFF_DIR)/$(@:drc-draws-%=%)/report.json \
		|| { echo "FAIL no sign-off run of $(@:drc-draws-%=%) in $(SIGNOFF_DIR)"; exit 1; }
	@for seed in $(DRC_SEEDS); do \
		signoff run $(CONFIG_$(@:drc-draws-%=%)) --only drc --seed $$seed \
			--out $(DRC_DRAWS)/$(@:drc-draws-%=%)-seed$$seed > $(DRC_DRAWS)-$(@:drc-draws-%=%)-seed$$seed.log 2>&1; \
		tail -4 $(DRC_DRAWS)-$(@:drc-draws-%=%)-seed$$seed.log | grep -E 'drc|SIGNOFF'; \
	done
	$(PYTHON_EXE) scripts/drc_windows.py --die $(DIE_$(@:drc-draws-%=%)) \
		sign-off=$(SIGNOFF_DIR)/$(@:drc-draws-%=%) \
		$(foreach seed,$(DRC_SEEDS),seed$(seed)=$(DRC_DRAWS)/$(@:drc-draws-%=%)-seed$(seed)) \
		| tee $(DRC_DRAWS)/$(@:drc-draws-%=%)-windows.txt

# The window count must fail against a die one column wider
drc-draws-bad:
	@if $(PYTHON_EXE) scripts/drc_windows.py --die 128.260 38.880 sign-off=$(SIGNOFF_DIR)/mcc_arb \
		> $(DRC_DRAWS)-bad.log 2>&1; then cat $(DRC_DRAWS)-bad.log; \
		echo "FAIL drc_windows.py passed a wrong die"; exit 1; fi
	@grep -q "the check counts 48 windows, this script 52" $(DRC_DRAWS)-bad.log \
		|| { cat $(DRC_DRAWS)-bad.log; echo "FAIL drc_windows.py missed the wrong die"; exit 1; }
	@grep '^FAIL' $(DRC_DRAWS)-bad.log
	@echo "drc_windows.py rejects the wrong die"

# Constraints and taps of every level against its synthesized netlist
signoff-early: synth
	signoff run signoff/mcc_bank.toml --early $(BUILD)/mcc_bank/synth.v
	signoff run signoff/mcc_arb.toml --early $(BUILD)/mcc_arb/synth.v
	signoff run signoff/mcc_top.toml --early $(BUILD)/mcc_top/synth.v

signoff-bench:
	signoff run signoff/mcc_top.toml --only lock,design,bench --out $(BUILD)/signoff-bench

# =============================================================================
# Continuous integration
# =============================================================================

CI_DIR := $(BUILD)/ci

# Reference model and spare check tests. The ECO scripts' tests run with
# those scripts, at the commit of the release that used them.
ci-model:
	python3 -m pytest -q tests/test_mcc_ref.py tests/test_spares.py

# Testbench, design description, coverage and mutants on the RTL; lock and design of
# the partitions, whose benches are the top's
ci-function:
	signoff run signoff/mcc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function-top
	signoff run signoff/mcc_bank.toml --only lock,design --out $(CI_DIR)/function-bank
	signoff run signoff/mcc_arb.toml --only lock,design --out $(CI_DIR)/function-arb

# The bank through placement, its floorplan and scan checks, the four-state
# reset simulation, each with its bad case, and the constraints of every level
ci-flow: place-bank synth-arb synth-top
	$(MAKE) check-floorplan-bank check-floorplan-bad check-spares-bank check-spares-bad
	$(MAKE) check-utilization check-utilization-bad
	$(MAKE) check-scan-bank check-scan-bad check-reset-xprop check-reset-xprop-bad
	signoff run signoff/mcc_bank.toml --early $(BUILD)/mcc_bank/3_place.odb --out $(CI_DIR)/early-bank
	signoff run signoff/mcc_arb.toml --early $(BUILD)/mcc_arb/synth.v --out $(CI_DIR)/early-arb
	signoff run signoff/mcc_top.toml --early $(BUILD)/mcc_top/synth.v --out $(CI_DIR)/early-top

ci: ci-model ci-function ci-flow

# =============================================================================
# Pictures for the documents
# =============================================================================

# The README's picture, drawn from the routed top by flow/layout_image.tcl
doc/images/mcc_top_routed.png: $(BUILD)/mcc_top/final.odb flow/layout_image.tcl
	BUILD_DIR=$(BUILD)/mcc_top IMAGE_STAGE=final IMAGE_WIDTH=640 IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_splash -exit flow/layout_image.tcl > $(BUILD)/doc_image.log 2>&1

# The bank's placement, drawn for the specification
doc/images/mcc_bank_placed.png: $(BUILD)/mcc_bank/3_place.odb flow/layout_image.tcl
	BUILD_DIR=$(BUILD)/mcc_bank IMAGE_WIDTH=360 IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_splash -exit flow/layout_image.tcl > $(BUILD)/doc_image.log 2>&1
