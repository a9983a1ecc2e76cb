# Slow-corner timing views

foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(FLOW_DONT_USE)
