# TOP LEVEL
# prc_top with its eight slices as hardened blocks, through placement. Included
# by the root Makefile, whose tool calls, libraries and settings it shares.

T := build/top
TOP_SETTINGS := flow/top_settings.tcl

# Top steps run on four cores of their own, beside the slice's.
TOP_THREADS ?= 4
TOP_CPUS ?= 8-11

# SLICE VIEWS
# The slice's own views are taken as soon as its flow has written them. Until
# then a stand-in is made from the slice's power grid or floorplan DEF, or from
# the planned outline.
SLICE_VIEWS := build/slice/views
SLICE_PLAN_DEF ?= $(firstword $(wildcard build/slice/pdn/prc_slice.def build/slice/floorplan/prc_slice.def))
ifneq ($(and $(wildcard $(SLICE_VIEWS)/prc_slice.lef),$(wildcard $(SLICE_VIEWS)/prc_slice_slow.lib)),)
TOP_SLICE_LEF := $(SLICE_VIEWS)/prc_slice.lef
TOP_SLICE_LIB := $(SLICE_VIEWS)/prc_slice_slow.lib
else
TOP_SLICE_LEF := $(T)/abstract/prc_slice.lef
TOP_SLICE_LIB := $(T)/abstract/prc_slice_slow.lib
endif

# DESIGN
# The top's own units; the slices are black boxes bound to their timing view.
# TOP_RTL names a stand-in while the RTL is being written.
TOP_UNITS := prc_clock_gate prc_ingress prc_scheduler prc_bcast_stage prc_gram_add prc_recip prc_inverse prc_top
TOP_RTL ?=
TOP_RTL_FILES := $(or $(TOP_RTL),$(foreach unit,$(TOP_UNITS),rtl/$(unit).sv))
TOP_SDC ?= constraints/prc_top.func.sdc
TOP_NETLIST := $(T)/synth/prc_top.v

TOP_LIBS := $(call corner_libs,SS)
TOP_CELL_LEFS := $(foreach vt,R L SL,$(LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_DONT_USE := $(call setting,synthesis,dont_use)

# Every step of the top gets the same inputs, whatever the slice exports.
TOP_ENV = THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	CELL_LEFS="$(TOP_CELL_LEFS)" LIB_FILES="$(TOP_LIBS)" SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	SLICE_LIB=$(abspath $(TOP_SLICE_LIB)) SDC=$(abspath $(TOP_SDC)) DONT_USE="$(TOP_DONT_USE)" \
	TOP_SETTINGS=$(abspath $(TOP_SETTINGS)) TOP_BUILD=$(abspath $(T)) TOP_ROUTE_ESTIMATE=$(TOP_ROUTE_ESTIMATE)

# A script of the tool set that estimates routing congestion on the placed top,
# run at the end of placement where one is named.
TOP_ROUTE_ESTIMATE ?=

TOP_TARGETS := $(T)/synth/prc_top.v $(T)/floorplan/prc_top.odb $(T)/placed/prc_top.odb $(T)/placed/prc_top.png
$(TOP_TARGETS): THREADS := $(TOP_THREADS)
$(TOP_TARGETS): PIN := taskset -c $(TOP_CPUS)

.PHONY: top-abstract top-synth top-floorplan top-place top-picture

$(T)/logs:
	mkdir -p $@

# STAND-IN SLICE VIEWS
$(T)/abstract/prc_slice.lef $(T)/abstract/prc_slice_slow.lib &: flow/top_abstract.py signoff/prc_slice.toml \
		designs/prc_slice.json $(SLICE_PLAN_DEF)
	mkdir -p $(T)/abstract
	$(PYTHON) flow/top_abstract.py $(if $(SLICE_PLAN_DEF),--def $(SLICE_PLAN_DEF)) \
		--budgets signoff/prc_slice.toml --design designs/prc_slice.json \
		--lef $(T)/abstract/prc_slice.lef --lib $(T)/abstract/prc_slice_slow.lib

top-abstract: $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)

# SYNTHESIS
TOP_SYNTH_ENV = DESIGN=prc_top OUT_DIR=$(abspath $(T)/synth) RTL_FILES="$(TOP_RTL_FILES)" \
	LIB_FILES="$(TOP_LIBS)" MACRO_LIBS=$(TOP_SLICE_LIB) TECH_LEF=$(TECH_LEF) \
	CELL_LEFS="$(TOP_CELL_LEFS) $(TOP_SLICE_LEF)" SDC_FILE=$(abspath $(TOP_SDC)) SDC_READ_DIR=/opt/signoff \
	DONT_USE="$(TOP_DONT_USE)" CLOCK_GATE_CELL=$(call setting,synthesis,clock_gate) \
	EFFORT=$(call setting,synthesis,effort) RESET_PORT=$(call setting,synthesis,reset) KEEP_REGISTERS= \
	LEAK_PRICE= THREADS=$(TOP_THREADS)

$(TOP_NETLIST): $(TOP_RTL_FILES) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(SYNTH_SCRIPT) | $(T)/logs
	mkdir -p $(T)/synth
	$(TOP_SYNTH_ENV) $(call run_synth,$(T)/logs/synth.log)
	cp $(T)/synth/synth.v $@

top-synth: $(TOP_NETLIST)

# FLOORPLAN, PINS AND POWER GRID
$(T)/floorplan/prc_top.odb: $(TOP_NETLIST) $(TOP_SETTINGS) flow/top_read.tcl flow/top_floorplan.tcl | $(T)/logs
	mkdir -p $(T)/floorplan
	$(TOP_ENV) NETLIST=$(abspath $(TOP_NETLIST)) $(call run_pnr,flow/top_floorplan.tcl,$(T)/logs/floorplan.log)

top-floorplan: $(T)/floorplan/prc_top.odb

# PLACEMENT, REPAIR AND PLACED TIMING
$(T)/placed/prc_top.odb: $(T)/floorplan/prc_top.odb $(TOP_SETTINGS) flow/top_read.tcl flow/top_place.tcl | $(T)/logs
	mkdir -p $(T)/placed
	$(TOP_ENV) $(call run_pnr,flow/top_place.tcl,$(T)/logs/placed.log)

top-place: $(T)/placed/prc_top.odb

# PICTURE
# The open OpenROAD draws from the DEF, because it cannot read the placer's database.
$(T)/placed/prc_top.png: $(T)/placed/prc_top.odb flow/top_picture.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(TOP_CELL_LEFS)" SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
		PICTURE_DEF=$(abspath $(T)/placed/prc_top.def) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		$(PIN) openroad -no_init -no_splash -exit flow/top_picture.tcl > $(T)/logs/picture.log 2>&1 \
		|| { tail -20 $(T)/logs/picture.log; exit 1; }

top-picture: $(T)/placed/prc_top.png
