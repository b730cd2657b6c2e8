# =============================================================================
# Makefile    Murphi protocol models, checked with rumur
# =============================================================================

BUILD   ?= ../build/model
RUMUR   ?= rumur
THREADS ?= 4
TIMEOUT ?= 300

RUMURFLAGS = --threads $(THREADS) --deadlock-detection stuck
MODELCFLAGS = -O2 -mcx16

MODELS = mcc_message mcc_message_one_entry mcc_bank_cycle

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

# =============================================================================
# Sources
# =============================================================================

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# One fill entry and two lines, so that the reservation passes between waiters
$(BUILD)/mcc_message_one_entry.m: mcc_message.m | $(BUILD)
	sed -e 's/^\(  FILL_ENTRIES *: \)[0-9]*;/\11;/' \
	    -e 's/^\(  LINES *: \)[0-9]*;/\12;/' $< > $@
	grep -q '^  FILL_ENTRIES *: 1;' $@
	grep -q '^  LINES *: 2;' $@

# =============================================================================
# Checkers
# =============================================================================

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	cc $(MODELCFLAGS) -o $@ $< -lpthread

# A run passes only if the checker ends by itself and reports no error
$(MODELS): %: $(BUILD)/%.checker
	@echo "== $@"
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $< > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	grep -A 2 "error trace for" $(BUILD)/$@.log | head -n 3; \
	sed -n '/^Status:/,$$p' $(BUILD)/$@.log | grep -v '^$$'; \
	echo "   wall time $$((end - start)) s, exit status $$status"; \
	test $$status -eq 0 && grep -q "No error found" $(BUILD)/$@.log

clean:
	rm -rf $(BUILD)
