# Port slack in one mode at one corner

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# Read the corner's cells, the layout and its parasitics. One corner is loaded a session, since with
# several the generated sample root's latency mixes them (slow data against a fast strobe).
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
puts "port slack: $mode at $corner with [file tail $::env(VIEWS_SDC)] and [file tail $::env(VIEWS_SPEF)]"

# Read the mode on the built tree, with the sign-off's analysis settings
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again. Once the SDC has asked for the mean clock arrival, the timer keeps each
# net's reduced model, which the SDC's later loads do not reach.
read_spef $::env(VIEWS_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write each port's worst setup and hold slack in ps, and the register that each budget counts from
set file [open $::env(VIEWS_REPORT) w]
puts $file "mode $mode corner $corner sdc [file tail $::env(VIEWS_SDC)]"
set clocks {}
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        puts $file [format "reference %s %s %s mean %.2f" $clock $corner $pin [mean_clock_arrival $clock]]
        lappend clocks $clock
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        dict set clock_ports [get_full_name $pin] 1
    }
}
set count 0
foreach name [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    set port [get_ports $name]
    if {[get_property $port direction] in {power ground}} {
        continue
    }
    if {[dict exists $clock_ports $name]} {
        set setup clock
        set hold clock
    } elseif {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        set setup constant
        set hold constant
    } else {
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
    }
    puts $file [format "port %s %s %s %s" $name [get_property $port direction] \
        [expr {[string is double -strict $setup] ? [format %.2f $setup] : $setup}] \
        [expr {[string is double -strict $hold] ? [format %.2f $hold] : $hold}]]
    incr count
}

# Write the rising-edge arrival of every register that could serve as a reference, midway between
# early and late as the helper measures it, so that the hand-off SDC can choose one register for
# both corners from sessions of one corner each
set registers 0
if {[llength $clocks]} {
    set macros [::clock_arrival::macros]
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in $macros} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        if {[::clock_arrival::active_edge $vertex] eq ""} {
            continue
        }
        dict for {clock by_corner} [::clock_arrival::at_vertex $vertex rise 1] {
            if {$clock in $clocks} {
                puts $file [format "register %s %s %.3f" $clock [get_full_name $pin] [sta::time_sta_ui [lindex $by_corner 1]]]
                incr registers
            }
        }
    }
}
puts $file end
close $file
puts "port slack: $count ports and $registers reference registers in $::env(VIEWS_REPORT)"
