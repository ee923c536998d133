# The top's scan chains leaf by leaf, through the repeaters on their hops
#
# flow/scan_reorder.tcl walks a chain from each flop's QN straight to the next SI. At
# the top, placement's repair puts repeaters on long hops, so that walk stopped after
# stage 90 of chain 32 and stage 290 of chain 33, found no flop on chain 34, and left
# all three clk chains (8,529 flops) in their placement order: 3,001 of the tree
# stage's 5,199 hold buffers sat on shift paths, 1,272 of them in the hub's corner
# above spine 1, where global route overflowed (layout of 891c64d). Here a hop may pass
# buffers. Those that serve only the hop go when the chain is stitched again, and those
# that repair put there for other loads as well stay, so that neighbours in a chain
# share a clock leaf and the clock tree's common path. An inverter on a hop would change
# the chain's inversion, which the scan shift simulation expects from the placement
# report, so the walk does not pass one, and the stage stops when a chain's end is not
# reached.

# Loads that a net reaches through buffers of any fanout: the SI pins, the ports, and
# every other load, as {si ports others}
proc buffer_tree_loads {net} {
    set si {}
    set ports {}
    set others {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend si $iterm
            } elseif {[string match BUF* [[$inst getMaster] getName]]
                      && [set out [[$inst findITerm Y] getNet]] ne "NULL"} {
                lappend queue $out
            } else {
                lappend others $iterm
            }
        }
    }
    return [list $si $ports $others]
}

# The buffers from a net down to one of its tree's loads, in order
proc buffer_path {net target} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {$iterm eq $target} {
            return [list 1 {}]
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "SI" && [string match BUF* [[$inst getMaster] getName]]
                && [set out [[$inst findITerm Y] getNet]] ne "NULL"} {
            lassign [buffer_path $out $target] found below
            if {$found} {
                return [list 1 [concat [list $inst] $below]]
            }
        }
    }
    return [list 0 {}]
}

# The next stage from a net: {flop buffers_that_serve_only_this_hop}, or an empty list.
# A buffer that also drives other loads stays, since repair put it there for them.
proc hop_target {net} {
    lassign [buffer_tree_loads $net] si ports others
    if {[llength $si] == 0} {
        return {}
    }
    if {[llength $si] > 1} {
        error "scan hops: [$net getName] reaches [llength $si] scan inputs"
    }
    set target [lindex $si 0]
    lassign [buffer_path $net $target] found path
    set own {}
    foreach buffer $path {
        lassign [buffer_tree_loads [[$buffer findITerm Y] getNet]] below_si below_ports below_others
        if {[llength $below_ports] == 0 && [llength $below_others] == 0} {
            lappend own $buffer
        }
    }
    return [list [$target getInst] $own]
}

# The stages of a chain from its scan_in port: {flop buffers_before_it} in order. The
# first flop's buffers belong to the port and stay.
proc chain_stages {in_port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $in_port] getNet]
    set first [hop_target $net]
    if {![llength $first]} {
        return {}
    }
    set stages [list [list [lindex $first 0] {}]]
    set net [[[lindex $first 0] findITerm QN] getNet]
    while {[llength [set next [hop_target $net]]]} {
        lappend stages $next
        set net [[[lindex $next 0] findITerm QN] getNet]
        if {[llength $stages] > 100000} {
            error "scan hops: chain from $in_port loops"
        }
    }
    return $stages
}

# The clock leaf of a flop: the net at its CLK pin, or for a register padded at its own
# clock pin, the net ahead of the padding buffer
proc flop_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {[llength [$net getITerms]] <= 2} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set input [[$driver getInst] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [[$input getNet] getName]
            }
        }
    }
    return [$net getName]
}

# Placement stitched each chain up one column 24 um wide and down the next, so that a
# hop crosses a slice only along M7 or through a channel's buffers (flow/top/place.tcl).
# A run of a chain within one column is reordered by leaf inside, with its first and
# last flop kept, so that the hops between columns stay as they were routed around the
# slices. Visiting each leaf at once over the whole chain instead joined registers on
# either side of slice 7 at one height, across the slice where the top has no
# horizontal layer (239 overflow at global route).
set ::scan_column_width 24.0

proc flop_column {inst} {
    set box [$inst getBBox]
    expr {int(([$box xMin] + [$box xMax]) / 2.0 / ($::scan_column_width * 1000))}
}

proc reorder_top_chains_by_leaf {chain_ports report_file} {
    set block [ord::get_db_block]
    set report [open $report_file w]
    set removed_total 0
    foreach ports $chain_ports {
        lassign $ports in_port out_port
        set stages [chain_stages $in_port]
        if {![llength $stages]} {
            error "scan hops: no flop found from $in_port"
        }
        set old [lmap stage $stages {lindex $stage 0}]
        set head [[[lindex $old 0] findITerm SI] getNet]
        set last [lindex $old end]
        set tail_net [[$last findITerm QN] getNet]
        # A chain of odd length ends on the inverter that flow/scan.tcl put before its port.
        set end_net $tail_net
        foreach iterm [lindex [buffer_tree_loads $tail_net] 2] {
            if {[string match *_inverter [[$iterm getInst] getName]]} {
                set end_net [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$out_port ni [lindex [buffer_tree_loads $end_net] 1]} {
            error "scan hops: $out_port is not reached from the last stage of its chain"
        }

        # Runs of the chain within one column
        set runs {}
        set run {}
        set run_column ""
        foreach inst $old {
            set column [flop_column $inst]
            if {$column ne $run_column && [llength $run]} {
                lappend runs $run
                set run {}
            }
            lappend run $inst
            set run_column $column
        }
        lappend runs $run

        # Inside a run: its first flop, then the leaves in the order the run first
        # reached them, each flop in its old order, and its last flop
        set order {}
        foreach run $runs {
            if {[llength $run] < 4} {
                lappend order {*}$run
                continue
            }
            set first [lindex $run 0]
            set final [lindex $run end]
            set leaves [dict create [flop_leaf $first] {}]
            foreach inst [lrange $run 1 end-1] {
                dict lappend leaves [flop_leaf $inst] $inst
            }
            set final_leaf [flop_leaf $final]
            set inner {}
            dict for {leaf members} $leaves {
                if {$leaf ne $final_leaf} {
                    lappend inner {*}$members
                }
            }
            if {[dict exists $leaves $final_leaf]} {
                lappend inner {*}[dict get $leaves $final_leaf]
            }
            lappend order $first {*}$inner $final
        }
        if {[llength $order] != [llength $old] || [lindex $order end] ne $last} {
            error "scan hops: chain $in_port lost flops in the new order"
        }
        set before 0
        set previous_leaf ""
        foreach inst $old {
            set leaf [flop_leaf $inst]
            if {$leaf ne $previous_leaf} {
                incr before
            }
            set previous_leaf $leaf
        }

        # A hop that keeps its two flops keeps its buffers. The others lose the
        # buffers that served only them and are stitched straight from QN to SI.
        set old_previous [dict create]
        set previous ""
        foreach inst $old {
            dict set old_previous $inst $previous
            set previous $inst
        }
        set new_previous [dict create]
        set previous ""
        foreach inst $order {
            dict set new_previous $inst $previous
            set previous $inst
        }
        set removed 0
        set hop_nets {}
        set changed {}
        foreach stage [lrange $stages 1 end] {
            lassign $stage inst repeaters
            if {[dict get $old_previous $inst] eq [dict get $new_previous $inst]} {
                continue
            }
            lappend changed $inst
            foreach repeater $repeaters {
                lappend hop_nets [[$repeater findITerm Y] getNet]
                odb::dbInst_destroy $repeater
                incr removed
            }
        }
        foreach net $hop_nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] ne "SI"} {
                    error "scan hops: [$net getName] still drives [[$iterm getInst] getName]"
                }
                $iterm disconnect
            }
            odb::dbNet_destroy $net
        }
        foreach inst $changed {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect [[[dict get $new_previous $inst] findITerm QN] getNet]
        }
        set after 0
        set previous_leaf ""
        foreach inst $order {
            set leaf [flop_leaf $inst]
            if {$leaf ne $previous_leaf} {
                incr after
            }
            set previous_leaf $leaf
        }
        set check [lmap stage [chain_stages $in_port] {lindex $stage 0}]
        if {$check ne $order} {
            error "scan hops: chain $in_port lost flops in the new order"
        }
        if {$out_port ni [lindex [buffer_tree_loads $end_net] 1]} {
            error "scan hops: $out_port lost its chain"
        }
        puts $report "chain $in_port $out_port length [llength $order] runs [llength $runs] leaf changes\
            $before before, $after after, hops stitched again [llength $changed], hop buffers removed $removed"
        puts "scan hops: chain $in_port, [llength $order] flops in [llength $runs] column runs, leaf\
            changes $before -> $after, [llength $changed] hops stitched again, $removed hop buffers removed"
        incr removed_total $removed
    }
    close $report
    return $removed_total
}
