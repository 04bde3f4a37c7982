# OWN CHECKS
# The simulator's command lines are in tools/tools.mk.

CHECKS_DIR := build/checks
CHECKS_LIST := check-scan-slice check-scan-top check-reset-top check-reset-slice check-reset-top-netlist \
	check-slice-area check-top-slvt check-slice-row check-ir check-north-edge check-antenna-pins check-slice-frame \
	check-supply-pins
CHECKS_NEGATIVE_LIST := negative-scan-length negative-scan-link negative-reset-short negative-reset-broken \
	negative-reset-netlist negative-slice-area negative-top-slvt negative-slice-row negative-ir negative-north-edge \
	negative-antenna-pins negative-slice-frame

.PHONY: checks checks-negative $(CHECKS_LIST) $(CHECKS_NEGATIVE_LIST) negative-supply-pins check-models check-slice-netlist

checks:
	$(PYTHON) flow/run_steps.py $(CHECKS_LIST)

checks-negative:
	$(PYTHON) flow/run_steps.py $(CHECKS_NEGATIVE_LIST)

# The same checks on the slice after the rounding ECO, in a folder of their
# own. The ECO leaves the top's database as it is, so the top's inputs stay;
# its scan and netlist reset runs read the ECO slice's netlist.
CHECKS_ECO_VARS := CHECKS_DIR=build/checks_eco CHECK_SLICE_DB=build/eco/slice/final/prc_slice.odb \
	CHECK_SLICE_DEFS="build/slice/placed/prc_slice.def build/eco/slice/final/prc_slice.def" \
	CHECK_SLICE_OWN_DEF=build/eco/slice/final/prc_slice.def CHECK_SLICE_LEF=build/eco/slice/views/prc_slice.lef \
	CHECK_FRAME_LEF=build/eco/slice/views/prc_slice.lef \
	CHECK_REPORTS="build/signoff/prc_slice_eco/report.json build/signoff/prc_top_eco/report.json" \
	CHECK_SLICE_RUN=build/signoff/prc_slice_eco CHECK_TOP_RUN=build/signoff/prc_top_eco \
	CHECK_SUPPLY_TOP_LEF=build/handoff/top/eco/prc_top.lef CHECK_SUPPLY_SLICE_LEF=build/handoff/slice/eco/prc_slice.lef

.PHONY: checks-eco
checks-eco:
	$(MAKE) --no-print-directory checks $(CHECKS_ECO_VARS)

# And after the metal-only ECO
CHECKS_METAL_VARS := CHECKS_DIR=build/checks_metal_eco CHECK_SLICE_DB=build/metal_eco/slice/final/prc_slice.odb \
	CHECK_SLICE_DEFS="build/slice/placed/prc_slice.def build/metal_eco/slice/final/prc_slice.def" \
	CHECK_SLICE_OWN_DEF=build/metal_eco/slice/final/prc_slice.def CHECK_SLICE_LEF=build/metal_eco/slice/views/prc_slice.lef \
	CHECK_FRAME_LEF=build/metal_eco/slice/views/prc_slice.lef \
	CHECK_REPORTS="build/signoff/prc_slice_metal_eco/report.json build/signoff/prc_top_metal_eco/report.json" \
	CHECK_SLICE_RUN=build/signoff/prc_slice_metal_eco CHECK_TOP_RUN=build/signoff/prc_top_metal_eco \
	CHECK_SUPPLY_TOP_LEF=build/handoff/top/metal_eco/prc_top.lef \
	CHECK_SUPPLY_SLICE_LEF=build/handoff/slice/metal_eco/prc_slice.lef

.PHONY: checks-metal-eco
checks-metal-eco:
	$(MAKE) --no-print-directory checks $(CHECKS_METAL_VARS)

# INPUTS
CHECK_SLICE_DB = $(firstword $(wildcard build/slice/final/prc_slice.odb) build/slice/placed/prc_slice.odb)
CHECK_SLICE_CHAINS := build/slice/stitched/scan_chains.json
CHECK_SLICE_DEFS := build/slice/placed/prc_slice.def build/slice/final/prc_slice.def
CHECK_SLICE_PLAN := build/slice/floorplan/plan.json
CHECK_TOP_DB = $(firstword $(wildcard build/top/final/prc_top.odb) build/top/placed/prc_top.odb)
CHECK_TOP_CHAINS := build/top/stitched/scan_chains.json
CHECK_TOP_DEF = $(firstword $(wildcard build/top/final/prc_top.def) build/top/placed/prc_top.def)
CHECK_SLICE_LEF = $(or $(firstword $(wildcard build/slice/views/prc_slice.lef build/top/abstract/prc_slice.lef)),build/slice/views/prc_slice.lef)
CHECK_SLICE_OWN_DEF = $(firstword $(wildcard build/slice/final/prc_slice.def) build/slice/placed/prc_slice.def)
CHECK_REPORTS := build/signoff/prc_slice/report.json build/signoff/prc_top/report.json
CHECK_SLICE_RUN := build/signoff/prc_slice
CHECK_TOP_RUN := build/signoff/prc_top
CHECK_FEEDS := build/top/final/power_sources.toml
CHECK_TOP_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/prc_top.json"))["files"]))')
CHECK_RTL_MODELS := tb/fakeram7_256x32.sv tb/ICGx1_ASAP7_75t_R.sv
CHECK_TOP_NETLIST = $(firstword $(wildcard build/top/final/prc_top.v) build/top/synth/prc_top.v)
CHECK_SLICE_NETLIST = $(CHECKS_DIR)/slice/prc_slice.v
CHECK_MODELS := $(CHECKS_DIR)/models/cells.f
CHECK_AREA_LEFS = $(CELL_LEFS)
CHECK_CASES := tests/cases/checks
CHECK_SUPPLY_TOP_LEF := build/handoff/top/closed/prc_top.lef
CHECK_SUPPLY_SLICE_LEF := build/handoff/slice/closed/prc_slice.lef

check_need = @for file in $(2); do test -f $$file || { echo "FAIL  $(1): no $$file yet"; exit 1; }; done

# The kit's cell models, with LVT and SLVT copies, and the macro model
check-models:
	$(PYTHON) flow/checks/kit_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $(CHECKS_DIR)/models \
		--extra tb/fakeram7_256x32.sv

# Netlists are written afresh from the routed database, else the placed one,
# so that they match the chain description of the same run.
CHECK_NETLIST_ENV = CHECK_DB=$(abspath $(SCAN_DB)) CHECK_NETLIST=$(abspath $(CHECKS_DIR)/$(SCAN_LEVEL)/$(SCAN_TOP).v)
$(CHECKS_LIST) $(CHECKS_NEGATIVE_LIST) check-slice-netlist: THREADS = $(CHECK_THREADS)

check-slice-netlist: SCAN_LEVEL := slice
check-slice-netlist: SCAN_TOP := prc_slice
check-slice-netlist: SCAN_DB = $(CHECK_SLICE_DB)
check-slice-netlist:
	$(call check_need,slice netlist,$(SCAN_DB))
	mkdir -p $(CHECKS_DIR)/slice
	$(CHECK_NETLIST_ENV) $(call run_pnr,flow/checks/write_netlist.tcl,$(CHECKS_DIR)/slice/write_netlist.log)

# SCAN SHIFT
# Every chain in shift mode, once from X and once from a random start.
SCAN_WORK = $(CHECKS_DIR)/scan_$(SCAN_LEVEL)
SCAN_NETLIST = $(CHECKS_DIR)/$(SCAN_LEVEL)/$(SCAN_TOP).v
SCAN_BENCH = $(PYTHON) flow/checks/scan_shift.py bench --netlist $(SCAN_NETLIST) --netlist-files $(SCAN_NETLIST) \
	$(SCAN_MORE) --top $(SCAN_TOP) --chains $(SCAN_CHAINS) --models $(CHECK_MODELS) --work $(SCAN_WORK)

define scan_shift
	$(SCAN_BENCH)
	$(call check_sim,$(SCAN_WORK)/from_x,scan_shift_tb,-f $(SCAN_WORK)/bench.f,$(CHECK_SIM_NETLIST))
	$(PYTHON) flow/checks/scan_shift.py judge --log $(SCAN_WORK)/from_x/sim.log --chains $(SCAN_CHAINS) \
		--label "scan shift of $(SCAN_DB) from X"
	$(call check_sim,$(SCAN_WORK)/random,scan_shift_tb,-f $(SCAN_WORK)/bench.f,$(CHECK_SIM_NETLIST) $(CHECK_SIM_RANDOM))
	$(PYTHON) flow/checks/scan_shift.py judge --log $(SCAN_WORK)/random/sim.log --chains $(SCAN_CHAINS) \
		--label "scan shift of $(SCAN_DB) from a random start"
endef

check-scan-slice: SCAN_LEVEL := slice
check-scan-slice: SCAN_TOP := prc_slice
check-scan-slice: SCAN_DB = $(CHECK_SLICE_DB)
check-scan-slice: SCAN_CHAINS := $(CHECK_SLICE_CHAINS)
check-scan-slice: check-models check-slice-netlist
	$(call check_need,scan shift,$(SCAN_CHAINS))
	$(scan_shift)

# The top runs on the slice netlist of the same build.
check-scan-top: SCAN_LEVEL := top
check-scan-top: SCAN_TOP := prc_top
check-scan-top: SCAN_DB := $(CHECK_TOP_DB)
check-scan-top: SCAN_CHAINS := $(CHECK_TOP_CHAINS)
check-scan-top: SCAN_MORE := $(CHECKS_DIR)/slice/prc_slice.v
check-scan-top: check-models check-slice-netlist
	$(call check_need,scan shift,$(SCAN_DB) $(SCAN_CHAINS))
	mkdir -p $(CHECKS_DIR)/top
	$(CHECK_NETLIST_ENV) $(call run_pnr,flow/checks/write_netlist.tcl,$(CHECKS_DIR)/top/write_netlist.log)
	$(scan_shift)

# RESET
RESET_VERDICT = $(PYTHON) flow/checks/sim_verdict.py --done "RESET DONE"

check-reset-top:
	$(call check_sim,$(CHECKS_DIR)/reset_top,reset_top_tb,$(CHECK_TOP_RTL) $(CHECK_RTL_MODELS) flow/checks/reset_top_tb.sv)
	$(RESET_VERDICT) $(CHECKS_DIR)/reset_top/sim.log --expect 20 --label "control outputs of prc_top after reset"

check-reset-slice: check-models check-slice-netlist
	$(call check_sim,$(CHECKS_DIR)/reset_slice/from_x,reset_slice_tb,-f $(CHECK_MODELS) $(CHECKS_DIR)/slice/prc_slice.v \
		flow/checks/reset_slice_tb.sv,$(CHECK_SIM_NETLIST))
	$(RESET_VERDICT) $(CHECKS_DIR)/reset_slice/from_x/sim.log --expect 3 \
		--label "control outputs of $(CHECK_SLICE_DB) after reset, from X"
	$(call check_sim,$(CHECKS_DIR)/reset_slice/random,reset_slice_tb,-f $(CHECK_MODELS) $(CHECKS_DIR)/slice/prc_slice.v \
		flow/checks/reset_slice_tb.sv,$(CHECK_SIM_NETLIST) $(CHECK_SIM_RANDOM))
	$(RESET_VERDICT) $(CHECKS_DIR)/reset_slice/random/sim.log --expect 3 \
		--label "control outputs of $(CHECK_SLICE_DB) after reset, from a random start"

# The top's netlist as the flow wrote it, with the slice's netlist in all
# eight instances. The kit's own model stands for every clock gate, so the
# bench's gate model, which the RTL run reads, stays out.
reset_netlist_sim = $(call check_sim,$(1),reset_top_tb,-f $(CHECK_MODELS) $(2) $(CHECK_SLICE_NETLIST) \
	flow/checks/reset_top_tb.sv,$(CHECK_SIM_NETLIST) $(3))
RESET_NETLIST_WORK = $(CHECKS_DIR)/reset_top_netlist
RESET_NETLIST_LABEL = control outputs of $(CHECK_TOP_NETLIST) with $(CHECK_SLICE_NETLIST) after reset

check-reset-top-netlist: check-models check-slice-netlist
	$(call check_need,top netlist reset,$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST))
	$(call reset_netlist_sim,$(RESET_NETLIST_WORK)/from_x,$(CHECK_TOP_NETLIST))
	$(RESET_VERDICT) $(RESET_NETLIST_WORK)/from_x/sim.log --expect 20 --label "$(RESET_NETLIST_LABEL), from X"
	$(call reset_netlist_sim,$(RESET_NETLIST_WORK)/random,$(CHECK_TOP_NETLIST),$(CHECK_SIM_RANDOM))
	$(RESET_VERDICT) $(RESET_NETLIST_WORK)/random/sim.log --expect 20 \
		--label "$(RESET_NETLIST_LABEL), from a random start"

# LAYOUT TARGETS
CHECK_AREA = $(PYTHON) flow/checks/slice_area.py --settings flow/prc_slice.cfg --lef $(CHECK_AREA_LEFS)

check-slice-area:
	$(CHECK_AREA) --plan $(CHECK_SLICE_PLAN) --def $(CHECK_SLICE_DEFS)

check-top-slvt:
	$(CHECK_AREA) --slvt-def $(CHECK_TOP_DEF)

check-slice-row:
	$(PYTHON) flow/checks/slice_row.py --def $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF)

check-ir:
	$(PYTHON) flow/checks/ir_sum.py --slice $(word 1,$(CHECK_REPORTS)) --top $(word 2,$(CHECK_REPORTS))

# The top's M7 straps over each slice, fed at the chip's M8 crossings and
# loaded with the current of each landing point in the slice's own run.
check-north-edge:
	$(PYTHON) flow/checks/north_edge_drop.py --slice-run $(CHECK_SLICE_RUN) --top-run $(CHECK_TOP_RUN) \
		--top-def $(CHECK_TOP_DEF) --feeds $(CHECK_FEEDS) --out $(CHECKS_DIR)/north_edge

check-antenna-pins:
	$(PYTHON) flow/checks/antenna_pins.py --top-def $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF) \
		--slice-def $(CHECK_SLICE_OWN_DEF)

# The abstract that the top reads keeps the closed slice's outline and pins.
SLICE_FRAME := flow/prc_slice.frame.lef
CHECK_FRAME = $(PYTHON) flow/check_slice_frame.py --reference $(SLICE_FRAME)

CHECK_FRAME_LEF = build/slice/views/prc_slice.lef
check-slice-frame:
	$(CHECK_FRAME) $(CHECK_FRAME_LEF)

# SUPPLY PINS
# The feed points of the top's sign-off runs and the landing points of the
# slice's, each on a pin shape of its own net in the hand-off abstract of the
# same state. The abstracts are written by the hand-off rules when missing.
SUPPLY_PINS = $(PYTHON) flow/checks/supply_pins.py
SUPPLY_TOP_CONFIG := signoff/prc_top.toml
SUPPLY_SLICE_CONFIG := signoff/prc_slice.toml

check-supply-pins: $(CHECK_SUPPLY_TOP_LEF) $(CHECK_SUPPLY_SLICE_LEF)
	$(SUPPLY_PINS) --top $(SUPPLY_TOP_CONFIG) $(CHECK_SUPPLY_TOP_LEF) --slice $(SUPPLY_SLICE_CONFIG) $(CHECK_SUPPLY_SLICE_LEF)

# NEGATIVE TESTS
# Each feeds a check one bad input, and passes only if the check fails on it
# for the expected reason. The layout checks first pass a good small case.
CHECK_NEGATIVE = $(CHECKS_DIR)/negative
check_fails = ! $(1) > $(CHECK_NEGATIVE)/$(2).log 2>&1 && grep -q "$(3)" $(CHECK_NEGATIVE)/$(2).log \
	&& echo "$(2): failed as it should" || { echo "FAIL  $(2): the check did not fail with $(3)"; cat $(CHECK_NEGATIVE)/$(2).log; exit 1; }

# One run from X is enough to show the failure.
scan_shift_once = { $(SCAN_BENCH) && $(call check_sim,$(SCAN_WORK)/from_x,scan_shift_tb,-f $(SCAN_WORK)/bench.f,$(CHECK_SIM_NETLIST)) \
	&& $(PYTHON) flow/checks/scan_shift.py judge --log $(SCAN_WORK)/from_x/sim.log --chains $(SCAN_CHAINS); }

negative-scan-length: SCAN_LEVEL := slice
negative-scan-length: SCAN_TOP := prc_slice
negative-scan-length: SCAN_CHAINS := $(CHECK_NEGATIVE)/scan_chains_long.json
negative-scan-length: SCAN_WORK := $(CHECK_NEGATIVE)/scan_length
negative-scan-length: check-models check-slice-netlist
	$(call check_need,scan shift,$(CHECK_SLICE_CHAINS))
	$(PYTHON) flow/checks/break_inputs.py chain-length $(CHECK_SLICE_CHAINS) $(SCAN_CHAINS) --chain 1
	@$(call check_fails,$(scan_shift_once),scan_length,^FAIL  chain 1 )

negative-scan-link: SCAN_LEVEL := slice
negative-scan-link: SCAN_TOP := prc_slice
negative-scan-link: SCAN_CHAINS := $(CHECK_SLICE_CHAINS)
negative-scan-link: SCAN_WORK := $(CHECK_NEGATIVE)/scan_link
negative-scan-link: SCAN_NETLIST := $(CHECK_NEGATIVE)/scan_link/prc_slice.v
negative-scan-link: check-models check-slice-netlist
	$(call check_need,scan shift,$(SCAN_CHAINS))
	$(PYTHON) flow/checks/break_inputs.py chain-link $(CHECKS_DIR)/slice/prc_slice.v $(SCAN_NETLIST) \
		--chains $(SCAN_CHAINS) --chain 1
	@$(call check_fails,$(scan_shift_once),scan_link,^FAIL  chain 1 )

RESET_SHORT = { $(call check_sim,$(CHECK_NEGATIVE)/reset_short,reset_top_tb,$(CHECK_TOP_RTL) $(CHECK_RTL_MODELS) \
	flow/checks/reset_top_tb.sv,+reset_cycles=1) && $(RESET_VERDICT) $(CHECK_NEGATIVE)/reset_short/sim.log --expect 20 --label reset; }

negative-reset-short:
	mkdir -p $(CHECK_NEGATIVE)
	@$(call check_fails,$(RESET_SHORT),reset_short,^FAIL  ant0_valid unknown)

# The error pulse counter loses its reset in a copy of the ingress.
BROKEN_RTL = $(patsubst rtl/prc_ingress.sv,$(CHECK_NEGATIVE)/reset_broken/prc_ingress.sv,$(CHECK_TOP_RTL))
RESET_BROKEN = { $(call check_sim,$(CHECK_NEGATIVE)/reset_broken,reset_top_tb,$(BROKEN_RTL) $(CHECK_RTL_MODELS) \
	flow/checks/reset_top_tb.sv) && $(RESET_VERDICT) $(CHECK_NEGATIVE)/reset_broken/sim.log --expect 20 --label reset; }

negative-reset-broken:
	$(PYTHON) flow/checks/break_inputs.py drop-line rtl/prc_ingress.sv $(CHECK_NEGATIVE)/reset_broken/prc_ingress.sv \
		--text "error_pending <= 3'd0;"
	@$(call check_fails,$(RESET_BROKEN),reset_broken,^FAIL  sts_error unknown)

# The low bit of the same counter holds its own value in a copy of the top netlist.
RESET_HELD = { $(call reset_netlist_sim,$(CHECK_NEGATIVE)/reset_held,$(CHECK_NEGATIVE)/reset_held/prc_top.v) \
	&& $(RESET_VERDICT) $(CHECK_NEGATIVE)/reset_held/sim.log --expect 20 --label reset; }

negative-reset-netlist: check-models check-slice-netlist
	$(call check_need,top netlist reset,$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST))
	$(PYTHON) flow/checks/break_inputs.py hold-flop $(CHECK_TOP_NETLIST) $(CHECK_NEGATIVE)/reset_held/prc_top.v \
		--flop "u_ingress.error_pending[0]"
	@$(call check_fails,$(RESET_HELD),reset_held,^FAIL  sts_error unknown)

AREA_CASE = $(CHECK_AREA) --plan $(CHECK_CASES)/area_plan.json --def $(CHECK_CASES)/$(1).def

negative-slice-area:
	mkdir -p $(CHECK_NEGATIVE)
	@$(call check_fails,$(call AREA_CASE,area_slvt),area_slvt,^FAIL .*SLVT share)
	@$(call check_fails,$(call AREA_CASE,area_sparse),area_sparse,^FAIL .*utilization)

negative-top-slvt:
	mkdir -p $(CHECK_NEGATIVE)
	@$(call check_fails,$(CHECK_AREA) --slvt-def $(CHECK_CASES)/area_slvt.def,top_slvt,^FAIL .*SLVT share)

ROW_CASE = $(PYTHON) flow/checks/slice_row.py --def $(CHECK_CASES)/$(1).def --lef $(CHECK_CASES)/slice_pins.lef

negative-slice-row:
	mkdir -p $(CHECK_NEGATIVE)
	$(call ROW_CASE,top_good) > $(CHECK_NEGATIVE)/row_good.log
	@$(call check_fails,$(call ROW_CASE,top_slice_moved),row_moved,^FAIL  channel u_slice2 to u_slice3)

IR_CASE = $(PYTHON) flow/checks/ir_sum.py --slice $(CHECK_CASES)/ir_slice.json --top $(1)

negative-ir:
	mkdir -p $(CHECK_NEGATIVE)
	$(call IR_CASE,$(CHECK_CASES)/ir_top.json) > $(CHECK_NEGATIVE)/ir_good.log
	@$(call check_fails,$(call IR_CASE,$(CHECK_CASES)/ir_top_high.json),ir_high,^FAIL  VDD)
	@$(call check_fails,$(call IR_CASE,$(CHECK_NEGATIVE)/no_report.json),ir_missing,^FAIL  static drop: no readable)

# A small case with one slice passes. It must fail on the drop without the feed
# row at y = 114 um or with straps 100 times thinner, on a slice run at 0.7 V,
# on a slice power that its sources do not draw, and with no slice run.
EDGE_CASE = $(CHECK_NEGATIVE)/north_edge
EDGE_MAKE = $(PYTHON) flow/tests/north_edge_case.py
NORTH_EDGE = $(PYTHON) flow/checks/north_edge_drop.py --slice-run $(1)/slice_run --top-run $(1)/top_run \
	--top-def $(1)/top.def --feeds $(2) --out $(1)/out
edge_fails = $(call check_fails,$(call NORTH_EDGE,$(EDGE_CASE)/$(2),$(EDGE_CASE)/$(3)),edge_$(1),$(4))

negative-north-edge:
	$(EDGE_MAKE) case $(EDGE_CASE)/good
	$(call NORTH_EDGE,$(EDGE_CASE)/good,$(EDGE_CASE)/good/power_sources.toml) > $(CHECK_NEGATIVE)/edge_good.log
	$(EDGE_MAKE) drop-feed-row $(EDGE_CASE)/good/power_sources.toml $(EDGE_CASE)/no_feed_114.toml --y 114
	@$(call edge_fails,no_feed,good,no_feed_114.toml,^FAIL  VSS: )
	$(EDGE_MAKE) case $(EDGE_CASE)/thin --strap-width 0.00544
	@$(call edge_fails,thin,thin,thin/power_sources.toml,^FAIL  VDD: )
	$(EDGE_MAKE) case $(EDGE_CASE)/typical --slice-volts 0.7
	@$(call edge_fails,supply,typical,typical/power_sources.toml,^FAIL  north edge drop: the slice's VDD run is at 0.7 V)
	$(EDGE_MAKE) case $(EDGE_CASE)/power --power-scale 1.1
	@$(call edge_fails,current,power,power/power_sources.toml,^FAIL  VSS sources: )
	@$(call edge_fails,missing,missing,good/power_sources.toml,^FAIL  north edge drop: no )

PINS_CASE = $(PYTHON) flow/checks/antenna_pins.py --top-def $(CHECK_CASES)/$(1).def --lef $(CHECK_CASES)/slice_pins.lef

negative-antenna-pins:
	mkdir -p $(CHECK_NEGATIVE)
	$(call PINS_CASE,top_good) > $(CHECK_NEGATIVE)/pins_good.log
	@$(call check_fails,$(call PINS_CASE,top_pin_shifted),pins_shifted,^FAIL  slice 5: 3 of 4 top pins)

# The reference itself passes, and a copy with its first pin moved east by one
# grid step (0.001 um) must fail.
negative-slice-frame:
	mkdir -p $(CHECK_NEGATIVE)
	$(CHECK_FRAME) $(SLICE_FRAME) > $(CHECK_NEGATIVE)/frame_good.log
	awk '/^  PIN /{pins++} pins == 1 && $$1 == "RECT" && !moved {printf "        RECT  %s %s %s %s ;\n", $$2 + 0.001, $$3, $$4 + 0.001, $$5; moved = 1; next} {print}' \
		$(SLICE_FRAME) > $(CHECK_NEGATIVE)/frame_moved.lef
	! cmp -s $(SLICE_FRAME) $(CHECK_NEGATIVE)/frame_moved.lef
	@$(call check_fails,$(CHECK_FRAME) $(CHECK_NEGATIVE)/frame_moved.lef,frame_moved,^FAIL  PIN )

# The closed top's abstract passes, and must fail with its first VDD strap
# written back as an obstruction, and with the first VDD feed point moved half
# a strap pitch (6 um) east onto a VSS strap.
# It needs the top's hand-off abstract, which CI does not build, so it runs
# in the whole sign-off and not in checks-negative.
SUPPLY_CASE = $(CHECK_NEGATIVE)/supply_pins
SUPPLY_TOP_CASE = $(SUPPLY_PINS) --top $(1) $(2)
SUPPLY_OBS_FAIL := ^FAIL  prc_top VDD: .* not: M7 .* on an obstruction only
SUPPLY_MOVED_FAIL := ^FAIL  prc_top VDD: .* 1 not: M7 .* on PIN VSS

negative-supply-pins:
	$(call check_need,supply pins,$(CHECK_SUPPLY_TOP_LEF))
	mkdir -p $(SUPPLY_CASE)
	$(call SUPPLY_TOP_CASE,$(SUPPLY_TOP_CONFIG),$(CHECK_SUPPLY_TOP_LEF)) > $(CHECK_NEGATIVE)/supply_good.log
	awk '$$1 == "PIN" && $$2 == "VDD" {pin = 1} $$1 == "END" && $$2 == "VDD" {pin = 0} \
		pin && $$1 == "RECT" && $$3 == 0 && $$5 > 1 && !strap {strap = $$0; next} {print} \
		$$1 == "OBS" && strap {print "     LAYER M7 ;"; print strap}' $(CHECK_SUPPLY_TOP_LEF) > $(SUPPLY_CASE)/strap_obs.lef
	! cmp -s $(CHECK_SUPPLY_TOP_LEF) $(SUPPLY_CASE)/strap_obs.lef
	@$(call check_fails,$(call SUPPLY_TOP_CASE,$(SUPPLY_TOP_CONFIG),$(SUPPLY_CASE)/strap_obs.lef),supply_strap_obs,$(SUPPLY_OBS_FAIL))
	awk '/^sources\.VDD/ && match($$0, /\[\["M7", [0-9.]+/) {x = substr($$0, RSTART + 8, RLENGTH - 8); \
		$$0 = substr($$0, 1, RSTART + 7) sprintf("%.3f", x + 6) substr($$0, RSTART + RLENGTH)} {print}' \
		$(SUPPLY_TOP_CONFIG) > $(SUPPLY_CASE)/point_moved.toml
	! cmp -s $(SUPPLY_TOP_CONFIG) $(SUPPLY_CASE)/point_moved.toml
	@$(call check_fails,$(call SUPPLY_TOP_CASE,$(SUPPLY_CASE)/point_moved.toml,$(CHECK_SUPPLY_TOP_LEF)),supply_point_moved,$(SUPPLY_MOVED_FAIL))
