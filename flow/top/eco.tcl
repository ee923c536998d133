# The top's ECO stage: the flow's (flow/eco.tcl), with the constraints read again once
# the SPEF is loaded, so that the port budgets count from the register that sign-off
# picks (flow/top/sdc_reread.tcl)
source [file join [file dirname [info script]] sdc_reread.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

# Data slew at SS
# Sign-off holds every pin to 0.32 ns of slew. The repeaters on the top's long wires
# (the L2 arbiter's wire toward the L2 port, the spines' fill heads) were sized at
# global route and reach up to 0.34 ns once the routed wires are extracted. In the SS
# session the driver of each net with a pin above 300 ps is swapped to SLVT, which
# drives harder in the same footprint, and the swaps are added to the list. Flops,
# clock gates and slices are left alone.
if {$corner eq "SS"} {
    set slew_bar 300.0
    set before_slew {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before_slew [$inst getName] [[$inst getMaster] getName]
    }
    proc eco_slew_pins {bar} {
        set pins {}
        foreach pin [get_pins -hierarchical *] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $bar} {
                lappend pins [list [get_full_name $pin] $slew]
            }
        }
        return $pins
    }
    set slew_pins [eco_slew_pins $slew_bar]
    set slew_swaps 0
    foreach item $slew_pins {
        lassign $item name slew
        set net [sta::sta_to_db_net [[get_pins $name] net]]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match {[SD]*F*} [$master getName]]
                || [string match ICG* [$master getName]]} {
                continue
            }
            incr slew_swaps [swap_to_slvt $inst]
        }
    }
    set slew_after [eco_slew_pins $slew_bar]
    set channel [open $::env(ECO_SWAPS) a]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set old [dict get $before_slew $name]
        set new [[$inst getMaster] getName]
        if {$old ne $new} {
            puts $channel [list $name $old $new]
        }
    }
    close $channel
    set channel [open ${prefix}_slew.txt w]
    puts $channel "pins above $slew_bar ps at SS before the slew swaps: [llength $slew_pins]"
    foreach item [lsort -real -decreasing -index 1 $slew_pins] {
        puts $channel [format "  %-60s %.1f ps" {*}$item]
    }
    puts $channel "drivers swapped to SLVT: $slew_swaps"
    puts $channel "pins above $slew_bar ps after them: [llength $slew_after]"
    foreach item [lsort -real -decreasing -index 1 $slew_after] {
        puts $channel [format "  %-60s %.1f ps" {*}$item]
    }
    close $channel
    report_worst_slack -max -digits 1 >> ${prefix}_slew.txt
    report_worst_slack -min -digits 1 >> ${prefix}_slew.txt
    puts [exec cat ${prefix}_slew.txt]
}
