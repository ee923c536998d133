# The top's clock groups met again on the routed parasitics
#
# The groups' padding is chosen on the placement estimate, and once routed the groups
# moved against each other by up to 62 ps (layout of 4452c79). The padding buffers of
# each group change flavour here until the group's median register arrival meets one
# target at SS and another at FF. A flavour swap keeps the cell's footprint and pins,
# so no wire changes. The caller has SS and FF loaded with their parasitics.
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_trunk.tcl]

set report_dir [env_or FLOW_REPORTS [file dirname $::env(FLOW_OUT)]/reports]
set slice_lib [lindex [env_or EXTRA_LIBS_SS {}] 0]

# Group roots
# A register's group is the root it hangs on, found by walking up its clock net.
set root_patterns {
    {^clk(hub|south|ring|l2port|fill)_root$} {}
    {^clkspine_root(\d)$} spine
    {^clkspine(\d)_column(\d+)$} spine
    {^clkslice_pair(\d)$} pair
}
set group_of_net [dict create]

proc clock_root_group {net} {
    global group_of_net root_patterns
    set walked {}
    set group ""
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $group_of_net $name]} {
            set group [dict get $group_of_net $name]
            break
        }
        lappend walked $name
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set inst_name [$inst getName]
        foreach {pattern prefix} $root_patterns {
            if {[regexp $pattern $inst_name -> first second]} {
                set group $prefix$first
                if {$second ne ""} {
                    append group _column$second
                }
                break
            }
        }
        if {$group ne ""} {
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    foreach name $walked {
        dict set group_of_net $name $group
    }
    return $group
}

# Median arrival of each group at both corners, in ps; a slice pair counts its pins'
# median plus the slice's mean register latency.
proc routed_group_latencies {} {
    global slice_latency
    set times [dict create]
    dict for {clock pins} [::clock_arrival::latencies] {
        if {$clock ne "clk"} {
            continue
        }
        dict for {pin corners} $pins {
            set group [clock_root_group [[sta::sta_to_db_pin $pin] getNet]]
            if {$group eq ""} {
                continue
            }
            foreach key {ss ff} {
                set time [expr {[dict get $corners $key] * 1e12}]
                if {[string match pair* $group]} {
                    set time [expr {$time + [dict get $slice_latency $key]}]
                }
                dict lappend times "$group $key" $time
            }
        }
    }
    set medians [dict create]
    dict for {key values} $times {
        lassign $key group corner
        dict set medians $group $corner [median $values]
    }
    return $medians
}

# Padding buffers of each group, by flavour
proc group_pads {group} {
    global block
    set pads {}
    foreach inst [$block getInsts] {
        if {[regexp "^clkpad_${group}_\\d+\$" [$inst getName]]} {
            lappend pads $inst
        }
    }
    return $pads
}

proc flavour_of {inst} {
    regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}
}

proc set_flavour {inst flavour} {
    set name [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_$flavour]
    $inst swapMaster [[ord::get_db] findMaster $name]
}

# Delay of one padding buffer at SS and FF, relative to LVT, from the kit's BUFx4 tables
set flavour_ratio [dict create L {1.0 1.0} SL {0.828 0.907} R {1.330 1.186}]

set slice_latency [dict create ss [slice_register_latency $slice_lib ss] \
    ff [slice_register_latency $slice_lib ff]]
# The L2 port's and the fill port's registers stand 15 ps ahead at FF, as the tree
# stage sets them.
set fast_offsets [dict create l2port 15.0 fill 15.0]

set channel [open $report_dir/patch_clock.txt w]
puts $channel [format "slice register latency %.1f ps at SS, %.1f ps at FF" \
    [dict get $slice_latency ss] [dict get $slice_latency ff]]
set swaps 0
for {set round 0} {$round <= 3} {incr round} {
    # Each target lies midway between the latest that the groups can reach with all
    # their pads SLVT and the earliest with all of them RVT.
    set latencies [routed_group_latencies]
    set slow {}
    set fast {}
    set lows_slow {}
    set highs_slow {}
    set lows_fast {}
    set highs_fast {}
    dict for {group corners} $latencies {
        set offset [expr {[dict exists $fast_offsets $group] ? [dict get $fast_offsets $group] : 0.0}]
        set time_slow [dict get $corners ss]
        set time_fast [expr {[dict get $corners ff] + $offset}]
        lappend slow $time_slow
        lappend fast $time_fast
        set down_slow 0.0
        set up_slow 0.0
        set down_fast 0.0
        set up_fast 0.0
        foreach pad [group_pads $group] {
            lassign [dict get $flavour_ratio [flavour_of $pad]] ratio_slow ratio_fast
            set down_slow [expr {$down_slow + 28.0 * (0.828 - $ratio_slow)}]
            set up_slow [expr {$up_slow + 28.0 * (1.330 - $ratio_slow)}]
            set down_fast [expr {$down_fast + 17.0 * (0.907 - $ratio_fast)}]
            set up_fast [expr {$up_fast + 17.0 * (1.186 - $ratio_fast)}]
        }
        lappend lows_slow [expr {$time_slow + $down_slow}]
        lappend highs_slow [expr {$time_slow + $up_slow}]
        lappend lows_fast [expr {$time_fast + $down_fast}]
        lappend highs_fast [expr {$time_fast + $up_fast}]
    }
    set target_slow [expr {([tcl::mathfunc::max {*}$lows_slow] + [tcl::mathfunc::min {*}$highs_slow]) / 2.0}]
    set target_fast [expr {([tcl::mathfunc::max {*}$lows_fast] + [tcl::mathfunc::min {*}$highs_fast]) / 2.0}]
    puts $channel [format "round %d: groups %.1f to %.1f ps at SS, %.1f to %.1f ps at FF, targets %.1f and %.1f ps" \
        $round [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
        [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] $target_slow $target_fast]
    dict for {group corners} $latencies {
        puts $channel [format "  %-18s %7.1f ps at SS %7.1f ps at FF" $group [dict get $corners ss] [dict get $corners ff]]
    }
    if {$round == 3} {
        break
    }

    # Each group's pads get the flavour counts whose predicted change comes nearest
    # both targets. A pad's LVT delay is taken as 28 ps at SS and 17 ps at FF.
    set changed 0
    dict for {group corners} $latencies {
        set pads [group_pads $group]
        if {![llength $pads]} {
            continue
        }
        set offset [expr {[dict exists $fast_offsets $group] ? [dict get $fast_offsets $group] : 0.0}]
        set need_slow [expr {$target_slow - [dict get $corners ss]}]
        set need_fast [expr {$target_fast - $offset - [dict get $corners ff]}]
        set now_slow 0.0
        set now_fast 0.0
        set count [dict create L 0 SL 0 R 0]
        foreach pad $pads {
            lassign [dict get $flavour_ratio [flavour_of $pad]] ratio_slow ratio_fast
            set now_slow [expr {$now_slow + 28.0 * $ratio_slow}]
            set now_fast [expr {$now_fast + 17.0 * $ratio_fast}]
            dict incr count [flavour_of $pad]
        }
        set total [llength $pads]
        set best {}
        for {set count_l 0} {$count_l <= $total} {incr count_l} {
            for {set count_sl 0} {$count_l + $count_sl <= $total} {incr count_sl} {
                set count_r [expr {$total - $count_l - $count_sl}]
                set sum_slow [expr {28.0 * ($count_l + 0.828 * $count_sl + 1.330 * $count_r)}]
                set sum_fast [expr {17.0 * ($count_l + 0.907 * $count_sl + 1.186 * $count_r)}]
                set moves [expr {abs($count_l - [dict get $count L]) + abs($count_sl - [dict get $count SL])
                    + abs($count_r - [dict get $count R])}]
                set cost [expr {abs($need_slow - ($sum_slow - $now_slow)) + abs($need_fast - ($sum_fast - $now_fast))
                    + 0.5 * $moves}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $count_l $count_sl $count_r]
                }
            }
        }
        lassign $best - count_l count_sl count_r
        set wanted [dict create L $count_l SL $count_sl R $count_r]
        # Pads keep their flavour where the counts allow, and the rest take what is
        # still wanted.
        set spare {}
        foreach pad $pads {
            set flavour [flavour_of $pad]
            if {[dict get $wanted $flavour] > 0} {
                dict incr wanted $flavour -1
            } else {
                lappend spare $pad
            }
        }
        foreach pad $spare {
            foreach flavour {L SL R} {
                if {[dict get $wanted $flavour] > 0} {
                    dict incr wanted $flavour -1
                    set_flavour $pad $flavour
                    incr changed
                    break
                }
            }
        }
    }
    puts $channel "  $changed padding buffers swapped"
    incr swaps $changed
    if {$changed == 0} {
        break
    }
}
close $channel
puts [exec cat $report_dir/patch_clock.txt]
puts "patch_clock: $swaps padding buffers swapped"
