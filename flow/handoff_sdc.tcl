# Stand-alone hand-off constraints

set mode $::env(VIEWS_MODE)
set top_sdc [file normalize $::env(VIEWS_SDC)]
set constraints_folder [file dirname $top_sdc]
set out $::env(VIEWS_OUT)

# Read the slow corner's cells and the layout. No parasitics are needed, since the reference
# registers come from the port-slack reports and nothing is timed here.
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
puts "handoff: $mode on [file tail $::env(VIEWS_DB)], references from [join [lmap report $::env(VIEWS_REPORTS) {file tail $report}] " and "]"

# Read each corner's mean clock arrival and the arrival of every candidate register. The reports come
# from sessions of one corner each, because with both corners loaded the generated sample root's
# latency mixes them.
set means {}
set arrivals {}
foreach report $::env(VIEWS_REPORTS) {
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^mode (\S+) corner (\S+) } $line -> report_mode corner] && $report_mode ne $mode} {
            error "handoff: $report is of $report_mode, not $mode"
        } elseif {[regexp {^reference (\S+) \S+ \S+ mean (\S+)$} $line -> clock mean]} {
            dict set means $clock $corner $mean
        } elseif {[regexp {^register (\S+) (\S+) (\S+)$} $line -> clock pin arrival]} {
            dict set arrivals $clock $pin $corner $arrival
        }
    }
    close $file
}

# Choose the register nearest the mean at every corner, as the helper does with all corners loaded
proc reference_register {clock} {
    global means arrivals
    if {![dict exists $means $clock] || ![dict exists $arrivals $clock]} {
        error "handoff: the port-slack reports give $clock no reference register"
    }
    set corners [dict get $means $clock]
    set ranked {}
    dict for {pin by_corner} [dict get $arrivals $clock] {
        if {[dict size $by_corner] != [dict size $corners]} {
            continue
        }
        set offsets [lmap {corner mean} $corners {expr {[dict get $by_corner $corner] - $mean}}]
        lappend ranked [list [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]] $pin $offsets]
    }
    if {![llength $ranked]} {
        error "handoff: no register of $clock is measured at every corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin offsets
    return [list $pin [dict keys $corners] $offsets]
}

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
                lassign [reference_register $clock] pin corners offsets
                if {![llength [get_pins -quiet $pin]]} {
                    error "handoff: $where names $pin, which the layout does not hold"
                }
                dict set plain_text $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
                set apart [join [lmap corner $corners offset $offsets {format "%+.2f ps at %s" $offset $corner}] ", "]
                dict set references $clock "$pin, $apart"
                lappend paragraph [list reference "# $clock: $pin, nearest the mean clock arrival at every corner ($apart)"]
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
