# Testbench builds and runs, from the project's root

BENCH_OUT := build/bench
BENCH_PERIOD_NS := 8.012
BENCH_TESTS := workload drift edges reset_compute reset_register registers bist backpressure
BENCH_ROW_TESTS := row ports

BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_SRAM_CORES := \
  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_MODELS := \
  tb/cells/sg13g2_slgcp_1.v \
  $(BENCH_SRAM_CORES) \
  $(BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# The top-level bench takes the SRAM models with pin monitors in place of the kit's macro files.
BENCH_TOP_MODELS := tb/cells/sg13g2_slgcp_1.v $(BENCH_SRAM_CORES) tb/sram_models.sv

# RTL file lists come from the design descriptions
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
BENCH_RTL := $(call bench_files,designs/sts_che.json)
BENCH_ROW_RTL := $(call bench_files,designs/sts_che_row.json)

# The SRAM models need FUNCTIONAL, or they expect timing checks that the simulator does not run.
BENCH_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -DFUNCTIONAL --build-jobs 2

$(BENCH_OUT)/top/sts_che_tb: tb/sram_rules.sv tb/sts_che_tb.sv $(BENCH_RTL) $(BENCH_TOP_MODELS)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --top-module sts_che_tb -Mdir $(@D) -o $(@F) $^ > $(@D)/build.log 2>&1 || \
	  { tail -n 30 $(@D)/build.log; exit 1; }

$(BENCH_OUT)/row/sts_che_row_tb: tb/sts_che_row_tb.sv $(BENCH_ROW_RTL) $(BENCH_MODELS)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --top-module sts_che_row_tb -Mdir $(@D) -o $(@F) $^ > $(@D)/build.log 2>&1 || \
	  { tail -n 30 $(@D)/build.log; exit 1; }

# One run per test. A run passes when its last line before the simulator's own report is
# BENCH PASS and it printed no BENCH FAIL.
define bench_runs
	@failed=0; total_start=$$(date +%s.%N); \
	for test in $(2); do \
	  log=$(BENCH_OUT)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(1) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^ *$$' | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    printf '%-16s pass %6.2f s\n' $$test $$seconds; \
	  else \
	    printf '%-16s FAIL %6.2f s  %s\n' $$test $$seconds "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log || echo "$$verdict")"; \
	    failed=1; \
	  fi; \
	  grep -h '^FIGURE ' $$log || true; \
	done; \
	printf 'total %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed
endef

.PHONY: bench bench-row

bench: $(BENCH_OUT)/top/sts_che_tb
	$(call bench_runs,$<,$(BENCH_TESTS))

bench-row: $(BENCH_OUT)/row/sts_che_row_tb
	$(call bench_runs,$<,$(BENCH_ROW_TESTS))

# Four-state reset check on the RTL and scan shift on the stitched netlist
include tools/sim.mk

VERIF_OUT := build/verif
SCAN_NETLIST ?= build/sts_che/final.v
SCAN_CHAIN_LIST ?= build/sts_che/scan_chains.txt

CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODELS := $(CELL_VERILOG)/sg13g2_stdcell.v $(CELL_VERILOG)/sg13g2_udp.v $(filter $(BENCH_SRAM)/%,$(BENCH_MODELS))

# A run passes when the simulator exits 0, reports no error, and the last
# line of the log is NAME PASS.
define verif_run
	@mkdir -p $(VERIF_OUT)
	@start=$$(date +%s.%N); \
	$(1) > $(2) 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -v -E '$(SIM_REPORT_DETAIL)' $(2) || true; \
	verdict=$$(grep -v '^ *$$' $(2) | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$verdict" = "$(3) PASS" ] && ! grep -q -E '$(SIM_ERROR_PATTERN)' $(2); then \
	  printf '%s pass %.2f s\n' '$(3)' $$seconds; \
	else \
	  printf '%s FAIL %.2f s, exit %d, log %s\n' '$(3)' $$seconds $$code $(2); \
	  exit 1; \
	fi
endef

.PHONY: reset-state scan-shift

RESET_STATE_BENCH ?= tb/reset_state_tb.sv

reset-state: $(RESET_STATE_BENCH) $(BENCH_RTL) $(BENCH_MODELS)
	$(call verif_run,$(call sim_rtl,reset_state_tb,$^),$(VERIF_OUT)/reset_state.log,RESET STATE)

# The check fails when the netlist or the chain list is missing, so that a
# layout without chains never passes it.
scan-shift: tb/scan_shift_tb.sv
	@for file in $(SCAN_NETLIST) $(SCAN_CHAIN_LIST); do \
	  test -f $$file || { echo "SCAN SHIFT FAIL $$file does not exist"; exit 1; }; \
	done
	$(call verif_run,$(call sim_gates,scan_shift_tb,$< $(SCAN_NETLIST) $(GATE_MODELS),+chains=$(SCAN_CHAIN_LIST)),$(VERIF_OUT)/scan_shift.log,SCAN SHIFT)
