# ECO on the routed block: threshold swaps on the last setup misses
#
# The routed wires are extracted and the remaining setup misses are repaired by
# swapping cells to a faster threshold flavour only. The flavours share one layout
# footprint and pin shapes, so no cell moves and no wire changes. Extraction drops
# the router's patches from the database, so this session only writes the list of
# swaps, and flow/eco_apply.tcl applies it to the routed database. The TT session
# runs first, and the SS session reads its list, so that setup sees the clock
# drivers' swaps.
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
set_propagated_clock [all_clocks]

set report_dir [env_or FLOW_REPORTS [file dirname $::env(FLOW_OUT)]/reports]
file mkdir $report_dir

if {[file exists $::env(ECO_SWAPS)]} {
    set channel [open $::env(ECO_SWAPS)]
    while {[gets $channel line] >= 0} {
        lassign $line name old new
        set inst [[ord::get_db_block] findInst $name]
        $inst swapMaster [[ord::get_db] findMaster $new]
    }
    close $channel
}
# The parasitics go through a SPEF file, as at sign-off. Timed straight from the
# extraction, the slice read +84.5 ps of setup slack and -101.3 ps of hold at SS,
# against -7.7 ps and +16.4 ps from the same wires read back from the SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(ECO_SWAPS)]_[string tolower $corner].spef
write_spef $spef
read_spef $spef
set prefix $report_dir/eco_[string tolower $corner]
report_worst_slack -max -digits 1 > ${prefix}_before.txt
report_worst_slack -min -digits 1 >> ${prefix}_before.txt
report_tns -max -digits 1 >> ${prefix}_before.txt

# Swaps
# At SS the setup misses get faster flavours. At TT, where sign-off holds the clock
# pins to 60 ps of slew, the driver of every register clock pin above 57 ps becomes
# SLVT. Each corner runs in a session of its own and adds to the list.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
# repair_timing's own threshold swap crashes in the global router's callback on a
# database read after routing, so the swaps are made here, a few rounds of the
# data cells on every path with less than 5 ps of slack.
proc swap_to_slvt {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL faster]} {
        return 0
    }
    $inst swapMaster [[ord::get_db] findMaster $faster]
    return 1
}

set db [ord::get_db]
if {$corner eq "SS"} {
    for {set round 0} {$round < 4} {incr round} {
        set changed 0
        foreach path [find_timing_paths -path_delay max -slack_max 5 -group_path_count 500 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[sta::is_clock_src $pin] || ![$pin is_driver]} {
                    continue
                }
                set net [sta::sta_to_db_net [$pin net]]
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                    continue
                }
                # A faster flop would also shorten its shift path to the next flop
                # of its chain, which has the least hold slack of all.
                set inst [sta::sta_to_db_inst [$pin instance]]
                set master [$inst getMaster]
                if {[$master isBlock] || [string match {[SD]*F*} [$master getName]]
                    || [string match ICG* [$master getName]]} {
                    continue
                }
                incr changed [swap_to_slvt $inst]
            }
        }
        puts "eco: round $round, $changed setup swaps"
        if {$changed == 0} {
            break
        }
    }
} else {
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= 57.0} {
            continue
        }
        set net [sta::sta_to_db_net [$pin net]]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            swap_to_slvt [$iterm getInst]
        }
    }
}

# Only masters of one footprint may have changed, and no cell may have come or gone.
set swapped 0
set channel [open $::env(ECO_SWAPS) a]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "eco: new cell $name"
    }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
        if {[regsub {_ASAP7_75t_\w+$} $old {}] ne [regsub {_ASAP7_75t_\w+$} $new {}]} {
            error "eco: $name changed from $old to $new, not a threshold swap"
        }
        puts $channel [list $name $old $new]
        incr swapped
    }
}
if {[dict size $before] != [llength [[ord::get_db_block] getInsts]]} {
    error "eco: the cell count changed"
}
close $channel
puts "eco: $swapped threshold swaps"

report_worst_slack -max -digits 1 > ${prefix}_after.txt
report_worst_slack -min -digits 1 >> ${prefix}_after.txt
report_tns -max -digits 1 >> ${prefix}_after.txt
puts [exec cat ${prefix}_before.txt ${prefix}_after.txt]
