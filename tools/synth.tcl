# Synthesis of dpd_estimator

set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Keep flops that have a scan twin
set_dont_use $::env(SYNTH_DONT_USE)

# Read the design
read_rtl -top $::env(DESIGN_TOP) -ignore_assertions {*}$::env(SYNTH_RTL)

# Keep every register as written, so that equivalence and the register checks pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Time against the main mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build, keeping the inner stages for the equivalence checker
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/dpd_estimator.v
report_cell_usage > $out_dir/cell_usage.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
