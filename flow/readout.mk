# Readout tests around bist_en on the 1.2 sources, with and without the readout repair

READOUT_OUT = build/readout
READOUT_TESTS = bist_held_header bist_held_middle bist_held_last bist_overrun_sweep
READOUT_INCLUDES = tests/readout/readout_bist_tests.svh

# Every test must fail on the RTL without the repair, so that we know it
# catches the fault. A test that passes there is reported by name.
READOUT_UNREPAIRED_FAILS = bist_held_header bist_held_middle bist_held_last bist_overrun_sweep

.PHONY: readout-sources readout-bench-lp readout-bench-unrepaired readout-gates-lp readout-gates-lp-final

# The release bench with our tests, patched as the extra bench is
$(READOUT_OUT)/lp/sts_che_readout_tb.sv: tests/readout/sts_che_readout_tb.patch $(LP_SRC)/applied
	$(call extra_patch,$(LP_SRC)/tb/sts_che_tb.sv)

$(READOUT_OUT)/unrepaired/sts_che_readout_tb.sv: tests/readout/sts_che_readout_tb.patch $(LP_UNREPAIRED_SRC)/applied
	$(call extra_patch,$(LP_UNREPAIRED_SRC)/tb/sts_che_tb.sv)

readout-sources: $(READOUT_OUT)/lp/sts_che_readout_tb.sv $(READOUT_OUT)/unrepaired/sts_che_readout_tb.sv

# RTL builds
READOUT_VERILATOR = $(BENCH_VERILATOR) -Itests/readout
READOUT_UNREPAIRED_RTL = $(patsubst $(LP_SRC)/%,$(LP_UNREPAIRED_SRC)/%,$(LP_RTL_FILES))
READOUT_UNREPAIRED_MODELS = tb/cells/sg13g2_slgcp_1.v $(BENCH_SRAM_CORES) $(LP_UNREPAIRED_SRC)/tb/sram_models.sv

$(READOUT_OUT)/lp/top/sts_che_readout_tb: $(READOUT_OUT)/lp/sts_che_readout_tb.sv $(READOUT_INCLUDES)
	@mkdir -p $(@D)
	$(READOUT_VERILATOR) --top-module sts_che_readout_tb -Mdir $(@D) -o $(@F) $(LP_SRC)/tb/sram_rules.sv $< \
	    $(LP_RTL_FILES) $(LP_BENCH_MODELS) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

$(READOUT_OUT)/unrepaired/top/sts_che_readout_tb: $(READOUT_OUT)/unrepaired/sts_che_readout_tb.sv $(READOUT_INCLUDES)
	@mkdir -p $(@D)
	$(READOUT_VERILATOR) --top-module sts_che_readout_tb -Mdir $(@D) -o $(@F) $(LP_UNREPAIRED_SRC)/tb/sram_rules.sv $< \
	    $(READOUT_UNREPAIRED_RTL) $(READOUT_UNREPAIRED_MODELS) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

# RTL runs, one line a test, logs beside each build
readout-bench-lp: BENCH_OUT = $(READOUT_OUT)/lp
readout-bench-lp: $(READOUT_OUT)/lp/top/sts_che_readout_tb
	$(call bench_runs,$<,$(READOUT_TESTS))

readout-unrepaired-%: BENCH_OUT = $(READOUT_OUT)/unrepaired
readout-unrepaired-%: $(READOUT_OUT)/unrepaired/top/sts_che_readout_tb
	$(call bench_runs,$<,$*)

readout-bench-unrepaired: $(READOUT_OUT)/unrepaired/top/sts_che_readout_tb
	@failed=""; passed=""; \
	for test in $(READOUT_UNREPAIRED_FAILS); do \
	    if $(MAKE) --no-print-directory readout-unrepaired-$$test; then passed="$$passed $$test"; \
	    else failed="$$failed $$test"; fi; \
	done; \
	echo "failed on the unrepaired RTL, as they must:$${failed:- none}"; \
	if [ -n "$$passed" ]; then echo "readout-bench-unrepaired FAIL, passed on the unrepaired RTL:$$passed"; exit 1; fi

# Gate-level runs in four states on the netlist that READOUT_NETLIST names,
# as the extra bench runs them
READOUT_NETLIST ?=

readout_gates = $(call sim_gates,sts_che_readout_tb,-Itests/readout $(LP_SRC)/tb/sram_rules.sv $< $(READOUT_NETLIST) \
    $(EXTRA_GATE_MODELS) $(LP_SRC)/tb/sram_models.sv)

readout-gates-lp: BENCH_OUT = $(READOUT_OUT)/gates_lp
readout-gates-lp: $(READOUT_OUT)/lp/sts_che_readout_tb.sv $(READOUT_INCLUDES)
	@test -n "$(READOUT_NETLIST)" -a -f "$(READOUT_NETLIST)" || \
	    { echo "$@ FAIL netlist '$(READOUT_NETLIST)' does not exist, set READOUT_NETLIST"; exit 1; }
	@mkdir -p $(BENCH_OUT)
	@echo "netlist $(READOUT_NETLIST)"
	$(call bench_runs,$(readout_gates),$(READOUT_TESTS))

readout-gates-lp-final:
	$(MAKE) --no-print-directory READOUT_NETLIST=$(LP_OUT)/final.v readout-gates-lp

# The sign-off runs of release 1.2 read the repaired copy
extra-sources: $(READOUT_OUT)/lp/sts_che_readout_tb.sv
