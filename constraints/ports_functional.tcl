# Functional port budgets

# Drive every input and load every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set sample [at_mean_arrival smp_clk]
set core [at_mean_arrival core_clk]

# Reference in and out, west and east
set ref_in [get_ports {s_ref_tdata[*] s_ref_tvalid m_ref_tready}]
set ref_out [get_ports {s_ref_tready m_ref_tdata[*] m_ref_tvalid}]
set_input_delay {*}$sample -max $budget_ref $ref_in
set_input_delay {*}$sample -min 0 $ref_in
set_output_delay {*}$sample -max $budget_ref $ref_out
set_output_delay {*}$sample -min 0 $ref_out

# Observation in, west
set obs_in [get_ports {s_obs_tdata[*] s_obs_tvalid}]
set obs_out [get_ports s_obs_tready]
set_input_delay {*}$sample -max $budget_obs $obs_in
set_input_delay {*}$sample -min 0 $obs_in
set_output_delay {*}$sample -max $budget_obs $obs_out
set_output_delay {*}$sample -min 0 $obs_out

# Coefficient write stream, east
set coef_in [get_ports m_coef_ready]
set coef_out [get_ports {m_coef_addr[*] m_coef_data[*] m_coef_last m_coef_valid}]
set_input_delay {*}$core -max 430 $coef_in
set_input_delay {*}$core -min 0 $coef_in
set_output_delay {*}$core -max 430 $coef_out
set_output_delay {*}$core -min 0 $coef_out

# Configuration in and out, north
set cfg_in [get_ports {s_cfg_data[*] s_cfg_valid m_cfg_ready}]
set cfg_out [get_ports {s_cfg_ready m_cfg_data[*] m_cfg_valid}]
set_input_delay {*}$core -max 470 $cfg_in
set_input_delay {*}$core -min 0 $cfg_in
set_output_delay {*}$core -max 470 $cfg_out
set_output_delay {*}$core -min 0 $cfg_out
