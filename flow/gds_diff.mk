# =============================================================================
# gds_diff.mk    Layer XOR of the ECO's GDS against the release's
# =============================================================================

RELEASE_GDS ?= $(BUILD)/mcc_top/final.gds
ECO_GDS     ?= $(BUILD)/eco/mcc_top/final.gds
GDS_DIFF    := $(BUILD)/eco/gds_layer_diff
GDS_DIFF_BAD := $(BUILD)/eco/gds_layer_diff_bad

# The cell moved for the bad case, and by how far (one placement site)
GDS_BAD_MASTER ?= SDFHx1_ASAP7_75t_R
GDS_BAD_DX_UM  ?= 0.054

GDS_DIFF_RUN = $(PYTHON_EXE) scripts/gds_layer_diff.py --top mcc_top --base-identical --threads $(THREADS)

.PHONY: gds-layer-diff gds-layer-diff-bad

# A metal-only ECO keeps every base layer of the release
gds-layer-diff: $(RELEASE_GDS) $(ECO_GDS)
	@mkdir -p $(dir $(GDS_DIFF))
	@echo "mcc_top: layer XOR of $(ECO_GDS) against $(RELEASE_GDS)"
	@$(GDS_DIFF_RUN) $(RELEASE_GDS) $(ECO_GDS) --json $(GDS_DIFF).json > $(GDS_DIFF).txt 2>&1 \
		|| { cat $(GDS_DIFF).txt; exit 1; }
	@cat $(GDS_DIFF).txt

# The release's GDS with one flop moved by a site must fail on base layers
gds-layer-diff-bad: $(RELEASE_GDS)
	@mkdir -p $(GDS_DIFF_BAD)
	@$(PYTHON_EXE) scripts/gds_move_cell.py $(RELEASE_GDS) $(GDS_DIFF_BAD)/moved.gds --top mcc_top \
		--master $(GDS_BAD_MASTER) --dx $(GDS_BAD_DX_UM) > $(GDS_DIFF_BAD)/move.log 2>&1 \
		|| { cat $(GDS_DIFF_BAD)/move.log; exit 1; }
	@cat $(GDS_DIFF_BAD)/move.log
	@if $(GDS_DIFF_RUN) $(RELEASE_GDS) $(GDS_DIFF_BAD)/moved.gds --json $(GDS_DIFF_BAD)/diff.json \
		> $(GDS_DIFF_BAD)/diff.txt 2>&1; then cat $(GDS_DIFF_BAD)/diff.txt; \
		echo "FAIL gds_layer_diff.py passed a GDS with a moved cell"; exit 1; fi
	@grep -q '^FAIL base layers differ: .*Active drawing 11/0.*LISD drawing 17/0.*V0 drawing 18/0' \
		$(GDS_DIFF_BAD)/diff.txt && [ "$$(grep -c '^FAIL' $(GDS_DIFF_BAD)/diff.txt)" = 1 ] \
		|| { cat $(GDS_DIFF_BAD)/diff.txt; echo "FAIL gds_layer_diff.py did not fail on the moved cell's base layers"; exit 1; }
	@grep '^FAIL' $(GDS_DIFF_BAD)/diff.txt | cut -c1-300
	@rm -f $(GDS_DIFF_BAD)/moved.gds
	@echo "gds_layer_diff.py rejects the moved cell"
