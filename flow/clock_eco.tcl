# Clock ECO on the routed design

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)
read_db $flow_dir/routed.odb

# Time the slow corner alone, at which the skew target is set
foreach lib [concat $::env(FLOW_LIBS) $::env(FLOW_CLOCK_SLOW_LIBS)] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Time the routed wires, which the timer reads back from the extracted SPEF
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/clock_eco_before.spef
read_spef $flow_dir/clock_eco_before.spef

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# In each domain whose skew is over the limit, find the registers that arrive more than the skew
# aim after the earliest one, and the clock gates behind which they sit
proc late_clock_drivers {skew_aim skew_limit} {
    set drivers [dict create]
    foreach clock {core_clk smp_clk} {
        set arrivals {}
        foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
            if {[get_property [$pin instance] is_memory]} {
                continue
            }
            lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
        }
        set arrivals [lsort -real -index 0 $arrivals]
        set earliest [lindex $arrivals 0 0]
        set late 0
        foreach entry [lreverse $arrivals] {
            lassign $entry time pin
            if {$time <= $earliest + $skew_aim || [lindex $arrivals end 0] <= $earliest + $skew_limit} {
                break
            }
            incr late
            set net [[sta::sta_to_db_pin $pin] getNet]
            for {set level 0} {$level < 3} {incr level} {
                set driver [driver_of $net]
                if {$driver eq ""} {
                    break
                }
                set inst [$driver getInst]
                if {[string match ICG* [[$inst getMaster] getName]]} {
                    if {![dict exists $drivers [$inst getName]]} {
                        dict set drivers [$inst getName] [list $clock $time $earliest]
                    }
                    break
                }
                if {![string match clkbuf* [$inst getName]]} {
                    break
                }
                set net [[$inst findITerm A] getNet]
            }
        }
        puts [format "clock eco: %s earliest %.1f ps at %s, latest %.1f ps at %s, skew %.1f ps, %d registers over %.0f ps" \
            $clock $earliest [get_full_name [lindex $arrivals 0 1]] [lindex $arrivals end 0] \
            [get_full_name [lindex $arrivals end 1]] [expr {[lindex $arrivals end 0] - $earliest}] $late $skew_aim]
    }
    return $drivers
}
set skew_aim $::env(FLOW_CLOCK_SKEW_AIM)
set skew_limit $::env(FLOW_CLOCK_SKEW_LIMIT)
set block [ord::get_db_block]
set late_drivers [late_clock_drivers $skew_aim $skew_limit]

# Tap each late register's clock gate one level higher on its tree, on the net that feeds its leaf
# buffer, where that leaves the gate's registers later than the earliest of their domain. The tree
# builder hangs a gate on a leaf like a register, so the gate and the buffers behind it came on top
# of a full leaf's insertion.
set nets {}
global_route -start_incremental
dict for {name entry} $late_drivers {
    lassign $entry clock latest earliest
    set gate [$block findInst $name]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set input [$gate findITerm CLK]
    set leaf_net [$input getNet]
    set leaf [driver_of $leaf_net]
    if {$leaf eq "" || ![string match clkbuf* [[$leaf getInst] getName]]} {
        continue
    }
    set feed_net [[[$leaf getInst] findITerm A] getNet]
    set feed [driver_of $feed_net]
    if {$feed eq ""} {
        continue
    }
    set gain [expr {[get_property [sta::db_to_sta_pin $input] arrival_max_rise]
        - [get_property [sta::db_to_sta_pin [[$leaf getInst] findITerm A]] arrival_max_rise]}]
    if {$latest - $gain < $earliest - 10.0} {
        puts [format "clock eco: %s kept on %s, since %.1f ps earlier would pass the earliest register by over 10 ps" \
            $name [$leaf_net getName] $gain]
        continue
    }
    $input disconnect
    $input connect $feed_net
    foreach net [list $leaf_net $feed_net] {
        if {$net ni $nets} {
            lappend nets $net
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    puts [format "clock eco: %s (%s) moved from %s to %s, about %.1f ps earlier" $name $clock [$leaf_net getName] [$feed_net getName] $gain]
}
puts "clock eco: [llength $nets] clock nets routed again"
global_route -end_incremental
detailed_route -output_drc $flow_dir/clock_eco_drc.rpt -verbose 1
check_placement -verbose

# Report and save
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/clock_eco_after.spef
read_spef $flow_dir/clock_eco_after.spef
late_clock_drivers $skew_aim $skew_limit
report_worst_slack -max
report_worst_slack -min
write_db $flow_dir/routed_clock.odb
