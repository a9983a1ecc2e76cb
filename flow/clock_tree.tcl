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

# Latest arrival of the clock's rising edge at a pin, in ps from the edge at the clock port. The
# late derate is the SDC's own, and no reconvergence credit is taken.
proc latest_rise {pin clock} {
    set edge [[sta::find_clock $clock] time rise]
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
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
        }
    }
    $paths finish
    return $latest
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
            set latest_pin [get_full_name $pin]
        }
        if {$time < $earliest} {
            set earliest $time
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
}

# Measure the memories' clock pins in whichever domain reaches them
set memory_count 0
foreach inst [get_cells -hierarchical -filter "is_memory == 1"] {
    set clock_pins {}
    foreach port [get_lib_pins */[get_property $inst ref_name]/*] {
        if {[get_property $port is_clock]} {
            lappend clock_pins [get_full_name $port]
        }
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ni $clock_pins} {
            continue
        }
        set found 0
        foreach clock $domains {
            set time [latest_rise $pin $clock]
            if {$time ne ""} {
                puts $report [format "memory %s %s %.2f" $clock [get_full_name $pin] $time]
                set found 1
            }
        }
        if {!$found} {
            error "clock tree: no functional clock reaches [get_full_name $pin]"
        }
        incr memory_count
    }
}
puts "clock tree: $corner $mode, $memory_count memory clock pins"

puts $report "end"
close $report
