# Routed repair

# Repair setup, hold and limits on extracted parasitics, with a detailed route after each round.
# The setup margin covers the sign-off's reading of the port paths, which was 26 ps worse than
# this repair's on the first routed layout and 27.1 ps worse on run 030's (s_cfg_valid). Hold repair mends only the ends under its margin,
# since padding the ends that meet it cost 3,300 buffers a mode, and the margin keeps 10 ps at
# FF in the sign-off, which read up to 2.4 ps less than this repair (9.7 ps at a margin of 12).
repair_routed_timing -setup_margin 32 -hold_margin 14 -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min
