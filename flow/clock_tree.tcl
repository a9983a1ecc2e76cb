# Clock arrivals at one corner in one mode

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set domains {core_clk smp_clk}

# Read the corner's cells, the netlist and its parasitics
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_spef $::env(VIEWS_SPEF)
puts "clock tree: $corner $mode, [llength [get_cells *]] instances, parasitics from [file tail $::env(VIEWS_SPEF)]"

# Read the mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

# Latest path of the clock's rising edge to a pin, as its arrival in ps from the edge at the clock
# port and the path itself. The late derate is the SDC's own, and no reconvergence credit is taken.
# Inside the tree an inverting cell turns the edge, so a path through the tree searches both.
proc latest_path {pin clock {transitions rise}} {
    set edge [[sta::find_clock $clock] time rise]
    set latest ""
    set latest_path ""
    foreach transition $transitions {
        set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (\S+)\)} [$path tag] -> name kind] || $name ne $clock} {
                continue
            }
            if {$kind ne "prop"} {
                error "clock tree: $clock is not propagated at [get_full_name $pin]"
            }
            set time [expr {([$path arrival] - $edge) * 1e12}]
            if {$latest eq "" || $time > $latest} {
                set latest $time
                set latest_path $path
            }
        }
        $paths finish
    }
    return [list $latest $latest_path]
}

proc latest_rise {pin clock} {
    return [lindex [latest_path $pin $clock] 0]
}

# Write the tree path to a register to the log, one cell a line with its arrivals and fanout. A
# generated clock's path starts at the output of its source cell, so the master's latest path to
# that cell goes first.
proc log_clock_path {label pin clock} {
    set path [lindex [latest_path $pin $clock] 1]
    set steps [lmap step [lreverse [$path pins]] {list $step $clock}]
    set source [lindex $steps 0 0]
    if {![$source is_top_level_port] && [get_property $source direction] eq "output"} {
        set master_time ""
        foreach input [get_pins -of_objects [$source instance] -filter "direction == input"] {
            foreach master [all_clocks] {
                set master [get_property $master name]
                if {$master eq $clock} {
                    continue
                }
                lassign [latest_path $input $master {rise fall}] time master_path
                if {$time ne "" && ($master_time eq "" || $time > $master_time)} {
                    set master_time $time
                    set master_steps [lmap step [lreverse [$master_path pins]] {list $step $master}]
                }
            }
        }
        if {$master_time ne ""} {
            set steps [concat $master_steps $steps]
        }
    }
    puts "clock path: $label [get_full_name $pin]"
    set input_time ""
    foreach step $steps {
        lassign $step step_pin step_clock
        set time [lindex [latest_path $step_pin $step_clock {rise fall}] 0]
        if {[$step_pin is_top_level_port]} {
            puts [format "clock path:   %-48s %-22s %8s %8.1f" [get_full_name $step_pin] "($step_clock port)" "" $time]
        } elseif {[get_property $step_pin direction] eq "output"} {
            set loads [llength [sta::net_load_pins [$step_pin net]]]
            puts [format "clock path:   %-48s %-22s %8.1f %8.1f fanout %d" [get_full_name [$step_pin instance]] \
                [get_property [$step_pin instance] ref_name] $input_time $time $loads]
        } elseif {$step_pin eq $pin} {
            puts [format "clock path:   %-48s %-22s %8.1f" [get_full_name [$step_pin instance]] \
                [get_property [$step_pin instance] ref_name] $time]
        } else {
            set input_time $time
        }
    }
}

# Start the report
set report [open $::env(VIEWS_REPORT) w]
puts $report "corner $corner"
puts $report "mode $mode"

# Measure the registers of each domain
foreach clock $domains {
    set count 0
    set total 0.0
    set latest -1e9
    set earliest 1e9
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] is_memory]} {
            continue
        }
        set time [latest_rise $pin $clock]
        if {$time eq ""} {
            error "clock tree: no arrival of $clock at [get_full_name $pin]"
        }
        incr count
        set total [expr {$total + $time}]
        if {$time > $latest} {
            set latest $time
            set latest_object $pin
            set latest_pin [get_full_name $pin]
        }
        if {$time < $earliest} {
            set earliest $time
            set earliest_object $pin
            set earliest_pin [get_full_name $pin]
        }
    }
    if {$count == 0} {
        error "clock tree: $clock reaches no register in $mode"
    }
    set mean [expr {$total / $count}]
    puts $report [format "registers %s %d latest %.2f %s earliest %.2f %s mean %.2f" \
        $clock $count $latest $latest_pin $earliest $earliest_pin $mean]
    puts [format "clock tree: %s %s %s, %d registers, latest %.1f ps, earliest %.1f ps, skew %.1f ps" \
        $corner $mode $clock $count $latest $earliest [expr {$latest - $earliest}]]
    log_clock_path "$corner $mode $clock latest" $latest_object $clock
    log_clock_path "$corner $mode $clock earliest" $earliest_object $clock
}

# Measure the memories' clock pins in whichever domain reaches them, each against the registers
# that launch into the memory
set memory_count 0
set least_lead ""
foreach inst [get_cells -hierarchical -filter "is_memory == 1"] {
    set clock_pins {}
    foreach port [get_lib_pins */[get_property $inst ref_name]/*] {
        if {[get_property $port is_clock]} {
            lappend clock_pins [get_full_name $port]
        }
    }
    set inputs {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni $clock_pins} {
            lappend inputs $pin
        }
    }

    # Find the launching registers
    set launching {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[$start is_top_level_port] || ![get_property $start is_register_clock]} {
            continue
        }
        set start_inst [$start instance]
        if {[get_property $start_inst is_memory] || [get_property $start_inst is_clock_gate]} {
            continue
        }
        lappend launching $start
    }

    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ni $clock_pins} {
            continue
        }
        set found 0
        foreach clock $domains {
            set time [latest_rise $pin $clock]
            if {$time eq ""} {
                continue
            }
            set found 1

            # Take the launching registers' arrivals in the memory's own domain
            set count 0
            set total 0.0
            set earliest ""
            foreach start $launching {
                set start_time [latest_rise $start $clock]
                if {$start_time eq ""} {
                    continue
                }
                incr count
                set total [expr {$total + $start_time}]
                if {$earliest eq "" || $start_time < $earliest} {
                    set earliest $start_time
                    set earliest_pin [get_full_name $start]
                }
            }
            if {$count == 0} {
                error "clock tree: no register of $clock launches into [get_full_name $inst]"
            }
            set lead [expr {$earliest - $time}]
            puts $report [format "memory %s %s %.2f launching %d earliest %.2f %s mean %.2f lead %.2f" \
                $clock [get_full_name $pin] $time $count $earliest $earliest_pin [expr {$total / $count}] $lead]
            if {$least_lead eq "" || $lead < $least_lead} {
                set least_lead $lead
                set least_pin [get_full_name $pin]
            }
        }
        if {!$found} {
            error "clock tree: no functional clock reaches [get_full_name $pin]"
        }
        incr memory_count
    }
}
if {$memory_count == 0} {
    error "clock tree: no memory clock pins in $mode"
}
puts [format "clock tree: %s %s, %d memory clock pins, least lead %.1f ps at %s" \
    $corner $mode $memory_count $least_lead $least_pin]

puts $report "end"
close $report
