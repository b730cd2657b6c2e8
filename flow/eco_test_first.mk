# =============================================================================
# eco_test_first.mk    Release 3.1's bench tests on release 3.0's RTL
# =============================================================================

# The patched bench in $(ECO_SOURCE)/tb is built twice: on rtl/ as this
# checkout holds it (release 3.0), where each new test must fail on the
# check of its own change, and on the patched copy in $(ECO_SOURCE)/rtl,
# where both must pass.
ECO_FIRST_31_DIR   := $(ECO_ROOT)/test_first_31
ECO_FIRST_31_TESTS := rlast_error id_revision

# First failure of each test on release 3.0's RTL
ECO_FIRST_31_FAIL_rlast_error := BENCH FAIL STATUS reads 0x00000000 after a beat with rlast 0 and OKAY, expected 0x00000002
ECO_FIRST_31_FAIL_id_revision := BENCH FAIL ID reads 0x4D434301 after reset, expected 0x4D434302

# $(1) build folder, $(2) RTL files, $(3) which RTL
define eco_first_31_build
	@mkdir -p $(1)
	@echo "patched bench on $(3), log in $(1)/build.log"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
		--x-initial unique --x-assign unique --output-split-cfuncs 1000 \
		--top-module $(BENCH_TOP_mcc_top) --Mdir $(1) -o bench \
		$(2) $(wildcard tb/models/*.v) $(ECO_SOURCE)/tb/*.sv \
		> $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; echo "FAIL the bench does not build in $(1)"; exit 1; }
endef

# $(1) build folder, $(2) test; the shell status is 0 when the run passed
eco_first_31_run = $(1)/bench +test=$(2) +period_ns=$(PERIOD_NS_mcc_top) +verilator+quiet \
	< /dev/null > $(1)/$(2).log 2>&1 \
	&& [ "$$(grep -v '^- ' $(1)/$(2).log | tail -n 1)" = "BENCH PASS" ] \
	&& ! grep -q -E 'BENCH FAIL|%Error' $(1)/$(2).log

.PHONY: eco-test-first-31
eco-test-first-31: eco-source
	@rm -rf $(ECO_FIRST_31_DIR)
	$(call eco_first_31_build,$(ECO_FIRST_31_DIR)/release,$(FILES_mcc_top),release 3.0's RTL)
	@for test in $(ECO_FIRST_31_TESTS); do \
		log=$(ECO_FIRST_31_DIR)/release/$$test.log; \
		if $(call eco_first_31_run,$(ECO_FIRST_31_DIR)/release,$$test); then \
			echo "FAIL $$test passed on release 3.0's RTL ($$log)"; exit 1; fi; \
	done
	@$(foreach test,$(ECO_FIRST_31_TESTS),\
		grep -q -F '$(ECO_FIRST_31_FAIL_$(test))' $(ECO_FIRST_31_DIR)/release/$(test).log \
		|| { tail -5 $(ECO_FIRST_31_DIR)/release/$(test).log; \
		     echo "FAIL $(test) failed on release 3.0's RTL, but not with: $(ECO_FIRST_31_FAIL_$(test))"; exit 1; };)
	@for test in $(ECO_FIRST_31_TESTS); do \
		echo "$$test on release 3.0's RTL: $$(grep -m 1 'BENCH FAIL' $(ECO_FIRST_31_DIR)/release/$$test.log)"; \
	done
	$(call eco_first_31_build,$(ECO_FIRST_31_DIR)/patched,$(addprefix $(ECO_SOURCE)/,$(FILES_mcc_top)),the patched RTL)
	@for test in $(ECO_FIRST_31_TESTS); do \
		log=$(ECO_FIRST_31_DIR)/patched/$$test.log; \
		if $(call eco_first_31_run,$(ECO_FIRST_31_DIR)/patched,$$test); then \
			echo "$$test on the patched RTL: pass"; \
		else tail -5 $$log; echo "FAIL $$test on the patched RTL ($$log)"; exit 1; fi; \
	done
	@echo "rlast_error and id_revision fail on release 3.0's RTL and pass on release 3.1's"
