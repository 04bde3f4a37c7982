# HAND-OFF VIEWS
# Both levels, closed, after the rounding ECO and after the metal-only ECO, in
# build/handoff/LEVEL/STATE. The layouts are read here and never built.

H := build/handoff
HANDOFF_LOGS := build/handoff_logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift func_undriven

.PHONY: handoff handoff-closed handoff-record pictures-record pin-order pin-order-check pin-order-negative

# INPUTS
# Inputs are named by absolute path, so that make only looks for them here and
# never runs the rules of the flow that write them. A missing one stops the
# hand-off with the names of the files and the target that writes them.
missing_inputs = for file in $(1:$(CURDIR)/%=%); do test -e $$file || echo "hand-off input missing: $$file" >&2; done; \
	echo "make $(2) writes them" >&2; exit 1

SLICE_FINAL := build/slice/final
SLICE_VIEWS_DIR := build/slice/views
TOP_FINAL := build/top/final

# The ECO keeps the top's DEF and netlists and changes only its GDS.
HANDOFF_ECO_SLICE_FINAL ?= build/eco/slice/final
HANDOFF_ECO_SLICE_VIEWS ?= build/eco/slice/views
HANDOFF_ECO_TOP_GDS ?= build/eco/top/prc_top.gds
HANDOFF_ECO_TOP_FINAL ?= $(TOP_FINAL)
HANDOFF_ECO_SLICE_TARGET ?= eco-slice
HANDOFF_ECO_TOP_TARGET ?= eco-top
HANDOFF_METAL_SLICE_FINAL ?= build/metal_eco/slice/final
HANDOFF_METAL_SLICE_VIEWS ?= build/metal_eco/slice/views
HANDOFF_METAL_TOP_GDS ?= build/metal_eco/top/prc_top.gds

SLICE_LIB_NAMES := $(foreach corner,$(HANDOFF_CORNERS),prc_slice_$(corner).lib)
slice_layout = $(abspath $(addprefix $(1)/,prc_slice.odb prc_slice.gds prc_slice.v prc_slice_physical.v))
slice_views = $(abspath $(addprefix $(1)/,prc_slice.lef $(SLICE_LIB_NAMES)))

SLICE_INPUTS := $(call slice_layout,$(SLICE_FINAL)) $(call slice_views,$(SLICE_VIEWS_DIR))
TOP_INPUTS := $(abspath $(addprefix $(TOP_FINAL)/,prc_top.odb prc_top.gds prc_top.v prc_top_physical.v))
HANDOFF_ECO_SLICE_INPUTS := $(call slice_layout,$(HANDOFF_ECO_SLICE_FINAL)) $(call slice_views,$(HANDOFF_ECO_SLICE_VIEWS))
HANDOFF_ECO_TOP_INPUTS := $(abspath $(HANDOFF_ECO_TOP_GDS)) \
	$(filter-out $(TOP_INPUTS),$(abspath $(addprefix $(HANDOFF_ECO_TOP_FINAL)/,prc_top.odb prc_top.v prc_top_physical.v)))

HANDOFF_METAL_SLICE_INPUTS := $(call slice_layout,$(HANDOFF_METAL_SLICE_FINAL)) \
	$(call slice_views,$(HANDOFF_METAL_SLICE_VIEWS))
HANDOFF_METAL_TOP_INPUTS := $(abspath $(HANDOFF_METAL_TOP_GDS))

$(SLICE_INPUTS):
	@$(call missing_inputs,$(SLICE_INPUTS),slice-final slice-views)

$(HANDOFF_METAL_SLICE_INPUTS):
	@$(call missing_inputs,$(HANDOFF_METAL_SLICE_INPUTS),metal-eco-slice)

$(HANDOFF_METAL_TOP_INPUTS):
	@$(call missing_inputs,$(HANDOFF_METAL_TOP_INPUTS),metal-eco-top)

$(TOP_INPUTS):
	@$(call missing_inputs,$(TOP_INPUTS),top)

$(HANDOFF_ECO_SLICE_INPUTS):
	@$(call missing_inputs,$(HANDOFF_ECO_SLICE_INPUTS),$(HANDOFF_ECO_SLICE_TARGET))

$(HANDOFF_ECO_TOP_INPUTS):
	@$(call missing_inputs,$(HANDOFF_ECO_TOP_INPUTS),$(HANDOFF_ECO_TOP_TARGET))

# FILES OF ONE LEVEL AND STATE
slice_files = $(addprefix $(H)/slice/$(1)/,prc_slice.gds prc_slice.lef prc_slice.v prc_slice_physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),prc_slice_$(corner).lib prc_slice_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),prc_slice.$(mode).sdc))
top_files = $(subst prc_slice,prc_top,$(subst /slice/,/top/,$(call slice_files,$(1))))

# CONSTRAINTS
# The modes' own files, and the functional one without port drivers, from
# which the timing views are written.
handoff_sdc = mkdir -p $(@D) && cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(@D)/ && \
	grep -v '^ *set_driving_cell' constraints/$(1).func.sdc > $(@D)/$(1).func_undriven.sdc && \
	! grep -q set_driving_cell $(@D)/$(1).func_undriven.sdc

$(foreach mode,$(HANDOFF_MODES),$(H)/slice/%/prc_slice.$(mode).sdc): constraints/prc_slice.func.sdc constraints/prc_slice.shift.sdc
	$(call handoff_sdc,prc_slice)

$(foreach mode,$(HANDOFF_MODES),$(H)/top/%/prc_top.$(mode).sdc): constraints/prc_top.func.sdc constraints/prc_top.shift.sdc
	$(call handoff_sdc,prc_top)

# LAYOUT, NETLISTS AND SLICE VIEWS
$(addprefix $(H)/slice/closed/,prc_slice.gds prc_slice.v prc_slice_physical.v prc_slice.lef $(SLICE_LIB_NAMES)) &: \
		$(filter-out %.odb,$(SLICE_INPUTS))
	mkdir -p $(@D)
	cp $^ $(@D)/

$(addprefix $(H)/slice/eco/,prc_slice.gds prc_slice.v prc_slice_physical.v prc_slice.lef $(SLICE_LIB_NAMES)) &: \
		$(filter-out %.odb,$(HANDOFF_ECO_SLICE_INPUTS))
	mkdir -p $(@D)
	cp $^ $(@D)/

$(addprefix $(H)/slice/metal_eco/,prc_slice.gds prc_slice.v prc_slice_physical.v prc_slice.lef $(SLICE_LIB_NAMES)) &: \
		$(filter-out %.odb,$(HANDOFF_METAL_SLICE_INPUTS))
	mkdir -p $(@D)
	cp $^ $(@D)/

$(addprefix $(H)/top/closed/,prc_top.gds prc_top.v prc_top_physical.v) &: $(filter-out %.odb,$(TOP_INPUTS))
	mkdir -p $(@D)
	cp $^ $(@D)/

$(addprefix $(H)/top/eco/,prc_top.gds prc_top.v prc_top_physical.v) &: $(abspath $(HANDOFF_ECO_TOP_GDS) \
		$(addprefix $(HANDOFF_ECO_TOP_FINAL)/,prc_top.v prc_top_physical.v))
	mkdir -p $(@D)
	cp $^ $(@D)/

$(addprefix $(H)/top/metal_eco/,prc_top.gds prc_top.v prc_top_physical.v) &: $(abspath $(HANDOFF_METAL_TOP_GDS) \
		$(addprefix $(HANDOFF_ECO_TOP_FINAL)/,prc_top.v prc_top_physical.v))
	mkdir -p $(@D)
	cp $^ $(@D)/

# PARASITICS AND TOP VIEWS
# $(call handoff_sessions,DESIGN,DB,LEFS,LIBS,SDC,STATE): one session a corner,
# each extracting with the platform's rules. LIBS is a function of the corner.
# With SDC the session also writes the timing view, and at slow the abstract.
handoff_sessions = mkdir -p $(HANDOFF_LOGS) && $(foreach corner,$(HANDOFF_CORNERS), \
	echo "hand-off session: $(HANDOFF_LOGS)/$(1)_$(6)_$(corner).log" && \
	HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(corner) HANDOFF_DB=$(2) HANDOFF_LEFS="$(3)" \
	HANDOFF_LIBS="$(call $(4),$(corner))" HANDOFF_SDC="$(strip $(5))" HANDOFF_OUT=$(abspath $(@D)) \
	$(call run_pnr,flow/handoff_views.tcl,$(HANDOFF_LOGS)/$(1)_$(6)_$(corner).log) && ) true

slice_session_libs = $(call view_libs,$(1)) $(MACRO_LIBS)
slice_sessions = $(call handoff_sessions,prc_slice,$(1),$(TECH_LEF) $(CELL_LEFS),slice_session_libs,,$(2))

$(foreach corner,$(HANDOFF_CORNERS),$(H)/slice/closed/prc_slice_$(corner).spef) &: \
		$(filter %.odb,$(SLICE_INPUTS)) flow/handoff_views.tcl
	@$(call slice_sessions,$<,closed)

$(foreach corner,$(HANDOFF_CORNERS),$(H)/slice/eco/prc_slice_$(corner).spef) &: \
		$(filter %.odb,$(HANDOFF_ECO_SLICE_INPUTS)) flow/handoff_views.tcl
	@$(call slice_sessions,$<,eco)

$(foreach corner,$(HANDOFF_CORNERS),$(H)/slice/metal_eco/prc_slice_$(corner).spef) &: \
		$(filter %.odb,$(HANDOFF_METAL_SLICE_INPUTS)) flow/handoff_views.tcl
	@$(call slice_sessions,$<,metal_eco)

# The top is read with the slice views of its state, so that its timing view
# after the ECO carries the changed slice.
top_closed_libs = $(call view_libs,$(1)) $(abspath $(SLICE_VIEWS_DIR)/prc_slice_$(1).lib)
top_eco_libs = $(call view_libs,$(1)) $(abspath $(HANDOFF_ECO_SLICE_VIEWS)/prc_slice_$(1).lib)
top_metal_libs = $(call view_libs,$(1)) $(abspath $(HANDOFF_METAL_SLICE_VIEWS)/prc_slice_$(1).lib)
top_session_lefs = $(TECH_LEF) $(TOP_CELL_LEFS) $(abspath $(1)/prc_slice.lef)
top_session_sdc = $(abspath $(@D)/prc_top.func_undriven.sdc)
top_sessions = $(call handoff_sessions,prc_top,$(1),$(call top_session_lefs,$(2)),$(3),$(top_session_sdc),$(4))

$(H)/top/closed/prc_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(H)/top/closed/prc_top_$(corner).lib \
		$(H)/top/closed/prc_top_$(corner).spef) &: $(filter %.odb,$(TOP_INPUTS)) \
		$(call slice_views,$(SLICE_VIEWS_DIR)) $(H)/top/closed/prc_top.func_undriven.sdc flow/handoff_views.tcl flow/supply_pins.py
	@$(call top_sessions,$<,$(SLICE_VIEWS_DIR),top_closed_libs,closed)

$(H)/top/eco/prc_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(H)/top/eco/prc_top_$(corner).lib \
		$(H)/top/eco/prc_top_$(corner).spef) &: $(abspath $(HANDOFF_ECO_TOP_FINAL)/prc_top.odb) \
		$(call slice_views,$(HANDOFF_ECO_SLICE_VIEWS)) $(H)/top/eco/prc_top.func_undriven.sdc flow/handoff_views.tcl flow/supply_pins.py
	@$(call top_sessions,$<,$(HANDOFF_ECO_SLICE_VIEWS),top_eco_libs,eco)

$(H)/top/metal_eco/prc_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(H)/top/metal_eco/prc_top_$(corner).lib \
		$(H)/top/metal_eco/prc_top_$(corner).spef) &: $(abspath $(HANDOFF_ECO_TOP_FINAL)/prc_top.odb) \
		$(call slice_views,$(HANDOFF_METAL_SLICE_VIEWS)) $(H)/top/metal_eco/prc_top.func_undriven.sdc flow/handoff_views.tcl \
		flow/supply_pins.py
	@$(call top_sessions,$<,$(HANDOFF_METAL_SLICE_VIEWS),top_metal_libs,metal_eco)

# MANIFEST
HANDOFF_CLOSED := $(call slice_files,closed) $(call top_files,closed)
HANDOFF_ECO := $(call slice_files,eco) $(call top_files,eco)
HANDOFF_METAL := $(call slice_files,metal_eco) $(call top_files,metal_eco)
handoff_manifest = $(PYTHON) flow/handoff_manifest.py --root $(H) --out $(H)/MANIFEST.txt --checkout $(CURDIR) \
	--command "make $@" $(1)

# The inputs after the ECOs are looked for first, so that a missing one stops
# the hand-off before any session runs.
handoff: $(HANDOFF_ECO_SLICE_INPUTS) $(HANDOFF_ECO_TOP_INPUTS) $(HANDOFF_METAL_SLICE_INPUTS) $(HANDOFF_METAL_TOP_INPUTS) \
		$(HANDOFF_CLOSED) $(HANDOFF_ECO) $(HANDOFF_METAL)
	$(call handoff_manifest,$(HANDOFF_CLOSED) $(HANDOFF_ECO) $(HANDOFF_METAL))

handoff-closed: $(HANDOFF_CLOSED)
	$(call handoff_manifest,$(HANDOFF_CLOSED))

# MANIFEST RECORD
# Copied unchanged, and only when its header names the commit checked out
# here, so that a manifest left by another build is never recorded.
HANDOFF_MANIFEST ?= $(H)/MANIFEST.txt
HANDOFF_RECORD ?= runs/handoff_manifest.txt

handoff-record:
	@test -s $(HANDOFF_MANIFEST) || { echo "$(HANDOFF_MANIFEST) is missing: make handoff writes it" >&2; exit 1; }
	@head=$$(git rev-parse --verify HEAD) || { echo "no commit is checked out, so $(HANDOFF_MANIFEST) cannot be matched" >&2; exit 1; }; \
	written=$$(sed -n '/^# commit: /{s///;s/ .*//;p;q}' $(HANDOFF_MANIFEST)); \
	test "$$written" = "$$head" \
		|| { echo "$(HANDOFF_MANIFEST) names commit $${written:-none}, and HEAD is $$head: make handoff writes it again" >&2; exit 1; }
	cp $(HANDOFF_MANIFEST) $(HANDOFF_RECORD)

# PICTURE RECORD
# The four pictures are drawn again by their own rules and copied to
# RECORD_DIR with the list of the layouts they show. Their databases are
# marked old for make, so that a stage that make takes for out of date is
# never built again here.
RECORD_DIR ?= runs
RECORD_PICTURES := $(PLACED).png $(FINAL).png $(T)/placed/prc_top.png $(T)/final/prc_top.png
RECORD_NAMES := slice_placed slice_final top_placed top_final
RECORD_LAYOUTS := $(RECORD_PICTURES:.png=.def) $(RECORD_PICTURES:.png=.odb)
record_entries = $(foreach index,1 2 3 4,--picture $(RECORD_DIR)/$(word $(index),$(RECORD_NAMES)).png \
	$(word $(index),$(RECORD_PICTURES)) $(basename $(word $(index),$(RECORD_PICTURES))).def)

# The slice's placed picture has no pin of its own, so the drawing runs
# under the flow's.
pictures-record:
	@for file in $(RECORD_LAYOUTS); do test -s $$file || { echo "layout missing: $$file" >&2; exit 1; }; done
	rm -f $(RECORD_PICTURES)
	$(PIN) $(MAKE) --no-print-directory $(addprefix -o ,$(filter %.odb,$(RECORD_LAYOUTS))) \
		slice-picture $(filter-out $(PLACED).png,$(RECORD_PICTURES))
	mkdir -p $(RECORD_DIR)
	$(foreach index,1 2 3 4,cp $(word $(index),$(RECORD_PICTURES)) $(RECORD_DIR)/$(word $(index),$(RECORD_NAMES)).png && ) true
	$(PYTHON) flow/picture_record.py --build build --checkout $(CURDIR) --command "make $@" \
		--out $(RECORD_DIR)/pictures.txt $(record_entries)

# ANTENNA PIN ORDER
# Generated from the final layouts. The ECO keeps every pin, so its slice DEF
# must give the same document.
PIN_ORDER_DOC ?= doc/pin_order.rst
PIN_ORDER_SLICE_DEF ?= $(SLICE_FINAL)/prc_slice.def
PIN_ORDER_SLICE_LEF ?= $(SLICE_VIEWS_DIR)/prc_slice.lef
PIN_ORDER = $(PYTHON) flow/pin_order.py --top-def $(TOP_FINAL)/prc_top.def --slice-def $(PIN_ORDER_SLICE_DEF) \
	--slice-lef $(PIN_ORDER_SLICE_LEF)

pin-order:
	$(PIN_ORDER) --out doc/pin_order.rst

pin-order-check:
	mkdir -p build/pin_order
	$(PIN_ORDER) --out build/pin_order/pin_order.rst
	diff -u $(PIN_ORDER_DOC) build/pin_order/pin_order.rst \
		|| { echo "$(PIN_ORDER_DOC) differs from the layouts; make pin-order writes it again"; exit 1; }
	@echo "pin order: as in the layouts"

# A copy with one pin moved must fail the check.
pin-order-negative:
	mkdir -p build/pin_order
	sed '0,/^ant0_data  *0 /s/^\(ant0_data  *0  *M[0-9]  *\)[0-9.]*/\10.000/' doc/pin_order.rst > build/pin_order/edited.rst
	! cmp -s doc/pin_order.rst build/pin_order/edited.rst
	! $(MAKE) --no-print-directory pin-order-check PIN_ORDER_DOC=build/pin_order/edited.rst > build/pin_order/negative.log 2>&1
	grep -q "differs from the layouts" build/pin_order/negative.log
	@echo "negative pin order check: failed as it should"
