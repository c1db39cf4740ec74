# Seneca-CHE: RTL to a routed layout and GDS of sts_che, and the flow checks

DESIGN_NAME = sts_che
OUT = build/$(DESIGN_NAME)

.DEFAULT_GOAL := all

include flow/settings.mk
include tools/tools.mk
include tb/bench.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN_NAME).json"))["files"]))')
SDC_FUNC = constraints/$(DESIGN_NAME)_func.sdc
SDC_SHIFT = constraints/$(DESIGN_NAME)_shift.sdc
SIGNOFF_SDC_DIR = /opt/signoff
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

export DESIGN_NAME OUT RTL_FILES SDC_FUNC SIGNOFF_SDC_DIR
export TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB_FILES FAST_LIB_FILES LAYER_PARASITICS_FILE PLACE_SITE
export CLOCK_GATE_CELL DONT_USE_CELLS TIE_LOW_CELL TIE_HIGH_CELL
export SYNTH_THREADS
export SYNTH_DIR = $(OUT)
export CORE_UTILIZATION CORE_ASPECT_RATIO CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_PLACE_HALO MACRO_PLACE_CHANNEL
export IO_PLACER_H IO_PLACER_V IO_CORNER_KEEPOUT IO_SIDE_OFFSET IO_SIDE_PITCH
export SRAM_MACROS SCAN_FLOP_MAP SCAN_ENABLE_PIN SCAN_DATA_PIN SCAN_ENABLE_PORT TRACK_PITCH_X TRACK_PITCH_Y
export PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_TM1_WIDTH PDN_TM1_PITCH
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER NUM_CORES PLACE_DENSITY GPL_TIMING_DRIVEN SETUP_SLACK_MARGIN
export SCAN_CHAINS SCAN_CLOCK_PIN SCAN_SYNC_FIRST_STAGE SCAN_BAND SCAN_PORT_BUFFER
export CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT
export SRAM_CLOCK SRAM_CLOCK_MARGIN SRAM_CLOCK_BUFFER HOLD_SLACK_MARGIN
export GRT_LAYER_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN CHANNEL_DENSITY FILL_CELLS RCX_RULES
export GDS_LAYER_MAP GDS_FILES CLOCK_WIRE_RC

KIT_FILES = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(LAYER_PARASITICS_FILE)
LAYOUT_SCRIPTS = flow/common.tcl flow/settings.mk

# A level's own settings over the common ones, in the stamps of its stages
ifdef LEVEL_SETTINGS
include $(LEVEL_SETTINGS)
LAYOUT_SCRIPTS += $(LEVEL_SETTINGS)
endif

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn place repair picture check-floorplan check-constraints ci-flow FORCE
all: repair

# Stages, each saving its database in $(OUT)
synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.def
scan: $(OUT)/scan.def
pdn: $(OUT)/pdn.def
place: $(OUT)/place.def
repair: $(OUT)/repair.def

# A stage runs again when the hash of its inputs and settings changes, not
# when a file is only touched.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

$(OUT)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/cell_counts.py $(KIT_FILES),$(RUN_SYNTH) $(SYNTH_THREADS) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL))

$(OUT)/synth.v: $(OUT)/synth.stamp
	$(RUN_SYNTH) > $(OUT)/synth.log 2>&1 || { tail -20 $(OUT)/synth.log; exit 1; }
	$(OPENROAD) -python flow/cell_counts.py > $(OUT)/cell_counts.log 2>&1 || { tail -20 $(OUT)/cell_counts.log; exit 1; }
	cat $(OUT)/synth_units.txt

$(OUT)/floorplan.stamp: $(OUT)/synth.v FORCE
	$(call stamp,$< flow/floorplan.py $(KIT_FILES) flow/settings.mk,)

$(OUT)/floorplan.def: $(OUT)/floorplan.stamp
	$(OPENROAD) -python flow/floorplan.py > $(OUT)/floorplan.log 2>&1 || { tail -20 $(OUT)/floorplan.log; exit 1; }
	grep -E '^(outline|core|utilization)' $(OUT)/floorplan.log

$(OUT)/scan.stamp: $(OUT)/floorplan.def FORCE
	$(call stamp,$< flow/scan.tcl $(LAYOUT_SCRIPTS) $(KIT_FILES),$(RUN_LAYOUT))

$(OUT)/scan.def: $(OUT)/scan.stamp
	$(RUN_LAYOUT) flow/scan.tcl > $(OUT)/scan.log 2>&1 || { tail -20 $(OUT)/scan.log; exit 1; }

$(OUT)/pdn.stamp: $(OUT)/scan.def FORCE
	$(call stamp,$< flow/pdn.tcl $(LAYOUT_SCRIPTS) $(KIT_FILES),$(RUN_LAYOUT))

$(OUT)/pdn.def: $(OUT)/pdn.stamp
	$(RUN_LAYOUT) flow/pdn.tcl > $(OUT)/pdn.log 2>&1 || { tail -20 $(OUT)/pdn.log; exit 1; }

$(OUT)/place.stamp: $(OUT)/pdn.def FORCE
	$(call stamp,$< flow/place.tcl $(SDC_FUNC) $(LAYOUT_SCRIPTS) $(KIT_FILES),$(RUN_LAYOUT))

$(OUT)/place.def: $(OUT)/place.stamp
	$(RUN_LAYOUT) flow/place.tcl > $(OUT)/place.log 2>&1 || { tail -20 $(OUT)/place.log; exit 1; }

$(OUT)/repair.stamp: $(OUT)/place.def FORCE
	$(call stamp,$< flow/repair.tcl $(SDC_FUNC) $(LAYOUT_SCRIPTS) $(KIT_FILES),$(RUN_LAYOUT))

$(OUT)/repair.def: $(OUT)/repair.stamp
	$(RUN_LAYOUT) flow/repair.tcl > $(OUT)/repair.log 2>&1 || { tail -20 $(OUT)/repair.log; exit 1; }
	cat $(OUT)/repair_summary.txt

$(OUT)/repair.v: $(OUT)/repair.def

# Layout after repair, outside CI
.PHONY: channels stitch cts grt route final gds check-clock layout
channels: $(OUT)/channels.def
stitch: $(OUT)/stitch.def
cts: $(OUT)/cts.def
grt: $(OUT)/grt.def
route: $(OUT)/route.def
final: $(OUT)/final.def
gds: $(OUT)/final.gds
layout: final gds check-clock

PYTHON_EXE ?= python3

$(OUT)/channels.stamp: $(OUT)/repair.def FORCE
	$(call stamp,$< flow/channels.tcl flow/layout.tcl $(SDC_FUNC) $(LAYOUT_SCRIPTS) $(KIT_FILES),$(RUN_LAYOUT))

$(OUT)/channels.def: $(OUT)/channels.stamp
	$(RUN_LAYOUT) flow/channels.tcl > $(OUT)/channels.log 2>&1 || { tail -20 $(OUT)/channels.log; exit 1; }
	cat $(OUT)/channels_summary.txt

$(OUT)/stitch.stamp: $(OUT)/channels.def FORCE
	$(call stamp,$< flow/stitch.tcl flow/layout.tcl $(SDC_FUNC) $(LAYOUT_SCRIPTS) $(KIT_FILES),$(RUN_LAYOUT))

$(OUT)/stitch.def: $(OUT)/stitch.stamp
	$(RUN_LAYOUT) flow/stitch.tcl > $(OUT)/stitch.log 2>&1 || { tail -20 $(OUT)/stitch.log; exit 1; }
	cat $(OUT)/stitch_summary.txt

$(OUT)/cts.stamp: $(OUT)/stitch.def FORCE
	$(call stamp,$< flow/cts.tcl flow/layout.tcl $(SDC_FUNC) $(LAYOUT_SCRIPTS) $(KIT_FILES),$(RUN_LAYOUT) $(CTS_TOOL_OPTIONS))

$(OUT)/cts.def: $(OUT)/cts.stamp
	$(RUN_LAYOUT) flow/cts.tcl > $(OUT)/cts.log 2>&1 || { tail -20 $(OUT)/cts.log; exit 1; }
	cat $(OUT)/cts_summary.txt

$(OUT)/grt.stamp: $(OUT)/cts.def FORCE
	$(call stamp,$< flow/grt.tcl flow/layout.tcl $(SDC_FUNC) $(LAYOUT_SCRIPTS) $(KIT_FILES),$(RUN_LAYOUT))

$(OUT)/grt.def: $(OUT)/grt.stamp
	$(RUN_LAYOUT) flow/grt.tcl > $(OUT)/grt.log 2>&1 || { tail -20 $(OUT)/grt.log; exit 1; }
	cat $(OUT)/grt_summary.txt

$(OUT)/route.stamp: $(OUT)/grt.def FORCE
	$(call stamp,$< $(OUT)/grt.guide flow/route.tcl flow/layout.tcl $(SDC_FUNC) $(LAYOUT_SCRIPTS) $(KIT_FILES),$(RUN_LAYOUT))

$(OUT)/route.def: $(OUT)/route.stamp
	$(RUN_LAYOUT) flow/route.tcl > $(OUT)/route.log 2>&1 || { tail -20 $(OUT)/route.log; exit 1; }
	cat $(OUT)/route_summary.txt

$(OUT)/final.stamp: $(OUT)/route.def FORCE
	$(call stamp,$< flow/finish.tcl flow/layout.tcl $(SDC_FUNC) $(LAYOUT_SCRIPTS) $(KIT_FILES) $(RCX_RULES),$(RUN_LAYOUT))

$(OUT)/final.def: $(OUT)/final.stamp
	$(RUN_LAYOUT) flow/finish.tcl > $(OUT)/final.log 2>&1 || { tail -20 $(OUT)/final.log; exit 1; }
	cat $(OUT)/final_summary.txt

$(OUT)/final.odb $(OUT)/final.v: $(OUT)/final.def

$(OUT)/gds.stamp: $(OUT)/final.def FORCE
	$(call stamp,$< flow/gds.py $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(GDS_LAYER_MAP) $(GDS_FILES),$(PYTHON_EXE))

$(OUT)/final.gds: $(OUT)/gds.stamp
	$(PYTHON_EXE) flow/gds.py > $(OUT)/gds.log 2>&1 || { tail -20 $(OUT)/gds.log; exit 1; }
	tail -1 $(OUT)/gds.log

# Insertion and skew after the tree and after routing, by our own script
CHECK_CLOCK_STAGES = cts final

check-clock: $(foreach stage,$(CHECK_CLOCK_STAGES),$(OUT)/$(stage).def)
	for stage in $(CHECK_CLOCK_STAGES); do \
	    $(OPENROAD) -python flow/check_clock.py $(OUT)/$$stage.def --report $(OUT)/check_clock_$$stage.txt \
	        > $(OUT)/check_clock_$$stage.log 2>&1; status=$$?; \
	    grep -E '^(clk|reg_clk|check_clock):' $(OUT)/check_clock_$$stage.log; \
	    test $$status -eq 0 || exit 1; \
	done

# Checks
check-floorplan: $(OUT)/repair.def
	$(OPENROAD) -python flow/check_floorplan.py $(CHECK_ARGS)

check-constraints: $(OUT)/repair.def
	for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	    SDC=$$sdc $(RUN_LAYOUT) flow/check_constraints.tcl > $(OUT)/check_constraints.log 2>&1 || \
	    { tail -20 $(OUT)/check_constraints.log; exit 1; }; \
	    tail -1 $(OUT)/check_constraints.log; \
	done

picture: runs/$(DESIGN_NAME)_place.png runs/$(DESIGN_NAME)_final.png

runs/$(DESIGN_NAME)_place.png: $(OUT)/repair.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(OUT)/picture.log 2>&1

runs/$(DESIGN_NAME)_final.png: $(OUT)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(OUT)/picture_final.log 2>&1

ci-flow: repair check-constraints check-floorplan $(EQUIV_TARGET)

# Row netlist, the copies as black boxes
ROW_OUT = build/sts_che_row
ROW_RTL_FILES = rtl/sts_che.sv rtl/sts_che_row.sv
ROW_SDC_FUNC = constraints/sts_che_row_func.sdc
export ROW_OUT ROW_RTL_FILES ROW_SDC_FUNC
export ROW_DIR = $(ROW_OUT)

synth-row: $(ROW_OUT)/synth.v

$(ROW_OUT)/synth.stamp: FORCE
	$(call stamp,$(ROW_RTL_FILES) $(ROW_SDC_FUNC) tools/synth_row.tcl $(KIT_FILES),)

$(ROW_OUT)/synth.v: $(ROW_OUT)/synth.stamp
	$(RUN_SYNTH_ROW) > $(ROW_OUT)/synth.log 2>&1 || { tail -20 $(ROW_OUT)/synth.log; exit 1; }

# Sign-off runs that CI makes, each into its own folder
SIGNOFF_OUT = build/signoff
.PHONY: model-check signoff-function signoff-function-row signoff-early signoff-early-row ci

model-check:
	python3 -m pytest -q -p no:cacheprovider model

signoff-function:
	signoff run signoff/sts_che.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_sts_che

signoff-function-row:
	signoff run signoff/sts_che_row.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_sts_che_row

signoff-early: $(OUT)/repair.def
	signoff run signoff/sts_che.toml --early $(OUT)/repair.def --out $(SIGNOFF_OUT)/early_sts_che

signoff-early-row: $(ROW_OUT)/synth.v
	signoff run signoff/sts_che_row.toml --early $(ROW_OUT)/synth.v --out $(SIGNOFF_OUT)/early_sts_che_row

# Every CI check runs even when an earlier one fails; the last line counts them.
# Release 1.1's bench, coverage and mutants run in make signoff, not here,
# to keep CI near 20 minutes; its row's bench and both early checks stay.
CI_CHECKS = model-check readout-proof readout-proof-with-bist signoff-function signoff-function-row ci-flow signoff-early signoff-early-row \
    signoff-function-row-eco signoff-early-eco signoff-early-row-eco \
    signoff-function-lp signoff-early-lp signoff-function-row-lp signoff-early-row-lp

ci:
	@$(MAKE) --no-print-directory steps STEPS='$(CI_CHECKS)'

FORCE:

# Hand-off views of sts_che, the row of four copies and its seam timing
# check, outside CI
VIEWS_OUT = build/views
HANDOFF_OUT = build/handoff
ROW_CHECK_OUT = $(ROW_OUT)/check
ROW_THREADS = 4
RUN_ROW_LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -threads $(ROW_THREADS) -exit
LAYOUT_OUT ?= $(OUT)
VIEW_SOURCE ?= $(LAYOUT_OUT)/final.def
VIEW_CORNERS = slow typical fast
export VIEWS_OUT

# Library corner of each role. The kit's SRAM views stop at -55 C, not -40 C.
CORNER_slow = slow_1p08V_125C
CORNER_typical = typ_1p20V_25C
CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typical = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_$(1)).lib \
    $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(macro)_$(SRAM_CORNER_$(1)).lib)

.PHONY: views row check-row handoff
.PRECIOUS: $(VIEWS_OUT)/sts_che_%.lib $(VIEWS_OUT)/sts_che_%.spef $(ROW_CHECK_OUT)/seams_%.spef
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/sts_che_$(corner).lib) $(VIEWS_OUT)/sts_che.lef
	python3 flow/check_views.py $(foreach corner,$(VIEW_CORNERS),--$(corner) $(VIEWS_OUT)/sts_che_$(corner).lib)

# The views' constraints are the functional ones without driving cells,
# which the model writer would count into every arc.
$(VIEWS_OUT)/sts_che_views.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	{ echo "# Generated from $< without its driving cells"; grep -v '^set_driving_cell' $<; } > $@

# One session for each corner. The flow platform has one set of extraction
# rules, so every corner is extracted with it.
$(VIEWS_OUT)/sts_che_%.lib: $(VIEW_SOURCE) $(VIEWS_OUT)/sts_che_views.sdc flow/view_lib.tcl
	VIEW_CORNER=$* VIEW_LIB_FILES="$(call corner_libs,$*)" VIEW_RULES=$(RCX_RULES) VIEW_DEF=$(VIEW_SOURCE) \
	    VIEW_SDC=$(VIEWS_OUT)/sts_che_views.sdc $(RUN_ROW_LAYOUT) flow/view_lib.tcl > $(VIEWS_OUT)/sts_che_$*.log 2>&1 || \
	    { tail -20 $(VIEWS_OUT)/sts_che_$*.log; exit 1; }
	grep -E '^(parasitics|clock-to-output)' $(VIEWS_OUT)/sts_che_$*.log

$(VIEWS_OUT)/sts_che_%.spef: $(VIEWS_OUT)/sts_che_%.lib ;

$(VIEWS_OUT)/sts_che.lef: $(VIEW_SOURCE) flow/view_lef.tcl
	@mkdir -p $(@D)
	VIEW_DEF=$(VIEW_SOURCE) $(RUN_ROW_LAYOUT) flow/view_lef.tcl > $(VIEWS_OUT)/sts_che_lef.log 2>&1 || \
	    { tail -20 $(VIEWS_OUT)/sts_che_lef.log; exit 1; }

# The row, from the hand-off set alone: DEF from the copies' LEF, GDS
# from their GDS
row: $(ROW_OUT)/final.def $(ROW_OUT)/final.gds

$(ROW_OUT)/final.def: $(HANDOFF_OUT)/sts_che.lef $(ROW_OUT)/synth.v flow/row.tcl
	ROW_MACRO_LEF=$< ROW_NETLIST=$(ROW_OUT)/synth.v $(RUN_ROW_LAYOUT) flow/row.tcl > $(ROW_OUT)/row.log 2>&1 || \
	    { tail -20 $(ROW_OUT)/row.log; exit 1; }
	cat $(ROW_OUT)/seams.txt

$(ROW_OUT)/final.gds: $(ROW_OUT)/final.def $(HANDOFF_OUT)/sts_che.gds flow/gds.py flow/check_seams.py
	OUT=$(ROW_OUT) DESIGN_NAME=sts_che_row MACRO_LEFS=$(abspath $(HANDOFF_OUT)/sts_che.lef) \
	    GDS_FILES=$(abspath $(HANDOFF_OUT)/sts_che.gds) \
	    $(PYTHON_EXE) flow/gds.py > $(ROW_OUT)/gds.log 2>&1 || { tail -20 $(ROW_OUT)/gds.log; exit 1; }
	$(PYTHON_EXE) flow/check_seams.py $@ --copy sts_che --top sts_che_row

# The kit's DRC deck on strips across every seam and along the row's
# edges, because the sign-off command reads the copies as black boxes
ROW_DRC_OUT = $(ROW_OUT)/drc
ROW_DRC_THREADS = 12
.PHONY: check-row-drc
check-row-drc: $(ROW_OUT)/final.gds flow/check_row_drc.py
	rm -rf $(ROW_DRC_OUT)
	$(PYTHON_EXE) flow/check_row_drc.py $< --out $(ROW_DRC_OUT) --threads $(ROW_DRC_THREADS)

# Seam paths at each corner, from the views and flat from the copies'
# netlist and parasitics, with the seam nets joined across the copies
check-row: $(foreach corner,$(VIEW_CORNERS),$(ROW_CHECK_OUT)/views_$(corner).tsv $(ROW_CHECK_OUT)/flat_$(corner).tsv)
	python3 flow/check_row.py $(ROW_CHECK_OUT) --corners $(VIEW_CORNERS) > $(ROW_CHECK_OUT)/summary.txt; \
	    status=$$?; cat $(ROW_CHECK_OUT)/summary.txt; exit $$status

$(ROW_CHECK_OUT)/views_%.tsv: $(VIEWS_OUT)/sts_che_%.lib $(ROW_OUT)/synth.v $(ROW_SDC_FUNC) flow/check_row.tcl
	@mkdir -p $(@D)
	ROW_CORNER=$* ROW_METHOD=views ROW_LIB_FILES="$(call corner_libs,$*)" ROW_VIEW=$< ROW_NETLIST=$(ROW_OUT)/synth.v \
	    ROW_SDC=$(ROW_SDC_FUNC) ROW_CHECK_OUT=$(ROW_CHECK_OUT) $(RUN_ROW_LAYOUT) flow/check_row.tcl > $(ROW_CHECK_OUT)/views_$*.log 2>&1 || \
	    { tail -20 $(ROW_CHECK_OUT)/views_$*.log; exit 1; }

$(ROW_CHECK_OUT)/seams_%.spef: $(VIEWS_OUT)/sts_che_%.spef flow/seam_spef.py
	@mkdir -p $(@D)
	python3 flow/seam_spef.py $< $@

$(ROW_CHECK_OUT)/flat_%.tsv: $(VIEWS_OUT)/sts_che_%.spef $(ROW_CHECK_OUT)/seams_%.spef $(LAYOUT_OUT)/final.v $(ROW_OUT)/synth.v \
    $(ROW_SDC_FUNC) flow/check_row.tcl
	@mkdir -p $(@D)
	ROW_CORNER=$* ROW_METHOD=flat ROW_LIB_FILES="$(call corner_libs,$*)" COPY_NETLIST=$(LAYOUT_OUT)/final.v COPY_SPEF=$< \
	    SEAM_SPEF=$(ROW_CHECK_OUT)/seams_$*.spef ROW_NETLIST=$(ROW_OUT)/synth.v ROW_SDC=$(ROW_SDC_FUNC) ROW_CHECK_OUT=$(ROW_CHECK_OUT) \
	    $(RUN_ROW_LAYOUT) flow/check_row.tcl > $(ROW_CHECK_OUT)/flat_$*.log 2>&1 || \
	    { tail -20 $(ROW_CHECK_OUT)/flat_$*.log; exit 1; }

# Hand-off constraints: plain SDC for each mode and corner, with the port
# delays resolved on the routed layout, and their check against the
# layout's own timing. The hand-off side reads only the hand-off set and
# the kit's Liberty, in the open timer.
HANDOFF_SDC_OUT = build/handoff_sdc
HANDOFF_MODES = func shift
HANDOFF_CASES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
RUN_TIMER = openroad -no_init -no_splash -threads $(ROW_THREADS) -exit
RUN_HANDOFF_TIMER = sta -no_init -no_splash -threads $(ROW_THREADS) -exit
HANDOFF_SDCS = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_SDC_OUT)/sts_che_$(case).sdc)
HANDOFF_SDC_INPUTS = $(VIEW_SOURCE) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/sts_che_$(corner).spef) $(SDC_FUNC) $(SDC_SHIFT)
case_mode = $(word 1,$(subst _, ,$(1)))
case_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: check-handoff check-lef
$(HANDOFF_SDC_OUT)/sts_che_%.sdc: $(HANDOFF_SDC_INPUTS) flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_MODE=$(call case_mode,$*) HANDOFF_CORNER=$(CORNER_$(call case_corner,$*)) \
	    HANDOFF_SOURCE_SDC=constraints/$(DESIGN_NAME)_$(call case_mode,$*).sdc HANDOFF_SDC=$@ \
	    HANDOFF_LIB_FILES="$(call corner_libs,$(call case_corner,$*))" HANDOFF_DEF=$(VIEW_SOURCE) \
	    HANDOFF_SPEF=$(VIEWS_OUT)/sts_che_$(call case_corner,$*).spef $(RUN_TIMER) flow/handoff_sdc.tcl \
	    > $(HANDOFF_SDC_OUT)/sts_che_$*.log 2>&1 || { tail -20 $(HANDOFF_SDC_OUT)/sts_che_$*.log; exit 1; }
	grep '^reference' $(HANDOFF_SDC_OUT)/sts_che_$*.log

check-handoff: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_SDC_OUT)/layout_$(case).tsv $(HANDOFF_SDC_OUT)/handoff_$(case).tsv)
	python3 flow/check_handoff_sdc.py $(HANDOFF_SDC_OUT) --modes $(HANDOFF_MODES) --corners $(VIEW_CORNERS) \
	    > $(HANDOFF_SDC_OUT)/summary.txt; status=$$?; cat $(HANDOFF_SDC_OUT)/summary.txt; exit $$status

$(HANDOFF_SDC_OUT)/layout_%.tsv: $(HANDOFF_SDC_INPUTS) flow/check_handoff_sdc.tcl
	@mkdir -p $(@D)
	CHECK_METHOD=layout CHECK_TABLE=$@ CHECK_LIB_FILES="$(call corner_libs,$(call case_corner,$*))" \
	    CHECK_DEF=$(VIEW_SOURCE) CHECK_SPEF=$(VIEWS_OUT)/sts_che_$(call case_corner,$*).spef \
	    CHECK_SDC=constraints/$(DESIGN_NAME)_$(call case_mode,$*).sdc \
	    $(RUN_TIMER) flow/check_handoff_sdc.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

$(HANDOFF_SDC_OUT)/handoff_%.tsv: $(HANDOFF_OUT)/SHA256SUMS flow/check_handoff_sdc.tcl
	@mkdir -p $(@D)
	CHECK_METHOD=handoff CHECK_TABLE=$@ CHECK_LIB_FILES="$(call corner_libs,$(call case_corner,$*))" \
	    CHECK_NETLIST=$(HANDOFF_OUT)/sts_che.v CHECK_SPEF=$(HANDOFF_OUT)/sts_che_$(CORNER_$(call case_corner,$*)).spef \
	    CHECK_SDC=$(HANDOFF_OUT)/sts_che_$(call case_mode,$*)_$(CORNER_$(call case_corner,$*)).sdc \
	    $(RUN_HANDOFF_TIMER) flow/check_handoff_sdc.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

# Clock insertion at each corner for the integration notes, on the
# parasitics that the macro's sign-off run extracted
INSERTION_OUT = build/clock_insertion
INSERTION_SPEF_DIR = $(SIGNOFF_OUT)/sts_che/parasitics
.PHONY: clock-insertion
clock-insertion: $(LAYOUT_OUT)/final.def $(SDC_FUNC) flow/clock_insertion.tcl
	@mkdir -p $(INSERTION_OUT)
	$(foreach corner,$(VIEW_CORNERS),INSERTION_CORNER=$(CORNER_$(corner)) INSERTION_OUT=$(INSERTION_OUT) \
	    INSERTION_LIB_FILES="$(call corner_libs,$(corner))" INSERTION_DEF=$(LAYOUT_OUT)/final.def \
	    INSERTION_SPEF=$(INSERTION_SPEF_DIR)/$(CORNER_$(corner)).spef INSERTION_SDC=$(SDC_FUNC) \
	    $(RUN_TIMER) flow/clock_insertion.tcl > $(INSERTION_OUT)/$(CORNER_$(corner)).log 2>&1 || \
	    { tail -20 $(INSERTION_OUT)/$(CORNER_$(corner)).log; exit 1; };)
	cat $(foreach corner,$(VIEW_CORNERS),$(INSERTION_OUT)/$(CORNER_$(corner)).tsv)

# The hand-off LEF against the hand-off GDS: size, pins and obstructions
check-lef: $(HANDOFF_OUT)/sts_che.lef $(HANDOFF_OUT)/sts_che.gds flow/check_lef.py
	$(PYTHON_EXE) flow/check_lef.py $(HANDOFF_OUT)/sts_che.lef $(HANDOFF_OUT)/sts_che.gds --threads $(ROW_THREADS)

# What chip integration receives, with Liberty and SPEF named by corner
handoff: $(HANDOFF_OUT)/SHA256SUMS

$(HANDOFF_OUT)/sts_che.lef $(HANDOFF_OUT)/sts_che.gds: $(HANDOFF_OUT)/SHA256SUMS ;

$(HANDOFF_OUT)/SHA256SUMS: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/sts_che_$(corner).lib) $(VIEWS_OUT)/sts_che.lef \
    $(LAYOUT_OUT)/final.gds $(LAYOUT_OUT)/final.v $(HANDOFF_SDCS)
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)
	cp $(LAYOUT_OUT)/final.gds $(HANDOFF_OUT)/sts_che.gds
	cp $(LAYOUT_OUT)/final.v $(HANDOFF_OUT)/sts_che.v
	cp $(VIEWS_OUT)/sts_che.lef $(HANDOFF_OUT)/sts_che.lef
	$(foreach case,$(HANDOFF_CASES),cp $(HANDOFF_SDC_OUT)/sts_che_$(case).sdc \
	    $(HANDOFF_OUT)/sts_che_$(call case_mode,$(case))_$(CORNER_$(call case_corner,$(case))).sdc;)
	$(foreach corner,$(VIEW_CORNERS),cp $(VIEWS_OUT)/sts_che_$(corner).lib $(HANDOFF_OUT)/sts_che_$(CORNER_$(corner)).lib;)
	$(foreach corner,$(VIEW_CORNERS),cp $(VIEWS_OUT)/sts_che_$(corner).spef $(HANDOFF_OUT)/sts_che_$(CORNER_$(corner)).spef;)
	cd $(HANDOFF_OUT) && sha256sum * > SHA256SUMS && cat SHA256SUMS

# Full sign-off: every level from a clean checkout to GDS, the sign-off
# command on each, and our own checks. Release 1.0's steps come first. The
# steps of 1.1 (an ECO on the 1.0 layout) and of 1.2 (a new layout) then run
# side by side, each with its log in build/signoff/, after their shared
# sources are made. Every step runs even when an earlier one fails, and the
# last line counts them all. The views come before the macro's run, whose
# faults check damages a copy of them.
BASE_SIGNOFF_STEPS = layout check-floorplan equivalence power-sources reset-state scan-shift views \
    signoff-macro clock-insertion synth-row handoff check-handoff check-lef row check-row-drc check-row signoff-row

.PHONY: power-sources signoff-macro signoff-row signoff

power-sources: $(OUT)/final.def
	python3 flow/power_sources.py $(OUT)/final.def signoff/sts_che.power.toml
	git diff --quiet -- signoff/sts_che.power.toml || \
	    { echo "signoff/sts_che.power.toml changed with the layout: commit it"; exit 1; }

signoff-macro:
	signoff run signoff/sts_che.toml --out $(SIGNOFF_OUT)/sts_che

signoff-row:
	signoff run signoff/sts_che_row.toml --out $(SIGNOFF_OUT)/sts_che_row

# Release runs of all six levels, the three releases side by side, each
# macro beside its row. The macros must pass. The rows' verdicts are
# printed, since their open items (signoff/pending) bar them from a release.
RELEASE_PAIRS = sts_che:sts_che_row sts_che_eco1:sts_che_row_eco1 sts_che_lp:sts_che_row_lp
.PHONY: release
release: extra-sources
	@mkdir -p $(SIGNOFF_OUT)
	@jobs=""; \
	for pair in $(RELEASE_PAIRS); do \
	    macro=$${pair%%:*}; row=$${pair##*:}; \
	    echo "signoff run signoff/$$row.toml --release, and signoff/$$macro.toml --release"; \
	    for level in $$macro $$row; do \
	        signoff run signoff/$$level.toml --release --out $(SIGNOFF_OUT)/release_$$level \
	            > $(SIGNOFF_OUT)/release_$$level.log 2>&1 & jobs="$$jobs $$!"; \
	    done; \
	done; \
	for job in $$jobs; do wait $$job; done; \
	status=0; \
	for pair in $(RELEASE_PAIRS); do \
	    macro=$${pair%%:*}; row=$${pair##*:}; \
	    tail -1 $(SIGNOFF_OUT)/release_$$macro.log; tail -1 $(SIGNOFF_OUT)/release_$$row.log; \
	    tail -1 $(SIGNOFF_OUT)/release_$$macro.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	exit $$status

# make steps STEPS='...' runs a list of steps and writes its count to
# STEPS_COUNT; make ci runs CI's list, make signoff the three releases'.
.PHONY: steps signoff-sources
steps:
	@passed=0; failed=0; \
	for step in $(STEPS); do \
	    echo "== $$step  $$(date -u +%H:%M:%S)"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	$(if $(STEPS_COUNT),echo "$$passed $$failed" > $(STEPS_COUNT);) \
	test $$failed -eq 0

signoff-sources:
	$(MAKE) --no-print-directory eco-sources lp-sources extra-sources

signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/steps_*.count; \
	$(MAKE) --no-print-directory steps STEPS='$(BASE_SIGNOFF_STEPS)' STEPS_COUNT=$(SIGNOFF_OUT)/steps_1.0.count; \
	$(MAKE) --no-print-directory signoff-sources || echo "0 1" > $(SIGNOFF_OUT)/steps_sources.count; \
	echo "== release 1.1 and release 1.2 side by side: $(SIGNOFF_OUT)/steps_1.1.log and steps_1.2.log"; \
	$(MAKE) --no-print-directory steps STEPS='$(ECO_SIGNOFF_STEPS)' STEPS_COUNT=$(SIGNOFF_OUT)/steps_1.1.count \
	    > $(SIGNOFF_OUT)/steps_1.1.log 2>&1 & eco_job=$$!; \
	$(MAKE) --no-print-directory steps STEPS='$(LP_SIGNOFF_STEPS)' STEPS_COUNT=$(SIGNOFF_OUT)/steps_1.2.count \
	    > $(SIGNOFF_OUT)/steps_1.2.log 2>&1; \
	wait $$eco_job; \
	cat $(SIGNOFF_OUT)/steps_1.1.log $(SIGNOFF_OUT)/steps_1.2.log; \
	passed=0; failed=0; \
	for part in 1.0 1.1 1.2; do \
	    if [ -f $(SIGNOFF_OUT)/steps_$$part.count ]; then read p f < $(SIGNOFF_OUT)/steps_$$part.count; \
	    else p=0; f=1; echo "release $$part: no count of its steps"; fi; \
	    echo "release $$part: $$p passed, $$f failed"; \
	    passed=$$((passed + p)); failed=$$((failed + f)); \
	done; \
	if [ -f $(SIGNOFF_OUT)/steps_sources.count ]; then echo "FAILED signoff-sources"; failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release 1.1, the ECO on the 1.0 layout
include flow/eco.mk

# Release 1.2, the clock-gated new layout
include flow/lp.mk
include flow/extra.mk
include flow/readout.mk
include flow/readout_proof.mk
