# Timing views by corner

# Read the slow corner alone, or the slow and fast corners when the stage repairs hold
set fast_corner [expr {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne ""}]
set clock_libs [expr {[info exists ::env(FLOW_CLOCK_SLOW_LIBS)] && $::env(FLOW_CLOCK_SLOW_LIBS) ne ""}]
if {$fast_corner} {
    define_corners slow fast
    foreach lib $::env(FLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FLOW_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    if {$clock_libs} {
        foreach lib $::env(FLOW_CLOCK_SLOW_LIBS) {
            read_liberty -corner slow $lib
        }
        foreach lib $::env(FLOW_CLOCK_FAST_LIBS) {
            read_liberty -corner fast $lib
        }
    }
} else {
    foreach lib $::env(FLOW_LIBS) {
        read_liberty $lib
    }
}
set_dont_use $::env(FLOW_DONT_USE)

# Keep the clock trees' own flavour to their buffers
if {$clock_libs} {
    set_dont_use [get_lib_cells *_ASAP7_75t_$::env(FLOW_CLOCK_VT)]
    unset_dont_use $::env(FLOW_CLOCK_BUFFERS)
}
