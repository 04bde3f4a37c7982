# TOOL SET
# Synthesis gatesyn, placement and routing laypnr, simulation poppy,
# equivalence eqcheck. Versions and steps are listed in tools/README.rst.

THREADS ?= 8
CPUS ?= 0-7
PIN := taskset -c $(CPUS)

# The four commands that the build calls; `make tools-present` fails, naming
# each one that is not on PATH.
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck
.PHONY: tools-present
tools-present:
	@missing=""; for t in $(TOOL_COMMANDS); do command -v $$t > /dev/null || missing="$$missing $$t"; done; \
	if [ -n "$$missing" ]; then echo "FAIL  not on PATH:$$missing"; exit 1; fi; \
	echo "PASS  on PATH: $(TOOL_COMMANDS)"

TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1; laypnr --version 2>/dev/null | head -1; eqcheck --version 2>/dev/null | head -1)

# Wall time of each step, appended beside its log
timed = /usr/bin/time -f "$(notdir $(basename $(1))) %e s" -a -o $(dir $(1))times.txt

# SYNTHESIS
# $(call run_synth,LOG): the script takes its inputs from the environment.
SYNTH_SCRIPT := tools/synth.tcl
run_synth = $(call timed,$(1)) $(PIN) gatesyn --run-record $(basename $(1)).json $(SYNTH_SCRIPT) > $(1) 2>&1 \
	|| { tail -20 $(1); exit 1; }

# PLACEMENT AND ROUTING
# $(call run_pnr,SCRIPT,LOG): OpenROAD commands, with a fixed thread count.
run_pnr = $(call timed,$(2)) $(PIN) laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
	|| { grep -E 'Error|ERROR' $(2) | tail -20; exit 1; }

# EQUIVALENCE
# $(call run_equivalence,WORK,NETLIST,SYNTH_DIR,RTL_FILES): the reference from the
# RTL, with the scan outputs taken off, against a netlist that lacks them too.
# The synthesis stages and hints in SYNTH_DIR guide the proof.
run_equivalence = SYNTH_DIR=$(abspath $(3)) CPUS=$(CPUS) tools/eqcheck.sh $(1) $(2) $(4)

# SIMULATION
# Unit benches of the inversion engine, the memory wrapper, the slice and the top's SRS
# error pulses, in the simulator's four-state mode. Each must exit 0, with no failed
# assertion, and end with BENCH PASS.
UNIT_SIM_DIR := build/unit
unit_sim = mkdir -p $(UNIT_SIM_DIR)/$(1) && poppy sim $(2) --top $(1) --seed 1 --threads 4 \
	--cache $(UNIT_SIM_DIR)/$(1)/cache > $(UNIT_SIM_DIR)/$(1)/sim.log 2>&1 \
	|| { tail -20 $(UNIT_SIM_DIR)/$(1)/sim.log; exit 1; }; \
	tail -1 $(UNIT_SIM_DIR)/$(1)/sim.log | grep -qx 'BENCH PASS' || { tail -20 $(UNIT_SIM_DIR)/$(1)/sim.log; exit 1; }

.PHONY: unit-benches
unit-benches:
	$(call unit_sim,prc_inverse_tb,tests/unit/prc_inverse_tb.sv rtl/prc_inverse.sv rtl/prc_recip.sv)
	$(call unit_sim,prc_sram_256x96_tb,tests/unit/prc_sram_256x96_tb.sv tb/fakeram7_256x32.sv tb/ICGx1_ASAP7_75t_R.sv \
		rtl/prc_clock_gate.sv rtl/prc_sram_256x96.sv)
	$(call unit_sim,prc_slice_tb,tests/unit/prc_slice_tb.sv tb/fakeram7_256x32.sv tb/ICGx1_ASAP7_75t_R.sv $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/prc_slice.json"))["files"]))'))
	$(call unit_sim,prc_srs_pulse_tb,tests/unit/prc_srs_pulse_tb.sv tb/fakeram7_256x32.sv tb/ICGx1_ASAP7_75t_R.sv $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/prc_top.json"))["files"]))'))
	@echo "unit benches: pass"

# Unit benches of the rounding ECO, on the patched copy that the ECO flow
# makes. The out stage bench alone drives the table rows that the whole chain
# cannot reach.
ECO_UNIT_TREE := build/eco/tree
ECO_UNIT_SIM_DIR := build/eco/unit
eco_unit_sim = mkdir -p $(ECO_UNIT_SIM_DIR)/$(1) && poppy sim $(2) --top $(1) --seed 1 --threads 4 \
	--cache $(ECO_UNIT_SIM_DIR)/$(1)/cache > $(ECO_UNIT_SIM_DIR)/$(1)/sim.log 2>&1 \
	|| { tail -20 $(ECO_UNIT_SIM_DIR)/$(1)/sim.log; exit 1; }; \
	tail -1 $(ECO_UNIT_SIM_DIR)/$(1)/sim.log | grep -qx 'BENCH PASS' || { tail -20 $(ECO_UNIT_SIM_DIR)/$(1)/sim.log; exit 1; }

.PHONY: eco-unit-benches
eco-unit-benches: $(ECO_UNIT_TREE)/.patched
	$(call eco_unit_sim,prc_out_stage_tb,$(addprefix $(ECO_UNIT_TREE)/,tests/unit/prc_out_stage_tb.sv \
		tb/ICGx1_ASAP7_75t_R.sv rtl/prc_clock_gate.sv rtl/prc_out_stage.sv))
	$(call eco_unit_sim,prc_slice_tb,$(addprefix $(ECO_UNIT_TREE)/,tests/unit/prc_slice_tb.sv tb/fakeram7_256x32.sv \
		tb/ICGx1_ASAP7_75t_R.sv $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/prc_slice.json"))["files"]))')))
	@echo "ECO unit benches: pass"

# ROUTING ESTIMATE
# Sourced at the end of the top's placement; the command is the router's own.
TOP_ROUTE_ESTIMATE := tools/top_route_estimate.tcl

# OWN CHECKS
# $(call check_sim,DIR,TOP,FILES,OPTIONS): one short four-state run from the
# project root. It leaves sim.log and the simulator's exit status in DIR, for
# the check's own judge to read. A run that outlasts CHECK_SECONDS ends with
# status 124.
CHECK_THREADS ?= 2
CHECK_SECONDS ?= 300
check_sim = mkdir -p $(1) && { timeout $(CHECK_SECONDS) poppy sim $(3) --top $(2) --seed 1 --threads $(CHECK_THREADS) \
	--cache $(1)/cache $(4) > $(1)/sim.log 2>&1; echo $$? > $(1)/status; }

# A netlist runs on the kit's cell models without their timing, from X or from
# a random start of every flop.
CHECK_SIM_NETLIST := -nospecify
CHECK_SIM_RANDOM := -initreg random:7

# FLAT TIMING
# $(call run_timer,SCRIPT,LOG,SECONDS): one timing session of OpenROAD
# commands, ended with status 124 after SECONDS. The caller takes the exit
# status and reads the verdict lines from LOG.
run_timer = $(call timed,$(2)) timeout $(3) $(PIN) laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1) \
	> /dev/null 2>&1

# TOP REPAIR SETTINGS
# Sourced by every top stage after its constraints: the router's own setting
# that ends the crosstalk cures of nets into and over hardened blocks.
TOP_REPAIR_SETTINGS := tools/top_repair.tcl
