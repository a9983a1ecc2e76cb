# Functional clocks

# Define the source clocks
create_clock -name core_clk -period 851 [get_ports core_clk]
create_clock -name smp_a_clk -period 1017 [get_ports smp_a_clk]
create_clock -name smp_b_clk -period 2034 [get_ports smp_b_clk]
set_clock_uncertainty -setup 25.6 [get_clocks core_clk]
set_clock_uncertainty -setup 30.6 [get_clocks smp_a_clk]
set_clock_uncertainty -setup 61.1 [get_clocks smp_b_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk smp_a_clk smp_b_clk}]

# Hold the test controls in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]
set_case_analysis 0 [get_ports scan_clk]

# Stop the unused sample source at its gate. Only the enable of the unused side is held, because a
# constant 1 on a kit clock-gate enable passes no rising edge in the timer and the used side's
# gating check must stay timed.
set_case_analysis 0 [get_pins $stopped_gate/ENA]

# Name the sample root after the mux. Both source clocks stay defined so that the mux's own
# synchronizers are timed, and the generated clock lets every mode use one sample clock name.
create_generated_clock -name smp_clk -source [get_ports $sample_source] -master_clock $sample_source \
    -combinational [get_pins u_clk.u_smp_mux.u_or/Y]
set_clock_uncertainty -setup $sample_uncertainty [get_clocks smp_clk]
set_clock_uncertainty -hold 8 [get_clocks smp_clk]
