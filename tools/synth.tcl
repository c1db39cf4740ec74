# Synthesis of the macro at the slow corner, run as: gatesyn tools/synth.tcl
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Libraries, the SRAMs last because the first one sets the units
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# The clock gates are instantiated by che_clock_gate and the kit marks
# their cell dont_use, so we free that one cell and bar the rest by name.
unset_dont_use $::env(CLOCK_GATE_CELL)
set_dont_use $::env(DONT_USE_CELLS)

# Registers stay as written, with the polarity of the source, so that the
# register-by-register checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

synthesize -stages $out/synth_stages
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_netlist $out/synth.v
