# falconet_slice clock tree, built from the leaves up

# Cells and group sizes
set leaf_cell BUFx8_ASAP7_75t_L
set branch_cell BUFx8_ASAP7_75t_L
set twin_cell BUFx4_ASAP7_75t_L
set trunk_cell BUFx12_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set leaf_size 20
set branch_size 4
set twin_size 40
set clock_net [[$block findBTerm clk] getNet]

# Pins as {iterm x y}
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $iterm $x $y]
}

proc sink_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend points [pin_point $iterm]
        }
    }
    return $points
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Halving across the longer side
proc split_points {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_points [lrange $sorted $half end] $limit]]
}

# One buffer at the centre of its loads
proc drive_points {cell points name {level {}}} {
    set block [ord::get_db_block]
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]
    set pins [lmap point $points {sta::find_pin [[lindex $point 0] getName]}]
    insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] \
        -buffer_name $name -net_name ${name}_net
    set net [[lindex $points 0 0] getNet]
    set driver [net_driver $net]
    # A new cell counts as unplaced, and the wire estimate skips its nets.
    $driver setPlacementStatus PLACED
    if {$level ne ""} {
        dict lappend ::clock_levels $level $driver
    }
    return $net
}

proc is_sram_clock {iterm} {
    return [expr {[[[$iterm getInst] getMaster] getName] in $::macro_names}]
}

# Leaves and branches below one gate or twin
# An SRAM clock pin (25 fF) loads as much as 50 register clock pins, so it gets a leaf
# buffer of its own.
proc build_group {net prefix} {
    global leaf_cell leaf_size branch_cell branch_size
    set registers {}
    set leaves 0
    set leaf_nets {}
    foreach point [sink_points $net] {
        if {[is_sram_clock [lindex $point 0]]} {
            lappend leaf_nets [drive_points $leaf_cell [list $point] ${prefix}_leaf_$leaves leaf]
            incr leaves
        } else {
            lappend registers $point
        }
    }
    if {[llength $registers]} {
        foreach group [split_points $registers $leaf_size] {
            lappend leaf_nets [drive_points $leaf_cell $group ${prefix}_leaf_$leaves leaf]
            incr leaves
        }
    }
    set branches 0
    foreach group [split_points [sink_points $net] $branch_size] {
        drive_points $branch_cell $group ${prefix}_branch_$branches branch
        incr branches
    }

    # A gate of more than four branches spans most of the slice, and no gate cell
    # drives that wire with a clean edge. It gets one more level, and the trunk makes
    # up for it by lifting the gate.
    if {$branches > $branch_size} {
        set index 0
        foreach group [split_points [sink_points $net] $branch_size] {
            drive_points $branch_cell $group ${prefix}_spread_$index spread
            incr index
        }
    }
    set driver [net_driver $net]
    dict set ::group_leaves [$driver getName] [lmap leaf $leaf_nets {net_driver $leaf}]
    return [list $leaves $branches]
}

# Twins
# The free registers and the SRAMs hang on twin buffers that stand in for a clock
# gate, so that every register and SRAM clock pin sits the same number of cells
# below the trunk. The SRAMs get twins of their own, four clock pins each.
set clock_levels {}
set group_leaves {}
set free_points {}
set sram_points {}
foreach point [sink_points $clock_net] {
    set iterm [lindex $point 0]
    if {[is_sram_clock $iterm]} {
        lappend sram_points $point
    } elseif {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend free_points $point
    }
}
set twin_nets {}
set twin_count 0
foreach group [concat [split_points $free_points $twin_size] [split_points $sram_points 4]] {
    lappend twin_nets [drive_points $twin_cell $group clock_twin_$twin_count gate]
    incr twin_count
}

# Branch and leaf levels
set leaf_count 0
set branch_count 0
set index 0
foreach net $twin_nets {
    lassign [build_group $net clock_twin_$index] leaves branches
    incr leaf_count $leaves
    incr branch_count $branches
    incr index
}

# Gates
# Each gate moves to the middle of its branch buffers. Its enable path is repaired
# later with the rest.
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    lassign [build_group $output clock_gate_$gate_count] leaves branches
    incr leaf_count $leaves
    incr branch_count $branches
    set points [sink_points $output]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / [llength $points]}]
    $inst setLocation $x $y
    dict lappend clock_levels gate $inst
    incr gate_count
}
puts "clock tree: $gate_count gates, $twin_count twins, $branch_count branch and $leaf_count leaf buffers"

# Drive strengths by load
# About 1.7 fF of load a unit of drive, so that a level switches in about the same
# time wherever it is.
set buffer_sizes {{7 BUFx4} {14 BUFx8} {20 BUFx12} {28 BUFx16f} {1e9 BUFx24}}
set gate_sizes {{4 ICGx2} {5 ICGx3} {7 ICGx4} {9 ICGx5} {1e9 ICGx8DC}}
proc size_for_load {inst} {
    set master [[$inst getMaster] getName]
    regexp {^(BUF|ICG)\w+_ASAP7_75t_(\w+)$} $master -> kind flavor
    set output [expr {$kind eq "ICG" ? "GCLK" : "Y"}]
    set net [[sta::find_pin [[$inst findITerm $output] getName]] net]
    # Net capacitance leaves out the wire estimate, which only report_net shows.
    utl::redirectStringBegin
    report_net -digits 2 [get_full_name $net]
    set text [utl::redirectStringEnd]
    regexp {Total capacitance: (?:[\d.]+-)?([\d.]+)} $text -> load
    set sizes [expr {$kind eq "ICG" ? $::gate_sizes : $::buffer_sizes}]
    foreach size $sizes {
        if {$load <= [lindex $size 0]} {
            set wanted [lindex $size 1]_ASAP7_75t_$flavor
            break
        }
    }
    if {$wanted ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $wanted]
    }
}

# Wires are estimated only on propagated clock nets, and a swap drops the estimate of
# the nets at the cell, so each level is estimated again before it is sized.
proc size_levels {levels} {
    foreach level $levels {
        if {![dict exists $::clock_levels $level]} {
            continue
        }
        estimate_parasitics -placement
        foreach inst [dict get $::clock_levels $level] {
            size_for_load $inst
        }
    }
}

# Trunk
# clock_tree_synthesis finds no clock net once every sink hangs below a gate or a
# twin, so the trunk is built here. Bottom groups hold about seven gates and twins,
# upper levels four buffers, and a lifted sink joins that many levels higher. The root
# stands at the clk pin and drives one buffer in the middle, because the port's driver
# is weak and the wire to the middle would otherwise slow every edge.
proc build_trunk {sinks} {
    global trunk_cell clock_levels
    set block [ord::get_db_block]
    foreach key [dict keys $clock_levels trunk_*] {
        dict unset clock_levels $key
    }
    set size [expr {int(ceil([llength $sinks] / 32.0))}]
    set groups [split_points [lmap sink $sinks {expr {[lindex $sink 1] == 0 ? [lindex $sink 0] : [continue]}}] $size]
    set level 0
    while {1} {
        set inputs {}
        set index 0
        foreach group $groups {
            set net [drive_points $trunk_cell $group clock_trunk_${level}_$index trunk_$level]
            lappend inputs [pin_point [[net_driver $net] findITerm A]]
            incr index
        }
        set higher 0
        foreach sink $sinks {
            lassign $sink point lift
            if {$lift == $level + 1} {
                lappend inputs $point
            } elseif {$lift > $level + 1} {
                incr higher
            }
        }
        if {[llength $inputs] == 1 && !$higher} {
            break
        }
        set groups [split_points $inputs 4]
        incr level
    }
    set top [lindex [dict get $clock_levels trunk_$level] 0]
    lassign [[$block findBTerm clk] getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 5000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
    incr level
    drive_points $trunk_cell [list [list [$top findITerm A] $x $y]] clock_trunk_${level}_0 trunk_$level
    set levels {}
    for {set index 0} {$index <= $level} {incr index} {
        lappend levels trunk_$index
        puts "clock tree: trunk level $index, [llength [dict get $clock_levels trunk_$index]] buffers"
    }
    return $levels
}

# Lifts
proc late_arrival {iterm} {
    return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# A first trunk with every sink on its lowest level times how far each gate's or
# twin's leaves sit below it (a gate of 512 registers takes about 70 ps more than one
# of 14). In the second trunk a gate rises one level for every trunk stage that its
# excess over the median covers by more than half.
set sinks [lmap point [sink_points $clock_net] {list $point 0}]
set trunk_levels [build_trunk $sinks]
set_propagated_clock [all_clocks]
size_levels [list leaf branch spread gate {*}$trunk_levels]
estimate_parasitics -placement
set depths {}
dict for {name leaves} $group_leaves {
    set first [late_arrival [clock_input [$block findInst $name]]]
    set ends [lmap leaf $leaves {late_arrival [$leaf findITerm Y]}]
    dict set depths $name [expr {[tcl::mathop::+ {*}$ends] / [llength $ends] - $first}]
}
set sorted [lsort -real [dict values $depths]]
set usual [lindex $sorted [expr {[llength $sorted] / 2}]]

set channel [open $report_dir/clock_tree.txt w]
puts $channel [format "usual depth below a gate or twin %.1f ps" $usual]
set lifts {}
dict for {name depth} $depths {
    set input [clock_input [$block findInst $name]]
    set net [$input getNet]
    set excess [expr {$depth - $usual}]
    set lift 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match *clock_trunk_* [$driver getName]]} {
            break
        }
        set stage [expr {[late_arrival [$driver findITerm Y]] - [late_arrival [$driver findITerm A]]}]
        if {$excess < $stage / 2} {
            break
        }
        set net [[$driver findITerm A] getNet]
        set excess [expr {$excess - $stage}]
        incr lift
    }
    dict set lifts $name $lift
    puts $channel [format "%s depth %.1f ps, excess %.1f ps, lifted %d" $name $depth [expr {$depth - $usual}] $lift]
}
close $channel

# Second trunk
# remove_buffers took the gate and leaf levels too, so the first trunk is unpicked by
# hand. The estimate must be made again before insert_buffer, which otherwise stops
# with EST-0104.
foreach level $trunk_levels {
    foreach inst [dict get $clock_levels $level] {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}
estimate_parasitics -placement
set sinks {}
foreach point [sink_points $clock_net] {
    set name [[[lindex $point 0] getInst] getName]
    lappend sinks [list $point [expr {[dict exists $lifts $name] ? [dict get $lifts $name] : 0}]]
}
set trunk_levels [build_trunk $sinks]
size_levels $trunk_levels
puts [format "clock tree: usual depth %.1f ps, %d gates and twins lifted" $usual \
    [llength [lmap lift [dict values $lifts] {expr {$lift ? 1 : [continue]}}]]]

# Leaf balancing
# What the structure leaves is mended at the leaves, first by threshold flavour, then
# by delay buffers at a leaf's root for a leaf still more than the tolerance ahead of
# the target. The delay buffer that drives a leaf adds about 35 ps at SS, and each
# further one about 24 ps.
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

# Only nets whose every load is a register or SRAM clock pin are delayed, so that no
# gate or branch behind them moves.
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

# Only a delay buffer of the first pass is ever bypassed, never a buffer of the tree.
# remove_buffers with an empty list would strip every buffer, so the instance is looked
# up first.
proc bypass_driver {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match *clock_delay_* [$driver getName]]
        || [$driver getName] in $::late_added} {
        return 0
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getITerms]] != 2 || [llength [$input getBTerms]] > 0} {
        return 0
    }
    set name [$driver getName]
    set cell [get_cells -quiet [string map {\\/ /} $name]]
    if {[llength $cell] != 1} {
        return 0
    }
    remove_buffers $cell
    return [expr {[[ord::get_db_block] findInst $name] eq "NULL"}]
}

proc swap_flavour {inst from to} {
    set master [[$inst getMaster] getName]
    if {![regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to" wanted]} {
        return 0
    }
    $inst swapMaster [[ord::get_db] findMaster $wanted]
    return 1
}

# A leaf more than margin off the target gets the RVT (slower) or SLVT (faster)
# flavour of its leaf buffer, and a branch whose leaves are all more than twice the
# margin off the same way gets it on its branch buffer too. A swap moves a leaf by
# about 5 ps at SS, much less than a delay buffer.
proc shift_flavours {corner target margin channel} {
    set offsets {}
    set shifted 0
    dict for {sta_net range} [leaf_latencies $corner] {
        lassign $range early late
        set driver [net_driver [sta::sta_to_db_net $sta_net]]
        if {![string match *_leaf_* [$driver getName]]} {
            continue
        }
        set branch [net_driver [[$driver findITerm A] getNet]]
        if {$late > $target + $margin} {
            incr shifted [swap_flavour $driver L SL]
            dict lappend offsets [$branch getName] [expr {$late - $target}]
        } elseif {$early < $target - $margin} {
            incr shifted [swap_flavour $driver L R]
            dict lappend offsets [$branch getName] [expr {$early - $target}]
        } else {
            dict lappend offsets [$branch getName] 0
        }
    }
    set branches 0
    set block [ord::get_db_block]
    dict for {name values} $offsets {
        set branch [$block findInst $name]
        if {[tcl::mathfunc::min {*}$values] > 2 * $margin} {
            incr branches [swap_flavour $branch L SL]
        } elseif {[tcl::mathfunc::max {*}$values] < -2 * $margin} {
            incr branches [swap_flavour $branch L R]
        }
    }
    puts $channel "flavours: $shifted leaf buffers and $branches branch buffers swapped"
}

proc balance_leaves {corner percentile tolerance step leaf_step trim buffer_cell report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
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
    shift_flavours $corner $target $trim $channel
    set ::late_added {}
    foreach pass {1 2 3 4 5 6 7 8} {
        # Later passes time the delay buffers at their legal sites.
        if {$pass > 1} {
            detailed_placement
        }
        set changed 0
        dict for {sta_net range} [leaf_latencies $corner] {
            lassign $range latency late
            set net [sta::sta_to_db_net $sta_net]
            set net_name [$net getName]
            if {$late > $target + $tolerance && $late - $leaf_step >= $target - $tolerance
                && [leaf_net_ok $net] && [bypass_driver $net]} {
                puts $channel [format "pass %d: %s at %.1f ps, one buffer bypassed" $pass $net_name $late]
                incr changed
                continue
            }
            if {$latency >= $target - $tolerance} {
                continue
            }
            if {![leaf_net_ok $net]} {
                puts $channel [format "pass %d: %s at %.1f ps left, it drives a gate or a branch" $pass $net_name $latency]
                continue
            }
            set box [[net_driver $net] getBBox]
            set location [list [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]]]
            set buffers [expr {$pass == 1 ? max(1, int(round(($target - $latency - $leaf_step) / $step)) + 1) : 1}]
            # insert_buffer numbers the new net's name, so the chain follows a load pin.
            set load [lindex [get_pins -of_objects $sta_net -filter "direction == input"] 0]
            for {set index 0} {$index < $buffers} {incr index} {
                incr count
                insert_buffer -buffer_cell $buffer_cell -net [$load net] -location $location \
                    -buffer_name clock_delay_$count -net_name clock_delay_net_$count
                if {$pass > 1} {
                    lappend ::late_added [[net_driver [sta::sta_to_db_net [$load net]]] getName]
                }
            }
            puts $channel [format "pass %d: %s at %.1f ps, %d buffers" $pass $net_name $latency $buffers]
            incr changed $buffers
        }
        puts $channel "pass $pass: $changed buffers added or bypassed"
        if {$changed == 0} {
            break
        }
    }

    # Late leaves
    detailed_placement
    set swapped {}
    dict for {sta_net range} [leaf_latencies $corner] {
        lassign $range latency late
        if {$late <= $target + $trim} {
            continue
        }
        set net [sta::sta_to_db_net $sta_net]
        set driver [net_driver $net]
        set name [[$driver getMaster] getName]
        if {[regsub {^(BUF\w+)_ASAP7_75t_L$} $name {\1_ASAP7_75t_SL} faster]} {
            $driver swapMaster [$db findMaster $faster]
            dict set swapped [$net getName] [list $driver $name $late]
        }
    }
    set reverted 0
    dict for {sta_net range} [leaf_latencies $corner] {
        lassign $range latency late
        set name [[sta::sta_to_db_net $sta_net] getName]
        if {[dict exists $swapped $name]} {
            lassign [dict get $swapped $name] driver old before
            puts $channel [format "trim: %s from %.1f to %.1f ps" $name $before $late]
            if {$latency < $target - $tolerance} {
                $driver swapMaster [$db findMaster $old]
                incr reverted
            }
        }
    }
    puts $channel "trim: [dict size $swapped] leaf drivers swapped to SLVT, $reverted swaps undone"
    close $channel
    puts "clock balance: $count delay buffers, [dict size $swapped] SLVT leaf drivers"
}

balance_leaves [string tolower $corner] 0.5 15 24 35 5 $delay_cell $report_dir/cts_balance.txt

# Scan chains leaf by leaf
source $flow_dir/scan_reorder.tcl
set chain_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend chain_ports [list "scan_in\[$index\]" "scan_out\[$index\]"]
    }
}
reorder_chains_by_leaf [lsort -dictionary $chain_ports] $report_dir/scan_chains_cts.txt
