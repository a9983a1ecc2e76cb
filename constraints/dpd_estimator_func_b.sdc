# dpd_estimator mode B (491.52 MHz sample clock)

set constraints_dir [file dirname [info script]]

# Select the sample source
set sample_source smp_b_clk
set sample_uncertainty 61.1
set stopped_gate u_clk.u_smp_mux.u_gate_a.u_icg

# Set the sample-clock budgets
set budget_ref 820
set budget_obs 1020

source $constraints_dir/clocks_functional.tcl
source $constraints_dir/ports_functional.tcl
source $constraints_dir/crossings.tcl
source $constraints_dir/derates.tcl
