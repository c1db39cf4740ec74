# Faults for our own checks of release 1.2, each planted in a copy of the
# project and its build, as for 1.0. The checks read the built files and
# run no layout stage.

# Clock insertion and skew, after the tree of the first 1.2 layout and
# after the routed repair. One SRAM clock pin hangs behind two delay cells,
# about 1.2 ns later than its neighbours, which the skew limit must catch.
# The 1.2 tree takes that pin 0.39 ns ahead of the latest register, so one
# cell, as at 1.0, left the skew at 0.583 ns after routing.
[[fault]]
name = "late_sram_clock_cts"
build = "make -f Makefile -f tests/faults/faults.mk OUT=build/sts_che_lp_start fault-late-sram-clock FAULT_STAGE=cts FAULT_DELAY_CELLS=2"
command = "make NUM_CORES=4 LP_CHECK_CLOCK_DEFS=build/sts_che_lp_start/cts.def lp-check-clock"
says = "check_clock: FAIL clk skew"
needs = ["build/sts_che_lp_start/cts.def"]

[[fault]]
name = "late_sram_clock_final"
build = "make -f Makefile -f tests/faults/faults.mk OUT=build/sts_che_lp fault-late-sram-clock FAULT_STAGE=final FAULT_DELAY_CELLS=2"
command = "make NUM_CORES=4 LP_CHECK_CLOCK_DEFS=build/sts_che_lp/final.def lp-check-clock"
says = "check_clock: FAIL clk skew"
needs = ["build/sts_che_lp/final.def"]

# Floorplan and scan targets. East_segment_sync leaves the offset of its
# west partner by one track, so that the next copy would not abut.
[[fault]]
name = "east_pin_off_its_offset"
build = "python3 tests/faults/move_pin.py build/sts_che_lp/final.def east_segment_sync"
command = "make NUM_CORES=4 lp-check-floorplan"
says = "MISS west_segment_sync and east_segment_sync at the same offset"
needs = ["build/sts_che_lp/final.def", "build/sts_che_lp_start/scan.def"]

# Liberty views. The fast view carries the slow corner's clock-to-output
# tables.
[[fault]]
name = "slow_arcs_in_fast_view"
build = "python3 tests/faults/slow_arcs_in_fast_view.py --slow build/views_lp/sts_che_slow.lib --fast build/views_lp/sts_che_fast.lib"
command = "python3 flow/check_views.py --slow build/views_lp/sts_che_slow.lib --typical build/views_lp/sts_che_typical.lib --fast build/views_lp/sts_che_fast.lib"
says = "fast arc is 1.00 of the slow one"
needs = ["build/views_lp/sts_che_slow.lib", "build/views_lp/sts_che_typical.lib", "build/views_lp/sts_che_fast.lib"]

# Gate-level scan shift through the 1.2 chains. One flop in the middle of
# chain 3 has its scan data input left open in the final netlist.
[[fault]]
name = "cut_scan_chain"
build = "python3 tests/faults/cut_scan_chain.py build/sts_che_lp/final.v build/sts_che_lp/scan_chains.txt"
command = "make lp-scan-shift"
says = "SCAN SHIFT FAIL 1 of 8 chains"
needs = ["build/sts_che_lp/final.v", "build/sts_che_lp/scan_chains.txt"]

# Four-state reset of the 1.2 RTL. The fault goes into the 1.0 RTL, and
# the 1.1 and 1.2 patches are applied on top of it.
[[fault]]
patch = "tests/faults/readout_last_without_reset.patch"
command = "make lp-reset-state"
says = "RESET STATE FAIL readout_last is"
