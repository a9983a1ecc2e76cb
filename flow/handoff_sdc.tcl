# Stand-alone hand-off constraints

set mode $::env(VIEWS_MODE)
set top_sdc [file normalize $::env(VIEWS_SDC)]
set constraints_folder [file dirname $top_sdc]
set out $::env(VIEWS_OUT)

# Read the slow and fast corners, the netlist and its parasitics
define_corners slow fast
foreach lib $::env(VIEWS_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(VIEWS_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_spef -corner slow $::env(VIEWS_SPEF)
read_spef -corner fast $::env(VIEWS_SPEF)
set ::clock_tree_built 1
puts "handoff: $mode on [file tail $::env(VIEWS_NETLIST)] and [file tail $::env(VIEWS_SPEF)], corners slow and fast"

# Each variable of the project's SDC as plain SDC text, and the lines of the paragraph being read
set plain_text {}
set paragraph {}
set written {}
set references {}

# Replace every $name and {*}$name by the plain text of that variable
proc plain {text where} {
    global plain_text
    set result ""
    while {[regexp -indices {(\{\*\})?\$(?:\{(\w+)\}|(\w+))} $text match star braced bare]} {
        set name [string range $text {*}[expr {[lindex $braced 0] >= 0 ? $braced : $bare}]]
        if {![dict exists $plain_text $name]} {
            error "handoff: $where uses \$$name, which has no plain SDC text"
        }
        append result [string range $text 0 [lindex $match 0]-1] [dict get $plain_text $name]
        set text [string range $text [lindex $match 1]+1 end]
    }
    return $result$text
}

# Write out a paragraph that holds a constraint or a reference, or only comments
proc flush_paragraph {} {
    global paragraph written
    set kinds [lmap item $paragraph {lindex $item 0}]
    if {"command" in $kinds || "reference" in $kinds || ([llength $kinds] && "dropped" ni $kinds)} {
        foreach item $paragraph {
            if {[lindex $item 0] ne "dropped"} {
                lappend written [lindex $item 1]
            }
        }
        lappend written ""
    }
    set paragraph {}
}

# Read one constraints file statement by statement
proc expand {path} {
    global paragraph plain_text constraints_folder references
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set statement ""
    set number 0
    foreach line $lines {
        incr number
        if {$statement eq ""} {
            set first $number
        }
        append statement $line \n
        if {![info complete $statement]} {
            continue
        }
        set text [string trim $statement]
        set statement ""
        set where "[file tail $path]:$first"

        if {$text eq ""} {
            flush_paragraph
        } elseif {[string index $text 0] eq "#"} {
            lappend paragraph [list comment $text]
        } elseif {[regexp {^source\s+(\S+)$} $text -> word]} {
            set sourced [file normalize [uplevel #0 [list subst $word]]]
            if {[file dirname $sourced] eq $constraints_folder} {
                flush_paragraph
                expand $sourced
            } else {
                # Load the helper for this session alone
                uplevel #0 [list source $sourced]
                lappend paragraph [list dropped $text]
            }
        } elseif {[regexp {^set\s+(\w+)\s+(.*)$} $text -> name value]} {
            if {[regexp {^\[at_mean_arrival\s+(\w+)\]$} $value -> clock]} {
                set words [uplevel #0 [list at_mean_arrival $clock]]
                if {[lsearch -exact $words -reference_pin] < 0} {
                    error "handoff: $where gives $clock no reference register"
                }
                set pin [get_full_name [lindex $words [lsearch -exact $words -reference_pin]+1]]
                dict set plain_text $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
                dict set references $clock $pin
                lappend paragraph [list reference "# $clock: $pin, nearest the mean at SS and FF"]
            } elseif {[string first {[info script]} $value] >= 0} {
                set previous [info script]
                info script $path
                uplevel #0 $text
                info script $previous
                lappend paragraph [list dropped $text]
            } else {
                uplevel #0 $text
                if {[string index $value 0] eq "\["} {
                    dict set plain_text $name [regsub -all {\s+} [plain $value $where] " "]
                } else {
                    dict set plain_text $name [set ::$name]
                }
                lappend paragraph [list dropped $text]
            }
        } else {
            set command [plain $text $where]
            uplevel #0 $command
            lappend paragraph [list command $command]
        }
    }
    flush_paragraph
}

# Expand the mode's SDC, with a note after its title
expand $top_sdc
set title [lindex $written 0]
set note "# Written by make views (flow/handoff_sdc.tcl) from [file tail $top_sdc] on the routed layout.\n# Times are in ps and loads in fF."
set written [linsert $written 1 $note]

set file [open $out w]
puts -nonewline $file [string trimright [join $written \n]]\n
close $file
set commands [llength [lsearch -all -regexp $written {^[a-z]}]]
puts "handoff: $out, $commands constraints"
dict for {clock pin} $references {
    puts "handoff: $clock reference $pin"
}
