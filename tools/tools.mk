# Tool commands for the flow: gatesyn for synthesis, laypnr for the layout
# stages (it runs OpenROAD's Tcl), eqcheck for equivalence.

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
EQUIV_TOOL = eqcheck

# Synthesis runs the script in tools/ with the settings in its environment.
RUN_SYNTH = $(SYNTH_TOOL) --run-record $(OUT)/synth.run.json tools/synth.tcl

# A layout stage runs one Tcl script of flow/ on a pinned thread count.
RUN_LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -threads $(NUM_CORES) -exit

# The tree builder spends skew on setup timing unless its own skew bound
# is given, and the early SRAM clock needs that skew.
CTS_TOOL_OPTIONS = -max_skew $(CTS_MAX_SKEW)
export CTS_TOOL_OPTIONS

# Equivalence of the last netlist of the flow against the RTL, with the scan
# enable held at 0 and the scan outputs taken off both sides. The checker
# refuses paths through links and inputs in its own folder, so it runs in
# the real build folder with its inputs one level down.
EQUIV_DIR = $(OUT)/equivalence
EQUIV_NETLIST ?= $(OUT)/repair.v
EQUIV_CLOCKS = clk reg_clk
EQUIV_HELD = scan_en
EQUIV_REMOVED = scan_out
EQUIV_WALL = 3000

comma := ,
empty :=
space := $(empty) $(empty)
equiv_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

.PHONY: equivalence
EQUIV_TARGET = equivalence
equivalence: $(EQUIV_DIR)/passed

$(OUT)/equivalence.stamp: $(EQUIV_NETLIST) $(OUT)/synth.v FORCE
	$(call stamp,$(EQUIV_NETLIST) $(OUT)/synth.v $(RTL_FILES) $(SLOW_LIB_FILES) tools/eqcheck.yaml tools/eqcheck_netlist.py,$(EQUIV_CLOCKS) $(EQUIV_HELD) $(EQUIV_REMOVED) $(EQUIV_WALL))

$(EQUIV_DIR)/passed: $(OUT)/equivalence.stamp
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	    $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	python3 tools/eqcheck_netlist.py --remove $(EQUIV_REMOVED) -- $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(OUT)/synth_stages $(EQUIV_DIR)/in/stages
	sed -e "s|@TOP@|$(DESIGN_NAME)|g" \
	    -e "s|@LIBS@|$(call equiv_list,$(realpath $(SLOW_LIB_FILES)))|" \
	    -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" \
	    -e "s|@HELD@|$(EQUIV_HELD)|" -e "s|@THREADS@|$(NUM_CORES)|" -e "s|@WALL@|$(EQUIV_WALL)|" \
	    tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; \
	    status=$$?; tail -5 check.log; echo "$(EQUIV_TOOL) exit $$status"; test $$status -eq 0
	touch $@

# The row's netlist: the copies stay black boxes.
RUN_SYNTH_ROW = $(SYNTH_TOOL) --run-record $(ROW_OUT)/synth.run.json tools/synth_row.tcl

# Release 1.2 against release 1.1, both from their sources. The 1.2 RTL is
# synthesized into the step's own folder, and that netlist is proved against
# a reference of the 1.1 RTL. Scan enable and test mode are held at 0.
LP_RTL_EQUIV_DIR = build/eq_lp_vs_eco
LP_RTL_EQUIV_HELD = scan_en test_mode
LP_RTL_EQUIV_THREADS = 4
LP_RTL_EQUIV_WALL = 1080
equiv_constants = $(subst :,: ,$(subst $(space),$(comma)$(space),$(foreach item,$(1),$(item):0)))

.PHONY: lp-rtl-equivalence
lp-rtl-equivalence: eco-sources lp-sources
	rm -rf $(LP_RTL_EQUIV_DIR)
	mkdir -p $(LP_RTL_EQUIV_DIR)/synth $(LP_RTL_EQUIV_DIR)/in
	SYNTH_DIR=$(LP_RTL_EQUIV_DIR)/synth SYNTH_THREADS=$(LP_RTL_EQUIV_THREADS) RTL_FILES="$(LP_RTL_FILES)" \
	    $(SYNTH_TOOL) --run-record $(LP_RTL_EQUIV_DIR)/synth/synth.run.json tools/synth.tcl \
	    > $(LP_RTL_EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(LP_RTL_EQUIV_DIR)/synth.log; exit 1; }
	$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	    $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) \
	    --findings $(LP_RTL_EQUIV_DIR)/in/ref.findings -o $(LP_RTL_EQUIV_DIR)/in/ref.v $(ECO_RTL_FILES) \
	    > $(LP_RTL_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(LP_RTL_EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck_netlist.py --remove $(EQUIV_REMOVED) -- $(LP_RTL_EQUIV_DIR)/synth/synth.v $(LP_RTL_EQUIV_DIR)/in/net.v
	cp -r $(LP_RTL_EQUIV_DIR)/synth/synth_stages $(LP_RTL_EQUIV_DIR)/in/stages
	sed -e "s|@TOP@|$(DESIGN_NAME)|g" \
	    -e "s|@LIBS@|$(call equiv_list,$(realpath $(SLOW_LIB_FILES)))|" \
	    -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" \
	    -e "s|@HELD@|$(call equiv_constants,$(LP_RTL_EQUIV_HELD))|" \
	    -e "s|@THREADS@|$(LP_RTL_EQUIV_THREADS)|" -e "s|@WALL@|$(LP_RTL_EQUIV_WALL)|" \
	    tools/eqcheck_releases.yaml > $(LP_RTL_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(LP_RTL_EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; \
	    status=$$?; tail -5 check.log; echo "$(EQUIV_TOOL) exit $$status"; test $$status -eq 0
