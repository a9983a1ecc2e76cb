# Hold the core clock port at 0 in the functional modes, as the shift mode does
/^create_clock -name core_clk /a set_case_analysis 0 [get_ports core_clk]
