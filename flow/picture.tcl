# Layout picture

package require json

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)

# Read the views and the design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# Colour the registers and memories of each unit, whose names keep the hierarchy. The logic cells
# that synthesis named flat stay grey.
set group 0
foreach unit {u_array u_scalar u_capture u_pass u_seq} {
    puts "picture: [select -type Inst -name "${unit}*" -highlight $group] instances of $unit"
    incr group
}

# Name the channels at the top edge
set plan [open $::env(PICTURE_PLAN)]
set regions [dict get [json::json2dict [read $plan]] regions]
close $plan
set label_y [expr {[lindex [ord::get_die_area] 3] - 6.0}]
dict for {name span} $regions {
    add_label -position [list [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}] $label_y] -anchor center \
        -color white -size 14 $name
}

# Draw the cells and macros with every metal layer and net hidden, so that the banks, the channels
# and the placed logic show rather than the power grid
set die [ord::get_die_area]
save_image -area $die -width 1200 \
    -display_option {Layers/* false} -display_option {Nets/* false} \
    -display_option {Instances/* true} -display_option {Instances/Physical/* false} -display_option {Blockages/* false} -display_option {Tracks/* false} \
    $::env(PICTURE_PNG)
exit
