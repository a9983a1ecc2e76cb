# Routing

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/cts.odb
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Route globally and report the congestion
global_route -congestion_report_file $flow_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold on the global routes. The test ports' nets are repaired with their case
# analysis lifted, as at placement: the tree builder moves the scan muxes, which leaves long
# test_mode wires behind them. Hold repair here mends only the ends that miss its margin, since
# padding the ones that meet it narrowly took 4,119 buffers for 28 failing ends, and the repair
# on the routed design pads them on extracted wires.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(FLOW_SDC)
repair_timing -setup
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
source $::env(FLOW_HOOKS)/stage_options.tcl
repair_timing -hold -hold_margin 10 {*}$global_hold_options
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $flow_dir/global_route.odb
if {[info exists ::env(FLOW_GLOBAL_ONLY)]} {
    exit
}

# Route in detail
detailed_route -output_drc $flow_dir/route_drc.rpt -verbose 1
check_antennas
write_db $flow_dir/routed.odb
