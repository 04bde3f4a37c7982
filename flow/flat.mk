# FLAT TIMING
# Both levels in one session: the top's netlist with the slice's netlist for
# each instance, and each level's extracted parasitics. Included by the root
# Makefile.

F := build/flat
FLAT_THREADS ?= 4
FLAT_CPUS ?= 12-14
FLAT_SECONDS ?= 900
FLAT_UNANNOTATED_LIMIT ?= 0

# Sign-off writes each level's final netlist and parasitics here.
FLAT_SLICE_OUT ?= build/signoff/prc_slice
FLAT_TOP_OUT ?= build/signoff/prc_top
FLAT_SLICES := $(foreach n,0 1 2 3 4 5 6 7,u_slice$(n))
FLAT_SESSIONS := func_SS shift_SS func_FF shift_FF

.PHONY: flat-timing flat-smoke flat-timing-negative
flat-timing flat-smoke flat-timing-negative: THREADS := $(FLAT_THREADS)
flat-timing flat-smoke flat-timing-negative: PIN := taskset -c $(FLAT_CPUS)

# SESSIONS
# $(call flat_run,LOG_PREFIX,SESSION,DESIGN_ENV): one mode at one corner. The
# SRAM's typical view serves every corner.
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_run = echo "flat timing $(2): $(1).log" && mkdir -p $(dir $(1)) && \
	FLAT_MODE=$(call flat_mode,$(2)) FLAT_CORNER=$(call flat_corner,$(2)) \
	FLAT_LIBS="$(call corner_libs,$(call flat_corner,$(2))) $(MACRO_LIBS)" FLAT_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	FLAT_SRAM=fakeram7_256x32 FLAT_PORTS_IN="bc_* inv_*" FLAT_PORTS_OUT="ant_* gram_*" \
	FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_REPORT=$(1).rpt FLAT_PIN_PATHS=$(1).paths $(3) \
	$(call run_timer,flow/flat_timing.tcl,$(1).log,$(FLAT_SECONDS)); echo $$? > $(1).status

# $(call flat_top,SESSION,SLICES): the top with the slices named reading their parasitics.
flat_top = FLAT_DESIGN=prc_top FLAT_NETLISTS="$(FLAT_SLICE_OUT)/layout/final.v $(FLAT_TOP_OUT)/layout/final.v" \
	FLAT_SPEF=$(FLAT_TOP_OUT)/parasitics/$(call flat_corner,$(1)).spef \
	FLAT_SDC=constraints/prc_top.$(call flat_mode,$(1)).sdc FLAT_BLOCK=prc_slice FLAT_BLOCK_COUNT=8 \
	FLAT_BLOCK_SPEFS="$(foreach slice,$(2),$(slice)=$(FLAT_SLICE_OUT)/parasitics/$(call flat_corner,$(1)).spef)"

# The slice alone, with its own constraints, as a test of the script.
flat_slice = FLAT_DESIGN=prc_slice FLAT_NETLISTS=$(FLAT_SLICE_OUT)/layout/final.v \
	FLAT_SPEF=$(FLAT_SLICE_OUT)/parasitics/$(call flat_corner,$(1)).spef \
	FLAT_SDC=constraints/prc_slice.$(call flat_mode,$(1)).sdc FLAT_BLOCK= FLAT_BLOCK_COUNT=0 FLAT_BLOCK_SPEFS=

# The outside part of every slice pin against the slice's port budgets
# The slice's constraint files of each mode, as its sign-off reads them
FLAT_BUDGET_SDC := --func-sdc constraints/prc_slice.func.sdc --shift-sdc constraints/prc_slice.shift.sdc
flat_budgets = $(PYTHON) flow/flat_budgets.py $(addsuffix .paths,$(addprefix $(1)/,$(FLAT_SESSIONS))) \
	$(2) --out $(1)/budgets.txt

flat-timing:
	@rm -rf $(F)/top
	@$(foreach session,$(FLAT_SESSIONS),$(call flat_run,$(F)/top/$(session),$(session),$(call flat_top,$(session),$(FLAT_SLICES)));)
	$(PYTHON) flow/flat_report.py $(addprefix $(F)/top/,$(FLAT_SESSIONS)) --out $(F)/top/summary.txt
	$(call flat_budgets,$(F)/top,$(FLAT_BUDGET_SDC))

flat-smoke:
	@rm -rf $(F)/slice
	@$(foreach session,$(FLAT_SESSIONS),$(call flat_run,$(F)/slice/$(session),$(session),$(call flat_slice,$(session)));)
	$(PYTHON) flow/flat_report.py $(addprefix $(F)/slice/,$(FLAT_SESSIONS)) --out $(F)/slice/summary.txt

# NEGATIVE TEST
# The run with one slice's parasitics left out must fail, on the count of
# drivers without parasitics as well as on the list of files read.
flat-timing-negative:
	@rm -rf $(F)/negative
	@$(call flat_run,$(F)/negative/func_SS,func_SS,$(call flat_top,func_SS,$(filter-out u_slice3,$(FLAT_SLICES))))
	! $(PYTHON) flow/flat_report.py $(F)/negative/func_SS --out $(F)/negative/summary.txt > /dev/null
	grep -q "^FAIL  annotation func SS" $(F)/negative/summary.txt
	grep -q "^FAIL  spef func SS: .*none for u_slice3" $(F)/negative/summary.txt
	@echo "negative flat timing: failed as it should"

# The budgets of the last flat run, once with a Gram budget of 50 ps that the layout
# cannot meet and once with a session's file missing: both must fail.
.PHONY: flat-budgets-negative
flat-budgets-negative:
	@test -s $(F)/top/budgets.txt || { echo "flat budgets negative: no flat run in $(F)/top (make flat-timing)"; exit 1; }
	@rm -rf $(F)/budgets_negative && mkdir -p $(F)/budgets_negative
	sed 's/-max 150 \$$gram_outputs/-max 50 $$gram_outputs/' constraints/prc_slice.func.sdc > $(F)/budgets_negative/tight.sdc
	! grep -q -- "-max 150 \$$gram_outputs" $(F)/budgets_negative/tight.sdc
	! $(call flat_budgets,$(F)/top,--func-sdc $(F)/budgets_negative/tight.sdc \
		--shift-sdc constraints/prc_slice.shift.sdc) \
		--out $(F)/budgets_negative/tight.txt > /dev/null
	grep -q "^FAIL  func SS max: u_slice[0-7]/gram_.* against 50 ps" $(F)/budgets_negative/tight.txt
	! $(PYTHON) flow/flat_budgets.py $(F)/top/func_SS.paths $(F)/budgets_negative/func_FF.paths \
		$(FLAT_BUDGET_SDC) --out $(F)/budgets_negative/missing.txt > /dev/null
	grep -q "^FAIL  .*func_FF.paths: missing" $(F)/budgets_negative/missing.txt
	@echo "negative flat budgets: failed as it should"

# RUN RECORD
# The committed excerpt of the last runs: verdicts, session times, the port
# registers' clock arrival and the inputs that were timed. The inputs are
# hashed here, so the report is refused once sign-off has written them again.
FLAT_TIMING_REPORT ?= runs/flat_timing.txt
FLAT_BUDGET_RST ?= doc/budgets_flat.rst
FLAT_RUN_NAME ?= the flat run on the closed layouts
FLAT_REPORT_INPUTS = $(FLAT_TOP_OUT)/layout/final.v $(FLAT_TOP_OUT)/parasitics/SS.spef $(FLAT_TOP_OUT)/parasitics/FF.spef \
	$(FLAT_SLICE_OUT)/layout/final.v $(FLAT_SLICE_OUT)/parasitics/SS.spef $(FLAT_SLICE_OUT)/parasitics/FF.spef
flat_arrival = echo "port register clock arrival (ps), func $(1)" && sed -n '/^instance  *mean/,/^port registers:/p' $(F)/top/func_$(1).log

# AFTER THE ECO
# The same sessions on the runs of the ECO configurations, in a folder of
# their own, and their excerpt beside the closed one's.
FLAT_ECO_VARS := F=build/flat_eco FLAT_SLICE_OUT=build/signoff/prc_slice_eco FLAT_TOP_OUT=build/signoff/prc_top_eco \
	FLAT_TIMING_REPORT=runs/flat_timing_eco.txt FLAT_BUDGET_RST=doc/budgets_flat_eco.rst FLAT_RUN_NAME="the flat run after the ECO"

.PHONY: flat-timing-eco flat-timing-eco-report
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing $(FLAT_ECO_VARS)

flat-timing-eco-report:
	$(MAKE) --no-print-directory flat-timing flat-smoke flat-timing-negative flat-budgets-negative flat-timing-report \
		$(FLAT_ECO_VARS)

# AFTER THE METAL-ONLY ECO
FLAT_METAL_VARS := F=build/flat_metal_eco FLAT_SLICE_OUT=build/signoff/prc_slice_metal_eco \
	FLAT_TOP_OUT=build/signoff/prc_top_metal_eco FLAT_TIMING_REPORT=runs/flat_timing_metal_eco.txt \
	FLAT_BUDGET_RST=doc/budgets_flat_metal_eco.rst FLAT_RUN_NAME="the flat run after the metal-only ECO"

.PHONY: flat-timing-metal-eco flat-timing-metal-eco-report
flat-timing-metal-eco:
	$(MAKE) --no-print-directory flat-timing $(FLAT_METAL_VARS)

flat-timing-metal-eco-report:
	$(MAKE) --no-print-directory flat-timing flat-smoke flat-timing-negative flat-budgets-negative flat-timing-report \
		$(FLAT_METAL_VARS)

.PHONY: flat-timing-report
flat-timing-report:
	@for file in $(F)/top/summary.txt $(F)/top/times.txt $(F)/top/func_SS.log $(F)/top/func_FF.log \
		$(F)/slice/summary.txt $(F)/negative/summary.txt $(F)/top/budgets.txt $(F)/budgets_negative/missing.txt \
		$(FLAT_REPORT_INPUTS); do \
		test -s $$file || { echo "flat timing report: missing $$file (make flat-timing flat-smoke flat-timing-negative)"; exit 1; }; done
	@for file in $(FLAT_REPORT_INPUTS); do test $$file -nt $(F)/top/summary.txt \
		&& { echo "flat timing report: $$file is newer than the flat run; make flat-timing again"; exit 1; }; done; true
	{ echo "make flat-timing, $(FLAT_THREADS) threads"; cat $(F)/top/times.txt; echo; cat $(F)/top/summary.txt; echo; \
		$(call flat_arrival,SS); echo; $(call flat_arrival,FF); echo; \
		echo "inputs"; md5sum $(FLAT_REPORT_INPUTS); echo; \
		echo "make flat-smoke, slice alone with its own constraints"; cat $(F)/slice/summary.txt; echo; \
		echo "make flat-timing-negative, u_slice3 without parasitics"; cat $(F)/negative/summary.txt; echo; \
		echo "port budgets, outside part of every slice pin (flow/flat_budgets.py)"; cat $(F)/top/budgets.txt; echo; \
		echo "make flat-budgets-negative"; tail -1 $(F)/budgets_negative/tight.txt; \
		tail -1 $(F)/budgets_negative/missing.txt; } > $(FLAT_TIMING_REPORT)
	$(call flat_budgets,$(F)/top,$(FLAT_BUDGET_SDC)) --rst $(FLAT_BUDGET_RST) --run "$(FLAT_RUN_NAME)" > /dev/null
	@echo "flat timing report: $(FLAT_TIMING_REPORT) and $(FLAT_BUDGET_RST)"
