# Faults for our own checks of the ECO, planted in a copy of the project and
# its build, as for 1.0. The ECO builds no clock tree of its own (the 1.0
# tree is kept, and [frozen] holds it), so the late SRAM clock is planted
# after routing only.

# Clock insertion and skew after routing
[[fault]]
name = "late_sram_clock_final"
build = "make -f Makefile -f tests/faults/faults.mk OUT=build/sts_che_eco1 fault-late-sram-clock FAULT_STAGE=final"
command = "make NUM_CORES=4 -o build/sts_che_eco1/final.def eco-check-clock"
says = "check_clock: FAIL clk skew"
needs = ["build/sts_che_eco1/final.def"]

# Floorplan and scan targets
[[fault]]
name = "east_pin_off_its_offset"
build = "python3 tests/faults/move_pin.py build/sts_che_eco1/final.def east_segment_sync"
command = "make NUM_CORES=4 -o build/sts_che_eco1/final.def -o build/sts_che/scan.def eco-check-floorplan"
says = "MISS west_segment_sync and east_segment_sync at the same offset"
needs = ["build/sts_che_eco1/final.def", "build/sts_che/scan.def"]

# Liberty views of the ECO
[[fault]]
name = "slow_arcs_in_fast_view"
build = "python3 tests/faults/slow_arcs_in_fast_view.py --slow build/views_eco1/sts_che_slow.lib --fast build/views_eco1/sts_che_fast.lib"
command = "python3 flow/check_views.py --slow build/views_eco1/sts_che_slow.lib --typical build/views_eco1/sts_che_typical.lib --fast build/views_eco1/sts_che_fast.lib"
says = "fast arc is 1.00 of the slow one"
needs = ["build/views_eco1/sts_che_slow.lib", "build/views_eco1/sts_che_typical.lib", "build/views_eco1/sts_che_fast.lib"]

# Gate-level scan shift through the ECO's chains
[[fault]]
name = "cut_scan_chain"
build = "python3 tests/faults/cut_scan_chain.py build/sts_che_eco1/final.v build/sts_che_eco1/scan_chains.txt"
command = "make -o build/sts_che_eco1/final.def eco-scan-shift"
says = "SCAN SHIFT FAIL 1 of 8 chains"
needs = ["build/sts_che_eco1/final.v", "build/sts_che_eco1/scan_chains.txt"]

# Four-state reset of the patched RTL. The fault goes into the 1.0 RTL,
# and the ECO's patches are applied on top of it.
[[fault]]
patch = "tests/faults/readout_last_without_reset.patch"
command = "make eco-reset-state"
says = "RESET STATE FAIL readout_last is"
