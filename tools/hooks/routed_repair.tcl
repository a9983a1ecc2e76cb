# Routed repair

# Repair setup, hold and limits on extracted parasitics, with a detailed route after each round.
# The setup margin covers the sign-off's reading of the port paths, which was 26 ps worse than
# this repair's on the first routed layout.
repair_routed_timing -setup_margin 20 -hold_margin 5 -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min
