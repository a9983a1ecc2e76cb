# Hand-off views

set step $::env(VIEWS_STEP)
set out $::env(VIEWS_OUT)
set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# Write the abstract and see every port in it
if {$step eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out
    set file [open $out]
    set text [read $file]
    close $file
    if {![regexp "MACRO [$block getName]\\s" $text]} {
        error "views: $out has no macro [$block getName]"
    }
    set terms [$block getBTerms]
    foreach term $terms {
        if {[string first "PIN [$term getName]\n" $text] < 0} {
            error "views: $out has no pin [$term getName]"
        }
    }
    puts "views: abstract $out, [llength $terms] pins"
} else {
    # Read the corner, the parasitics and the mode on the built tree
    set corner $::env(VIEWS_CORNER)
    set mode $::env(VIEWS_MODE)
    foreach lib $::env(VIEWS_LIBS) {
        read_liberty $lib
    }
    read_spef $::env(VIEWS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]

    # Write the model
    write_timing_model -library_name [$block getName]_${mode}_$corner -cell_name [$block getName] $out

    # Count the model's arcs at each pin
    set arcs {}
    set pin ""
    set depth 0
    set file [open $out]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin $name
            set pin_depth $depth
            dict set arcs $pin 0
        } elseif {$pin ne "" && [regexp {^\s*timing\(\)\s*\{} $line]} {
            dict incr arcs $pin
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$pin ne "" && $depth <= $pin_depth} {
            set pin ""
        }
    }
    close $file

    # Fail on a port that is missing, or that the mode leaves without an arc although it is not constant
    set count 0
    set held 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        if {![dict exists $arcs $name]} {
            error "views: $out has no pin $name"
        }
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
            incr held
            continue
        }
        if {[dict get $arcs $name] == 0} {
            error "views: $out gives $name no timing arc in $mode"
        }
    }
    set total [tcl::mathop::+ {*}[dict values $arcs]]
    puts "views: model $mode $corner, $count pins, $held held constant, $total arcs"
}
