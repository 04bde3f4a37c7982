include tools/tools.mk
include flow/checks/checks.mk

PYTHON ?= python3
DESIGN := prc_slice
B := build/slice
SETTINGS := flow/prc_slice.cfg
STAMP := $(PYTHON) flow/stamp.py

# RTL named by the design description, or SLICE_RTL for a stand-in
SLICE_RTL ?=
RTL_FILES := $(or $(SLICE_RTL),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN).json"))["files"]))'))
SDC_FUNC ?= constraints/$(DESIGN).func.sdc
SDC_SHIFT ?= constraints/$(DESIGN).shift.sdc

# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM
LEF := $(PLATFORM_DIR)/lef
VTS := RVT LVT SLVT
corner_libs = $(foreach vt,$(VTS),$(foreach group,AO OA SIMPLE,$(NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export DESIGN PLATFORM_DIR THREADS
export SLICE_SETTINGS := $(abspath $(SETTINGS))
export BUILD_DIR := $(abspath $(B))
export LIB_FILES := $(call corner_libs,SS)
export FAST_LIB_FILES := $(call corner_libs,FF)
export MACRO_LIBS := $(NLDM)/fakeram7_256x32.lib
export TECH_LEF := $(LEF)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LEF)/fakeram7_256x32.lef
export SDC_FILE := $(abspath $(SDC_FUNC))

PLATFORM_WORDS := $(LIB_FILES) $(FAST_LIB_FILES) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS)
FLOW_TCL := flow/common.tcl flow/settings.tcl

.PHONY: help slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-spares slice-stitch slice-detail \
	slice-ci slice-def slice-equiv slice-picture check-floorplan check-floorplan-negative FORCE \
	slice-cts slice-shift-hold slice-route slice-final slice-views slice-final-picture slice-ir-estimate \
	check-power-sources

help:
	@echo "slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-spares slice-stitch slice-detail"
	@echo "slice-ci slice-def slice-equiv slice-picture check-floorplan check-floorplan-negative"
	@echo "slice-cts slice-shift-hold slice-route slice-final slice-views slice-final-picture"
	@echo "slice-ir-estimate check-power-sources"

$(B) $(B)/stamps $(B)/logs:
	mkdir -p $@

# SYNTHESIS
setting = $(shell $(PYTHON) flow/settings.py $(SETTINGS) $(1) $(2))
SYNTH_ENV = OUT_DIR=$(abspath $(B)/synth) RTL_FILES="$(RTL_FILES)" SDC_READ_DIR=/opt/signoff \
	DONT_USE="$(call setting,synthesis,dont_use)" CLOCK_GATE_CELL=$(call setting,synthesis,clock_gate) \
	EFFORT=$(call setting,synthesis,effort) RESET_PORT=$(call setting,synthesis,reset) \
	KEEP_REGISTERS="$(call setting,synthesis,keep_registers)"

$(B)/stamps/synth: FORCE | $(B)/stamps
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) --settings $(SETTINGS) synthesis \
		-- $(TOOL_VERSIONS) $(PLATFORM_WORDS)

$(B)/synth/$(DESIGN).v: $(B)/stamps/synth | $(B)/logs
	mkdir -p $(B)/synth
	$(SYNTH_ENV) $(call run_synth,$(B)/logs/synth.log)
	cp $(B)/synth/synth.v $@
	$(PYTHON) flow/cell_counts.py $@ --settings $(SETTINGS) --json $(B)/synth/counts.json

slice-synth: $(B)/synth/$(DESIGN).v

# FLOORPLAN
# Every stage leaves $(B)/STAGE/$(DESIGN).odb and a DEF beside it.
NETLIST := $(B)/synth/$(DESIGN).v
FP := $(B)/floorplan

$(B)/stamps/floorplan: FORCE $(NETLIST)
	@$(STAMP) $@ $(NETLIST) $(SDC_FUNC) flow/floorplan.tcl flow/outline.py flow/pins.py flow/settings.py \
		flow/cell_counts.py $(FLOW_TCL) --settings $(SETTINGS) floorplan,pdn,pins,placement \
		-- $(TOOL_VERSIONS) $(PLATFORM_WORDS)

$(FP)/$(DESIGN).odb: $(B)/stamps/floorplan
	mkdir -p $(FP)
	$(PYTHON) flow/outline.py --netlist $(NETLIST) --settings $(SETTINGS) --lef $(CELL_LEFS) \
		--json $(FP)/plan.json --tcl $(FP)/plan.tcl
	$(PYTHON) flow/pins.py --netlist $(NETLIST) --plan $(FP)/plan.json --settings $(SETTINGS) --tcl $(FP)/pins.tcl
	$(call run_pnr,flow/floorplan.tcl,$(B)/logs/floorplan.log)

slice-floorplan: $(FP)/$(DESIGN).odb

# POWER GRID
$(B)/stamps/pdn: FORCE $(FP)/$(DESIGN).odb
	@$(STAMP) $@ $(FP)/$(DESIGN).odb $(SDC_FUNC) flow/pdn.tcl $(FLOW_TCL) --settings $(SETTINGS) floorplan,pdn,placement \
		-- $(TOOL_VERSIONS) $(PLATFORM_WORDS)

$(B)/pdn/$(DESIGN).odb: $(B)/stamps/pdn
	$(call run_pnr,flow/pdn.tcl,$(B)/logs/pdn.log)

slice-pdn: $(B)/pdn/$(DESIGN).odb

# SCAN FLOPS
$(B)/stamps/scan: FORCE $(B)/pdn/$(DESIGN).odb
	@$(STAMP) $@ $(B)/pdn/$(DESIGN).odb $(SDC_FUNC) flow/scan_swap.tcl $(FLOW_TCL) --settings $(SETTINGS) scan,placement \
		-- $(TOOL_VERSIONS) $(PLATFORM_WORDS)

$(B)/scan/$(DESIGN).odb: $(B)/stamps/scan
	$(call run_pnr,flow/scan_swap.tcl,$(B)/logs/scan.log)

slice-scan: $(B)/scan/$(DESIGN).odb

# GLOBAL PLACEMENT
$(B)/stamps/global_place: FORCE $(B)/scan/$(DESIGN).odb
	@$(STAMP) $@ $(B)/scan/$(DESIGN).odb $(SDC_FUNC) flow/place_global.tcl $(FLOW_TCL) --settings $(SETTINGS) scan,placement \
		-- $(TOOL_VERSIONS) $(PLATFORM_WORDS)

$(B)/global_place/$(DESIGN).odb: $(B)/stamps/global_place
	$(call run_pnr,flow/place_global.tcl,$(B)/logs/global_place.log)

slice-place: $(B)/global_place/$(DESIGN).odb

# SPARE CELLS
$(B)/stamps/spares: FORCE $(B)/global_place/$(DESIGN).odb
	@$(STAMP) $@ $(B)/global_place/$(DESIGN).odb $(SDC_FUNC) flow/spares.tcl flow/spare_cells.tcl $(FLOW_TCL) \
		--settings $(SETTINGS) floorplan,scan,clock,spares -- $(TOOL_VERSIONS) $(PLATFORM_WORDS)

$(B)/spares/$(DESIGN).odb: $(B)/stamps/spares
	$(call run_pnr,flow/spares.tcl,$(B)/logs/spares.log)

slice-spares: $(B)/spares/$(DESIGN).odb

# SCAN STITCHING
$(B)/stamps/stitched: FORCE $(B)/spares/$(DESIGN).odb
	@$(STAMP) $@ $(B)/spares/$(DESIGN).odb $(B)/spares/scan_cells.txt $(SDC_FUNC) flow/stitch.tcl \
		flow/scan_chains.py $(FLOW_TCL) --settings $(SETTINGS) scan,placement -- $(TOOL_VERSIONS) $(PLATFORM_WORDS)

$(B)/stitched/$(DESIGN).odb: $(B)/stamps/stitched
	mkdir -p $(B)/stitched
	$(PYTHON) flow/scan_chains.py --cells $(B)/spares/scan_cells.txt --settings $(SETTINGS) \
		--tcl $(B)/stitched/scan_chains.tcl --json $(B)/stitched/scan_chains.json
	$(call run_pnr,flow/stitch.tcl,$(B)/logs/stitched.log)

slice-stitch: $(B)/stitched/$(DESIGN).odb

# DETAILED PLACEMENT AND PLACED TIMING
PLACED := $(B)/placed/$(DESIGN)

$(B)/stamps/placed: FORCE $(B)/stitched/$(DESIGN).odb
	@$(STAMP) $@ $(B)/stitched/$(DESIGN).odb $(SDC_FUNC) flow/place_detail.tcl $(FLOW_TCL) --settings $(SETTINGS) \
		scan,placement -- $(TOOL_VERSIONS) $(PLATFORM_WORDS)

$(PLACED).odb: $(B)/stamps/placed
	$(call run_pnr,flow/place_detail.tcl,$(B)/logs/placed.log)
	$(PYTHON) flow/cell_counts.py $(PLACED).def --settings $(SETTINGS) --json $(B)/placed/counts.json

slice-detail: $(PLACED).odb

# CLOCK TREE AND REPAIR AFTER IT
CTS := $(B)/cts/$(DESIGN)

$(B)/stamps/cts: FORCE $(PLACED).odb
	@$(STAMP) $@ $(PLACED).odb $(SDC_FUNC) flow/cts.tcl $(FLOW_TCL) --settings $(SETTINGS) clock,placement \
		-- $(TOOL_VERSIONS) $(PLATFORM_WORDS)

$(CTS).odb: $(B)/stamps/cts
	$(call run_pnr,flow/cts.tcl,$(B)/logs/cts.log)

slice-cts: $(CTS).odb

# HOLD ON THE SHIFT PATHS
SHIFT_HOLD := $(B)/shift_hold/$(DESIGN)

$(B)/stamps/shift_hold: FORCE $(CTS).odb
	@$(STAMP) $@ $(CTS).odb $(SDC_SHIFT) flow/shift_hold.tcl $(FLOW_TCL) --settings $(SETTINGS) clock,placement \
		-- $(TOOL_VERSIONS) $(PLATFORM_WORDS)

$(SHIFT_HOLD).odb: $(B)/stamps/shift_hold
	SDC_FILE=$(abspath $(SDC_SHIFT)) $(call run_pnr,flow/shift_hold.tcl,$(B)/logs/shift_hold.log)

slice-shift-hold: $(SHIFT_HOLD).odb

# ROUTING AND FILL
ROUTED := $(B)/routed/$(DESIGN)

$(B)/stamps/routed: FORCE $(SHIFT_HOLD).odb
	@$(STAMP) $@ $(SHIFT_HOLD).odb $(SDC_FUNC) flow/route.tcl $(FLOW_TCL) --settings $(SETTINGS) clock,placement,routing \
		-- $(TOOL_VERSIONS) $(PLATFORM_WORDS)

$(ROUTED).odb: $(B)/stamps/routed
	$(call run_pnr,flow/route.tcl,$(B)/logs/routed.log)

slice-route: $(ROUTED).odb

# FINAL DATABASE, NETLIST AND GDS
FINAL := $(B)/final/$(DESIGN)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(B)/stamps/final: FORCE $(ROUTED).odb
	@$(STAMP) $@ $(ROUTED).odb $(SDC_FUNC) flow/final.tcl $(FLOW_TCL) --settings $(SETTINGS) floorplan,routing \
		-- $(TOOL_VERSIONS) $(PLATFORM_WORDS)

$(FINAL).odb: $(B)/stamps/final
	$(call run_pnr,flow/final.tcl,$(B)/logs/final.log)

# The memories have no layout in the kit and stay empty cells, which the
# layout checks take as black boxes with the pins of their LEF.
$(FINAL).gds: $(FINAL).odb flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $(FINAL).def --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(DESIGN) --empty $(call setting,floorplan,macro_master) \
		--out $@ > $(B)/logs/gds.log 2>&1 || { tail -20 $(B)/logs/gds.log; exit 1; }

slice-final: $(FINAL).gds

# CELLS BY STEP
# Every stage writes a DEF beside its database. The memories are left out, as
# the sign-off's cell count leaves them out.
SLICE_GROWTH_STAGES := floorplan pdn scan global_place spares stitched placed cts shift_hold routed final
SLICE_GROWTH_SOURCE ?= the build in $(B)

.PHONY: slice-cell-growth slice-power-breakdown top-power-breakdown
slice-cell-growth:
	$(PYTHON) flow/cell_growth.py $(foreach stage,$(SLICE_GROWTH_STAGES),--stage $(stage) $(B)/$(stage)/$(DESIGN).def) \
		--skip-master $(call setting,floorplan,macro_master) --title "Slice cells by the step that added them" \
		--source "$(SLICE_GROWTH_SOURCE)" --out $(or $(SLICE_GROWTH_OUT),$(B)/final/cell_growth.rst)

# POWER BY UNIT
# From the instance power of a sign-off run, which must have measured exactly
# the final layout. Hold buffers are dated by the stage DEFs.
SLICE_POWER_RUN ?= build/signoff/$(DESIGN)
SLICE_POWER_SOURCE ?= $(SLICE_POWER_RUN)
SLICE_POWER_OUT ?= build/power/$(DESIGN).rst

slice-power-breakdown:
	$(PYTHON) flow/power_breakdown.py --run $(SLICE_POWER_RUN) --level slice --config signoff/$(DESIGN).toml \
		--def $(FINAL).def --netlist $(FINAL).v --lef $(CELL_LEFS) \
		--hold-stage cts $(CTS).def --hold-stage shift_hold $(SHIFT_HOLD).def --hold-stage routed $(ROUTED).def \
		--title "Slice power by unit" --source "$(SLICE_POWER_SOURCE)" --out $(SLICE_POWER_OUT)

# VIEWS FOR THE TOP
# Each corner's timing view comes from a session of its own, with the
# functional constraints less their port drivers. The router's abstract is
# kept as the raw LEF, and the top reads a copy whose obstructions stand clear
# of the signal pins, together with the keep-clear rectangles for its blockages.
VIEWS := $(B)/views
VIEW_SDC := $(VIEWS)/$(DESIGN).func_undriven.sdc
VIEW_RAW_LEF := $(VIEWS)/$(DESIGN).raw.lef
VIEW_KEEP_CLEAR := $(VIEWS)/$(DESIGN).keep_clear
VIEW_TIMING := $(foreach corner,slow typical fast,$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEW_KEEP_CLEAR) $(VIEW_TIMING)
view_libs = $(if $(filter slow,$(1)),$(LIB_FILES),$(if $(filter fast,$(1)),$(FAST_LIB_FILES),$(call corner_libs,TT)))

$(VIEW_SDC): $(SDC_FUNC)
	mkdir -p $(VIEWS)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(VIEW_RAW_LEF) $(VIEW_TIMING) &: $(FINAL).odb $(VIEW_SDC) flow/views.tcl
	$(foreach corner,slow typical fast,VIEW_CORNER=$(corner) VIEW_LIBS="$(call view_libs,$(corner))" \
		VIEW_SDC=$(abspath $(VIEW_SDC)) $(call run_pnr,flow/views.tcl,$(B)/logs/views_$(corner).log) && ) true
	mv $(VIEWS)/$(DESIGN).lef $(VIEW_RAW_LEF)

$(VIEWS)/$(DESIGN).lef $(VIEW_KEEP_CLEAR) &: $(VIEW_RAW_LEF) flow/slice_abstract.py flow/check_slice_frame.py
	$(PYTHON) flow/slice_abstract.py --lef $(VIEW_RAW_LEF) --tech $(TECH_LEF) --out $(VIEWS)/$(DESIGN).lef \
		--keep-clear $(VIEW_KEEP_CLEAR)

slice-views: $(VIEW_FILES)

# FEED POINTS FOR THE DROP ANALYSIS
# The sign-off configuration lists the points by value, so a change of either
# grid must show here as a difference.
POWER_SOURCES := $(B)/final/power_sources.toml

$(POWER_SOURCES): $(FINAL).odb flow/power_sources.py $(SETTINGS)
	$(PYTHON) flow/power_sources.py --def $(FINAL).def --settings $(SETTINGS) --out $@ --vsrc $(B)/final/sources

# A quick drop estimate at flat activity, to compare grids before sign-off
slice-ir-estimate: $(POWER_SOURCES) flow/ir_estimate.tcl
	$(call run_pnr,flow/ir_estimate.tcl,$(B)/logs/ir_estimate.log)
	grep -h "Percentage drop" $(B)/logs/ir_estimate.log

check-power-sources: $(POWER_SOURCES)
	grep -Fxf $< signoff/prc_slice.toml | cmp -s - $< || { echo "signoff/prc_slice.toml: feed points differ from $<"; exit 1; }
	@echo "feed points: as in the sign-off configuration"

# CHECKS
# Constraints are read in both modes, and the placed design is held to the floorplan and scan targets.
CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --plan $(FP)/plan.json --settings $(SETTINGS) --lef $(CELL_LEFS) \
	--chains $(B)/stitched/scan_chains.json --def

slice-ci: $(PLACED).odb
	$(MAKE) --no-print-directory check-spares-negative check-spares
	SDC_FILE=$(abspath $(SDC_FUNC)) CHECK_MODE=func $(call run_pnr,flow/check_placed.tcl,$(B)/logs/check_func.log)
	SDC_FILE=$(abspath $(SDC_SHIFT)) CHECK_MODE=shift $(call run_pnr,flow/check_placed.tcl,$(B)/logs/check_shift.log)
	$(CHECK_FLOORPLAN) $(PLACED).def

check-floorplan: $(PLACED).odb
	$(CHECK_FLOORPLAN) $(PLACED).def

# A copy of the placed design with one macro turned the wrong way must fail the check.
check-floorplan-negative: $(PLACED).odb
	$(PYTHON) flow/tests/break_floorplan.py $(PLACED).def $(B)/negative/$(DESIGN).def
	! $(CHECK_FLOORPLAN) $(B)/negative/$(DESIGN).def > $(B)/negative/check.log 2>&1
	grep -q "^FAIL  macro orientation" $(B)/negative/check.log
	@echo "negative floorplan check: failed as it should"

# SPARE CELLS HELD TO THEIR PLAN
# The placed slice's clusters against the plan that the spare stage wrote:
# 16 over the logic, 15 at each group of conversion input registers and one
# at each group of output registers.
SPARE_EXPECT_SLICE := grid 16 re_in 15 im_in 15 re_out 1 im_out 1
SPARE_REACH := $(call setting,spares,island_reach)
# $(call spare_check,DATABASE,PLAN,EXPECT,CLOCK,LOG)
spare_check = { mkdir -p $(dir $(5)) && (SPARE_CHECK_DB=$(abspath $(1)) SPARE_PLAN=$(abspath $(2)) SPARE_EXPECT="$(3)" \
	SPARE_CLOCK_PORT=$(4) SPARE_REACH=$(SPARE_REACH) THREADS=$(THREADS) \
	$(call run_pnr,flow/check_spares.tcl,$(5))); status=$$?; grep -E '^FAIL ' $(5); grep -E '^(PASS|FAIL)  spares: ' $(5); \
	test $$status -eq 0 && grep -q '^PASS  spares: ' $(5); }
SPARE_NEGATIVE := $(B)/negative/spares
SPARE_MOVED_FAIL := ^FAIL  spare_grid_00 (grid): .* outside the cluster
SPARE_REMOVED_FAIL := ^FAIL  spare_re_in_3 (re_in): .*missing

.PHONY: check-spares check-spares-negative
check-spares check-spares-negative: THREADS = $(CHECK_THREADS)
check-spares: $(PLACED).odb
	@$(call spare_check,$(PLACED).odb,$(B)/spares/spares.txt,$(SPARE_EXPECT_SLICE),$(call setting,clock,port),$(B)/checks/spares.log)

# A spare moved out of its cluster and one taken out must each fail, and so
# must a missing database.
check-spares-negative: CHECK_NEGATIVE = $(SPARE_NEGATIVE)
check-spares-negative: $(PLACED).odb
	mkdir -p $(SPARE_NEGATIVE)
	SPARE_GOOD_DB=$(abspath $(PLACED).odb) SPARE_BAD_DIR=$(abspath $(SPARE_NEGATIVE)) \
		SPARE_MOVED=spare_grid_00_nand2xp5_0 SPARE_REMOVED=spare_re_in_3_nor2xp33_1 \
		$(call run_pnr,flow/tests/break_spares.tcl,$(SPARE_NEGATIVE)/break.log)
	@$(call check_fails,$(call spare_check,$(SPARE_NEGATIVE)/moved/spares.odb,$(B)/spares/spares.txt,$(SPARE_EXPECT_SLICE),$(call setting,clock,port),$(SPARE_NEGATIVE)/moved/check.log),spares_moved,$(SPARE_MOVED_FAIL))
	@$(call check_fails,$(call spare_check,$(SPARE_NEGATIVE)/removed/spares.odb,$(B)/spares/spares.txt,$(SPARE_EXPECT_SLICE),$(call setting,clock,port),$(SPARE_NEGATIVE)/removed/check.log),spares_removed,$(SPARE_REMOVED_FAIL))
	@$(call check_fails,$(call spare_check,$(SPARE_NEGATIVE)/absent/spares.odb,$(B)/spares/spares.txt,$(SPARE_EXPECT_SLICE),$(call setting,clock,port),$(SPARE_NEGATIVE)/absent/check.log),spares_absent,^FAIL  spares: no)

# OUTPUTS
slice-def: $(PLACED).odb
	mkdir -p $(B)/early
	cp $(PLACED).def $(B)/early/$(DESIGN).def

slice-picture: $(PLACED).odb
	PICTURE_DEF=$(abspath $(PLACED).def) PICTURE_PNG=$(abspath $(PLACED).png) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(B)/logs/picture.log 2>&1

$(FINAL).png: $(FINAL).odb flow/picture.tcl
	PICTURE_DEF=$(abspath $(FINAL).def) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		$(PIN) openroad -no_init -no_splash -exit flow/picture.tcl > $(B)/logs/final_picture.log 2>&1 \
		|| { tail -20 $(B)/logs/final_picture.log; exit 1; }

slice-final-picture: $(FINAL).png

# Clock arrival at each memory and at the registers, SS and FF
.PHONY: slice-memory-clock
slice-memory-clock: $(FINAL).odb flow/memory_clock.tcl
	$(foreach corner,ss ff,MEMORY_CLOCK_CORNER=$(corner) \
		$(call run_pnr,flow/memory_clock.tcl,$(B)/logs/memory_clock_$(corner).log) && ) true
	cat $(B)/final/memory_clock_ss.txt $(B)/final/memory_clock_ff.txt

# EQUIVALENCE
slice-equiv: $(PLACED).odb
	$(call run_pnr,flow/write_netlist.tcl,$(B)/logs/write_netlist.log)
	$(call run_equivalence,$(B)/equivalence,$(PLACED).v,$(B)/synth,$(RTL_FILES))

FORCE:

# MODEL AND VECTORS
model-check:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py
	$(PYTHON) model/gen_vectors.py --check

# SIGN-OFF CHECKS IN CI
# Each run gets its own folder, since a run empties the one it writes.
SIGNOFF_CI ?= lock,design,bench,mutants,coverage

signoff-lock:
	signoff lock

ci-signoff-slice:
	signoff run signoff/prc_slice.toml --only $(SIGNOFF_CI) -j $(THREADS) --out build/ci/signoff_slice

ci-signoff-top:
	signoff run signoff/prc_top.toml --only $(SIGNOFF_CI) -j $(THREADS) --out build/ci/signoff_top

ci-early-slice: slice-def
	signoff run signoff/prc_slice.toml --early $(B)/early/$(DESIGN).def --out build/ci/early_slice

ci-early-top: top-synth
	signoff run signoff/prc_top.toml --early build/top/synth/prc_top.v --out build/ci/early_top

# CI
CI_STEPS := model-check signoff-lock ci-signoff-slice ci-signoff-top slice-ci check-floorplan-negative \
	slice-equiv ci-early-slice ci-early-top unit-benches check-scan-slice check-reset-top check-reset-slice checks-negative \
	ci-top-trunk

ci:
	$(PYTHON) flow/run_steps.py $(CI_STEPS)

# TOP LEVEL
include flow/top.mk

# POWER BY UNIT OF THE TOP
# The top's run is read with its own copy of the layout, since the top is
# often built again after its run. Each slice counts with its own run's power.
TOP_POWER_RUN ?= build/signoff/prc_top
TOP_POWER_SOURCE ?= $(TOP_POWER_RUN)
TOP_POWER_OUT ?= build/power/prc_top.rst

top-power-breakdown:
	$(PYTHON) flow/power_breakdown.py --run $(TOP_POWER_RUN) --level top --config signoff/prc_top.toml \
		--lef $(TOP_CELL_LEFS) $(TOP_SLICE_LEF) --title "Top power by unit" --source "$(TOP_POWER_SOURCE)" \
		--out $(TOP_POWER_OUT)

# CLOCK TREE OF THE TOP
# The tree's buffers are classed by the sinks below them, from the top's run
# and its own copy of the layout.
TOP_TRACE_RUN ?= build/signoff/prc_top
TOP_TRACE_SOURCE ?= $(TOP_TRACE_RUN)
TOP_TRACE_OUT ?= build/power/prc_top_clock.rst
TOP_TRACE_NEGATIVE := build/power/clock_trace_negative
clock_trace = $(PYTHON) flow/clock_trace.py --def $(1)/layout/final.def --netlist $(1)/layout/final.v \
	--power $(1)/power/instances.tsv --lef $(TOP_CELL_LEFS) $(TOP_SLICE_LEF) \
	--title "Top clock tree by the sinks that it serves, power at SS in mW"
# The cell that the negative cases break: the trunk's root, right below the port
TRACE_BREAK_CELL ?= clk_trunk_root
TRACE_BREAK_MASTER ?= BUFx16f_ASAP7_75t_R
BREAK_TRACE = $(PYTHON) flow/tests/break_clock_trace.py --cell $(TRACE_BREAK_CELL)

.PHONY: top-clock-trace top-clock-trace-negative
top-clock-trace:
	$(call clock_trace,$(TOP_TRACE_RUN)) --source "$(TOP_TRACE_SOURCE)" --out $(TOP_TRACE_OUT)

top-clock-trace-negative:
	@rm -rf $(TOP_TRACE_NEGATIVE)
	$(BREAK_TRACE) power --run $(TOP_TRACE_RUN) --out $(TOP_TRACE_NEGATIVE)/power
	! $(call clock_trace,$(TOP_TRACE_NEGATIVE)/power) --source "a row left out" \
		--out $(TOP_TRACE_NEGATIVE)/power/clock.rst > $(TOP_TRACE_NEGATIVE)/power.log 2>&1
	grep -q "^FAIL  $(TRACE_BREAK_CELL) is on the clock network but not in .*instances.tsv" $(TOP_TRACE_NEGATIVE)/power.log
	$(BREAK_TRACE) master --run $(TOP_TRACE_RUN) --out $(TOP_TRACE_NEGATIVE)/master
	! $(call clock_trace,$(TOP_TRACE_NEGATIVE)/master) --source "another master" \
		--out $(TOP_TRACE_NEGATIVE)/master/clock.rst > $(TOP_TRACE_NEGATIVE)/master.log 2>&1
	grep -q "^FAIL  $(TRACE_BREAK_CELL) is $(TRACE_BREAK_MASTER) in .*final.v and BUFx4_ASAP7_75t_R in .*final.def" \
		$(TOP_TRACE_NEGATIVE)/master.log
	$(BREAK_TRACE) cut --run $(TOP_TRACE_RUN) --out $(TOP_TRACE_NEGATIVE)/cut
	! $(call clock_trace,$(TOP_TRACE_NEGATIVE)/cut) --source "a slice pin cut" \
		--out $(TOP_TRACE_NEGATIVE)/cut/clock.rst > $(TOP_TRACE_NEGATIVE)/cut.log 2>&1
	grep -q "^FAIL  the walk from clk does not reach u_slice3$$" $(TOP_TRACE_NEGATIVE)/cut.log
	$(BREAK_TRACE) delay --run $(TOP_TRACE_RUN) --out $(TOP_TRACE_NEGATIVE)/delay
	! $(call clock_trace,$(TOP_TRACE_NEGATIVE)/delay) --source "a delay cell without its root" \
		--out $(TOP_TRACE_NEGATIVE)/delay/clock.rst > $(TOP_TRACE_NEGATIVE)/delay.log 2>&1
	grep -q "^FAIL  clk_delay_spare_1_0 is a delay cell of spare but hangs from the port, not from clk_local_spare$$" \
		$(TOP_TRACE_NEGATIVE)/delay.log
	@echo "negative clock trace: failed as it should"

# SPINE CLOCK FIGURES
# Trunk, taps, local trees and the paths between them on the routed top, one
# session a corner.
.PHONY: top-spine-clock
top-spine-clock: $(T)/final/prc_top.odb
	$(foreach corner,ss ff,($(TOP_ENV) SPINE_CLOCK_CORNER=$(corner) \
		$(call run_pnr,flow/spine_clock.tcl,$(T)/logs/spine_clock_$(corner).log)) &&) true
	@cat $(T)/final/spine_clock_ss.txt $(T)/final/spine_clock_ff.txt

# FLAT TIMING
include flow/flat.mk

# FULL SIGN-OFF
# Every level from the RTL to GDS, the sign-off command on each (slice first,
# since the top's levels check reads the slice's run), then the project's own
# checks and flat timing, before the ECOs and after each. It runs outside CI.
# The closed levels record their main figures in runs/signoff.csv.
.PHONY: signoff signoff-slice signoff-top signoff-slice-eco signoff-top-eco

signoff-slice: slice-final slice-views
	signoff run signoff/prc_slice.toml -j $(THREADS) --record

signoff-top: top
	signoff run signoff/prc_top.toml -j 4 --record

# The rounding ECO on the closed slice, and the top with it merged in. These
# are the released configurations, judged against the release bars, which
# compare their figures with runs/signoff.csv; the command does not record and
# compare in one run, so their figures are recorded only by a run of their own.
signoff-slice-eco: slice-final top
	$(MAKE) eco-tree eco-slice eco-views eco-equiv eco-unit-benches eco-frozen-negative
	signoff run signoff/prc_slice_eco.toml -j $(THREADS) --release

signoff-top-eco: top
	$(MAKE) eco-top
	signoff run signoff/prc_top_eco.toml -j 4 --release

# The metal-only ECO on the rounding ECO's slice, and the top with it merged
# in, released as the rounding ECO is. The layer comparison holds both GDS
# files to the routing metals and their vias.
.PHONY: signoff-slice-metal-eco signoff-top-metal-eco
signoff-slice-metal-eco: slice-final top
	$(MAKE) eco-tree eco-slice eco-views metal-eco-tree metal-eco-synth metal-eco-slice metal-eco-equiv \
		metal-eco-unit-benches metal-eco-unit-negative metal-eco-record metal-eco-layers-slice gds-layers-negative
	signoff run signoff/prc_slice_metal_eco.toml -j $(THREADS) --release

signoff-top-metal-eco: top
	$(MAKE) eco-top metal-eco-top metal-eco-layers-top
	signoff run signoff/prc_top_metal_eco.toml -j 4 --release

# What a whole sign-off needs before it starts, so that a missing piece stops it
# at once and not an hour in: the build's tools, pytest for the ECO's model
# tests, the sign-off command and the platform.
.PHONY: signoff-prereq
signoff-prereq: tools-present
	@$(PYTHON) -c 'import pytest' 2> /dev/null || { echo "FAIL  $(PYTHON) cannot import pytest"; exit 1; }
	@command -v signoff > /dev/null || { echo "FAIL  the signoff command is not on PATH"; exit 1; }
	@test -d $(PLATFORM_DIR) || { echo "FAIL  no platform at $(PLATFORM_DIR)"; exit 1; }
	@echo "PASS  pytest, the signoff command and the platform are present"

signoff: signoff-prereq
	$(PYTHON) flow/run_steps.py signoff-slice signoff-top signoff-slice-eco signoff-top-eco signoff-slice-metal-eco \
		signoff-top-metal-eco checks negative-supply-pins flat-timing checks-eco flat-timing-eco checks-metal-eco \
		flat-timing-metal-eco
include flow/eco.mk
include flow/metal_eco.mk
include flow/gds_compare.mk
include flow/handoff.mk
