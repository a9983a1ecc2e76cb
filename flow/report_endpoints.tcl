# Worst endpoints and memory paths

set out_dir $::env(ENDPOINTS_DIR)
set_thread_count $::env(ENDPOINTS_THREADS)

# Extract the final layout once for every session
if {$::env(ENDPOINTS_STEP) eq "extract"} {
    foreach lef $::env(ENDPOINTS_LEFS) {
        read_lef $lef
    }
    read_def $::env(ENDPOINTS_DEF)
    write_db $out_dir/final.odb

    # Give the cuts the via resistances of the kit's RC settings (V9 as V8), as the sign-off's
    # extraction does. The kit's LEF has none, so the extractor would take every via as a short.
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out_dir/final.spef
    puts "endpoints: extracted $out_dir/final.spef"
    exit
}

set mode $::env(ENDPOINTS_MODE)
set corner $::env(ENDPOINTS_CORNER)
set count $::env(ENDPOINTS_COUNT)
set stem $out_dir/${mode}_$corner

# Read the corner's cells, the layout and its parasitics
foreach lib $::env(ENDPOINTS_LIBS) {
    read_liberty $lib
}
read_db $out_dir/final.odb
read_spef $out_dir/final.spef

# Read the mode on the built tree, with the checks that the sign-off times
set ::clock_tree_built 1
read_sdc $::env(ENDPOINTS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again after the SDC, as the sign-off does. Once the SDC has asked for the mean
# clock arrival, the timer keeps each net's reduced model, which later loads would not reach.
read_spef $out_dir/final.spef

set report [open $stem.txt w]
set paths [open $stem.rpt w]
puts $report "mode $mode corner $corner"
puts "endpoints: $mode at $corner"

# Set the path report's format
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > /dev/null

# Write a path end's line and its path report
proc write_end {label end} {
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    set group ?
    if {[regexp {Path Group: ([^\n]+)} $text -> group]} {
        set group [string map {" " _} [string trim $group]]
    }
    puts $::report [format "%s %.1f %s %s %s margin %.1f" $label [expr {[$end slack] * 1e12}] $group \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [expr {[$end is_check] ? [$end margin] * 1e12 : 0}]]
    puts $::paths "# $label\n$text"
}

# List the worst endpoints of each check, one path an endpoint
foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    puts $report [format "worst %s %.1f" $check $worst]
    set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set rank 0
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        write_end "$check [incr rank]" $end
    }
    puts "endpoints: $mode $corner worst $check [format %.1f $worst] ps"
}

# Find the memories and their data inputs
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [$inst getName]
    }
}
set memories [lsort $memories]
set inputs {}
foreach memory $memories {
    foreach pin [get_pins -of_objects [get_cells $memory] -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            dict lappend inputs $memory $pin
        }
    }
}

# Give each memory's worst slack into its inputs. An input's slack is its own check's, so this
# needs no search.
foreach memory $memories {
    foreach {side check} {max setup min hold} {
        set worst ""
        foreach pin [dict get $inputs $memory] {
            set slack [get_property $pin slack_$side]
            if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
                set worst $slack
                set worst_pin [get_full_name $pin]
            }
        }
        if {$worst eq ""} {
            puts $report "memory $memory in $check none"
        } else {
            puts $report [format "memory %s in %s %.1f %s" $memory $check $worst $worst_pin]
        }
    }
}

# Give each memory's worst path out of its outputs, from a search of the paths that the memory
# launches. The timer's slack at an output pin is not used, because it need not be that of the
# worst path through the pin.
foreach memory $memories {
    foreach {side check} {max setup min hold} {
        set end [lindex [find_timing_paths -path_delay $side -from [get_cells $memory] -sort_by_slack] 0]
        if {$end eq ""} {
            puts $report "memory $memory out $check none"
        } else {
            puts $report [format "memory %s out %s %.1f %s" $memory $check [expr {[$end slack] * 1e12}] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
}

# Report the worst path into and out of any memory, with the check it meets
set memory_inputs [concat {*}[dict values $inputs]]
foreach {side check} {max setup min hold} {
    write_end "memory in $check" [lindex [find_timing_paths -path_delay $side -to $memory_inputs -sort_by_slack] 0]
    write_end "memory out $check" [lindex [find_timing_paths -path_delay $side -from [get_cells $memories] -sort_by_slack] 0]
}

puts $report end
close $report
close $paths
puts "endpoints: $stem.txt, [llength $memories] memories"
