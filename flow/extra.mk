# Extra full-scale bench on the 1.1 and 1.2 sources, and its macro tests on routed netlists

EXTRA_OUT = build/extra
EXTRA_CASES = $(EXTRA_OUT)/cases
EXTRA_TESTS = full_scale_parts full_scale_ignored loop_gains count_saturation
EXTRA_INCLUDES = tests/extra/full_scale_tests.svh tests/extra/survivor_tests.svh
EXTRA_ROW_TESTS = row_full_scale

.PHONY: extra-cases extra-sources extra-bench-eco extra-bench-lp extra-row-eco extra-row-lp
.PHONY: extra-gates-eco extra-gates-lp extra-gates-row-eco extra-gates-row-lp

# The cases of both releases come from the 1.1 model, because 1.2 must
# match 1.1 bit for bit.
extra-cases: $(EXTRA_CASES)/written

$(EXTRA_CASES)/written: $(ECO_SRC)/applied tests/extra/extra_cases.py
	rm -rf $(EXTRA_CASES)
	mkdir -p $(EXTRA_CASES)
	python3 tests/extra/extra_cases.py --model $(ECO_SRC)/model --out $(EXTRA_CASES)
	touch $@

# The release benches pick their test in an initial block that fails any
# name it does not know, so each release's bench is copied here with a
# small patch that adds our tests and points it at our cases.
extra_patch = mkdir -p $(@D) && patch --quiet --fuzz=0 -o - $(1) < $< > $@

$(EXTRA_OUT)/eco1/sts_che_extra_tb.sv: tests/extra/sts_che_extra_tb.patch $(ECO_SRC)/applied
	$(call extra_patch,$(ECO_SRC)/tb/sts_che_tb.sv)

$(EXTRA_OUT)/eco1/sts_che_row_extra_tb.sv: tests/extra/sts_che_row_extra_tb.patch $(ECO_SRC)/applied
	$(call extra_patch,$(ECO_SRC)/tb/sts_che_row_tb.sv)

$(EXTRA_OUT)/lp/sts_che_extra_tb.sv: tests/extra/sts_che_extra_tb.patch $(LP_SRC)/applied
	$(call extra_patch,$(LP_SRC)/tb/sts_che_tb.sv)

$(EXTRA_OUT)/lp/sts_che_row_extra_tb.sv: tests/extra/sts_che_row_extra_tb.patch $(LP_SRC)/applied
	$(call extra_patch,$(LP_SRC)/tb/sts_che_row_tb.sv)

# What the sign-off runs of the extra bench read
extra-sources: $(EXTRA_CASES)/written $(foreach release,eco1 lp,$(EXTRA_OUT)/$(release)/sts_che_extra_tb.sv \
    $(EXTRA_OUT)/$(release)/sts_che_row_extra_tb.sv)

# RTL builds, as the release benches are built
EXTRA_VERILATOR = $(BENCH_VERILATOR) -Itests/extra
ECO_ROW_BENCH_RTL = $(call bench_files,designs/sts_che_row_eco1.json)
LP_ROW_BENCH_RTL = $(call bench_files,designs/sts_che_row_lp.json)

$(EXTRA_OUT)/eco1/top/sts_che_extra_tb: $(EXTRA_OUT)/eco1/sts_che_extra_tb.sv $(EXTRA_INCLUDES)
	@mkdir -p $(@D)
	$(EXTRA_VERILATOR) --top-module sts_che_extra_tb -Mdir $(@D) -o $(@F) $(ECO_SRC)/tb/sram_rules.sv $< \
	    $(ECO_RTL_FILES) $(ECO_BENCH_MODELS) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

$(EXTRA_OUT)/lp/top/sts_che_extra_tb: $(EXTRA_OUT)/lp/sts_che_extra_tb.sv $(EXTRA_INCLUDES)
	@mkdir -p $(@D)
	$(EXTRA_VERILATOR) --top-module sts_che_extra_tb -Mdir $(@D) -o $(@F) $(LP_SRC)/tb/sram_rules.sv $< \
	    $(LP_RTL_FILES) $(LP_BENCH_MODELS) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

$(EXTRA_OUT)/eco1/row/sts_che_row_extra_tb: $(EXTRA_OUT)/eco1/sts_che_row_extra_tb.sv tests/extra/row_full_scale_test.svh
	@mkdir -p $(@D)
	$(EXTRA_VERILATOR) --top-module sts_che_row_extra_tb -Mdir $(@D) -o $(@F) $< $(ECO_ROW_BENCH_RTL) $(BENCH_MODELS) \
	    > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

$(EXTRA_OUT)/lp/row/sts_che_row_extra_tb: $(EXTRA_OUT)/lp/sts_che_row_extra_tb.sv tests/extra/row_full_scale_test.svh
	@mkdir -p $(@D)
	$(EXTRA_VERILATOR) --top-module sts_che_row_extra_tb -Mdir $(@D) -o $(@F) $< $(LP_ROW_BENCH_RTL) $(BENCH_MODELS) \
	    > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

# RTL runs, one line a test, logs beside each build
extra-bench-eco: BENCH_OUT = $(EXTRA_OUT)/eco1
extra-bench-eco: $(EXTRA_OUT)/eco1/top/sts_che_extra_tb $(EXTRA_CASES)/written
	$(call bench_runs,$<,$(EXTRA_TESTS))

extra-bench-lp: BENCH_OUT = $(EXTRA_OUT)/lp
extra-bench-lp: $(EXTRA_OUT)/lp/top/sts_che_extra_tb $(EXTRA_CASES)/written
	$(call bench_runs,$<,$(EXTRA_TESTS))

extra-row-eco: BENCH_OUT = $(EXTRA_OUT)/eco1
extra-row-eco: $(EXTRA_OUT)/eco1/row/sts_che_row_extra_tb $(EXTRA_CASES)/written
	$(call bench_runs,$<,$(EXTRA_ROW_TESTS))

extra-row-lp: BENCH_OUT = $(EXTRA_OUT)/lp
extra-row-lp: $(EXTRA_OUT)/lp/row/sts_che_row_extra_tb $(EXTRA_CASES)/written
	$(call bench_runs,$<,$(EXTRA_ROW_TESTS))

# Gate-level runs in four states, on the macro netlist that EXTRA_NETLIST
# names, with the kit's cells. The macro tests take our SRAM models with
# their monitors, and the row places the netlist four times with the kit's
# SRAM models, as its RTL bench does. The simulator builds the bench anew
# for every test.
EXTRA_NETLIST ?=
EXTRA_GATE_MODELS = $(filter $(CELL_VERILOG)/%,$(GATE_MODELS)) $(BENCH_SRAM_CORES)

extra_gates = $(call sim_gates,sts_che_extra_tb,-Itests/extra $(1)/tb/sram_rules.sv $< $(EXTRA_NETLIST) \
    $(EXTRA_GATE_MODELS) $(1)/tb/sram_models.sv)
extra_row_gates = $(call sim_gates,sts_che_row_extra_tb,-Itests/extra $< $(1)/rtl/sts_che_row.sv $(EXTRA_NETLIST) $(GATE_MODELS))

define extra_netlist
	@test -n "$(EXTRA_NETLIST)" -a -f "$(EXTRA_NETLIST)" || \
	    { echo "$@ FAIL netlist '$(EXTRA_NETLIST)' does not exist, set EXTRA_NETLIST"; exit 1; }
	@mkdir -p $(BENCH_OUT)
	@echo "netlist $(EXTRA_NETLIST)"
endef

extra-gates-eco: BENCH_OUT = $(EXTRA_OUT)/gates_eco1
extra-gates-eco: $(EXTRA_OUT)/eco1/sts_che_extra_tb.sv $(EXTRA_CASES)/written
	$(extra_netlist)
	$(call bench_runs,$(call extra_gates,$(ECO_SRC)),$(EXTRA_TESTS))

extra-gates-lp: BENCH_OUT = $(EXTRA_OUT)/gates_lp
extra-gates-lp: $(EXTRA_OUT)/lp/sts_che_extra_tb.sv $(EXTRA_CASES)/written
	$(extra_netlist)
	$(call bench_runs,$(call extra_gates,$(LP_SRC)),$(EXTRA_TESTS))

extra-gates-row-eco: BENCH_OUT = $(EXTRA_OUT)/gates_eco1
extra-gates-row-eco: $(EXTRA_OUT)/eco1/sts_che_row_extra_tb.sv $(EXTRA_CASES)/written
	$(extra_netlist)
	$(call bench_runs,$(call extra_row_gates,$(ECO_SRC)),$(EXTRA_ROW_TESTS))

extra-gates-row-lp: BENCH_OUT = $(EXTRA_OUT)/gates_lp
extra-gates-row-lp: $(EXTRA_OUT)/lp/sts_che_row_extra_tb.sv $(EXTRA_CASES)/written
	$(extra_netlist)
	$(call bench_runs,$(call extra_row_gates,$(LP_SRC)),$(EXTRA_ROW_TESTS))

# The gate-level runs of make signoff, on each release's routed netlist.
# The sign-off command runs the same tests on the RTL.
.PHONY: extra-gates-eco-final extra-gates-lp-final extra-gates-row-eco-final extra-gates-row-lp-final
extra-gates-eco-final:
	$(MAKE) --no-print-directory EXTRA_NETLIST=$(ECO_OUT)/final.v extra-gates-eco

extra-gates-lp-final:
	$(MAKE) --no-print-directory EXTRA_NETLIST=$(LP_OUT)/final.v extra-gates-lp

extra-gates-row-eco-final:
	$(MAKE) --no-print-directory EXTRA_NETLIST=$(ECO_OUT)/final.v extra-gates-row-eco

extra-gates-row-lp-final:
	$(MAKE) --no-print-directory EXTRA_NETLIST=$(LP_OUT)/final.v extra-gates-row-lp
