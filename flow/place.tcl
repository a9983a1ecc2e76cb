# Placement

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/floorplan.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold each pass-through stage in a band of its channel at the height of the reference pins, so
# that every hop stays short. The placer keeps other cells out of such a band, so it stays small.
source $::env(FLOW_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height 32.0
set pin_y {}
foreach port {s_ref_tvalid m_ref_tvalid} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set band_low [expr {round(([tcl::mathop::+ {*}$pin_y] / 2.0 - $band_height / 2.0) * $dbu)}]
set band_high [expr {$band_low + round($band_height * $dbu)}]
set stage 0
foreach channel {west capture lanes_low lanes_high east} {
    lassign $region($channel) x_low x_high
    set guide [odb::dbRegion_create $block pass_stage_$stage]
    odb::dbBox_create $guide [expr {round($x_low * $dbu)}] $band_low [expr {round($x_high * $dbu)}] $band_high
    set members [odb::dbGroup_create $guide pass_stage_$stage]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match u_pass.u_stage_$stage.* [$inst getName]]} {
            $members addInst $inst
            incr count
        }
    }
    puts "place: pass-through stage $stage, $count cells, held in the $channel channel"
    incr stage
}

# Spread the cells, weighting late nets
global_placement -timing_driven -density 0.62

# Stitch sixteen chains, none mixing the two roots or ending on a first synchronizer stage
set scan_chains 16
set scan_no_tail {*_sync*.u_stage1}
source [file dirname [info script]]/scan_stitch.tcl

# Put the sample mux beside the sample clock pins
set pin_box [[lindex [[$block findBTerm smp_a_clk] getBPins] 0] getBBox]
set x [$pin_box xMin]
set y [expr {[[$block getCoreArea] yMin] + 4 * 270}]
foreach inst [$block getInsts] {
    if {[string match u_clk.u_smp_mux.u_* [$inst getName]] || [string match u_clk.u_smp_scan_mux.* [$inst getName]]} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}

# Buffer the ports, then repair slew, load and fanout. The test ports are under case analysis in
# the main mode, which would leave them without port buffers and scan_en without a buffer tree,
# so the case analysis is lifted for these two steps and the constraints are read again after.
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
buffer_ports

# Buffer the tester clock by hand, since port buffering leaves clock inputs alone
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets scan_clk] -buffer_name scan_clk_buffer \
    -net_name scan_clk_buffered -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27}]]
estimate_parasitics -placement
repair_design
read_sdc $::env(FLOW_SDC)

# Repair setup on the placed netlist
repair_timing -setup
detailed_placement

check_placement -verbose
report_design_area

# Save the placed design
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $flow_dir/placed.odb
write_def $flow_dir/placed.def
write_verilog $flow_dir/placed.v
