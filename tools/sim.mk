# Simulator command lines for the four-state runs of tb/bench.mk

SIM_TOOL = poppy
SIM_THREADS = 2
SIM_SEED ?= 1

# FUNCTIONAL gives the SRAM models without their timing checks.
SIM_OPTIONS = sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
  --timescale 1ns/1ps -DFUNCTIONAL

# $(call sim_rtl,TOP,FILES,PLUSARGS) and $(call sim_gates,TOP,FILES,PLUSARGS).
# The gate-level run drops the cells' specify blocks. Every delay and limit
# in them is zero, so they could only turn a flop unknown when its data and
# clock change in the same time step.
sim_rtl = $(SIM_TOOL) $(SIM_OPTIONS) --top $(1) $(2) $(3)
sim_gates = $(SIM_TOOL) $(SIM_OPTIONS) -nospecify --top $(1) $(2) $(3)

# Error, failed assertion and $fatal lines, and the time line after each
SIM_ERROR_PATTERN = ^(ERROR|FATAL):
SIM_REPORT_DETAIL = ^ +Time:
