# Port slack in one mode

set corners $::env(VIEWS_CORNERS)
set mode $::env(VIEWS_MODE)

# Read the cells of each corner, the netlist and its parasitics
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEWS_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_SPEF)
}
puts "port slack: $mode at [join $corners " and "] with [file tail $::env(VIEWS_SDC)]"

# Read the mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write each port's worst setup and hold slack over the corners in ps, and the registers that the
# budgets count from
set file [open $::env(VIEWS_REPORT) w]
puts $file "mode $mode corner [join $corners +] sdc [file tail $::env(VIEWS_SDC)]"
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        foreach corner $corners {
            puts $file [format "reference %s %s %s mean %.1f" $clock $corner $pin [mean_clock_arrival $clock $corner]]
        }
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
puts $file end
close $file
puts "port slack: $count ports in $::env(VIEWS_REPORT)"
