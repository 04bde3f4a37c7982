# TOP LEVEL
# prc_top with its eight slices as hardened blocks, from RTL to GDS. Included
# by the root Makefile, whose tool calls, libraries and settings it shares.

T := build/top
TOP_SETTINGS := flow/top_settings.tcl
TOP_SCAN_SETTINGS := flow/top_scan.cfg

# Top steps run on four cores of their own, beside the slice's.
TOP_THREADS ?= 4
TOP_CPUS ?= 8-11
$(T)/%: THREADS := $(TOP_THREADS)
$(T)/%: PIN := taskset -c $(TOP_CPUS)

# SLICE VIEWS
# The slice's own views are taken as soon as its flow has written them. Until
# then a stand-in is made from the slice's power grid or floorplan DEF, or from
# the planned outline, and its slow view serves both corners.
SLICE_VIEWS := build/slice/views
SLICE_PLAN_DEF ?= $(firstword $(wildcard build/slice/pdn/prc_slice.def build/slice/floorplan/prc_slice.def))
ifneq ($(and $(wildcard $(SLICE_VIEWS)/prc_slice.lef),$(wildcard $(SLICE_VIEWS)/prc_slice_slow.lib)),)
TOP_SLICE_LEF := $(SLICE_VIEWS)/prc_slice.lef
TOP_SLICE_LIB := $(SLICE_VIEWS)/prc_slice_slow.lib
TOP_SLICE_FAST_LIB := $(SLICE_VIEWS)/prc_slice_fast.lib
else
TOP_SLICE_LEF := $(T)/abstract/prc_slice.lef
TOP_SLICE_LIB := $(T)/abstract/prc_slice_slow.lib
TOP_SLICE_FAST_LIB := $(TOP_SLICE_LIB)
endif
TOP_SLICE_GDS := build/slice/final/prc_slice.gds

# The slice's files are read and never made from here. Stamps hash them, and
# only the stand-in is a prerequisite.
TOP_VIEWS := $(TOP_SLICE_LEF) $(basename $(TOP_SLICE_LEF)).keep_clear $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB)
TOP_STANDIN := $(filter $(T)/%,$(TOP_VIEWS))

# DESIGN
# The top's own units; the slices are black boxes bound to their timing view.
# TOP_RTL names a stand-in while the RTL is being written.
TOP_UNITS := prc_clock_gate prc_ingress prc_scheduler prc_bcast_stage prc_gram_reg prc_gram_add prc_recip prc_inverse prc_top
TOP_RTL ?=
TOP_RTL_FILES := $(or $(TOP_RTL),$(foreach unit,$(TOP_UNITS),rtl/$(unit).sv))
TOP_SDC ?= constraints/prc_top.func.sdc
TOP_SHIFT_SDC ?= constraints/prc_top.shift.sdc
TOP_NETLIST := $(T)/synth/prc_top.v

TOP_LIBS := $(call corner_libs,SS)
TOP_FAST_LIBS := $(call corner_libs,FF)
TOP_CELL_LEFS := $(foreach vt,R L SL,$(LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_DONT_USE := $(call setting,synthesis,dont_use)

# Every step of the top gets the same inputs, whatever the slice exports.
TOP_ENV = THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	CELL_LEFS="$(TOP_CELL_LEFS)" LIB_FILES="$(TOP_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" \
	SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) SLICE_LIB=$(abspath $(TOP_SLICE_LIB)) \
	SLICE_FAST_LIB=$(abspath $(TOP_SLICE_FAST_LIB)) SDC=$(abspath $(TOP_SDC)) DONT_USE="$(TOP_DONT_USE)" \
	TOP_SETTINGS=$(abspath $(TOP_SETTINGS)) TOP_BUILD=$(abspath $(T)) TOP_ROUTE_ESTIMATE=$(TOP_ROUTE_ESTIMATE) \
	TOP_REPAIR_SETTINGS=$(abspath $(TOP_REPAIR_SETTINGS))

# The slice's scan scripts, run on the top. They read their settings, stages
# and libraries from these names.
TOP_SCAN_ENV = THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SLICE_SETTINGS=$(abspath $(TOP_SCAN_SETTINGS)) \
	BUILD_DIR=$(abspath $(T)) DESIGN=prc_top LIB_FILES="$(TOP_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" \
	MACRO_LIBS=$(abspath $(TOP_SLICE_LIB)) TECH_LEF=$(TECH_LEF) \
	CELL_LEFS="$(TOP_CELL_LEFS) $(abspath $(TOP_SLICE_LEF))" SDC_FILE=$(abspath $(TOP_SDC))

# A script of the tool set that estimates routing congestion on the placed top,
# run at the end of placement where one is named.
TOP_ROUTE_ESTIMATE ?=

# Stamps hash a stage's inputs, so that a rebuilt file of equal content starts
# nothing. A stage that fails takes its database away, so that make cannot take
# it for built.
TOP_FLOW_TCL := flow/top_read.tcl $(TOP_SETTINGS) $(TOP_REPAIR_SETTINGS)
TOP_WORDS := -- $(TOOL_VERSIONS) $(TOP_LIBS) $(TOP_FAST_LIBS) $(TECH_LEF) $(TOP_CELL_LEFS)
top_stamp = @$(STAMP) $(T)/stamps/$(1) $(2) $(TOP_VIEWS) $(TOP_WORDS)

.PHONY: top-abstract top-synth top-floorplan top-scan top-global-place top-spares top-stitch top-place top-picture \
	top-cts top-shift-hold top-route top-hold-eco top-final top-gds top-final-picture top-power-sources top

$(T)/logs $(T)/stamps:
	mkdir -p $@

# STAND-IN SLICE VIEWS
$(T)/abstract/prc_slice.lef $(T)/abstract/prc_slice.keep_clear $(T)/abstract/prc_slice_slow.lib &: \
		flow/top_abstract.py flow/slice_abstract.py signoff/prc_slice.toml designs/prc_slice.json $(SLICE_PLAN_DEF)
	mkdir -p $(T)/abstract
	$(PYTHON) flow/top_abstract.py $(if $(SLICE_PLAN_DEF),--def $(SLICE_PLAN_DEF)) \
		--budgets signoff/prc_slice.toml --design designs/prc_slice.json \
		--lef $(T)/abstract/prc_slice.raw.lef --lib $(T)/abstract/prc_slice_slow.lib
	$(PYTHON) flow/slice_abstract.py --lef $(T)/abstract/prc_slice.raw.lef --tech $(TECH_LEF) \
		--out $(T)/abstract/prc_slice.lef --keep-clear $(T)/abstract/prc_slice.keep_clear

top-abstract: $(T)/abstract/prc_slice.lef $(T)/abstract/prc_slice_slow.lib

# SYNTHESIS
TOP_SYNTH_ENV = DESIGN=prc_top OUT_DIR=$(abspath $(T)/synth) RTL_FILES="$(TOP_RTL_FILES)" \
	LIB_FILES="$(TOP_LIBS)" MACRO_LIBS=$(TOP_SLICE_LIB) TECH_LEF=$(TECH_LEF) \
	CELL_LEFS="$(TOP_CELL_LEFS) $(TOP_SLICE_LEF)" SDC_FILE=$(abspath $(TOP_SDC)) SDC_READ_DIR=/opt/signoff \
	DONT_USE="$(TOP_DONT_USE)" CLOCK_GATE_CELL=$(call setting,synthesis,clock_gate) \
	EFFORT=$(call setting,synthesis,effort) RESET_PORT=$(call setting,synthesis,reset) KEEP_REGISTERS= \
	LEAK_PRICE= THREADS=$(TOP_THREADS)

$(T)/stamps/synth: FORCE $(TOP_STANDIN) | $(T)/stamps
	$(call top_stamp,synth,$(TOP_RTL_FILES) $(TOP_SDC) $(SYNTH_SCRIPT))

$(TOP_NETLIST): $(T)/stamps/synth | $(T)/logs
	mkdir -p $(T)/synth
	$(TOP_SYNTH_ENV) $(call run_synth,$(T)/logs/synth.log)
	cp $(T)/synth/synth.v $@

top-synth: $(TOP_NETLIST)

# FLOORPLAN, PINS AND POWER GRID
$(T)/stamps/floorplan: FORCE $(TOP_NETLIST) | $(T)/stamps
	$(call top_stamp,floorplan,$(TOP_NETLIST) $(TOP_SDC) flow/top_floorplan.tcl $(TOP_FLOW_TCL))

$(T)/floorplan/prc_top.odb: $(T)/stamps/floorplan | $(T)/logs
	mkdir -p $(T)/floorplan
	($(TOP_ENV) NETLIST=$(abspath $(TOP_NETLIST)) $(call run_pnr,flow/top_floorplan.tcl,$(T)/logs/floorplan.log)) \
		|| { rm -f $@; exit 1; }

top-floorplan: $(T)/floorplan/prc_top.odb

# SCAN FLOPS
# The slice's swap script starts from the grid stage. The top builds its grid
# with the floorplan, so that stage stands in for it.
$(T)/stamps/scan: FORCE $(T)/floorplan/prc_top.odb | $(T)/stamps
	$(call top_stamp,scan,$(T)/floorplan/prc_top.odb $(TOP_SDC) $(TOP_SCAN_SETTINGS) flow/scan_swap.tcl \
		flow/common.tcl flow/settings.tcl)

$(T)/scan/prc_top.odb: $(T)/stamps/scan
	ln -sfn floorplan $(T)/pdn
	($(TOP_SCAN_ENV) $(call run_pnr,flow/scan_swap.tcl,$(T)/logs/scan.log)) || { rm -f $@; exit 1; }

top-scan: $(T)/scan/prc_top.odb

# GLOBAL PLACEMENT
$(T)/stamps/global_place: FORCE $(T)/scan/prc_top.odb | $(T)/stamps
	$(call top_stamp,global_place,$(T)/scan/prc_top.odb $(TOP_SDC) flow/top_place.tcl flow/top_trunk.tcl \
		flow/top_local_roots.tcl $(TOP_FLOW_TCL))

$(T)/global_place/prc_top.odb: $(T)/stamps/global_place
	mkdir -p $(T)/global_place
	($(TOP_ENV) $(call run_pnr,flow/top_place.tcl,$(T)/logs/global_place.log)) || { rm -f $@; exit 1; }

top-global-place: $(T)/global_place/prc_top.odb

# SPARE CELLS
$(T)/stamps/spares: FORCE $(T)/global_place/prc_top.odb | $(T)/stamps
	$(call top_stamp,spares,$(T)/global_place/prc_top.odb $(TOP_SDC) flow/top_spares.tcl flow/spare_cells.tcl \
		$(TOP_FLOW_TCL))

$(T)/spares/prc_top.odb: $(T)/stamps/spares
	($(TOP_ENV) $(call run_pnr,flow/top_spares.tcl,$(T)/logs/spares.log)) || { rm -f $@; exit 1; }

top-spares: $(T)/spares/prc_top.odb

# SCAN STITCHING
$(T)/stamps/stitched: FORCE $(T)/spares/prc_top.odb | $(T)/stamps
	$(call top_stamp,stitched,$(T)/spares/prc_top.odb $(T)/spares/scan_cells.txt $(TOP_SDC) \
		$(TOP_SCAN_SETTINGS) flow/top_scan_chains.py flow/scan_chains.py flow/settings.py flow/stitch.tcl \
		flow/common.tcl flow/settings.tcl)

$(T)/stitched/prc_top.odb: $(T)/stamps/stitched
	mkdir -p $(T)/stitched
	$(PYTHON) flow/top_scan_chains.py --cells $(T)/spares/scan_cells.txt --settings $(TOP_SCAN_SETTINGS) \
		--tcl $(T)/stitched/scan_chains.tcl --json $(T)/stitched/scan_chains.json
	($(TOP_SCAN_ENV) $(call run_pnr,flow/stitch.tcl,$(T)/logs/stitched.log)) || { rm -f $@; exit 1; }

top-stitch: $(T)/stitched/prc_top.odb

# SCAN ENABLE TREE, REPAIR, DETAILED PLACEMENT AND PLACED TIMING
$(T)/stamps/placed: FORCE $(T)/stitched/prc_top.odb | $(T)/stamps
	$(call top_stamp,placed,$(T)/stitched/prc_top.odb $(TOP_SDC) flow/top_detail.tcl $(TOP_FLOW_TCL))

$(T)/placed/prc_top.odb: $(T)/stamps/placed
	mkdir -p $(T)/placed
	($(TOP_ENV) $(call run_pnr,flow/top_detail.tcl,$(T)/logs/placed.log)) || { rm -f $@; exit 1; }

top-place: $(T)/placed/prc_top.odb

# CLOCK TREE AND REPAIR AT BOTH CORNERS
$(T)/stamps/cts: FORCE $(T)/placed/prc_top.odb | $(T)/stamps
	$(call top_stamp,cts,$(T)/placed/prc_top.odb $(TOP_SDC) flow/top_cts.tcl flow/top_trunk_routing.tcl \
		flow/top_clock_balance.tcl $(TOP_SLICE_LIB) $(TOP_FLOW_TCL))

$(T)/cts/prc_top.odb: $(T)/stamps/cts
	($(TOP_ENV) $(call run_pnr,flow/top_cts.tcl,$(T)/logs/cts.log)) || { rm -f $@; exit 1; }

top-cts: $(T)/cts/prc_top.odb

# HOLD ON THE SHIFT PATHS
$(T)/stamps/shift_hold: FORCE $(T)/cts/prc_top.odb | $(T)/stamps
	$(call top_stamp,shift_hold,$(T)/cts/prc_top.odb $(TOP_SHIFT_SDC) flow/top_shift_hold.tcl $(TOP_FLOW_TCL))

$(T)/shift_hold/prc_top.odb: $(T)/stamps/shift_hold
	($(TOP_ENV) SDC=$(abspath $(TOP_SHIFT_SDC)) $(call run_pnr,flow/top_shift_hold.tcl,$(T)/logs/shift_hold.log)) \
		|| { rm -f $@; exit 1; }

top-shift-hold: $(T)/shift_hold/prc_top.odb

# ROUTING AND FILL
$(T)/stamps/routed: FORCE $(T)/shift_hold/prc_top.odb | $(T)/stamps
	$(call top_stamp,routed,$(T)/shift_hold/prc_top.odb $(TOP_SDC) flow/top_route.tcl flow/top_trunk_routing.tcl \
		$(TOP_FLOW_TCL))

$(T)/routed/prc_top.odb: $(T)/stamps/routed
	($(TOP_ENV) $(call run_pnr,flow/top_route.tcl,$(T)/logs/routed.log)) || { rm -f $@; exit 1; }

top-route: $(T)/routed/prc_top.odb

# HOLD ECO ON THE ROUTED DESIGN
$(T)/stamps/repaired: FORCE $(T)/routed/prc_top.odb | $(T)/stamps
	$(call top_stamp,repaired,$(T)/routed/prc_top.odb $(TOP_SDC) flow/top_hold_eco.tcl \
		flow/top_clock_balance.tcl $(TOP_SLICE_LIB) $(TOP_FLOW_TCL))

$(T)/repaired/prc_top.odb: $(T)/stamps/repaired
	($(TOP_ENV) $(call run_pnr,flow/top_hold_eco.tcl,$(T)/logs/repaired.log)) || { rm -f $@; exit 1; }

top-hold-eco: $(T)/repaired/prc_top.odb

# FINAL DATABASE, NETLISTS AND GDS
$(T)/stamps/final: FORCE $(T)/repaired/prc_top.odb | $(T)/stamps
	$(call top_stamp,final,$(T)/repaired/prc_top.odb $(TOP_SDC) flow/top_final.tcl $(TOP_FLOW_TCL))

$(T)/final/prc_top.odb: $(T)/stamps/final
	($(TOP_ENV) $(call run_pnr,flow/top_final.tcl,$(T)/logs/final.log)) || { rm -f $@; exit 1; }

top-final: $(T)/final/prc_top.odb

# The slice's memories have no layout in the kit and stay empty cells.
$(T)/stamps/gds: FORCE $(T)/final/prc_top.odb | $(T)/stamps
	$(call top_stamp,gds,$(T)/final/prc_top.def flow/top_gds.py $(TOP_SLICE_GDS) $(TOP_CELL_GDS))

$(T)/final/prc_top.gds: $(T)/stamps/gds
	$(PYTHON) flow/top_gds.py --def $(T)/final/prc_top.def --lef $(TECH_LEF) $(TOP_CELL_LEFS) $(TOP_SLICE_LEF) \
		--gds $(TOP_CELL_GDS) --block prc_slice=$(TOP_SLICE_GDS) --empty fakeram7_256x32 \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top prc_top --out $@ > $(T)/logs/gds.log 2>&1 \
		|| { tail -20 $(T)/logs/gds.log; exit 1; }

top-gds: $(T)/final/prc_top.gds

# FEED POINTS OF THE CHIP GRID
# Written for the sign-off configuration's power sources, which must list the
# same points. The chip's M8 straps are taken as horizontal, 24 um apart for
# each net, with VDD from y = 6 um and VSS 12 um above each VDD strap.
$(T)/final/power_sources.toml: $(T)/final/prc_top.odb flow/top_power_sources.py signoff/prc_top.toml
	$(PYTHON) flow/top_power_sources.py --def $(T)/final/prc_top.def --pitch 24 --vdd-first 6 --vss-offset 12 \
		--out $@.new
	while read -r line; do grep -qxF "$$line" signoff/prc_top.toml \
		|| { echo "signoff/prc_top.toml lists other feed points than $@.new"; exit 1; }; done < $@.new
	mv $@.new $@

top-power-sources: $(T)/final/power_sources.toml

# PICTURES
# The open OpenROAD draws from the DEF, because it cannot read the placer's database.
top_picture = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(TOP_CELL_LEFS)" SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	PICTURE_DEF=$(abspath $(1)) PICTURE_PNG=$(abspath $(2)) QT_QPA_PLATFORM=offscreen \
	$(PIN) openroad -no_init -no_splash -exit flow/top_picture.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }

$(T)/placed/prc_top.png: $(T)/placed/prc_top.odb flow/top_picture.tcl
	$(call top_picture,$(T)/placed/prc_top.def,$@,$(T)/logs/picture.log)

$(T)/final/prc_top.png: $(T)/final/prc_top.odb flow/top_picture.tcl
	$(call top_picture,$(T)/final/prc_top.def,$@,$(T)/logs/final_picture.log)

top-picture: $(T)/placed/prc_top.png

# CELLS BY REPAIR STEP
# The top's cells after each stage, by the step that added them, for the run
# record. The slices are left out.
TOP_GROWTH_STAGES := floorplan global_place placed cts routed repaired final
TOP_GROWTH_SOURCE ?= the build in $(T)

.PHONY: top-cell-growth
top-cell-growth:
	$(PYTHON) flow/cell_growth.py $(foreach stage,$(TOP_GROWTH_STAGES),--stage $(stage) $(T)/$(stage)/prc_top.def) \
		--skip-master prc_slice --title "Top cells by the step that added them" \
		--source "$(TOP_GROWTH_SOURCE)" --out $(or $(TOP_GROWTH_OUT),$(T)/final/cell_growth.rst)
top-final-picture: $(T)/final/prc_top.png

# The whole top is built only on the slice's own views. Which views the stages
# read is settled when make reads this file, so the slice's views are made in
# a run of their own first; in one run with them, a clean checkout would build
# the top on the stand-in.
.PHONY: top-layout
top:
	$(MAKE) --no-print-directory slice-final slice-views
	$(MAKE) --no-print-directory top-layout

top-layout: top-real-views $(T)/final/prc_top.gds $(T)/final/power_sources.toml $(T)/final/prc_top.png

.PHONY: top-real-views
top-real-views:
	@test -z "$(TOP_STANDIN)" || { echo "the slice's views are missing from $(SLICE_VIEWS): make top, or slice-views first"; exit 1; }

# CLOCK TRUNK CHECK
# The trunk of a placed top held to its plan. The database is only read, so
# any build folder can be checked, and the results go to a folder of their own.
TRUNK_CHECK_BUILD ?= $(T)
TRUNK_CHECK_OUT ?= $(CHECKS_DIR)/trunk_$(notdir $(TRUNK_CHECK_BUILD))
# Tolerances in um: a cell's center from its node, and the spread of the
# wire lengths from the clock pin to the eight taps
TRUNK_NODE_TOLERANCE ?= 2.0
TRUNK_LENGTH_TOLERANCE ?= 1.0
TRUNK_NEGATIVE = $(TRUNK_CHECK_OUT)/negative

# $(call trunk_check,BUILD,LOG): the router's log is kept, and its verdict
# lines are printed. Only a run that ends with the PASS summary passes.
trunk_check = { mkdir -p $(dir $(2)) && (TOP_SETTINGS=$(abspath $(TOP_SETTINGS)) TOP_BUILD=$(abspath $(1)) \
	THREADS=$(THREADS) TRUNK_NODE_TOLERANCE=$(TRUNK_NODE_TOLERANCE) TRUNK_LENGTH_TOLERANCE=$(TRUNK_LENGTH_TOLERANCE) \
	$(call run_pnr,flow/check_trunk.tcl,$(2))); status=$$?; grep -E '^(PASS|FAIL|TRUNK) ' $(2); \
	test $$status -eq 0 && grep -q '^PASS  trunk: ' $(2); }

.PHONY: check-trunk check-trunk-negative ci-top-trunk
check-trunk check-trunk-negative: THREADS = $(CHECK_THREADS)

check-trunk:
	@$(call trunk_check,$(TRUNK_CHECK_BUILD),$(TRUNK_CHECK_OUT)/check.log)

# Three bad copies of the placed top: eighth node 1 moved 5 um east, half node
# 0 on a BUFx8 and tap 5 without its second buffer. Each must fail on the
# rule that the change breaks, which the design itself must pass, and a build
# folder without a placed top must fail too.
TRUNK_MOVED_FAIL := ^FAIL  clk_trunk_eighth_1 at
TRUNK_RESIZED_FAIL := ^FAIL  half level masters
TRUNK_REMOVED_FAIL := ^FAIL  clk_tap_root_5: missing
TRUNK_ABSENT_FAIL := ^FAIL  trunk: no

check-trunk-negative: CHECK_NEGATIVE = $(TRUNK_NEGATIVE)
check-trunk-negative:
	$(call check_need,trunk,$(TRUNK_CHECK_BUILD)/placed/prc_top.odb)
	@$(call trunk_check,$(TRUNK_CHECK_BUILD),$(TRUNK_NEGATIVE)/good/check.log) > /dev/null || true
	@! grep -E "$(TRUNK_MOVED_FAIL)|$(TRUNK_RESIZED_FAIL)|$(TRUNK_REMOVED_FAIL)" $(TRUNK_NEGATIVE)/good/check.log \
		|| { echo "FAIL  trunk negative: $(TRUNK_CHECK_BUILD) already fails the rules that the copies break"; exit 1; }
	TRUNK_GOOD_DB=$(abspath $(TRUNK_CHECK_BUILD)/placed/prc_top.odb) TRUNK_BAD_DIR=$(abspath $(TRUNK_NEGATIVE)) \
		$(call run_pnr,flow/tests/break_trunk.tcl,$(TRUNK_NEGATIVE)/break.log)
	@$(call check_fails,$(call trunk_check,$(TRUNK_NEGATIVE)/moved,$(TRUNK_NEGATIVE)/moved/check.log),trunk_moved,$(TRUNK_MOVED_FAIL))
	@$(call check_fails,$(call trunk_check,$(TRUNK_NEGATIVE)/resized,$(TRUNK_NEGATIVE)/resized/check.log),trunk_resized,$(TRUNK_RESIZED_FAIL))
	@$(call check_fails,$(call trunk_check,$(TRUNK_NEGATIVE)/removed,$(TRUNK_NEGATIVE)/removed/check.log),trunk_removed,$(TRUNK_REMOVED_FAIL))
	@$(call check_fails,$(call trunk_check,$(TRUNK_NEGATIVE)/absent,$(TRUNK_NEGATIVE)/absent/check.log),trunk_absent,$(TRUNK_ABSENT_FAIL))

# SPARE CELLS HELD TO THEIR PLAN
# 24 clusters along the spine and one beside each of two units
SPARE_EXPECT_TOP := spine 24 engine 1 scheduler 1
SPARE_TOP_BUILD ?= $(T)
SPARE_TOP_OUT ?= $(CHECKS_DIR)/spares_$(notdir $(SPARE_TOP_BUILD))
SPARE_TOP_NEGATIVE = $(SPARE_TOP_OUT)/negative
top_spare_check = $(call spare_check,$(1),$(SPARE_TOP_BUILD)/spares/spares.txt,$(SPARE_EXPECT_TOP),$(clock_port),$(2))
# The band of columns kept around a trunk riser, as in the top's settings
check-spares-top check-spares-top-negative: export SPARE_RISER_BAND = \
	$(shell sed -n 's/^set trunk_band_height \([0-9.]*\).*/\1/p' $(TOP_SETTINGS))
clock_port := clk

.PHONY: check-spares-top check-spares-top-negative
check-spares-top check-spares-top-negative: THREADS = $(CHECK_THREADS)
check-spares-top:
	@$(call top_spare_check,$(SPARE_TOP_BUILD)/placed/prc_top.odb,$(SPARE_TOP_OUT)/check.log)

check-spares-top-negative: CHECK_NEGATIVE = $(SPARE_TOP_NEGATIVE)
check-spares-top-negative:
	$(call check_need,spares,$(SPARE_TOP_BUILD)/placed/prc_top.odb)
	mkdir -p $(SPARE_TOP_NEGATIVE)
	SPARE_GOOD_DB=$(abspath $(SPARE_TOP_BUILD)/placed/prc_top.odb) SPARE_BAD_DIR=$(abspath $(SPARE_TOP_NEGATIVE)) \
		SPARE_MOVED=spare_spine_0_nand2xp5_0 SPARE_REMOVED=spare_engine_nor2xp33_1 \
		$(call run_pnr,flow/tests/break_spares.tcl,$(SPARE_TOP_NEGATIVE)/break.log)
	@$(call check_fails,$(call top_spare_check,$(SPARE_TOP_NEGATIVE)/moved/spares.odb,$(SPARE_TOP_NEGATIVE)/moved/check.log),spares_top_moved,^FAIL  spare_spine_0 (spine): .* outside the cluster)
	@$(call check_fails,$(call top_spare_check,$(SPARE_TOP_NEGATIVE)/removed/spares.odb,$(SPARE_TOP_NEGATIVE)/removed/check.log),spares_top_removed,^FAIL  spare_engine (engine): .*missing)

# The top placed in a folder of its own, on the slice's stand-in views where
# the slice has none, then the trunk's and the spares' checks. The negative
# tests run first, so that their results are seen even when the design fails.
ci-top-trunk:
	$(MAKE) --no-print-directory T=build/ci/top top-place
	$(MAKE) --no-print-directory TRUNK_CHECK_BUILD=build/ci/top TRUNK_CHECK_OUT=build/ci/top_trunk_check \
		check-trunk-negative check-trunk
	$(MAKE) --no-print-directory SPARE_TOP_BUILD=build/ci/top SPARE_TOP_OUT=build/ci/top_spare_check \
		check-spares-top-negative check-spares-top

# TRUNK PARASITICS
# The trunk's nets as the flow timed them, against the sign-off's extraction:
# resistance and wire delay to each load and each net's capacitance. A
# missing file or net, or a line that the reader does not know, fails.
TRUNK_RC_FLOW ?= $(T)/final/prc_top.spef
TRUNK_RC_SIGNOFF ?= build/signoff/prc_top/parasitics/FF.spef
TRUNK_RC_OUT ?= $(CHECKS_DIR)/trunk_parasitics.txt

.PHONY: trunk-parasitics
trunk-parasitics:
	mkdir -p $(dir $(TRUNK_RC_OUT))
	$(PYTHON) flow/trunk_parasitics.py --flow $(TRUNK_RC_FLOW) --signoff $(TRUNK_RC_SIGNOFF) --out $(TRUNK_RC_OUT)

# TRUNK ROWS
# The M6 use over each trunk level's span in a routed top, from which the
# trunk's rows in the settings were chosen (release 3.0's routed top).
TRUNK_ROWS_DEF ?= build/top/final/prc_top.def
TRUNK_ROWS_OUT ?= build/top/trunk_rows.txt
TRUNK_ROWS_SOURCE ?= $(TRUNK_ROWS_DEF)
.PHONY: trunk-rows
trunk-rows:
	$(PYTHON) flow/trunk_rows.py --def $(TRUNK_ROWS_DEF) --low 1.08 --high 30.78 \
		--level eighth:60-180,300-420,540-660,780-900 --level quarter:120-360,600-840 --level root:240-720 \
		--apart root:quarter:10 --apart root:eighth:10 --source "$(TRUNK_ROWS_SOURCE)" --out $(TRUNK_ROWS_OUT)
