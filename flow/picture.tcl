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

# Drop the supply wires from this copy, so that cells and macros show
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

# Draw the whole die
set die [ord::get_die_area]
save_image -area $die -width 1200 $::env(PICTURE_PNG)
exit
