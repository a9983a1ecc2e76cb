# Sample mux gating checks

set corner $::env(SWITCH_CORNER)
set mode $::env(SWITCH_MODE)
set gates {u_clk.u_smp_mux.u_gate_a.u_icg u_clk.u_smp_mux.u_gate_b.u_icg}

# Read the corner's cells, the netlist and its parasitics
foreach lib $::env(SWITCH_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SWITCH_NETLIST)
link_design $::env(SWITCH_TOP)
read_spef $::env(SWITCH_SPEF)
puts "gating: $corner $mode, [llength [get_cells *]] instances, parasitics from [file tail $::env(SWITCH_SPEF)]"

# Read the mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(SWITCH_SDC)
set_propagated_clock [all_clocks]

# Report each gate's enable against its clock, setup then hold
foreach gate $gates {
    set enable [get_pins $gate/ENA]
    if {[llength $enable] != 1} {
        error "gating: no pin $gate/ENA"
    }
    set constant [sta::pin_sim_logic_value $enable]
    if {$constant eq "0" || $constant eq "1"} {
        puts "gating: $corner $mode $gate ENA held at $constant, not timed"
        continue
    }
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -to $enable -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            error "gating: no $check path to $gate/ENA in $mode"
        }
        set path [lindex $paths 0]
        set start [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        set clock [get_property [get_property $path endpoint_clock] name]
        puts [format "gating: %s %s %s %s slack %.1f ps clock %s from %s" \
            $corner $mode $gate $check $slack $clock $start]
        report_checks -to $enable -path_delay $delay -format full_clock_expanded -digits 1
    }
}

# Write the delays for an annotated simulation with both gates live, since the switch runs on both
if {[info exists ::env(SWITCH_SDF)]} {
    foreach gate $gates {
        catch {unset_case_analysis [get_pins $gate/ENA]}
    }
    write_sdf -divider . -digits 2 $::env(SWITCH_SDF)
    puts "gating: delays written to $::env(SWITCH_SDF)"

    # List the registers at the end of a crossing or a reset's bounded path. Their checks can fail in an
    # annotated run, because these paths are asynchronous, and the synchronizers and held words make that
    # harmless. Any other register's failed check is a timing fault.
    set sample {smp_clk smp_a_clk smp_b_clk}
    set pairs [list [list core_clk $sample] [list $sample core_clk] {smp_a_clk smp_b_clk} {smp_b_clk smp_a_clk}]
    set labels [dict create core_clk core_clk $sample sample smp_a_clk smp_a_clk smp_b_clk smp_b_clk]
    set registers {}
    foreach pair $pairs {
        lassign $pair from to
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach path $paths {
            regsub {/[^/]+$} [get_full_name [get_property $path endpoint]] {} name
            dict set registers $name [dict get $labels $from]
        }
    }
    set paths [find_timing_paths -from [get_ports {core_rst_n smp_rst_n}] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
        regsub {/[^/]+$} [get_full_name [get_property $path endpoint]] {} name
        dict set registers $name reset
    }
    set file [open $::env(SWITCH_CROSSINGS) w]
    dict for {name from} $registers {
        puts $file "[string map {\\ {}} $name]\t$from"
    }
    close $file
    puts "gating: [dict size $registers] registers at the end of a crossing or reset path, in $::env(SWITCH_CROSSINGS)"
}
