# Faults for our own checks of the release 1.2 row, each planted in a copy of the
# project and its build

# Seam timing from the views against flat timing. The slow view's
# east_segment_sync arc is 10% long, so the two differ by far more than
# the specification's 50 ps.
[[fault]]
name = "scaled_seam_arc"
build = "make -f Makefile -f tests/faults/faults.mk fault-seam-arc VIEWS_OUT=build/views_lp ROW_OUT=build/sts_che_row_lp VIEW_SOURCE=build/sts_che_lp/final.def"
command = "python3 flow/check_row.py build/sts_che_row_lp/check --corners slow typical fast"
says = "FAIL slow seam 0 segment_sync setup"
needs = ["build/views_lp/sts_che_slow.lib"]

# Metal at the seams of the row's GDS. Copy 1 stands one grid step north
# of its neighbours, so no rail meets across its two seams.
[[fault]]
name = "shifted_row_copy"
build = "python3 tests/faults/shift_row_copy.py build/sts_che_row_lp/final.gds"
command = "python3 flow/check_seams.py build/sts_che_row_lp/final.gds --copy sts_che --top sts_che_row"
says = "do not line up"
needs = ["build/sts_che_row_lp/final.gds"]

# Kit DRC across the seams. A Metal3 square under the minimum width sits
# across the second seam, where the command reads the copies as black
# boxes and only our own windowed run sees the copies' metal.
[[fault]]
name = "seam_sliver"
build = "python3 tests/faults/seam_sliver.py build/sts_che_row_lp/final.gds"
command = "python3 flow/check_row_drc.py build/sts_che_row_lp/final.gds --out build/sts_che_row_lp/drc_fault --threads 4 --windows seam_1"
says = "check_row_drc: FAIL"
needs = ["build/sts_che_row_lp/final.gds"]
