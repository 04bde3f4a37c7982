# ROUNDING ECO
# The closed slice and top are read as files and never made from here (make
# slice-final slice-views top writes them), so that an edit of the flow cannot
# start a rebuild of the closed levels.

ECO := build/eco
ECO_TREE := $(ECO)/tree
ECO_SLICE := $(ECO)/slice
ECO_TOP := $(ECO)/top
ECO_FOLDERS := rtl tb model tests designs

.PHONY: eco-tree eco-synth eco-exceptions eco-slice eco-views eco-frame eco-top eco-equiv eco-frozen-negative

$(ECO)/stamps $(ECO)/logs:
	mkdir -p $@

# PATCHES
# The RTL patch comes first, then the model and test patch, then any other in
# name order. ECO_RTL_PATCH can name a patch kept outside the repository.
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_MODEL_PATCH := eco/model_tests.patch
ECO_PATCHES := $(ECO_RTL_PATCH) $(wildcard $(ECO_MODEL_PATCH)) \
	$(sort $(filter-out eco/rtl.patch $(ECO_MODEL_PATCH),$(wildcard eco/*.patch)))

# Run in the copy once the patches are in. With the model patch the vectors
# are written anew in the rounding mode, and the model's own tests must pass.
ECO_TREE_HOOK ?= $(if $(wildcard $(ECO_MODEL_PATCH)),$(PYTHON) model/gen_vectors.py \
	&& $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py && $(PYTHON) model/gen_vectors.py --check)

# The bench runs from the project's root and reads the copy's vectors by this plusarg.
ECO_BENCH_PLUSARGS := cases=tests/cases

# PATCHED COPY
# The hook's text goes into the stamp through a file, since it holds shell operators.
$(ECO)/stamps/tree: FORCE | $(ECO)/stamps
	$(file >$(ECO)/stamps/tree_hook,$(ECO_TREE_HOOK) $(ECO_BENCH_PLUSARGS))
	@$(STAMP) $@ $(ECO_PATCHES) $(shell find $(ECO_FOLDERS) -type f | sort) flow/eco_design.py $(ECO)/stamps/tree_hook

$(ECO_TREE)/.patched: $(ECO)/stamps/tree
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_FOLDERS) $(ECO_TREE)/
	for patch in $(abspath $(ECO_PATCHES)); do \
		echo "applying $$patch"; \
		patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_TREE) -i $$patch \
			|| { echo "$$patch does not apply"; exit 1; }; \
	done
	$(if $(ECO_TREE_HOOK),cd $(ECO_TREE) && $(ECO_TREE_HOOK))
	for design in $(ECO_TREE)/designs/*.json; do \
		$(PYTHON) flow/eco_design.py --design $$design --tree $(ECO_TREE) --folders $(ECO_FOLDERS) \
			--plusarg $(ECO_BENCH_PLUSARGS) --out $(ECO)/designs/$$(basename $$design) || exit 1; \
	done
	touch $@

eco-tree: $(ECO_TREE)/.patched

# SYNTHESIS OF THE PATCHED RTL
# The slice's own script and settings. The output folder and RTL given after
# SYNTH_ENV take the place of the slice's.
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO)/designs/$(DESIGN).json"))["files"]))')
ECO_NETLIST := $(ECO_SLICE)/synth/$(DESIGN).v

$(ECO)/stamps/synth: FORCE $(ECO_TREE)/.patched | $(ECO)/stamps
	@$(STAMP) $@ $(ECO_RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) --settings $(SETTINGS) synthesis \
		-- $(TOOL_VERSIONS) $(PLATFORM_WORDS)

$(ECO_NETLIST): $(ECO)/stamps/synth | $(ECO)/logs
	mkdir -p $(ECO_SLICE)/synth
	$(SYNTH_ENV) OUT_DIR=$(abspath $(ECO_SLICE)/synth) RTL_FILES="$(ECO_RTL_FILES)" \
		$(call run_synth,$(ECO)/logs/synth.log)
	cp $(ECO_SLICE)/synth/synth.v $@

eco-synth: $(ECO_NETLIST)

# CONES OF THE CHANGED REGISTERS
ECO_SETTINGS := flow/prc_slice_eco.cfg
eco_setting = $(shell $(PYTHON) flow/settings.py $(ECO_SETTINGS) eco $(1))
quoted = $(foreach word,$(1),'$(word)')

$(ECO_SLICE)/patch/cones.tcl: $(ECO_NETLIST) flow/eco_cones.py $(ECO_SETTINGS)
	mkdir -p $(ECO_SLICE)/patch
	$(PYTHON) flow/eco_cones.py --netlist $(ECO_NETLIST) --lef $(CELL_LEFS) \
		--registers $(call quoted,$(call eco_setting,registers)) \
		--sequential $(call quoted,$(call eco_setting,sequential)) \
		--prefix $(call eco_setting,prefix) --tcl $@ --json $(ECO_SLICE)/patch/cones.json

# EXCEPTIONS OF THE FROZEN CHECK
# The cells of the closed slice that feed only the rewritten registers' D
# inputs, found in the closed netlist. The ECO stage may take out no other
# cell, and the sign-off configuration includes the frozen list and its goal
# from here.
ECO_EXCEPTIONS := $(ECO_SLICE)/patch/exceptions.tcl
# $(call eco_frozen,NETLIST,SETTINGS,FOLDER): the set and the include in FOLDER
eco_frozen = $(PYTHON) flow/eco_frozen.py --netlist $(1) --settings $(2) --lef $(CELL_LEFS) \
	--roots $(ECO_SLICE)/patch/cones.json --json $(3)/exceptions.json --tcl $(3)/exceptions.tcl --toml $(3)/frozen.toml

$(ECO)/stamps/exceptions: FORCE $(ECO_SLICE)/patch/cones.tcl | $(ECO)/stamps
	@$(call closed_input,$(FINAL).v,slice-final)
	@$(STAMP) $@ $(FINAL).v $(ECO_SLICE)/patch/cones.json flow/eco_frozen.py flow/eco_cones.py flow/settings.py \
		$(ECO_SETTINGS) $(CELL_LEFS)

# The sign-off configuration includes the frozen list from the ECO's folder.
$(ECO_EXCEPTIONS) $(ECO_SLICE)/frozen.toml &: $(ECO)/stamps/exceptions
	$(call eco_frozen,$(FINAL).v,$(ECO_SETTINGS),$(ECO_SLICE)/patch)
	mv $(ECO_SLICE)/patch/frozen.toml $(ECO_SLICE)/frozen.toml

eco-exceptions: $(ECO_EXCEPTIONS) $(ECO_SLICE)/frozen.toml

# START DATABASE
# A copy of the closed database, as the ECO's first stage. The stage scripts
# run with the ECO's folder as their build folder.
ECO_CLOSED := $(FINAL).odb
ECO_ENV = BUILD_DIR=$(abspath $(ECO_SLICE)) ECO_SETTINGS=$(abspath $(ECO_SETTINGS))
closed_input = test -e $(1) || { echo "$(1) is missing: make $(2) writes it"; exit 1; }

$(ECO)/stamps/start: FORCE | $(ECO)/stamps
	@$(call closed_input,$(ECO_CLOSED),slice-final)
	@$(STAMP) $@ $(ECO_CLOSED)

$(ECO_SLICE)/start/$(DESIGN).odb: $(ECO)/stamps/start
	mkdir -p $(ECO_SLICE)/start
	cp $(ECO_CLOSED) $@

# CONES INTO THE DATABASE, PLACEMENT AND ROUTING
$(ECO)/stamps/routed: FORCE $(ECO_SLICE)/start/$(DESIGN).odb $(ECO_SLICE)/patch/cones.tcl $(ECO_EXCEPTIONS) \
		| $(ECO)/stamps
	@$(STAMP) $@ $(ECO_SLICE)/start/$(DESIGN).odb $(ECO_SLICE)/patch/cones.tcl $(ECO_EXCEPTIONS) flow/eco_frozen.py \
		$(SDC_FUNC) flow/eco_slice.tcl $(ECO_SETTINGS) $(FLOW_TCL) --settings $(SETTINGS) clock,placement,routing \
		-- $(TOOL_VERSIONS) $(PLATFORM_WORDS)

$(ECO_SLICE)/routed/$(DESIGN).odb: $(ECO)/stamps/routed | $(ECO)/logs
	($(ECO_ENV) $(call run_pnr,flow/eco_slice.tcl,$(ECO)/logs/eco_slice.log)) || { rm -f $@; exit 1; }

# FINAL DATABASE, NETLISTS, PARASITICS AND GDS
# The final stage's own script, on the ECO's routed database.
ECO_FINAL := $(ECO_SLICE)/final/$(DESIGN)

$(ECO_FINAL).odb: $(ECO_SLICE)/routed/$(DESIGN).odb flow/final.tcl
	($(ECO_ENV) $(call run_pnr,flow/final.tcl,$(ECO)/logs/final.log)) || { rm -f $@; exit 1; }

$(ECO_FINAL).gds: $(ECO_FINAL).odb flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $(ECO_FINAL).def --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(DESIGN) --empty $(call setting,floorplan,macro_master) \
		--out $@ > $(ECO)/logs/gds.log 2>&1 || { tail -20 $(ECO)/logs/gds.log; exit 1; }

# VIEWS
# As the slice's own: one session a corner on constraints without port
# drivers, then the top's copy of the abstract.
ECO_VIEWS := $(ECO_SLICE)/views
ECO_VIEW_SDC := $(ECO_VIEWS)/$(DESIGN).func_undriven.sdc
ECO_RAW_LEF := $(ECO_VIEWS)/$(DESIGN).raw.lef
ECO_TIMING := $(foreach corner,slow typical fast,$(ECO_VIEWS)/$(DESIGN)_$(corner).lib)

$(ECO_VIEW_SDC): $(SDC_FUNC)
	mkdir -p $(ECO_VIEWS)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(ECO_RAW_LEF) $(ECO_TIMING) &: $(ECO_FINAL).odb $(ECO_VIEW_SDC) flow/views.tcl
	$(foreach corner,slow typical fast,$(ECO_ENV) VIEW_CORNER=$(corner) VIEW_LIBS="$(call view_libs,$(corner))" \
		VIEW_SDC=$(abspath $(ECO_VIEW_SDC)) $(call run_pnr,flow/views.tcl,$(ECO)/logs/views_$(corner).log) && ) true
	mv $(ECO_VIEWS)/$(DESIGN).lef $(ECO_RAW_LEF)

$(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).keep_clear &: $(ECO_RAW_LEF) flow/slice_abstract.py \
		flow/check_slice_frame.py
	$(PYTHON) flow/slice_abstract.py --lef $(ECO_RAW_LEF) --tech $(TECH_LEF) --out $(ECO_VIEWS)/$(DESIGN).lef \
		--keep-clear $(ECO_VIEWS)/$(DESIGN).keep_clear

eco-views: $(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).keep_clear $(ECO_TIMING)

# OUTLINE AND PINS
# The eight instances take the ECO without a top rebuild only if the
# abstract's SIZE and PIN sections are those of the committed frame.
eco-frame: $(ECO_VIEWS)/$(DESIGN).lef
	$(PYTHON) flow/check_slice_frame.py $<

eco-slice: $(ECO_FINAL).gds eco-exceptions eco-views eco-frame

# TOP WITH THE ECO SLICE
# The top's routed database is kept. Its DEF and synthesized netlist are
# copied beside the new GDS, in which the ECO slice's layout takes the place
# of the closed one.
ECO_TOP_DEF := $(T)/final/prc_top.def

$(ECO)/stamps/top: FORCE | $(ECO)/stamps
	@$(call closed_input,$(ECO_TOP_DEF),top)
	@$(call closed_input,$(TOP_NETLIST),top)
	@$(STAMP) $@ $(ECO_TOP_DEF) $(TOP_NETLIST) $(TOP_CELL_GDS)

$(ECO_TOP)/prc_top.gds: $(ECO)/stamps/top $(ECO_FINAL).gds $(ECO_VIEWS)/$(DESIGN).lef flow/top_gds.py | $(ECO)/logs
	mkdir -p $(ECO_TOP)
	cp $(ECO_TOP_DEF) $(ECO_TOP)/prc_top.def
	cp $(TOP_NETLIST) $(ECO_TOP)/prc_top.synth.v
	$(PYTHON) flow/top_gds.py --def $(ECO_TOP)/prc_top.def --lef $(TECH_LEF) $(TOP_CELL_LEFS) \
		$(ECO_VIEWS)/$(DESIGN).lef --gds $(TOP_CELL_GDS) --block prc_slice=$(ECO_FINAL).gds \
		--empty $(call setting,floorplan,macro_master) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top prc_top \
		--out $@ > $(ECO)/logs/top_gds.log 2>&1 || { tail -20 $(ECO)/logs/top_gds.log; exit 1; }

eco-top: $(ECO_TOP)/prc_top.gds

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, guided by the ECO's
# synthesis, and the closed final netlist against the frozen RTL.
ECO_EQUIVALENCE := $(ECO)/equivalence

eco-equiv: $(ECO_FINAL).odb
	@$(call closed_input,$(FINAL).v,slice-final)
	$(call run_equivalence,$(ECO_EQUIVALENCE)/eco,$(ECO_FINAL).v,$(ECO_SLICE)/synth,$(ECO_RTL_FILES))
	$(call run_equivalence,$(ECO_EQUIVALENCE)/closed,$(FINAL).v,$(B)/synth,$(RTL_FILES))

# NEGATIVE TESTS OF THE EXCEPTIONS
# Each breaks one input, and passes only if the step stops with its own
# message: a register list without the conv_out_im registers, the closed
# netlist with one register's D input undriven, and a derived set without the
# first cell that the ECO stage takes out. The stage runs in a folder of its
# own, and must write no database there.
ECO_NEGATIVE := $(ECO)/negative
BREAK_ECO := $(PYTHON) flow/tests/break_eco_inputs.py
eco_fails = ! $(1) > $(ECO_NEGATIVE)/$(2).log 2>&1 && grep -q "$(3)" $(ECO_NEGATIVE)/$(2).log \
	&& echo "$(2): failed as it should" || { echo "FAIL  $(2): no failure with '$(3)'"; cat $(ECO_NEGATIVE)/$(2).log; exit 1; }
ECO_NEGATIVE_STAGE := $(ECO_NEGATIVE)/stage

eco-frozen-negative: $(ECO_EXCEPTIONS) $(ECO_SLICE)/start/$(DESIGN).odb
	rm -rf $(ECO_NEGATIVE)
	mkdir -p $(ECO_NEGATIVE)/registers $(ECO_NEGATIVE)/open_d $(ECO_NEGATIVE_STAGE)/start $(ECO_NEGATIVE_STAGE)/patch
	$(BREAK_ECO) registers $(ECO_SETTINGS) $(ECO_NEGATIVE)/registers.cfg
	@$(call eco_fails,$(call eco_frozen,$(FINAL).v,$(ECO_NEGATIVE)/registers.cfg,$(ECO_NEGATIVE)/registers),registers,registers of the patch and its cones)
	$(BREAK_ECO) netlist $(FINAL).v $(ECO_NEGATIVE)/open_d.v
	@$(call eco_fails,$(call eco_frozen,$(ECO_NEGATIVE)/open_d.v,$(ECO_SETTINGS),$(ECO_NEGATIVE)/open_d),open_d,the cones reach undriven nets: eco_open)
	ln -s $(abspath $(ECO_SLICE)/start/$(DESIGN).odb) $(ECO_NEGATIVE_STAGE)/start/
	ln -s $(abspath $(ECO_SLICE)/patch/cones.tcl) $(ECO_NEGATIVE_STAGE)/patch/
	$(BREAK_ECO) exceptions $(ECO_EXCEPTIONS) $(ECO_NEGATIVE_STAGE)/patch/exceptions.tcl
	@$(call eco_fails,(BUILD_DIR=$(abspath $(ECO_NEGATIVE_STAGE)) ECO_SETTINGS=$(abspath $(ECO_SETTINGS)) \
		$(call run_pnr,flow/eco_slice.tcl,$(ECO_NEGATIVE)/stage_run.log)),stage,removed cells are outside the derived set)
	test ! -e $(ECO_NEGATIVE_STAGE)/routed/$(DESIGN).odb
	@echo "negative tests of the ECO's exceptions: each failed as it should"
