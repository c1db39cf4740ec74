# Netlist of the row, with the hardened copy left as a black box, run as: gatesyn tools/synth_row.tcl
set out $::env(ROW_DIR)
set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# The row owns no cells, so only the copies' ports are read.
read_rtl -top sts_che_row -blackbox sts_che {*}$::env(ROW_RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(ROW_SDC_FUNC)

synthesize
report_cell_usage > $out/synth_cells.rpt
write_netlist $out/synth.v
