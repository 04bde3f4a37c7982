# GDS LAYER COMPARISON
# Included by the root Makefile.

G := build/gds_compare

# $(call gds_layers,BEFORE,AFTER,TOP,REPORT): every layer of two GDS files
# compared under TOP, flattened, with the table in REPORT and its rows in the
# .json beside it. Fails when a layer other than the routing metals and their
# vias differs. A fifth argument adds options, such as --allow.
gds_layers = mkdir -p $(dir $(4)) && $(PIN) $(PYTHON) flow/gds_layers.py $(1) $(2) --top $(3) \
	--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) --threads $(THREADS) \
	--report $(4) --json $(basename $(4)).json $(5)

# NEGATIVE TEST
# The slice's final GDS with one cell moved by a site must fail, with the
# cell's own layers named. Exit status 2 is an error of the comparison and
# fails this test too. The source is named by absolute path, so that make
# never runs the flow's rule that writes it.
GDS_LAYERS_SOURCE ?= $(CURDIR)/$(B)/final/$(DESIGN).gds
GDS_LAYERS_STEP ?= 0.054 # um, one site

.PHONY: gds-layers-negative
gds-layers-negative:
	@test -s $(GDS_LAYERS_SOURCE) || { echo "negative GDS layers: no $(GDS_LAYERS_SOURCE) (make slice-final)"; exit 1; }
	mkdir -p $(G)
	$(PIN) $(PYTHON) flow/tests/move_cell_gds.py --gds $(GDS_LAYERS_SOURCE) --top $(DESIGN) --step $(GDS_LAYERS_STEP) \
		--out $(G)/moved_cell.gds
	$(call gds_layers,$(GDS_LAYERS_SOURCE),$(G)/moved_cell.gds,$(DESIGN),$(G)/moved_cell.txt) \
		> $(G)/moved_cell.log 2>&1; test $$? -eq 1 || { tail -5 $(G)/moved_cell.log; exit 1; }
	grep -q "^FAIL  differing layers that are not allowed: [^(]* ([0-9]*/[0-9]*)" $(G)/moved_cell.txt
	@grep "^FAIL" $(G)/moved_cell.txt
	@echo "negative GDS layers: failed as it should"
