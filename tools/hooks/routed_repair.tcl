# Routed repair

# Repair setup, hold and limits on extracted parasitics, with a detailed route after each round
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min
