# Floorplan

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
source [file dirname [info script]]/libraries.tcl
read_verilog $::env(FLOW_NETLIST)
link_design dpd_estimator
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_PLAN)

# Swap in the scan flops before sizing counts them
set scan_exclude u_clk.*
source [file dirname [info script]]/scan_swap.tcl

# Make the die and rows from the plan
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
report_design_area

# Place each memory in its slot, found by its instance name
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
foreach slot $macro_slots {
    lassign $slot pattern x y orientation
    set found [lsearch -all -inline -glob $macros $pattern]
    if {[llength $found] != 1} {
        error "floorplan: $pattern matches [llength $found] memories: $found"
    }
    place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orientation -exact
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}

# Cut the rows around the memories and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block the halos for placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
        odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}

source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/power_grid.tcl

report_design_area
write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
