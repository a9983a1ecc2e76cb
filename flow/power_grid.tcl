# Power grid

# Join every supply pin to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the rows, sized for a static drop within 3% at about 2.8 W/mm2 from
# bumps 50 um apart. M8 and M9 carry no signal and run at their widest. M6 is the only layer that
# crosses a bank column east to west, so its straps take no more than about 7% of its tracks,
# and M7 runs at the same pitch, offset so that a pair crosses the register-file column.
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 10.8
set m5_offset 1.512
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Edge straps. The rows stop at the memories' halo, and the core M5 straps that would fall there
# are cut with it, so cells at a row end beside a memory reached their nearest M5 strap over up to
# 10.4 um of rail (run 011: 22.5 mV on VDD and 25.2 mV on VSS at the east edge of the lanes_high
# channel, against 4 and 8 mV at the strap itself). Each row end beside a memory gets an M5 pair
# of its own, 0.5 um inside the row, unless a core pair already stands within 3 um of it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_box [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set row_edges [dict create]
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set west [expr {[$box xMin] / double($dbu)}]
    set east [expr {[$box xMax] / double($dbu)}]
    if {$west > $core_x0 + 0.5} {
        dict set row_edges [format %.3f $west] west
    }
    if {$east < $core_x1 - 0.5} {
        dict set row_edges [format %.3f $east] east
    }
}
set edge_straps 0
dict for {edge side} $row_edges {
    # The pair's ground strap centre, 0.5 um inside the row end
    if {$side eq "east"} {
        set centre [expr {$edge - 0.5 - $m5_pair + $m5_width / 2}]
    } else {
        set centre [expr {$edge + 0.5 + $m5_width / 2}]
    }
    # A core pair wholly in the row and within 3 um serves the edge. One that crosses the row end
    # is cut with the halo, so the edge pair goes 0.4 um inside it.
    set near 0
    for {set k 0} {$core_x0 + $m5_offset + $k * $m5_pitch < $core_x1} {incr k} {
        set low [expr {$core_x0 + $m5_offset + $k * $m5_pitch - $m5_width / 2}]
        set high [expr {$low + $m5_pair}]
        if {$side eq "east"} {
            if {$high <= $edge && $high > $edge - 3.0} {
                set near 1
            } elseif {$low < $edge && $high > $edge} {
                set centre [expr {min($centre, $low - 0.4 - $m5_pair + $m5_width / 2)}]
            }
        } else {
            if {$low >= $edge && $low < $edge + 3.0} {
                set near 1
            } elseif {$low < $edge && $high > $edge} {
                set centre [expr {max($centre, $high + 0.4 + $m5_width / 2)}]
            }
        }
    }
    if {$near} {
        puts "grid: row $side end at $edge um has a core M5 pair within 3 um"
        continue
    }
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch [expr {$core_x1 - $core_x0}] \
        -offset [format %.3f [expr {$centre - $core_x0}]] -number_of_straps 1
    incr edge_straps
    puts "grid: M5 edge pair at [format %.3f [expr {$centre - $m5_width / 2}]] um beside the row $side end at $edge um"
}
puts "grid: $edge_straps M5 edge pairs"

# Connect the layers. The cut pitches above M5 keep the via arrays within the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross the banks' M4 supply pins with M5 straps
define_pdn_grid -name memories -macro -cells fakeram_256x128 -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Feed each register file through its own M5 and M6 straps from the M7 pair above it. A file is
# 28 um tall, so a single core M6 strap crossed it, and its drop was four times the rest.
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.08
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078

pdngen
