# METAL-ONLY ECO
# Symmetric saturation at the antenna outputs, made on top of the rounding
# ECO. Its copy starts from the rounding copy, which make eco-tree writes.

METAL := build/metal_eco
METAL_TREE := $(METAL)/tree
METAL_SLICE := $(METAL)/slice

.PHONY: metal-eco-tree metal-eco-synth metal-eco-unit-benches metal-eco-unit-negative

$(METAL)/stamps $(METAL)/logs:
	mkdir -p $@

# PATCHES
METAL_PATCHES := eco/metal/rtl.patch eco/metal/model_tests.patch

# The vectors are written anew in the generator's default mode, symmetric
# saturation, and the model's own tests must pass.
METAL_TREE_HOOK := $(PYTHON) model/gen_vectors.py && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py \
	&& $(PYTHON) model/gen_vectors.py --check

# PATCHED COPY
# The rounding copy enters the stamp through its own stamp, which digests the
# rounding patches and the project's folders.
$(METAL)/stamps/tree: FORCE $(ECO_TREE)/.patched | $(METAL)/stamps
	$(file >$(METAL)/stamps/tree_hook,$(METAL_TREE_HOOK) $(ECO_BENCH_PLUSARGS))
	@$(STAMP) $@ $(ECO)/stamps/tree $(METAL_PATCHES) flow/eco_design.py $(METAL)/stamps/tree_hook

$(METAL_TREE)/.patched: $(METAL)/stamps/tree
	rm -rf $(METAL_TREE) $(METAL)/designs
	mkdir -p $(METAL_TREE)
	cp -r $(addprefix $(ECO_TREE)/,$(ECO_FOLDERS)) $(METAL_TREE)/
	for patch in $(abspath $(METAL_PATCHES)); do \
		echo "applying $$patch"; \
		patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(METAL_TREE) -i $$patch \
			|| { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(METAL_TREE) && $(METAL_TREE_HOOK)
	for design in $(METAL_TREE)/designs/*.json; do \
		$(PYTHON) flow/eco_design.py --design $$design --tree $(METAL_TREE) --folders $(ECO_FOLDERS) \
			--plusarg $(ECO_BENCH_PLUSARGS) --out $(METAL)/designs/$$(basename $$design) || exit 1; \
	done
	touch $@

metal-eco-tree: $(METAL_TREE)/.patched

# SYNTHESIS OF THE PATCHED RTL
# The slice's own script and settings, as for the rounding ECO.
METAL_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(METAL)/designs/$(DESIGN).json"))["files"]))')
METAL_NETLIST := $(METAL_SLICE)/synth/$(DESIGN).v

$(METAL)/stamps/synth: FORCE $(METAL_TREE)/.patched | $(METAL)/stamps
	@$(STAMP) $@ $(METAL_RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) --settings $(SETTINGS) synthesis \
		-- $(TOOL_VERSIONS) $(PLATFORM_WORDS)

$(METAL_NETLIST): $(METAL)/stamps/synth | $(METAL)/logs
	mkdir -p $(METAL_SLICE)/synth
	$(SYNTH_ENV) OUT_DIR=$(abspath $(METAL_SLICE)/synth) RTL_FILES="$(METAL_RTL_FILES)" \
		$(call run_synth,$(METAL)/logs/synth.log)
	cp $(METAL_SLICE)/synth/synth.v $@

metal-eco-synth: $(METAL_NETLIST)

# UNIT BENCHES
# The benches of the output stage and the slice on the metal copy, each to
# end in BENCH PASS. The runs go through the rounding ECO's bench call with a
# folder of their own.
METAL_UNIT := $(METAL)/unit
METAL_OUT_STAGE_BENCH := $(addprefix $(METAL_TREE)/,tests/unit/prc_out_stage_tb.sv tb/ICGx1_ASAP7_75t_R.sv \
	rtl/prc_clock_gate.sv)
METAL_SLICE_BENCH := $(addprefix $(METAL_TREE)/,tests/unit/prc_slice_tb.sv tb/fakeram7_256x32.sv \
	tb/ICGx1_ASAP7_75t_R.sv)

$(METAL)/stamps/unit: FORCE $(METAL_TREE)/.patched | $(METAL)/stamps
	@$(STAMP) $@ $(METAL_OUT_STAGE_BENCH) $(METAL_SLICE_BENCH) $(METAL_RTL_FILES)

$(METAL_UNIT)/passed: private ECO_UNIT_SIM_DIR := $(METAL_UNIT)
$(METAL_UNIT)/passed: $(METAL)/stamps/unit
	rm -rf $(METAL_UNIT)
	$(call eco_unit_sim,prc_out_stage_tb,$(METAL_OUT_STAGE_BENCH) $(METAL_TREE)/rtl/prc_out_stage.sv)
	$(call eco_unit_sim,prc_slice_tb,$(METAL_SLICE_BENCH) $(METAL_RTL_FILES))
	touch $@

metal-eco-unit-benches: $(METAL_UNIT)/passed
	@echo "metal ECO unit benches: pass"

# NEGATIVE TEST OF THE OUTPUT STAGE BENCH
# The metal bench on the rounding copy's output stage, which still gives 8000
# at the lower rail. It passes only if the bench runs to its end and fails
# there.
METAL_UNIT_NEGATIVE := $(METAL)/unit_negative

$(METAL)/stamps/unit_negative: FORCE $(METAL_TREE)/.patched | $(METAL)/stamps
	@$(STAMP) $@ $(METAL_OUT_STAGE_BENCH) $(ECO_TREE)/rtl/prc_out_stage.sv

$(METAL_UNIT_NEGATIVE)/failed: private ECO_UNIT_SIM_DIR := $(METAL_UNIT_NEGATIVE)
$(METAL_UNIT_NEGATIVE)/failed: $(METAL)/stamps/unit_negative
	rm -rf $(METAL_UNIT_NEGATIVE)
	if ( $(call eco_unit_sim,prc_out_stage_tb,$(METAL_OUT_STAGE_BENCH) $(ECO_TREE)/rtl/prc_out_stage.sv) ) \
		> /dev/null; then echo "FAIL  the rounding output stage passed the metal bench"; exit 1; fi
	tail -1 $(METAL_UNIT_NEGATIVE)/prc_out_stage_tb/sim.log | grep '^BENCH FAIL' \
		|| { echo "FAIL  the metal bench did not run to its end"; tail -20 $(METAL_UNIT_NEGATIVE)/prc_out_stage_tb/sim.log; exit 1; }
	touch $@

metal-eco-unit-negative: $(METAL_UNIT_NEGATIVE)/failed
	@echo "rounding output stage on the metal bench: failed as it should"

# START DATABASE
# A copy of the rounding ECO's final database, whose base layers are made
METAL_START := $(METAL_SLICE)/start/$(DESIGN).odb
METAL_ENV = BUILD_DIR=$(abspath $(METAL_SLICE))

$(METAL)/stamps/start: FORCE | $(METAL)/stamps
	@$(call closed_input,$(ECO_FINAL).odb,eco-slice)
	@$(STAMP) $@ $(ECO_FINAL).odb

$(METAL_START): $(METAL)/stamps/start
	mkdir -p $(METAL_SLICE)/start
	cp $(ECO_FINAL).odb $@

# THE CHANGE ON SPARES AND ITS WIRES
$(METAL)/stamps/routed: FORCE $(METAL_START) | $(METAL)/stamps
	@$(STAMP) $@ $(METAL_START) $(SDC_FUNC) flow/metal_eco.tcl $(FLOW_TCL) --settings $(SETTINGS) spares,routing \
		-- $(TOOL_VERSIONS) $(PLATFORM_WORDS)

$(METAL_SLICE)/routed/$(DESIGN).odb: $(METAL)/stamps/routed | $(METAL)/logs
	($(METAL_ENV) $(call run_pnr,flow/metal_eco.tcl,$(METAL)/logs/metal_eco.log)) || { rm -f $@; exit 1; }

# FINAL DATABASE, NETLISTS, PARASITICS AND GDS
METAL_FINAL := $(METAL_SLICE)/final/$(DESIGN)

$(METAL_FINAL).odb: $(METAL_SLICE)/routed/$(DESIGN).odb flow/final.tcl
	($(METAL_ENV) $(call run_pnr,flow/final.tcl,$(METAL)/logs/final.log)) || { rm -f $@; exit 1; }

$(METAL_FINAL).gds: $(METAL_FINAL).odb flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $(METAL_FINAL).def --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(DESIGN) --empty $(call setting,floorplan,macro_master) \
		--out $@ > $(METAL)/logs/gds.log 2>&1 || { tail -20 $(METAL)/logs/gds.log; exit 1; }

# VIEWS
# As the rounding ECO's: one session a corner, then the top's abstract,
# held to the committed frame.
METAL_VIEWS := $(METAL_SLICE)/views
METAL_RAW_LEF := $(METAL_VIEWS)/$(DESIGN).raw.lef
METAL_TIMING := $(foreach corner,slow typical fast,$(METAL_VIEWS)/$(DESIGN)_$(corner).lib)

$(METAL_RAW_LEF) $(METAL_TIMING) &: $(METAL_FINAL).odb $(ECO_VIEW_SDC) flow/views.tcl
	mkdir -p $(METAL_VIEWS)
	$(foreach corner,slow typical fast,$(METAL_ENV) VIEW_CORNER=$(corner) VIEW_LIBS="$(call view_libs,$(corner))" \
		VIEW_SDC=$(abspath $(ECO_VIEW_SDC)) $(call run_pnr,flow/views.tcl,$(METAL)/logs/views_$(corner).log) && ) true
	mv $(METAL_VIEWS)/$(DESIGN).lef $(METAL_RAW_LEF)

$(METAL_VIEWS)/$(DESIGN).lef $(METAL_VIEWS)/$(DESIGN).keep_clear &: $(METAL_RAW_LEF) flow/slice_abstract.py
	$(PYTHON) flow/slice_abstract.py --lef $(METAL_RAW_LEF) --tech $(TECH_LEF) --out $(METAL_VIEWS)/$(DESIGN).lef \
		--keep-clear $(METAL_VIEWS)/$(DESIGN).keep_clear

.PHONY: metal-eco-slice metal-eco-views metal-eco-frame metal-eco-top metal-eco-equiv metal-eco-record \
	metal-eco-layers-slice metal-eco-layers-top
metal-eco-views: $(METAL_VIEWS)/$(DESIGN).lef $(METAL_VIEWS)/$(DESIGN).keep_clear $(METAL_TIMING)

metal-eco-frame: $(METAL_VIEWS)/$(DESIGN).lef
	$(PYTHON) flow/check_slice_frame.py $<

metal-eco-slice: $(METAL_FINAL).gds metal-eco-views metal-eco-frame

# TOP WITH THE METAL-ECO SLICE
# The top's routed database is kept, as for the rounding ECO.
METAL_TOP := $(METAL)/top

$(METAL)/stamps/top: FORCE | $(METAL)/stamps
	@$(call closed_input,$(ECO_TOP_DEF),top)
	@$(call closed_input,$(TOP_NETLIST),top)
	@$(STAMP) $@ $(ECO_TOP_DEF) $(TOP_NETLIST) $(TOP_CELL_GDS)

$(METAL_TOP)/prc_top.gds: $(METAL)/stamps/top $(METAL_FINAL).gds $(METAL_VIEWS)/$(DESIGN).lef flow/top_gds.py | $(METAL)/logs
	mkdir -p $(METAL_TOP)
	cp $(ECO_TOP_DEF) $(METAL_TOP)/prc_top.def
	cp $(TOP_NETLIST) $(METAL_TOP)/prc_top.synth.v
	$(PYTHON) flow/top_gds.py --def $(METAL_TOP)/prc_top.def --lef $(TECH_LEF) $(TOP_CELL_LEFS) \
		$(METAL_VIEWS)/$(DESIGN).lef --gds $(TOP_CELL_GDS) --block prc_slice=$(METAL_FINAL).gds \
		--empty $(call setting,floorplan,macro_master) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top prc_top \
		--out $@ > $(METAL)/logs/top_gds.log 2>&1 || { tail -20 $(METAL)/logs/top_gds.log; exit 1; }

metal-eco-top: $(METAL_TOP)/prc_top.gds

# EQUIVALENCE
# The final netlist against the metal copy's RTL, guided by its synthesis
metal-eco-equiv: $(METAL_FINAL).odb $(METAL_NETLIST)
	$(call run_equivalence,$(METAL)/equivalence,$(METAL_FINAL).v,$(METAL_SLICE)/synth,$(METAL_RTL_FILES))

# RECORD
# Cells against the start, spares taken and left, the nets whose wires
# changed, and the conversion paths' slack before and after
METAL_RECORD_SOURCE ?= the build in $(METAL)
metal-eco-record: $(METAL_FINAL).odb
	$(PYTHON) flow/metal_eco_report.py --before $(ECO_FINAL).def --after $(METAL_FINAL).def \
		--summary $(METAL_SLICE)/reports/metal_eco_summary.txt --plan $(B)/spares/spares.txt \
		--source "$(METAL_RECORD_SOURCE)" --out $(METAL)/record.txt

# LAYERS THAT DIFFER
# Both levels' GDS before and after the change, layer by layer, for the mask
# order. Only the routing metals and their vias may differ.
metal-eco-layers-slice: $(METAL_FINAL).gds
	$(call gds_layers,$(ECO_FINAL).gds,$(METAL_FINAL).gds,$(DESIGN),$(METAL)/layers/slice.txt)

metal-eco-layers-top: $(METAL_TOP)/prc_top.gds
	$(call gds_layers,$(ECO_TOP)/prc_top.gds,$(METAL_TOP)/prc_top.gds,prc_top,$(METAL)/layers/top.txt)
