# Timing views by corner

# Read the slow corner alone, or the slow and fast corners when the stage repairs hold
if {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne ""} {
    define_corners slow fast
    foreach lib $::env(FLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FLOW_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(FLOW_LIBS) {
        read_liberty $lib
    }
}
set_dont_use $::env(FLOW_DONT_USE)
