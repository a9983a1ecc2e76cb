# Layout picture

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

# Draw the cells and macros with every metal layer and net hidden, so that the banks, the channels
# and the placed logic show rather than the power grid
set die [ord::get_die_area]
save_image -area $die -width 1200 \
    -display_option {Layers/* false} -display_option {Nets/* false} \
    -display_option {Instances/* true} -display_option {Instances/Physical/* false} -display_option {Blockages/* false} -display_option {Tracks/* false} \
    $::env(PICTURE_PNG)
exit
