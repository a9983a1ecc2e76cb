# Clock trees

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/placed.odb
source [file dirname [info script]]/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires on M5, where the tree is routed, instead of the platform's average layer
set_wire_rc -clock -layer M5

# Take the memories' clock pins off the tree while it is built. The builder would give them a
# separate macro tree that is balanced on its own, and hold between the memories and their
# registers would then need hundreds of buffers.
set block [ord::get_db_block]
set memory_pins {}
set memory_leaves [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set sinks {}
            foreach other [$net getITerms] {
                set master [[$other getInst] getMaster]
                if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
                    continue
                }
                lappend sinks [$other getInst]
            }
            lappend memory_pins [list $iterm $sinks]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $memory_pins] memory clock pins held off the tree"

# Build the trees from the fastest buffers, which keep the insertion within its limits. The skew
# bound keeps the builder from spending skew on timing.
set clock_buffers $::env(FLOW_CLOCK_BUFFERS)
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
    -max_skew 40 -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Hang each memory on the leaf of the register nearest to its clock pin, so that it is clocked
# with the registers that feed it
foreach entry $memory_pins {
    lassign $entry iterm sinks
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e12
    foreach inst $sinks {
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $inst
        }
    }
    if {$nearest eq ""} {
        error "cts: no register found beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set name [[$iterm getInst] getName]
    if {[dict exists $memory_leaves $name]} {
        set nearest [lindex [dict get $memory_leaves $name] 0 1]
    }
    set leaf [[$nearest findITerm CLK] getNet]
    $iterm connect $leaf
    dict lappend memory_leaves $name [list $iterm $nearest]
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName], [format %.1f [expr {$best / 1000.0}]] um from [$nearest getName]"
}

# Give each memory a buffer of its own on that leaf. A memory's clock pin and its wire on the
# leaf itself slowed the edges of every register there past the clock slew limit.
set dbu [$block getDbUnitsPerMicron]
dict for {name entries} $memory_leaves {
    set pins [lmap entry $entries {get_pins $name/[[[lindex $entry 0] getMTerm] getName]}]
    lassign [[lindex $entries 0 1] getLocation] x y
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pins -buffer_name memory_clock \
        -net_name memory_clock -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Count the port budgets from the built tree, then repair setup and hold on it
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Save the tree stage
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $flow_dir/cts_functional.odb
