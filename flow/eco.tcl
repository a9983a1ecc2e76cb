# Repair on the routed design

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/$::env(FLOW_ECO_FROM).odb
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Lift the scan enable's case analysis in shift, as for the shift repair after the tree
if {$::env(FLOW_ECO_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Repair on extracted parasitics, routing each round again
source $::env(FLOW_HOOKS)/routed_repair.tcl

# Save the repaired design
write_db $flow_dir/$::env(FLOW_ECO_TO).odb
