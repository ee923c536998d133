# Clock trunk of the top: buffers placed by hand, padding, and arrivals by group
#
# The caller sets block. Places are in um, buffers are placed at a point and legalized
# later with the rest.

set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    expr {round($value * $::dbu)}
}

# One clock buffer at (x, y) from in_net; returns its output net.
proc clock_buffer {name master x y in_net} {
    global block
    set out [odb::dbNet_create $block $name]
    $out setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $out
    return $out
}

# Point at distance along a polyline of axis-parallel segments
proc point_along {points distance} {
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        lassign $previous x0 y0
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length || $point eq [lindex $points end]} {
            set f [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
            return [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $length}]
        set previous $point
    }
    return $previous
}

# Buffers spaced evenly along a polyline, at most step um apart, the last one on its
# end and, with include_start, the first on its start; returns the net of the last one.
proc clock_path {prefix master in_net points step {include_start 0}} {
    set total 0.0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        lassign $previous x0 y0
        lassign $point x1 y1
        if {$x0 != $x1 && $y0 != $y1} {
            error "clock_path $prefix: segment $previous to $point is not axis-parallel"
        }
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
        set previous $point
    }
    set count [expr {max(1, int(ceil($total / $step - 1e-6)))}]
    set net $in_net
    for {set i [expr {$include_start ? 0 : 1}]} {$i <= $count} {incr i} {
        lassign [point_along $points [expr {$total * $i / $count}]] x y
        set net [clock_buffer ${prefix}_$i $master $x $y $net]
    }
    return $net
}

# Delay in front of one load: count buffers in series beside it.
proc pad_load {iterm count master prefix} {
    global block
    if {$count <= 0} {
        return
    }
    set net [$iterm getNet]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    $iterm disconnect
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
        incr index
    }
    for {set i 0} {$i < $count} {incr i} {
        set net [clock_buffer ${prefix}_[expr {$index + $i}] $master \
            [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $net]
    }
    $iterm connect $net
}

# Clock arrivals at the slow corner, in ps, of every register of clock clk, grouped
# by the callback group_of (name -> group or ""), and of each slice clock pin.
proc clock_group_arrivals {group_of {corner ""}} {
    estimate_parasitics -placement
    set key [string tolower [expr {$corner eq "" ? $::corner : $corner}]]
    set groups [dict create]
    dict for {clock pins} [::clock_arrival::latencies] {
        if {$clock ne "clk"} {
            continue
        }
        dict for {pin corners} $pins {
            if {![dict exists $corners $key]} {
                error "clock_group_arrivals: no arrival at corner $key for [get_full_name $pin]"
            }
            set group [$group_of $pin]
            if {$group ne ""} {
                dict lappend groups $group [expr {[dict get $corners $key] * 1e12}]
            }
        }
    }
    return $groups
}

proc median {values} {
    set values [lsort -real $values]
    set n [llength $values]
    if {$n == 0} {
        error "median of nothing"
    }
    if {$n % 2} {
        return [lindex $values [expr {$n / 2}]]
    }
    expr {([lindex $values [expr {$n / 2 - 1}]] + [lindex $values [expr {$n / 2}]]) / 2.0}
}

# Mean register clock latency of a block at a corner, from the file that its views
# write beside each Liberty view
proc slice_register_latency {lib_file corner} {
    set name [regsub {_ss\.lib$} $lib_file "_${corner}_clock.txt"]
    if {$name eq $lib_file} {
        error "slice_register_latency: $lib_file is not an SS view"
    }
    set channel [open $name]
    set text [read $channel]
    close $channel
    if {![regexp {mean_ps ([0-9.]+)} $text -> value]} {
        error "slice_register_latency: no mean in $name"
    }
    return $value
}

# A spine's registers stand in a column 12 um wide. Its tree is a fishbone: leaf
# buffers for runs of up to 20 registers by height, branch buffers for runs of up to
# eight leaves of one column, all driven by the spine's root. The builder, called a second time in
# one session, stops on its delay tables (CTS-0065). A column apart from the spine hangs on
# side_net with its root at the column, since from the spine's node its net would cross
# a slice (spine 3's hub-side column lies beyond slice 7, where the top has no
# horizontal track).
proc spine_tree {net prefix group node_net node_x node_y band {side_net ""}} {
    global block
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    # Columns: some of a spine's stages stand apart from its channel (spine 3's hub-side
    # stages on the hub's west edge), so the registers are split where they lie more
    # than 20 um apart across.
    set columns {}
    set column {}
    set last_x ""
    foreach sink [lsort -integer -index 1 $sinks] {
        set x [lindex $sink 1]
        if {$last_x ne "" && $x - $last_x > [um 20.0]} {
            lappend columns $column
            set column {}
        }
        lappend column $sink
        set last_x $x
    }
    lappend columns $column
    # Registers outside the spine's slice rows form a column of their own, rooted at
    # the nearest spine node. Two of spine 3's stage registers stood at spine 0's foot
    # and hung on a spine 3 leaf 190 um away (360.6 ps of clock slew at TT, sign-off
    # run of 6d14c36).
    lassign $band band_low band_high
    set split {}
    set far {}
    foreach column $columns {
        set inside {}
        set outside {}
        foreach sink $column {
            set y [lindex $sink 2]
            if {$y < [um $band_low] || $y > [um $band_high]} {
                lappend outside $sink
            } else {
                lappend inside $sink
            }
        }
        foreach part [list $inside $outside] flag {0 1} {
            if {[llength $part]} {
                lappend split $part
                lappend far $flag
            }
        }
    }
    set columns $split
    # The largest column stays on the spine's root; each other one gets a root of its
    # own beside it and is balanced as a group of its own.
    set main 0
    for {set c 1} {$c < [llength $columns]} {incr c} {
        if {[llength [lindex $columns $c]] > [llength [lindex $columns $main]]} {
            set main $c
        }
    }
    set roots {}
    set groups {}
    for {set c 0} {$c < [llength $columns]} {incr c} {
        set column [lsort -integer -index 2 [lindex $columns $c]]
        if {$c == $main} {
            set column_net $net
            set column_group $group
        } else {
            set column_group ${group}_column$c
            if {[lindex $far $c]} {
                set column_x [expr {[tcl::mathop::+ {*}[lmap m $column { lindex $m 1 }]] / double([llength $column]) / $::dbu}]
                set column_y [expr {[tcl::mathop::+ {*}[lmap m $column { lindex $m 2 }]] / double([llength $column]) / $::dbu}]
                set nearest {}
                foreach anchor $::spine_nodes {
                    lassign $anchor anchor_net anchor_x anchor_y
                    set distance [expr {abs($anchor_x - $column_x) + abs($anchor_y - $column_y)}]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                        set nearest [list $distance $anchor_net $anchor_x $anchor_y]
                    }
                }
                lassign $nearest - anchor_net anchor_x anchor_y
                puts [format "clock tree: %s column %d, %d registers at (%.1f, %.1f), rooted at the node at (%.1f, %.1f)" \
                    $group $c [llength $column] $column_x $column_y $anchor_x $anchor_y]
                set column_net [clock_buffer ${prefix}_column$c BUFx12_ASAP7_75t_L $anchor_x \
                    [expr {$anchor_y + 3.0}] $anchor_net]
            } elseif {$side_net eq ""} {
                set column_net [clock_buffer ${prefix}_column$c BUFx12_ASAP7_75t_L $node_x \
                    [expr {$node_y + 3.0}] $node_net]
            } else {
                # The side column is fed by a buffered path from the trunk's centre.
                # Hung on the centre's net itself, it put 310 um of wire on that net
                # (408 ps of slew at TT at the placement estimate).
                set column_x [expr {[tcl::mathop::+ {*}[lmap m $column { lindex $m 1 }]] / double([llength $column]) / $::dbu}]
                set column_y [expr {[tcl::mathop::+ {*}[lmap m $column { lindex $m 2 }]] / double([llength $column]) / $::dbu}]
                lassign $::trunk_centre centre_x centre_y
                set feed [clock_path ${prefix}_column${c}_feed BUFx16f_ASAP7_75t_L $side_net \
                    [list [list $centre_x $centre_y] [list $column_x $centre_y] [list $column_x $column_y]] 110.0]
                set column_net [clock_buffer ${prefix}_column$c BUFx12_ASAP7_75t_L $column_x \
                    $column_y $feed]
            }
            foreach sink $column {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $column_net
            }
            lappend roots $column_group [[$block findInst ${prefix}_column$c] findITerm A]
        }
        set leaves {}
        set leaf_count [expr {int(ceil([llength $column] / 20.0))}]
        for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
            set first [expr {$leaf * [llength $column] / $leaf_count}]
            set last [expr {($leaf + 1) * [llength $column] / $leaf_count - 1}]
            lappend leaves [lrange $column $first $last]
        }
        set branch_count [expr {int(ceil([llength $leaves] / 8.0))}]
        for {set branch 0} {$branch < $branch_count} {incr branch} {
            set first [expr {$branch * [llength $leaves] / $branch_count}]
            set last [expr {($branch + 1) * [llength $leaves] / $branch_count - 1}]
            lappend groups [list $column_net $column_group [lrange $leaves $first $last]]
        }
    }
    for {set branch 0} {$branch < [llength $groups]} {incr branch} {
        lassign [lindex $groups $branch] net column_group group
        set members [concat {*}$group]
        set x [expr {[tcl::mathop::+ {*}[lmap m $members { lindex $m 1 }]] / double([llength $members]) / $::dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap m $members { lindex $m 2 }]] / double([llength $members]) / $::dbu}]
        set branch_net [clock_buffer ${prefix}_branch$branch BUFx12_ASAP7_75t_L $x $y $net]
        set index 0
        foreach leaf $group {
            set lx [expr {[tcl::mathop::+ {*}[lmap m $leaf { lindex $m 1 }]] / double([llength $leaf]) / $::dbu}]
            set ly [expr {[tcl::mathop::+ {*}[lmap m $leaf { lindex $m 2 }]] / double([llength $leaf]) / $::dbu}]
            foreach member $leaf {
                [lindex $member 0] disconnect
            }
            set leaf_net [clock_buffer ${prefix}_leaf${branch}_$index BUFx8_ASAP7_75t_L $lx $ly $branch_net]
            dict set ::clock_leaf_group [$leaf_net getName] $column_group
            foreach member $leaf {
                [lindex $member 0] connect $leaf_net
            }
            incr index
        }
    }
    return $roots
}

# The hub's clock gates
#
# The builder times its clock gates like registers, so a gated register arrives after
# the free ones by the gate's delay and the builder's buffers under it: two levels of
# them under each of the order FIFO's gates of four registers. Each gate becomes an
# ICGx4, which drives up to limit registers without the builder's buffers.
proc is_dummy_load {inst} {
    expr {[string match clkload* [$inst getName]] && [string match CKINV* [[$inst getMaster] getName]]}
}

# The loads below a net through the buffers under it: {sinks buffers}, where sinks are
# the input pins of every other cell, and buffers the buffers and dummy loads passed.
proc buffer_tree {net} {
    set sinks {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_dummy_load $inst]} {
                lappend buffers $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    list $sinks $buffers
}

proc tighten_gated_branches {limit} {
    global block
    set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    set flattened 0
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    foreach gate $gates {
        $gate swapMaster $gate_master
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
            error "clock gate [$gate getName] drives nothing"
        }
        lassign [buffer_tree $gated] sinks buffers
        if {[llength $sinks] <= $limit && [llength $buffers]} {
            foreach buffer $buffers {
                set out [$buffer findITerm Y]
                set out_net [$out getNet]
                odb::dbInst_destroy $buffer
                if {$out_net ne "NULL" && $out_net ne $gated} {
                    odb::dbNet_destroy $out_net
                }
            }
            foreach sink $sinks {
                $sink connect $gated
            }
            incr flattened
        }
    }
    puts "clock tree: [llength $gates] clock gates, $flattened gated trees flattened"
}

# Register groups of clock clk: each spine apart, each slice's clock pin, the L2 port,
# the fill port, the other units in the south channel below the slices (the fill
# router's tracker and the reset control), the ring node in the middle channel west of
# spine 0, and the hub with the rest. The L2 port and the fill port are groups of their
# own because their registers are port registers, which sign-off holds to the mean
# arrival. Within the south group the L2 port's registers arrived 25 ps after its
# median, and 51 ps after the mean once routed (sign-off run of 6d14c36). The fill
# port's 269 registers span 100 um of the fill pins, and as the bulk of the south
# group they stood up to 50.5 ps after the mean at SS (the tree stage that review C2
# timed).
set south_units {^(u_fill_router|u_reset_ctrl)\M}
set l2_port_units {^u_l2_port\M}
set fill_port_units {^u_fill_router/(beat_|ready\M)}
set ring_units {^u_ring_node\M}
set clock_leaf_group [dict create]

proc top_clock_group {pin} {
    set name [get_full_name $pin]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [dict exists $::clock_leaf_group [$net getName]]} {
        return [dict get $::clock_leaf_group [$net getName]]
    }
    if {[regexp {^g_spine\[(\d)\]} $name -> spine]} {
        return spine$spine
    }
    if {[regexp {^(u_slice\d+)/clk$} $name -> slice]} {
        return $slice
    }
    if {[regexp $::l2_port_units $name]} {
        return l2port
    }
    if {[regexp $::fill_port_units $name]
            && [lindex [[[sta::sta_to_db_pin $pin] getInst] getLocation] 1] <= [um $::south_channel_top]} {
        return fill
    }
    if {[regexp $::south_units $name]} {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[lindex [$inst getLocation] 1] > [um $::south_channel_top]} {
            return [expr {[behind_clock_gate $net] ? "hub_gated" : "hub"}]
        }
        return south
    }
    if {[regexp $::ring_units $name]} {
        return ring
    }
    return [expr {[behind_clock_gate $net] ? "hub_gated" : "hub"}]
}

# Whether a clock net lies under a clock gate, up through the buffers above it
set clock_net_gated [dict create]

proc behind_clock_gate {net} {
    set walked {}
    set gated 0
    while {$net ne "NULL"} {
        if {[dict exists $::clock_net_gated [$net getName]]} {
            set gated [dict get $::clock_net_gated [$net getName]]
            break
        }
        lappend walked [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            set gated 1
            break
        }
        if {![string match BUF* [$master getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    foreach name $walked {
        dict set ::clock_net_gated $name $gated
    }
    return $gated
}

# The hub tree's two roots under the hub root: the builder's tree of the clock gates
# and that of the free registers
proc hub_subroots {hub_net} {
    # The builder's clock net repair may put a repeater between the hub root and the
    # two trees: look through it.
    set loads [lmap iterm [$hub_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    while {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set hub_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        set loads [lmap iterm [$hub_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
    }
    set found [dict create]
    foreach iterm [$hub_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            error "clock tree: [$inst getName] on the hub root is no buffer"
        }
        set gates 0
        foreach sink [lindex [buffer_tree [[$inst findITerm Y] getNet]] 0] {
            if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
                incr gates
            }
        }
        set kind [expr {$gates ? "gated" : "free"}]
        if {[dict exists $found $kind]} {
            error "clock tree: two $kind trees under the hub root"
        }
        dict set found $kind $iterm
    }
    if {[dict size $found] != 2} {
        error "clock tree: the hub root drives [dict keys $found], not a gated and a free tree"
    }
    return $found
}

# The tree
#
# The slices' clock pins face each other across their spine at mid-height. A trunk of
# buffers runs from the clock port up spine 1 to the middle channel, and from there
# west to spine 0, east to spine 2 and down spine 1; spine 0's branch forks up spine 3
# and down spine 0. At each spine's node one buffer drives the two slice pins, and a
# second roots the spine's registers (spine_tree). The hub and the rest hang on a root
# at the centre of the trunk, under which the builder makes their tree with its clock
# gates. The hub, each spine and each slice pair are then delayed so that the
# registers of every group, and the slices' registers behind their pins, meet at one
# arrival: the latest group's.
proc build_top_clock_tree {buffers slice_lib report} {
    global block
    set trunk_buffer BUFx16f_ASAP7_75t_L
    set node_buffer BUFx12_ASAP7_75t_L
    set pad_buffer BUFx4_ASAP7_75t_L
    set step 110.0
    set clock_net [[$block findBTerm clk] getNet]

    # Slice pairs by spine, from the pins' places
    set pairs [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "falconet_slice"} {
            continue
        }
        set iterm [$inst findITerm clk]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        set slice_box [$inst getBBox]
        dict lappend pairs [format "%.0f" $y] [list $iterm $x $y \
            [expr {[$slice_box yMin] / double($::dbu)}] [expr {[$slice_box yMax] / double($::dbu)}]]
    }
    # Nodes {x y iterms y0 y1}: bottom row west to east are spines 0 to 2, the top
    # row's pair is spine 3.
    set nodes {}
    foreach row [lsort -real [dict keys $pairs]] {
        set entries [lsort -real -index 1 [dict get $pairs $row]]
        if {[llength $entries] % 2} {
            error "clock tree: slice pins at y $row do not pair"
        }
        foreach {west east} $entries {
            lassign $west west_iterm west_x y y0 y1
            lassign $east east_iterm east_x
            if {$east_x - $west_x > 13.0} {
                error "clock tree: slice pins at y $row are [expr {$east_x - $west_x}] um apart"
            }
            lappend nodes [list [expr {($west_x + $east_x) / 2.0}] $y [list $west_iterm $east_iterm] $y0 $y1]
        }
    }
    if {[llength $nodes] != 4} {
        error "clock tree: [llength $nodes] slice pairs, 4 expected"
    }
    lassign [lindex $nodes 3] - - - top_y0
    lassign [lindex $nodes 0] - - - bottom_y0 bottom_y1
    set ::south_channel_top $bottom_y0
    set middle_y [expr {($bottom_y1 + $top_y0) / 2.0}]
    lassign [lindex $nodes 0] x0 y0
    lassign [lindex $nodes 1] x1 y1
    lassign [lindex $nodes 2] x2 y2
    lassign [lindex $nodes 3] x3 y3
    if {abs($x3 - $x0) > 1.0} {
        error "clock tree: spine 3 stands at x $x3, not above spine 0 at $x0"
    }

    # Spine registers onto a net of their own each, the slice pins off the clock, and
    # the rest under the hub root
    set spine_nets {}
    set counts {}
    for {set spine 0} {$spine < 4} {incr spine} {
        lappend spine_nets [odb::dbNet_create $block clk_spine$spine]
        [lindex $spine_nets end] setSigType CLOCK
        lappend counts 0
    }
    set slice_iterms {}
    foreach node $nodes {
        lappend slice_iterms {*}[lindex $node 2]
    }
    # The hub's units hang on a root at the trunk's centre, the units in the south
    # channel on a root beside the port, and the ring node on a root of its own.
    set hub_net [odb::dbNet_create $block clk_hub]
    $hub_net setSigType CLOCK
    set south_net [odb::dbNet_create $block clk_south]
    $south_net setSigType CLOCK
    set l2_port_net [odb::dbNet_create $block clk_l2port]
    $l2_port_net setSigType CLOCK
    set fill_net [odb::dbNet_create $block clk_fill]
    $fill_net setSigType CLOCK
    set ring_net [odb::dbNet_create $block clk_ring]
    $ring_net setSigType CLOCK
    set hub_count 0
    set south_count 0
    set fill_count 0
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        $iterm disconnect
        if {[regexp {^g_spine\\?\[(\d)\\?\]} $name -> spine]} {
            $iterm connect [lindex $spine_nets $spine]
            lset counts $spine [expr {[lindex $counts $spine] + 1}]
        } elseif {$iterm in $slice_iterms} {
            continue
        } elseif {[regexp $::l2_port_units $name]} {
            $iterm connect $l2_port_net
            incr south_count
        } elseif {[regexp $::fill_port_units $name] && [lindex [$inst getLocation] 1] <= [um $bottom_y0]} {
            $iterm connect $fill_net
            incr fill_count
        } elseif {[regexp $::south_units $name] && [lindex [$inst getLocation] 1] > [um $bottom_y0]} {
            # The reset controller's registers that the placer drew up a spine's
            # channel join that spine's tree, and those in the middle channel the hub's,
            # whose root is there. On the south group's they stretched its branch 150 um
            # (101.7 ps of clock slew at TT, layout of 4452c79).
            lassign [$inst getLocation] reg_x reg_y
            set target_net $hub_net
            for {set spine 0} {$spine < 4} {incr spine} {
                lassign [lindex $nodes $spine] spine_x - - spine_y0 spine_y1
                if {abs($reg_x - [um $spine_x]) < [um 8.0] && $reg_y > [um $spine_y0] && $reg_y < [um $spine_y1]} {
                    set target_net [lindex $spine_nets $spine]
                    lset counts $spine [expr {[lindex $counts $spine] + 1}]
                }
            }
            $iterm connect $target_net
            if {$target_net eq $hub_net} {
                incr hub_count
            }
        } elseif {[regexp $::south_units $name]} {
            $iterm connect $south_net
            incr south_count
        } elseif {[regexp $::ring_units $name]} {
            $iterm connect $ring_net
        } else {
            $iterm connect $hub_net
            incr hub_count
        }
    }
    set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $::dbu}]
    set port_y [expr {[$port_box yMax] / double($::dbu) + 4.0}]
    set group_roots {}
    foreach {name net x y} [list clkhub_root $hub_net [expr {$x1 - 2.0}] $middle_y \
            clksouth_root $south_net $port_x [expr {$port_y + 1.0}] \
            clkring_root $ring_net [expr {$x0 - 40.0}] $middle_y \
            clkl2port_root $l2_port_net $port_x [expr {$port_y + 2.0}] \
            clkfill_root $fill_net [expr {$port_x + 2.0}] [expr {$port_y + 2.0}]] {
        set root [odb::dbInst_create $block [[ord::get_db] findMaster $node_buffer] $name]
        $root setLocation [um $x] [um $y]
        $root setPlacementStatus PLACED
        [$root findITerm A] connect $clock_net
        [$root findITerm Y] connect $net
        lappend group_roots [$root findITerm A]
    }
    puts "clock tree: spine registers [join $counts {, }], hub $hub_count, south channel $south_count,\
        fill port $fill_count"

    # The builder: the trees of the hub, the south channel and the ring node, and the
    # ring clock's
    clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $buffers \
        -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
        -repair_clock_nets

    tighten_gated_branches 24

    # Ring clock leaves
    # The builder leaves ring_clk's leaf buffers on the branch points of its H-tree, at
    # the west end of the ring node's registers, and the legalizer moves them little:
    # on the placement of 6344ab2, clkbuf_4_15__f_ring_clk stood 33 um west of its 18
    # registers, and clkbuf_4_0__f_ring_clk drove three registers in the middle channel
    # and the ring reset synchronizer 75 um south of them. Each leaf buffer goes to the
    # centre of its registers, a register more than 25 um from the others gets a leaf
    # buffer of its own on the same branch, and after the first legalization the leaf
    # buffers are held FIRM, so that later legalizations keep them there.
    set ring_leaves {}
    set nets [list [[$block findBTerm ring_clk] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        set registers {}
        set dummies {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            # The builder's dummy loads here are buffers and inverters as well.
            if {[string match clkload* [$inst getName]]} {
                lappend dummies $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend registers $iterm
            }
        }
        set driver [$net getFirstOutput]
        if {![llength $registers] || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        # Clusters split where the registers lie 25 um apart, first by height, then
        # across
        set clusters [list [lmap iterm $registers {list $iterm {*}[[$iterm getInst] getLocation]}]]
        foreach by {2 1} {
            set split {}
            foreach cluster $clusters {
                set part {}
                set last ""
                foreach sink [lsort -integer -index $by $cluster] {
                    if {$last ne "" && [lindex $sink $by] - $last > [um 25.0]} {
                        lappend split $part
                        set part {}
                    }
                    lappend part $sink
                    set last [lindex $sink $by]
                }
                lappend split $part
            }
            set clusters $split
        }
        set leaf [$driver getInst]
        set feed [[$leaf findITerm A] getNet]
        set index 0
        foreach cluster $clusters {
            set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
            if {$index == 0} {
                $leaf setLocation $x $y
                foreach dummy $dummies {
                    $dummy setLocation $x $y
                }
                lappend ring_leaves $leaf
            } else {
                set name [$leaf getName]_part$index
                set out [clock_buffer $name [[$leaf getMaster] getName] [expr {double($x) / $::dbu}] \
                    [expr {double($y) / $::dbu}] $feed]
                foreach sink $cluster {
                    [lindex $sink 0] disconnect
                    [lindex $sink 0] connect $out
                }
                lappend ring_leaves [$block findInst $name]
            }
            incr index
        }
    }
    puts "clock tree: [llength $ring_leaves] ring_clk leaf buffers placed at their registers"

    # The builder's buffers between the port and the two roots give way to the trunk.
    set removed {}
    set nets [list $clock_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {$iterm in $group_roots} {
                $iterm disconnect
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                error "clock tree: [$inst getName] between the port and the group roots is no buffer"
            }
            lappend removed $inst
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    foreach inst $removed {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
    if {[llength [$clock_net getITerms]] != 0} {
        error "clock tree: the clock port still drives [llength [$clock_net getITerms]] pins"
    }
    puts "clock tree: [llength $removed] buffers of the builder between the port and the group roots removed"

    # Trunk
    set ::trunk_centre [list $x1 $middle_y]
    set centre [clock_path clktrunk_up $trunk_buffer $clock_net \
        [list [list $port_x $port_y] [list $x1 $port_y] [list $x1 $middle_y]] $step 1]
    lassign $group_roots hub_input south_input ring_input l2_port_input fill_input
    $hub_input connect $centre
    # The south channel's units and the L2 port stand beside the clock pin, but take
    # their clock from the trunk's centre, down a return path built like the trunk.
    # Fed beside the pin, they needed 25 to 33 padding buffers, and at FF they came
    # 40 to 66 ps ahead of the slices, whose clock travels the trunk's wires.
    set back [clock_path clktrunk_down $trunk_buffer $centre \
        [list [list [expr {$x1 - 3.0}] $middle_y] [list [expr {$x1 - 3.0}] [expr {$port_y + 3.0}]] \
            [list $port_x [expr {$port_y + 3.0}]]] $step]
    $south_input connect $back
    $l2_port_input connect $back
    $fill_input connect $back
    set west [clock_path clktrunk_west $trunk_buffer $centre \
        [list [list $x1 $middle_y] [list $x0 $middle_y]] $step]
    # The ring node stands in the middle channel just west of spine 0, where the west
    # branch turns.
    $ring_input connect $west
    set node_nets [list \
        [clock_path clktrunk_spine0 $trunk_buffer $west [list [list $x0 $middle_y] [list $x0 $y0]] $step] \
        [clock_path clktrunk_spine1 $trunk_buffer $centre [list [list $x1 $middle_y] [list $x1 $y1]] $step] \
        [clock_path clktrunk_spine2 $trunk_buffer $centre \
            [list [list $x1 $middle_y] [list $x2 $middle_y] [list $x2 $y2]] $step] \
        [clock_path clktrunk_spine3 $trunk_buffer $west [list [list $x0 $middle_y] [list $x3 $y3]] $step]]

    # Slice pair drivers and spine roots at each node, and the spines' trees
    set roots [dict create hub $hub_input south $south_input ring $ring_input l2port $l2_port_input \
        fill $fill_input]
    set ::spine_nodes {}
    for {set spine 0} {$spine < 4} {incr spine} {
        lassign [lindex $nodes $spine] x y
        lappend ::spine_nodes [list [lindex $node_nets $spine] $x $y]
    }
    for {set spine 0} {$spine < 4} {incr spine} {
        lassign [lindex $nodes $spine] x y iterms band_low band_high
        set node [lindex $node_nets $spine]
        set pair_net [clock_buffer clkslice_pair$spine $node_buffer $x $y $node]
        foreach iterm $iterms {
            $iterm connect $pair_net
        }
        dict set roots pair$spine [[$block findInst clkslice_pair$spine] findITerm A]
        set root [odb::dbInst_create $block [[ord::get_db] findMaster $node_buffer] clkspine_root$spine]
        $root setLocation [um $x] [um [expr {$y + 2.0}]]
        $root setPlacementStatus PLACED
        [$root findITerm A] connect $node
        [$root findITerm Y] connect [lindex $spine_nets $spine]
        dict set roots spine$spine [$root findITerm A]
        # Spine 3's hub-side column hangs on the trunk's centre, whose net reaches it
        # along the middle channel and up the hub's west edge.
        set side_net [expr {$spine == 3 ? $centre : ""}]
        set band [list [expr {$band_low - 15.0}] [expr {$band_high + 15.0}]]
        set roots [dict merge $roots [spine_tree [lindex $spine_nets $spine] clkspine$spine spine$spine \
            $node $x [expr {$y + 2.0}] $band $side_net]]
    }
    set hub_subroots [hub_subroots $hub_net]
    set_propagated_clock [all_clocks]
    detailed_placement
    foreach leaf $ring_leaves {
        $leaf setPlacementStatus FIRM
    }
    balance_group_leaves {hub hub_gated south l2port fill ring spine0 spine1 spine2 spine3} 12.0 \
        [file rootname $report]_leaves.txt

    # Balance at SS and FF together
    # A padding buffer at FF takes about 0.61 of its SS delay while the trunk's wires
    # keep more of theirs, so groups met at SS alone spread over 66 ps at FF. Each group
    # gets a mix of LVT, SLVT and RVT padding whose delay meets the target at both
    # corners. The SLVT and RVT delays start from the LVT ones by the ratios of the
    # kit's BUFx4 tables, and each round scales a group's estimate by what its last
    # buffers gave.
    set slow [string tolower $::corner]
    set fast ff
    if {[lsearch -exact [string tolower $::corners] $fast] < 0} {
        error "clock tree: the balance needs FF loaded beside $::corner"
    }
    set latency [dict create $slow [slice_register_latency $slice_lib $slow] \
        $fast [slice_register_latency $slice_lib $fast]]
    set channel [open $report w]
    puts $channel [format "slice register latency from its views: %.1f ps at %s, %.1f ps at %s" \
        [dict get $latency $slow] $slow [dict get $latency $fast] $fast]
    set pad_types [dict create \
        L  [list $pad_buffer 1.0 1.0] \
        SL [list BUFx4_ASAP7_75t_SL 0.828 0.907] \
        R  [list BUFx4_ASAP7_75t_R 1.330 1.186]]
    # The L2 port's registers stand 15 ps ahead of the rest at FF. The ready input's
    # hold counts the clock from a reference register's early arrival to the port
    # register's late one, and its setup at SS left 3.8 ps for hold buffers (trial on
    # the placement of 4452c79), so hold at FF missed by 11 ps with every group met.
    # The fill port takes the same offset. Balanced to the others, it stood 5 to 12 ps
    # after the mean at FF, and at global route its inputs took up to nine hold buffers
    # and missed setup at SS by 5.5 ps (l2_fill_data[25], first trial of its group).
    set fast_offsets [dict create l2port 15.0 fill 15.0]
    set scale [dict create]
    set predicted [dict create]
    set previous [dict create]
    for {set round 1} {$round <= 4} {incr round} {
        set late [dict create]
        foreach key [list $fast $slow] {
            dict set late $key [top_group_latencies $nodes [dict get $latency $key] $key]
        }
        set hub_split $::hub_split
        set late_slow [dict get $late $slow]
        set late_fast [dict get $late $fast]
        if {$round == 1} {
            # Every group gets some padding, so that each has room to meet both targets.
            set target_slow [expr {[tcl::mathfunc::max {*}[dict values $late_slow]] + 15.0}]
            set lows {}
            set highs {}
            dict for {group time} $late_slow {
                set room [expr {$target_slow - $time}]
                lappend lows [expr {[dict get $late_fast $group] + 0.50 * $room}]
                lappend highs [expr {[dict get $late_fast $group] + 0.68 * $room}]
            }
            set target_fast [expr {([tcl::mathfunc::max {*}$lows] + [tcl::mathfunc::min {*}$highs]) / 2.0}]
        }
        puts $channel [format "round %d, targets %.1f ps at %s and %.1f ps at %s" $round \
            $target_slow $slow $target_fast $fast]
        set plan [dict create]
        dict for {group time} $late_slow {
            set time_fast [dict get $late_fast $group]
            if {![dict exists $scale $group]} {
                dict set scale $group [list 1.0 1.0]
            }
            if {[dict exists $predicted $group]} {
                lassign [dict get $predicted $group] predicted_slow predicted_fast
                lassign [dict get $previous $group] before_slow before_fast
                lassign [dict get $scale $group] scale_slow scale_fast
                if {$predicted_slow > 5.0} {
                    set scale_slow [expr {$scale_slow * max(0.5, min(2.0, ($time - $before_slow) / $predicted_slow))}]
                }
                if {$predicted_fast > 3.0} {
                    set scale_fast [expr {$scale_fast * max(0.5, min(2.0, ($time_fast - $before_fast) / $predicted_fast))}]
                }
                dict set scale $group [list $scale_slow $scale_fast]
            }
            lassign [dict get $scale $group] scale_slow scale_fast
            set unit_slow [expr {28.0 * $scale_slow}]
            set unit_fast [expr {17.0 * $scale_fast}]
            # The first round aims a little short, since buffers can only be added.
            set aim [expr {$round == 1 ? 0.92 : 1.0}]
            set need_slow [expr {$aim * ($target_slow - $time)}]
            set offset [expr {[dict exists $fast_offsets $group] ? [dict get $fast_offsets $group] : 0.0}]
            set need_fast [expr {$aim * ($target_fast - $offset - $time_fast)}]
            set best {}
            set limit [expr {max(0, min(45, int(ceil($need_slow / ($unit_slow * 0.828))) + 1))}]
            for {set count_l 0} {$count_l <= $limit} {incr count_l} {
                for {set count_sl 0} {$count_l + $count_sl <= $limit} {incr count_sl} {
                    for {set count_r 0} {$count_l + $count_sl + $count_r <= $limit} {incr count_r} {
                        set sum_slow [expr {$unit_slow * ($count_l + 0.828 * $count_sl + 1.330 * $count_r)}]
                        set sum_fast [expr {$unit_fast * ($count_l + 0.907 * $count_sl + 1.186 * $count_r)}]
                        set cost [expr {abs($need_slow - $sum_slow) + abs($need_fast - $sum_fast)
                            + 0.1 * ($count_l + $count_sl + $count_r)}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $count_l $count_sl $count_r $sum_slow $sum_fast]
                        }
                    }
                }
            }
            lassign $best - count_l count_sl count_r sum_slow sum_fast
            dict set plan $group [list $count_l $count_sl $count_r]
            dict set predicted $group [list $sum_slow $sum_fast]
            dict set previous $group [list $time $time_fast]
            puts $channel [format "  %-16s %7.1f ps %7.1f ps, %2d LVT %2d SLVT %2d RVT" $group $time $time_fast \
                $count_l $count_sl $count_r]
        }
        set total 0
        dict for {group counts} $plan {
            incr total [tcl::mathop::+ {*}$counts]
        }
        if {$total == 0 || $round == 4} {
            break
        }
        dict for {group counts} $plan {
            foreach type {L SL R} count $counts {
                pad_load [dict get $roots $group] $count [lindex [dict get $pad_types $type] 0] clkpad_$group
            }
        }
        # The hub's gated and free registers meet by buffers on the earlier one's tree.
        set split_count [expr {int(floor(abs($hub_split) / 25.0 + 0.3))}]
        set early [expr {$hub_split > 0 ? "gated" : "free"}]
        puts $channel [format "  hub free minus gated %.1f ps, %d buffers on the %s tree" \
            $hub_split $split_count $early]
        pad_load [dict get $hub_subroots $early] $split_count $pad_buffer clkpad_hub_$early
        detailed_placement
    }
    puts $channel "after balancing:"
    foreach key [lsort -unique [concat [list $slow $fast] [string tolower $::corners]]] {
        if {![dict exists $latency $key]} {
            dict set latency $key [slice_register_latency $slice_lib $key]
        }
        set times [top_group_latencies $nodes [dict get $latency $key] $key]
        puts $channel [format "  at %s, slice register latency %.1f ps, groups %.1f to %.1f ps" $key \
            [dict get $latency $key] [tcl::mathfunc::min {*}[dict values $times]] \
            [tcl::mathfunc::max {*}[dict values $times]]]
        set extremes [clock_group_arrivals top_clock_group $key]
        dict for {group time} $times {
            if {[dict exists $extremes $group]} {
                set values [dict get $extremes $group]
                puts $channel [format "    %-16s %7.1f ps, registers %7.1f to %7.1f ps" $group $time \
                    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
            } else {
                puts $channel [format "    %-16s %7.1f ps" $group $time]
            }
        }
        set all {}
        dict for {group values} $extremes {
            if {![string match u_slice* $group]} {
                lappend all {*}$values
            }
        }
        puts $channel [format "    top registers %.1f to %.1f ps" [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
        set ring {}
        dict for {pin corners} [dict get [::clock_arrival::latencies] ring_clk] {
            lappend ring [expr {[dict get $corners $key] * 1e12}]
        }
        puts $channel [format "    ring_clk registers %.1f to %.1f ps" [tcl::mathfunc::min {*}$ring] [tcl::mathfunc::max {*}$ring]]
    }

    # Clock-pin slew of the registers, at the slower loaded corner
    set slews [dict create]
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set group [expr {$clock eq "clk" ? [top_clock_group $pin] : $clock}]
            set slew [get_property $pin slew_max]
            if {![dict exists $slews $group] || $slew > [lindex [dict get $slews $group] 0]} {
                dict set slews $group [list $slew [get_full_name $pin]]
            }
        }
    }
    puts $channel "worst clock-pin slew by group, slower loaded corner:"
    foreach group [lsort [dict keys $slews]] {
        puts $channel [format "  %-16s %6.1f ps at %s" $group {*}[dict get $slews $group]]
    }
    close $channel
    puts [exec cat $report]
}

# Leaves inside the builder's groups
# The builder balances a group's gated and free branches only roughly, and the groups
# are met at their medians, so the order FIFO's gated leaves stood 60 ps early and the
# fill router's far leaves 50 ps late in the hub and south groups (placement estimate
# of 8aa7c67). Every leaf net of those groups that drives registers alone is brought
# to its group's 75th percentile at SS: an early leaf by LVT delay buffers at its root,
# a late one by the SLVT flavour of its driving buffer.
proc balance_group_leaves {groups tolerance report} {
    global block
    set channel [open $report w]
    set count 0
    set targets [dict create]
    foreach pass {1 2 3} {
        estimate_parasitics -placement
        set arrivals [dict create]
        set leaves [dict create]
        set leaf_pins [dict create]
        set branch_pins {}
        set swaps {}
        dict for {clock pins} [::clock_arrival::latencies] {
            if {$clock ne "clk"} {
                continue
            }
            dict for {pin corners} $pins {
                set group [top_clock_group $pin]
                if {$group ni $groups} {
                    continue
                }
                set time [expr {[dict get $corners [string tolower $::corner]] * 1e12}]
                dict lappend arrivals $group $time
                dict lappend leaves [list $group [$pin net]] $time
                dict lappend leaf_pins [list $group [$pin net]] $pin
            }
        }
        # The targets are taken once, since the delay buffers move the percentile.
        dict for {group times} $arrivals {
            set times [lsort -real $times]
            if {$pass == 1} {
                dict set targets $group [lindex $times [expr {int(0.75 * ([llength $times] - 1))}]]
            }
            puts $channel [format "pass %d: %-16s %5d registers, %.1f to %.1f ps, target %.1f ps" $pass $group \
                [llength $times] [lindex $times 0] [lindex $times end] [dict get $targets $group]]
        }
        set changed 0
        dict for {key times} $leaves {
            lassign $key group sta_net
            set net [sta::sta_to_db_net $sta_net]
            set net_name [$net getName]
            set target [dict get $targets $group]
            # A register on a branch net gets its delay in front of its own clock pin,
            # so that the buffers and gates on that net keep their arrival.
            if {![leaf_net_ok $net]} {
                set early [tcl::mathfunc::min {*}$times]
                if {$early >= $target - $tolerance} {
                    continue
                }
                set buffers [expr {$pass == 1 ? max(1, int(round(($target - $early) / 26.0))) : 1}]
                foreach pin [dict get $leaf_pins $key] {
                    lappend branch_pins [list [sta::sta_to_db_pin $pin] $buffers]
                }
                puts $channel [format "pass %d: %d registers on branch net %s at %.1f ps, %d buffers" $pass \
                    [llength [dict get $leaf_pins $key]] $net_name $early $buffers]
                incr changed
                continue
            }
            set early [tcl::mathfunc::min {*}$times]
            set late [tcl::mathfunc::max {*}$times]
            set driver [[$net getFirstOutput] getInst]
            if {$late > $target + $tolerance} {
                set master [[$driver getMaster] getName]
                if {[regexp {^(BUF\w+_ASAP7_75t_)(L|R)$} $master -> stem]} {
                    lappend swaps [list $driver ${stem}SL]
                    puts $channel [format "pass %d: %s at %.1f ps, driver to SLVT" $pass $net_name $late]
                    incr changed
                }
                continue
            }
            if {$early >= $target - $tolerance} {
                continue
            }
            set buffers [expr {$pass == 1 ? max(1, int(round(($target - $early) / 26.0))) : 1}]
            set box [$driver getBBox]
            set location [list [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]]]
            set load [lindex [get_pins -of_objects $sta_net -filter "direction == input"] 0]
            if {$load eq ""} {
                error "balance_group_leaves: no load on $net_name"
            }
            for {set index 0} {$index < $buffers} {incr index} {
                incr count
                insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$load net] -location $location \
                    -buffer_name clkleaf_delay_$count -net_name clkleaf_delay_net_$count
            }
            puts $channel [format "pass %d: %s at %.1f ps, %d buffers" $pass $net_name $early $buffers]
            incr changed
        }
        # The pins on branch nets are padded, and the late drivers swapped, in odb after
        # every insert_buffer of the pass, since insert_buffer stops with EST-0104 once
        # the netlist has changed beside it.
        foreach entry $branch_pins {
            lassign $entry iterm buffers
            pad_load $iterm $buffers BUFx4_ASAP7_75t_L clkleaf_pad
            incr count $buffers
        }
        foreach entry $swaps {
            lassign $entry driver master
            $driver swapMaster [[ord::get_db] findMaster $master]
        }
        puts $channel "pass $pass: $changed leaves changed"
        if {$changed == 0} {
            break
        }
        detailed_placement
    }
    close $channel
    puts "clock tree: $count leaf delay buffers in [join $groups {, }]"
}

# Median register arrival of each group, and each slice pair's pins plus the slice's
# insertion delay
proc top_group_latencies {nodes insertion corner} {
    set groups [clock_group_arrivals top_clock_group $corner]
    set free [median [dict get $groups hub]]
    set gated [median [dict get $groups hub_gated]]
    set ::hub_split [expr {$free - $gated}]
    set late [dict create hub [expr {max($free, $gated)}] south [median [dict get $groups south]] \
        ring [median [dict get $groups ring]] l2port [median [dict get $groups l2port]] \
        fill [median [dict get $groups fill]]]
    dict for {group times} $groups {
        if {[string match spine*_column* $group]} {
            dict set late $group [median $times]
        }
    }
    for {set spine 0} {$spine < 4} {incr spine} {
        dict set late spine$spine [median [dict get $groups spine$spine]]
        set pins [lmap iterm [lindex $nodes $spine 2] {
            set slice [[$iterm getInst] getName]
            if {![dict exists $groups $slice]} {
                error "clock tree: no clock arrival at $slice"
            }
            dict get $groups $slice
        }]
        dict set late pair$spine [expr {[median [concat {*}$pins]] + $insertion}]
    }
    return $late
}
