# Scan flop swap

# Swap every plain flop for its scan twin, except the clock and reset flops, which stay off the chains
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
        continue
    }
    if {[string match $::scan_exclude [$inst getName]]} {
        incr kept
        continue
    }
    # Rebuild the flop on its twin, since the twin has more pins than swapMaster takes
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan twins, $kept clock and reset flops kept plain"

# Open the inferred clock gates in shift
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match $::scan_exclude [$inst getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}
puts "scan: $gates clock gates opened by scan_en"
