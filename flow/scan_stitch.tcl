# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Find the root that clocks a flop, through the clock gates
set roots [dict create u_clk.u_core_scan_mux.u_ao core u_clk.u_smp_scan_mux.u_ao sample]
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[dict exists $::roots [$driver getName]]} {
            return [dict get $::roots [$driver getName]]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Find the logic channel that holds a location, or the nearest one
set channels [lsort -real -index 1 [lmap name [array names region] {list $name {*}$region($name)}]]
proc channel_index {x} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best 0
    set nearest 1e12
    set index 0
    foreach channel $::channels {
        lassign $channel name low high
        set distance [expr {max(0.0, $low * $dbu - $x, $x - $high * $dbu)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $index
        }
        incr index
    }
    return $best
}

# Sort the scan flops into the two roots
set flops [dict create core {} sample {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root $inst]
    if {$root eq ""} {
        error "scan: no clock root found for [$inst getName]"
    }
    dict lappend flops $root $inst
}

# Share the chains between the roots by flop count, at least one each
set total [expr {[llength [dict get $flops core]] + [llength [dict get $flops sample]]}]
set sample_chains [expr {max(1, round($scan_chains * double([llength [dict get $flops sample]]) / $total))}]
set chain_counts [dict create core [expr {$scan_chains - $sample_chains}] sample $sample_chains]

# Cut each root's flops into strips west to east, and run each chain up and down its strip
set chains {}
foreach root {core sample} {
    set placed [lmap inst [dict get $flops $root] {
        lassign [$inst getLocation] x y
        list $x $y $inst
    }]
    set placed [lsort -integer -index 0 $placed]
    set count [dict get $chain_counts $root]
    set length [expr {int(ceil(double([llength $placed]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $placed [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        # Run up and down each channel of the strip in turn, west to east, so that a chain crosses
        # each memory column at most once
        set keyed {}
        foreach entry $strip {
            lassign $entry x y inst
            set channel [channel_index $x]
            set height [expr {$channel % 2 ? -$y : $y}]
            lappend keyed [list $channel $height $inst]
        }
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        set order [lmap entry $keyed {lindex $entry 2}]

        # Keep a synchronizer's first stage off the end of a chain by moving it to the front
        foreach pattern $scan_no_tail {
            if {[string match $pattern [[lindex $order end] getName]]} {
                set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
            }
        }
        lappend chains [list $root $order]
    }
}

# Stitch each chain from its scan_in port to its scan_out port
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set index 0
foreach chain $chains {
    lassign $chain root order
    set previous [$block findNet "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[llength $chains]_[$inst getId]"]
            $output connect $previous
        }
    }

    # Gate the chain's end with scan_en so that the port stays constant in functional modes
    set port_net [$block findNet "scan_out\[$index\]"]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $scan_enable
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $port_net
    lassign [[lindex $order end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "scan: chain $index on the $root root, [llength $order] flops"
    incr index
}

# Remove the tie cells that the scan ports and clock gates no longer read
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set readers 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr readers [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$readers == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan: $removed unread tie cells removed"
