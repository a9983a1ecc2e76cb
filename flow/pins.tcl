# Pin placement by interface

proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

lassign $die_area die_left die_bottom die_right die_top

# Reference and observation in, west, below the observation bank
set west "left:[lindex $west_pins 0]-[lindex $west_pins 1]"
set_io_pin_constraint -region $west -group -order -pin_names [concat [bus s_ref_tdata 128] s_ref_tvalid s_ref_tready]
set_io_pin_constraint -region $west -group -order -pin_names [concat [bus s_obs_tdata 32] s_obs_tvalid s_obs_tready]

# Reference and coefficients out, east
set east "right:[lindex $core_area 1]-[lindex $core_area 3]"
set_io_pin_constraint -region $east -group -order -pin_names [concat [bus m_ref_tdata 128] m_ref_tvalid m_ref_tready]
set_io_pin_constraint -region $east -group -order \
    -pin_names [concat [bus m_coef_addr 6] [bus m_coef_data 64] m_coef_last m_coef_valid m_coef_ready]

# Configuration, north over the east region
set north "top:[lindex $region(east) 0]-[lindex $region(east) 1]"
set_io_pin_constraint -region $north -group -order -pin_names [concat [bus s_cfg_data 32] s_cfg_valid s_cfg_ready]
set_io_pin_constraint -region $north -group -order -pin_names [concat [bus m_cfg_data 32] m_cfg_valid m_cfg_ready]

# Clocks at the mouth of the channel nearest the middle of the south edge, sample clocks in the middle
set mouth [expr {([lindex $region($sample_channel) 0] + [lindex $region($sample_channel) 1]) / 2}]
set offset -3.0
foreach port {core_clk smp_a_clk smp_b_clk scan_clk} {
    place_pin -pin_name $port -layer M5 -location [list [expr {$mouth + $offset}] $die_bottom] -force_to_die_boundary
    set offset [expr {$offset + 2.0}]
}

# Resets and test controls at the capture channel mouth
set capture "bottom:[lindex $region(capture) 0]-[lindex $region(capture) 1]"
set_io_pin_constraint -region $capture -group -order -pin_names {core_rst_n smp_rst_n test_mode scan_en}

# Scan inputs at the west region mouth, outputs at the east region mouth
set_io_pin_constraint -region "bottom:[lindex $region(west) 0]-[lindex $region(west) 1]" -group -order \
    -pin_names [bus scan_in 16]
set_io_pin_constraint -region "bottom:[lindex $region(east) 0]-[lindex $region(east) 1]" -group -order \
    -pin_names [bus scan_out 16]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
