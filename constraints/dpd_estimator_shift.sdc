# dpd_estimator scan shift

set constraints_dir [file dirname [info script]]

# Define the tester clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Keep the sample sources defined, since the mux's own synchronizers and gates run on them
create_clock -name smp_a_clk -period 1017 [get_ports smp_a_clk]
create_clock -name smp_b_clk -period 2034 [get_ports smp_b_clk]
set_clock_uncertainty -setup 300 [get_clocks {smp_a_clk smp_b_clk}]
set_clock_uncertainty -hold 8 [get_clocks {smp_a_clk smp_b_clk}]

# Put every root on the tester clock, with the core source idle
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports core_clk]

# Drive every input and load every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Time every data port against the tester
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set data_in [get_ports {s_ref_tdata[*] s_ref_tvalid m_ref_tready s_obs_tdata[*] s_obs_tvalid m_coef_ready
    s_cfg_data[*] s_cfg_valid m_cfg_ready scan_in[*]}]
set_input_delay {*}$tester -max 3000 $data_in
set_input_delay {*}$tester -min 0 $data_in
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# The resets are asynchronous to the tester clock and enter only through their synchronizers, so
# they are bounded instead of timed against a clock.
set_max_delay 851 -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n}]

# The mux's select reaches its synchronizers on the two sample sources from a register on the
# tester clock, so these paths are bounded like any other crossing.
set_max_delay 851 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {smp_a_clk smp_b_clk}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {smp_a_clk smp_b_clk}]

# The gate enables return to the roots, which run on the tester clock, through two-flop synchronizers.
set_max_delay 851 -ignore_clock_latency -from [get_clocks {smp_a_clk smp_b_clk}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {smp_a_clk smp_b_clk}] -to [get_clocks scan_clk]

# The two sample sources meet only in the mux's synchronizers.
set_max_delay 851 -ignore_clock_latency -from [get_clocks smp_a_clk] -to [get_clocks smp_b_clk]
set_false_path -hold -from [get_clocks smp_a_clk] -to [get_clocks smp_b_clk]
set_max_delay 851 -ignore_clock_latency -from [get_clocks smp_b_clk] -to [get_clocks smp_a_clk]
set_false_path -hold -from [get_clocks smp_b_clk] -to [get_clocks smp_a_clk]

source $constraints_dir/derates.tcl
