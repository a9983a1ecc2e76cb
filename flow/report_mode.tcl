# Placed timing in one mode

set flow_dir $::env(FLOW_DIR)
set mode $::env(FLOW_MODE)
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/placed.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

check_setup -verbose
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
puts "timing: $mode setup wns [format %.1f [worst_slack -max]] ps, tns [format %.0f [total_negative_slack -max]] ps"
