# Shift-mode hold

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/cts_functional.odb
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Free scan_en for this repair only. A clock gate whose test enable is held at 1 passes no edge in
# the timer, so its registers would get no hold repair, while sign-off times them. The functional
# data paths are then repaired too, on the same tree.
unset_case_analysis [get_ports scan_en]

# Repair hold on the chains' shift paths
estimate_parasitics -placement
report_worst_slack -min
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
detailed_placement
check_placement -verbose

# Save the tree stage
estimate_parasitics -placement
report_worst_slack -min
write_db $flow_dir/cts.odb
