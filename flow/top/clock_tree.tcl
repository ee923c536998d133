# falconet_tex clock tree, sourced by flow/cts.tcl in place of its own
#
# The top's registers are clocked with the slices' internal registers: each slice's
# clock pin is driven early by the slice's insertion delay from its Liberty view. The
# builder alone, given the slice pins, put them and the hub's 162 clock gates on one
# early tree, which cost the gates' enables 350 ps, and spread the slice pins over
# 320 ps. The tree is therefore built by flow/top/clock_trunk.tcl: a buffered trunk
# to the slice pairs and spine roots, a fishbone for each spine, the builder's tree
# for the hub and for the south channel's units, and padding buffers of three flavours
# that bring every group to one arrival at SS and at FF. The slices' registers count
# from the mean latency that the slice's views record. Its report is cts_groups.txt.
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] .. clock_balance.tcl]
# Once the tree is built, the constraints are read again after each parasitics estimate,
# here and in flow/cts.tcl after this script (flow/top/sdc_reread.tcl).
source [file join [file dirname [info script]] sdc_reread.tcl]

# Every legalization of this stage moves cells off the slices first (legalize.tcl).
rename detailed_placement detailed_placement_kit
proc detailed_placement {args} {
    move_off_slices
    detailed_placement_kit -max_displacement {150 150} {*}$args
}

# Fences
# The placer's fences (flow/top/place.tcl) hold the hub's and the south channel's units
# through global placement. The legalizer lets no cell of another group into a fence,
# so the hub's clock and hold buffers were pushed 20 to 90 um out of its slot. The
# fences are lifted before the tree, and the cells stay where they are.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Fill bus repeaters
# Placement's slew repair buffers each fill bit on its way west to spine 0 from the
# load back, so every bit's repeaters stand at the same distances from spine 0's fill
# stage, whatever the place of its port register. On the placement of 6344ab2 that put
# 271 BUFx16f at x = 378 to 397 um, beside the L2 request port, the clock pin and the
# tracker, where the M5 straps' via stacks take horizontal tracks, and 22 of the global
# route's 31 overflow lay there. The repeaters of each such chain are set evenly
# between its driver and its load instead, which spreads them as far apart as the port
# registers. They keep their rows, and the first legalization below makes them legal.
# A buffer that drives several loads stays, and starts chains of its own.
set south_top [tcl::mathfunc::min {*}[lmap slice $slice_boxes {lindex $slice 1}]]
set starts {}
foreach inst [$block getInsts] {
    if {[string match u_fill_router/* [$inst getName]]} {
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend starts $output
            }
        }
    }
}
set spread 0
while {[llength $starts]} {
    set output [lindex $starts 0]
    set starts [lrange $starts 1 end]
    lassign [$output getAvgXY] - start_x
    foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set chain {}
        set end $load
        while {[string match BUF* [[[$end getInst] getMaster] getName]]} {
            set buffer [$end getInst]
            lassign [$buffer getLocation] x y
            if {$y >= $south_top || $x >= $start_x} {
                break
            }
            set loads [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
                expr {[$iterm isOutputSignal] ? [continue] : $iterm}
            }]
            if {[llength $loads] != 1} {
                lappend starts [$buffer findITerm Y]
                set chain {}
                break
            }
            lappend chain $buffer
            set end [lindex $loads 0]
        }
        lassign [$end getAvgXY] - end_x
        if {[llength $chain] < 2 || $end_x >= [lindex [[lindex $chain end] getLocation] 0]} {
            continue
        }
        set step [expr {($start_x - $end_x) / double([llength $chain] + 1)}]
        set index 0
        foreach buffer $chain {
            incr index
            $buffer setLocation [expr {round($start_x - $index * $step)}] [lindex [$buffer getLocation] 1]
            incr spread
        }
    }
}
puts "clock tree: $spread fill bus repeaters spread between their drivers and loads"

# Fill tracker
# The fill router's cells west of its pins (the L2 tracker, the drain flag and the
# fill valids, 113 cells) lay across x = 369 to 408 um and three M5 strap columns.
# With the repeaters spread, 64 of their nets still crossed the column at 389.1 um,
# where the fill bus takes most of the horizontal tracks, and that column kept 4 of the
# 6 overflow left at the L2 port. These cells are drawn together, in their order,
# into the gap between the last two strap columns before the fill pins.
set fill_west [tcl::mathfunc::min {*}[lmap bterm [$block getBTerms] {
    expr {[string match l2_fill_* [$bterm getName]] ? [[[lindex [$bterm getBPins] 0] getBBox] xMin] : [continue]}
}]]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire yMin] < $south_top
                    && [$wire xMax] < $fill_west} {
                lappend straps [list [$wire xMin] [$wire xMax]]
            }
        }
    }
}
# A VDD and a VSS strap 0.072 um apart make one column.
set columns {}
foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap x0 x1
    if {[llength $columns] && $x0 - [lindex $columns end 1] < [expr {round(1.0 * $dbu)}]} {
        lset columns end 1 [expr {max($x1, [lindex $columns end 1])}]
    } else {
        lappend columns [list $x0 $x1]
    }
}
set gap_west [expr {[lindex $columns end-1 1] + round(0.3 * $dbu)}]
set gap_east [expr {[lindex $columns end 0] - round(0.3 * $dbu)}]
set tracker {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[string match u_fill_router/* $name] && ![string match u_fill_router/beat_* $name]
            && $x < $fill_west && $y < $south_top} {
        lappend tracker $inst
    }
}
set xs [lmap inst $tracker {lindex [$inst getLocation] 0}]
set low [tcl::mathfunc::min {*}$xs]
set span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $low)}]
foreach inst $tracker {
    lassign [$inst getLocation] x y
    set room [expr {$gap_east - $gap_west - [[$inst getMaster] getWidth]}]
    $inst setLocation [expr {$gap_west + round(double($x - $low) / $span * $room)}] $y
}
puts [format "clock tree: %d fill tracker cells drawn into x = %.1f to %.1f um" [llength $tracker] \
    [expr {$gap_west / double($dbu)}] [expr {$gap_east / double($dbu)}]]

# Spine 0's first fill stage
# Placement stands spine 0's first fill stage (264 registers, each with the inverter
# that gives its Q) in the spine's foot, nearest the fill port. The rows there are full,
# so the legalizer set 77 of the inverters in the south channel below, and the bits
# that go round slice 0 to spine 3 leave for the channel as well. In the global route
# of 93b626e, 509 wires crossed the spine just above its foot, where the router has 21
# gcell columns of 21 to 27 tracks, and 209 of them were such trips down to the channel.
# The registers of those bits go with their inverters into the channel right below the
# spine, in the order they had, so that only their outputs climb the spine.
set bottom_slices [lsort -integer -index 0 [lmap slice $slice_boxes {
    expr {[lindex $slice 1] == $south_top ? $slice : [continue]}
}]]
set spine_west [lindex $bottom_slices 0 2]
set spine_east [lindex $bottom_slices 1 0]
set lowered {}
foreach inst [$block getInsts] {
    if {![string match {g_spine?0?.g_fill?0?.u_fill/stage*} [string map {\\ {}} [$inst getName]]]} {
        continue
    }
    set inverter ""
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        set other [$iterm getInst]
        if {[string match INV* [[$other getMaster] getName]]
                && [string match {g_spine?0?.g_fill?0?.u_fill/*} [string map {\\ {}} [$other getName]]]} {
            set inverter $other
        }
    }
    if {$inverter eq ""} {
        continue
    }
    set low [expr {[lindex [$inverter getLocation] 1] < $south_top}]
    foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
        if {[lindex [[$iterm getInst] getLocation] 1] < $south_top} {
            set low 1
        }
    }
    if {$low} {
        lappend lowered [list $inst $inverter]
    }
}
set xs [lmap pair $lowered {lindex [[lindex $pair 0] getLocation] 0}]
set ys [lmap pair $lowered {lindex [[lindex $pair 0] getLocation] 1}]
set x_low [tcl::mathfunc::min {*}$xs]
set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
set y_low [tcl::mathfunc::min {*}$ys]
set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
set band_west [expr {$spine_west - round(2.0 * $dbu)}]
set band_width [expr {$spine_east - $band_west - round(3.0 * $dbu)}]
set band_bottom [expr {round(0.8 * $dbu)}]
set band_height [expr {$south_top - round(0.6 * $dbu) - $band_bottom}]
foreach pair $lowered {
    lassign $pair register inverter
    lassign [$register getLocation] x y
    set x [expr {$band_west + round(double($x - $x_low) / $x_span * $band_width)}]
    set y [expr {$band_bottom + round(double($y - $y_low) / $y_span * $band_height)}]
    $register setLocation $x $y
    $inverter setLocation [expr {$x + [[$register getMaster] getWidth]}] $y
}
puts [format "clock tree: %d of spine 0's first fill stage registers and their inverters moved\
    below the spine, from x = %.1f um" [llength $lowered] [expr {$band_west / double($dbu)}]]

set slice_lib [env_or EXTRA_LIBS_SS {}]
if {$slice_lib eq ""} {
    error "clock_tree: EXTRA_LIBS_SS names no slice view"
}
build_top_clock_tree {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} $slice_lib \
    $report_dir/cts_groups.txt

# Arrivals by unit, before repair
estimate_parasitics -placement
set arrivals [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        set name [get_full_name $pin]
        if {![regexp {^(g_spine\[\d\]|u_\w+)} $name -> unit]} {
            set unit other
        }
        dict lappend arrivals "$clock $unit" [expr {[dict get $corners [string tolower $corner]] * 1e12}]
    }
}
set channel [open $report_dir/cts_arrivals.txt w]
dict for {key times} $arrivals {
    set times [lsort -real $times]
    puts $channel [format "%-32s %5d registers, %7.1f to %7.1f ps, median %7.1f ps" $key [llength $times] \
        [lindex $times 0] [lindex $times end] [lindex $times [expr {[llength $times] / 2}]]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "falconet_slice"} {
        set pin [get_pins [$inst getName]/clk]
        puts $channel [format "%-32s clock pin at %7.1f ps" [$inst getName] \
            [get_property $pin arrival_max_rise]]
    }
}
close $channel
puts [exec cat $report_dir/cts_arrivals.txt]

# Scan chains leaf by leaf, through the buffers on their hops (flow/top/scan_hops.tcl)
source [file join [file dirname [info script]] scan_hops.tcl]
set chain_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && $index >= 32} {
        lappend chain_ports [list "scan_in\[$index\]" "scan_out\[$index\]"]
    }
}
reorder_top_chains_by_leaf [lsort -dictionary $chain_ports] $report_dir/scan_chains_cts.txt

# Repair against the built tree
# Repair puts some buffers over the slices, so the slew repair is legalized before the
# timing repairs read it. flow/cts.tcl repeats the steps after this script and finds
# little left.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
