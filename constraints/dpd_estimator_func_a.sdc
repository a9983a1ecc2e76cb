# dpd_estimator mode A (983.04 MHz sample clock)

set constraints_dir [file dirname [info script]]

# Select the sample source
set sample_source smp_a_clk
set sample_uncertainty 30.6
set stopped_gate u_clk.u_smp_mux.u_gate_b.u_icg

# Set the sample-clock budgets
set budget_ref 410
set budget_obs 510

source $constraints_dir/clocks_functional.tcl
source $constraints_dir/ports_functional.tcl
source $constraints_dir/crossings.tcl
source $constraints_dir/derates.tcl
