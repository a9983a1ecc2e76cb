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

# Size the configuration inputs' port buffers up before the repair, which routes them again, and
# keep the repair from sizing them back. Their wires run from the north pins into the sequencer,
# and the sign-off reads these port paths slower than the repair does: s_cfg_valid missed setup at
# SS by 3.7 ps in run 030 where the repair read +51.7 ps, and the repair's hold repair took the
# sized buffer back to BUFx2.
if {$::env(FLOW_ECO_MODE) eq "func_a"} {
    set resized 0
    foreach port [get_ports {s_cfg_data[*] s_cfg_valid m_cfg_ready}] {
        foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            if {[get_property $inst ref_name] eq "BUFx2_ASAP7_75t_R"} {
                replace_cell $inst BUFx6f_ASAP7_75t_R
                set_dont_touch $inst
                incr resized
            }
        }
    }
    puts "eco: $resized configuration port buffers sized up"
    detailed_placement
}

# Repair on extracted parasitics, routing each round again
source $::env(FLOW_HOOKS)/routed_repair.tcl

# Save the repaired design
write_db $flow_dir/$::env(FLOW_ECO_TO).odb
