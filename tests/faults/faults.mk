# Builds of the deliberate faults that the sign-off faults check plants in
# its copy of the project. Each damages a built file of the copy in place.
# Run from the root as make -f Makefile -f tests/faults/faults.mk TARGET.

FAULT_THREADS = 4
FAULT_OPENROAD = openroad -no_init -no_splash -threads $(FAULT_THREADS) -exit

.PHONY: fault-late-sram-clock fault-seam-arc

# One SRAM clock pin behind FAULT_DELAY_CELLS delay cells, in the DEF of
# FAULT_STAGE
FAULT_STAGE ?= cts
FAULT_DELAY_CELLS ?= 1
fault-late-sram-clock:
	$(FAULT_OPENROAD) -python tests/faults/late_sram_clock.py $(OUT)/$(FAULT_STAGE).def --count $(FAULT_DELAY_CELLS)

# The slow view's arc of one seam pin scaled, and the seam paths timed
# again from the views at that corner. The view's own sources are held
# old, so that make does not write it again.
fault-seam-arc:
	python3 tests/faults/scale_seam_arc.py $(VIEWS_OUT)/sts_che_slow.lib
	$(MAKE) -f Makefile -o $(VIEW_SOURCE) -o $(VIEWS_OUT)/sts_che_views.sdc -o flow/view_lib.tcl -o $(ROW_OUT)/synth.v \
	    $(ROW_CHECK_OUT)/views_slow.tsv
