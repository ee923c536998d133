# Leaf balancing after the tree builder
#
# The builder balances the gated branches against the free ones only roughly, and
# leaves some leaf nets, and the SRAMs, 100 ps or more ahead of the rest. Each leaf net that reaches
# its registers early gets a chain of delay buffers at its root, sized from the timed
# latency and checked again in a second pass.

proc leaf_latencies {corner} {
    estimate_parasitics -placement
    set found {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} {
                continue
            }
            set net [$pin net]
            set time [expr {[dict get $corners $corner] * 1e12}]
            if {[dict exists $found $net]} {
                lassign [dict get $found $net] early late
                dict set found $net [list [expr {min($early, $time)}] [expr {max($late, $time)}]]
            } else {
                dict set found $net [list $time $time]
            }
        }
    }
    return $found
}

# Only nets whose every load is a register or SRAM clock pin, or a dummy load of the
# builder, are delayed, so that no clock gate or lower branch behind them moves. A
# hardened block's clock pin is balanced by the builder from its insertion delay.
proc leaf_net_ok {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            return 0
        }
        if {[$master isBlock] && [$master getName] ni $::macro_names} {
            return 0
        }
        if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
            continue
        }
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                return 0
            }
        }
    }
    return 1
}

# A late leaf behind a chain of the builder's delay buffers loses the last of them,
# whose input net drives nothing else. remove_buffers with an empty list would strip
# every buffer, the tree too, so the instance is looked up first.
proc bypass_driver {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return 0
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getITerms]] != 2 || [llength [$input getBTerms]] > 0} {
        return 0
    }
    set block [ord::get_db_block]
    set name [$driver getName]
    set cell [get_cells -quiet [string map {\\/ /} $name]]
    if {[llength $cell] != 1} {
        return 0
    }
    remove_buffers $cell
    return [expr {[$block findInst $name] eq "NULL"}]
}

# The target is a percentile of the registers' latencies, so that the few late leaves
# set no target and most leaves already meet it.
proc balance_clock_leaves {corner percentile tolerance step buffer_cell report} {
    set block [ord::get_db_block]
    set count 0
    set channel [open $report w]
    set times {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                lappend times [expr {[dict get $corners $corner] * 1e12}]
            }
        }
    }
    set times [lsort -real $times]
    set target [lindex $times [expr {int($percentile * ([llength $times] - 1))}]]
    puts $channel [format "%d registers from %.1f to %.1f ps, target %.1f ps" [llength $times] \
        [lindex $times 0] [lindex $times end] $target]
    foreach pass {1 2 3 4 5 6} {
        set inserted 0
        dict for {sta_net range} [leaf_latencies $corner] {
            lassign $range latency late
            set net [sta::sta_to_db_net $sta_net]
            set net_name [$net getName]
            if {$late > $target + $tolerance && [leaf_net_ok $net] && [bypass_driver $net]} {
                puts $channel [format "pass %d: %s at %.1f ps, one buffer bypassed" $pass $net_name $late]
                incr inserted
                continue
            }
            if {$latency >= $target - $tolerance} {
                continue
            }
            if {![leaf_net_ok $net]} {
                puts $channel [format "pass %d: %s at %.1f ps left, it drives a clock gate or a branch" $pass $net_name $latency]
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set box [[$iterm getInst] getBBox]
                }
            }
            set location [list [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]]]
            set buffers [expr {$pass == 1 ? max(1, int(round(($target - $latency) / $step))) : 1}]
            # insert_buffer numbers the new net's name, so the chain follows a load pin.
            set load [lindex [get_pins -of_objects $sta_net -filter "direction == input"] 0]
            for {set index 0} {$index < $buffers} {incr index} {
                incr count
                insert_buffer -buffer_cell $buffer_cell -net [$load net] -location $location \
                    -buffer_name clock_delay_$count -net_name clock_delay_net_$count
            }
            puts $channel [format "pass %d: %s at %.1f ps, %d buffers" $pass $net_name $latency $buffers]
            incr inserted $buffers
        }
        puts $channel "pass $pass: $inserted buffers added or bypassed"
        if {$inserted == 0} {
            break
        }
    }
    close $channel
    puts "clock balance: $count delay buffers"
    return $count
}
