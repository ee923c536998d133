# Scan chain order by clock leaf, after the tree
#
# The chains are stitched by location before the tree exists, so neighbours in a chain
# often hang on different leaves and every such shift path needs hold buffers. Once
# the tree is built, each chain keeps its flops and ends but visits them leaf by leaf:
# the leaves in the order the chain first reached them, and the flops of a leaf in
# their old order. The old last flop stays last, so the end rules of the first stitch
# still hold.

# Flops of a chain in order, walked from its scan_in through the SI pins. The port may
# pass an input buffer first.
proc si_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc chain_flops {in_port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $in_port] getNet]
    for {set depth 0} {$depth < 3 && [si_load $net] eq ""} {incr depth} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set net [[[$iterm getInst] findITerm Y] getNet]
                break
            }
        }
    }
    set order {}
    while {$net ne "NULL" && [set next [si_load $net]] ne ""} {
        lappend order $next
        set net [[$next findITerm QN] getNet]
        if {[llength $order] > 100000} {
            error "scan: chain from $in_port loops"
        }
    }
    return $order
}

# Loads on the last stage's QN that lead to scan_out, through a chain of buffers or
# inverters (the top repeats its long scan wires)
proc scan_out_loads {net out_port} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set inst [$iterm getInst]
        set reach $inst
        for {set depth 0} {$depth < 32} {incr depth} {
            set master [[$reach getMaster] getName]
            if {![string match BUF* $master] && ![string match INV* $master]} {
                break
            }
            set output [[$reach findITerm Y] getNet]
            if {$output eq "NULL"} {
                break
            }
            set ports [lmap bterm [$output getBTerms] {$bterm getName}]
            if {$out_port in $ports} {
                lappend loads $iterm
                break
            }
            set reach ""
            foreach next [$output getITerms] {
                if {![$next isOutputSignal]} {
                    set reach [$next getInst]
                }
            }
            if {$reach eq "" || [llength [$output getITerms]] != 2} {
                break
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_port} {
            lappend loads $bterm
        }
    }
    return $loads
}

proc reorder_chains_by_leaf {chain_ports report_file} {
    set report [open $report_file w]
    set chain 0
    foreach ports $chain_ports {
        lassign $ports in_port out_port
        # A top's chains through the slices start on no flop of its own.
        set old [chain_flops $in_port]
        if {[llength $old] == 0} {
            puts $report "chain $chain $in_port $out_port has no flop at this level"
            incr chain
            continue
        }
        set head [[[lindex $old 0] findITerm SI] getNet]
        set last [lindex $old end]
        set tail_net [[$last findITerm QN] getNet]
        # Where repair has put repeaters between two stages, the walk stops short of
        # scan_out, and the chain keeps the order of its first stitch.
        set out_loads [scan_out_loads $tail_net $out_port]
        if {[llength $out_loads] == 0} {
            puts $report "chain $chain $in_port $out_port kept as stitched, repeaters after stage [llength $old]"
            puts "scan: chain $chain kept as stitched"
            incr chain
            continue
        }

        # Group by leaf in order of first visit, with the old last flop's leaf last
        set leaves {}
        foreach inst $old {
            if {$inst eq $last} {
                continue
            }
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set last_leaf [[[$last findITerm CLK] getNet] getName]
        set order {}
        dict for {leaf members} $leaves {
            if {$leaf ne $last_leaf} {
                lappend order {*}$members
            }
        }
        if {[dict exists $leaves $last_leaf]} {
            lappend order {*}[dict get $leaves $last_leaf]
        }
        lappend order $last

        # Stitch again
        set previous $head
        set crossings 0
        set previous_leaf ""
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$leaf ne $previous_leaf} {
                incr crossings
            }
            set previous_leaf $leaf
        }
        if {$previous ne $tail_net} {
            foreach load $out_loads {
                $load disconnect
                $load connect $previous
            }
        }
        if {[llength [chain_flops $in_port]] != [llength $old]} {
            error "scan: chain $in_port lost flops in the new order"
        }
        puts $report "chain $chain $in_port $out_port length [llength $order] leaves $crossings"
        foreach inst $order {
            puts $report "  [$inst getName]"
        }
        puts "scan: chain $chain reordered over $crossings leaves"
        incr chain
    }
    close $report
}
