# falconet_tex placement

source flow/common.tcl
source $flow_dir/scan.tcl
set_thread_count 8

set report_dir [env_or FLOW_REPORTS [file dirname $::env(FLOW_OUT)]/reports]
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster falconet_slice]
source flow/top/legalize.tcl
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
source flow/top/geometry.tcl

# Repair settings
# The clock tree and routing stages repair to a fanout of 24, so placement does too.
# Fanout trees built there after the clock tree were placed over the slices and
# legalization then moved cells up to 80 um.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}]
set_max_fanout 24 [current_design]

# Scan flops
swap_scan_flops scan_en
global_connect

# Tie cells
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# Spine stages
# A register that drives the inputs of one slice pair, or takes its outputs, is a spine
# stage of that pair, and so is the register one step further from the slices. Up to
# two gates between them are looked through, which covers the OR of the pair's result
# and address buses. A register that serves several pairs belongs to the hub, except a
# first fill stage of spine 0, which also feeds spine 3's second stage: it stays on
# spine 0.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

proc is_register {inst} {
    dict exists $::registers [$inst getName]
}

proc is_gate {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![is_register $inst] && ![regexp {^(TIE|TAPCELL)} [$master getName]]}
}

proc data_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        if {$direction eq "out" && [$iterm isOutputSignal]} {
            lappend found $iterm
        } elseif {$direction eq "in" && [$iterm isInputSignal]} {
            if {![is_register $inst] || [[$iterm getMTerm] getName] eq "D"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Registers that drive an input pin, or that an output pin drives
proc registers_beside {iterm {gates 2}} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return {}
    }
    set input [$iterm isInputSignal]
    set found {}
    foreach other [$net getITerms] {
        if {$other eq $iterm || [$other isOutputSignal] != $input} continue
        set inst [$other getInst]
        if {[is_register $inst]} {
            if {$input || [[$other getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        } elseif {$gates > 0 && [is_gate $inst]} {
            foreach next [data_iterms $inst [expr {$input ? "in" : "out"}]] {
                lappend found {*}[registers_beside $next [expr {$gates - 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

# Stage registers by pair, with the slice pins that each one serves
set stage_pins {}
set stage_pairs {}
set far_stages {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice_master} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set pair [lsearch -exact [lmap spine $spine_boxes {
        expr {(abs($x1 - [lindex $spine 0]) < 0.001 || abs($x0 - [lindex $spine 2]) < 0.001)
              && abs($y0 - [lindex $spine 1]) < 0.001}
    }] 1]
    if {$pair < 0} {
        error "place: [$inst getName] faces no spine"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set direction [expr {[$iterm isInputSignal] ? "in" : "out"}]
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach near [registers_beside $iterm] {
            dict lappend stage_pairs [$near getName] $pair
            dict lappend stage_pins [$near getName] [list $pin_x $pin_y]
            foreach next [data_iterms $near $direction] {
                foreach far [registers_beside $next 1] {
                    dict lappend stage_pairs [$far getName] $pair
                    dict lappend stage_pins [$far getName] [list $pin_x $pin_y]
                    dict set far_stages [$far getName] 1
                }
            }
        }
    }
}

# Stage areas
# The four spines, a spine-wide column along the hub's west edge for spine 3's stages
# on the hub side, the north strip above slice 7 for the buffers that keep spine 3's
# hub-side wires on routable paths, a band at the hub's foot beside spine 1, and the
# west strip with the channels' west ends for the buffers of the fill bits that go
# round slice 0
set hub_west [expr {[column_x 1] + $slice_width}]
set hub_column 4
set north_strip 5
set hub_east 6
set west_column 7
set stage_boxes [concat $spine_boxes [list \
    [list $hub_west $top_row_y [expr {$hub_west + $spine_width}] $die_height] \
    [list [column_x 1] [expr {$top_row_y + $slice_height}] $hub_west $die_height] \
    [list [expr {[lindex $spine_boxes 1 2] - 60.0}] $top_row_y [lindex $spine_boxes 1 2] \
        [expr {$top_row_y + 3.0}]] \
    [list 0 0 [lindex $spine_boxes 0 2] $die_height]]]

# Free sites in the rows of each stage area, a string of flags a row, by area and row
# height. A spine's rows lie inside it, while the hub's and the channels' rows run
# past the area, and one row can serve two areas.
set spine_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set area 0
    foreach spine $stage_boxes {
        lassign [lmap value $spine {expr {round($value * $dbu)}}] x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            dict set spine_rows $area [$box yMin] [list $row [string repeat 0 [$row getSiteCount]]]
        }
        incr area
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc occupy {pair y first count} {
    global spine_rows
    set row [lindex [dict get $spine_rows $pair $y] 0]
    dict for {area rows} $spine_rows {
        if {![dict exists $rows $y] || [lindex [dict get $rows $y] 0] ne $row} continue
        set flags [lindex [dict get $rows $y] 1]
        set flags [string replace $flags $first [expr {$first + $count - 1}] [string repeat 1 $count]]
        dict set spine_rows $area $y [list $row $flags]
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {pair rows} $spine_rows {
        if {![dict exists $rows [$box yMin]]} continue
        set row [lindex [dict get $rows [$box yMin]] 0]
        set first [expr {([$box xMin] - [lindex [$row getOrigin] 0]) / $site_width}]
        if {$first < 0 || $first >= [$row getSiteCount]} continue
        occupy $pair [$box yMin] $first [expr {[[$inst getMaster] getWidth] / $site_width}]
    }
}

# The free run of sites nearest to a point on a spine, searching rows outward
proc nearest_spot {pair x y sites} {
    global spine_rows row_height site_width
    set rows [dict get $spine_rows $pair]
    set target_row [expr {round(double($y) / $row_height) * $row_height}]
    set free [string repeat 0 $sites]
    set best {}
    for {set step 0} {$step < 400} {incr step} {
        if {[llength $best] && [lindex $best 0] < $step * $row_height} break
        foreach row_y [lsort -unique [list [expr {$target_row - $step * $row_height}] [expr {$target_row + $step * $row_height}]]] {
            if {![dict exists $rows $row_y]} continue
            lassign [dict get $rows $row_y] row flags
            set row_x [lindex [$row getOrigin] 0]
            set middle [expr {max(round(double($x - $row_x) / $site_width), 0)}]
            foreach first [list [string first $free $flags $middle] \
                               [string last $free $flags [expr {$middle + $sites - 1}]]] {
                if {$first < 0} continue
                set spot_x [expr {$row_x + $first * $site_width}]
                set cost [expr {abs($spot_x - $x) + abs($row_y - $y)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $row_y $first $spot_x [$row getOrient]]
                }
            }
        }
    }
    return $best
}

# Stage registers of one pair, as a list of {name pair}. A far stage of spine 0 that
# also feeds spine 3 is a shared first fill stage, kept by spine 0.
set stages {}
set shared_fill {}
dict for {name pairs} $stage_pairs {
    set pairs [lsort -unique $pairs]
    if {[llength $pairs] == 1} {
        lappend stages [list $name $pairs]
    } elseif {$pairs eq {0 3} && [dict exists $far_stages $name]} {
        lappend stages [list $name 0]
        dict set shared_fill $name 1
    }
}

# Put a stage register on the free spot of its spine nearest to a point
proc place_stage {name pair x y} {
    global block site_width stage_boxes dbu
    set inst [$block findInst $name]
    set sites [expr {[[$inst getMaster] getWidth] / $site_width}]
    lassign [lmap value [lindex $stage_boxes $pair] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set x [expr {min(max($x, $x0), $x1)}]
    set y [expr {min(max($y, $y0), $y1)}]
    set spot [nearest_spot $pair [expr {$x - $sites * $site_width / 2}] $y $sites]
    if {![llength $spot]} {
        error "place: no room on spine $pair for $name"
    }
    lassign $spot cost row_y first spot_x orient
    occupy $pair $row_y $first $sites
    $inst setOrient $orient
    $inst setLocation $spot_x $row_y
}

# The near stage of every pin is placed opposite the mean of the pins it serves and
# held there through global placement.
set near_count 0
foreach stage $stages {
    lassign $stage name pair
    if {[dict exists $far_stages $name]} continue
    set pins [lsort -unique [dict get $stage_pins $name]]
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
    place_stage $name $pair $x $y
    [$block findInst $name] setPlacementStatus FIRM
    incr near_count
}

# Fences
# A fence is a placer region that holds every cell of the units named.
proc fence {name box units} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[lindex [split [$inst getName] /] 0] in $units} {
            $group addInst $inst
            incr count
        }
    }
    puts "place: $count cells fenced in $name"
}

# Mean x of the pins whose names match, in database units
proc pin_centre {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [[[lindex [$bterm getBPins] 0] getBBox] xCenter]
        }
    }
    expr {[tcl::mathop::+ {*}$found] / [llength $found]}
}

# The hub's units are held in the slot between the top row and the notch, beside the
# request and result ports. Left free, the placer pushes them off the slices along both
# channels, and paths inside one unit then cross the die. The slot's west 24 um are
# left out of the fence for spine 3's stages, because the legalizer moves every other
# cell out of a fence. Inside it, they were moved 55 um up into the north strip.
set hub_box [list [expr {$hub_west + 2 * $spine_width}] $top_row_y $notch_x $die_height]
fence hub $hub_box {u_config_regs u_invalidate_ctrl u_req_intake u_distributor u_result_merge u_l2_arbiter}

# The ring node is held in the middle channel west of spine 0, so that its ring wires
# can climb the west strip from their pins and its register bus run east along the
# middle channel to the hub. Left free, the placer spread it along spine 0 and the
# middle channel. Held in the south channel below the hub, its cells took the
# horizontal tracks where the fill bus passes to spines 0 and 3, and held at its pins
# there its register bus climbed spine 0 beside two fill buses (record "Top channels,
# clock tree and route").
fence ring [list [expr {[column_x 0] + 2.0}] [expr {$bottom_row_y + $slice_height}] \
    [expr {[lindex $spine_boxes 0 0] - 2.0}] $top_row_y] u_ring_node

# The L2 request port is held in the south channel at its pins, because l2_req_ready
# leaves it 413 ps inside the block for a fanout of about 90 load selects. The fill bus
# to spines 0 and 3 passes it, so it keeps to the channel's lower half, 80 um long. Held
# across the whole channel, 40 um long, its cells took the tracks of that bus and the
# channel overflowed there (record "Top channels, clock tree and route").
set l2_port_x [expr {[pin_centre l2_req_*] / double($dbu)}]
fence l2_port [list [expr {$l2_port_x - 40}] 0.27 [expr {$l2_port_x + 40}] 5.94] u_l2_port

# Far stages
# A far stage goes on its spine at the spot nearest its source, which is the L2 fill
# port for the fill bus and the hub's south edge for everything else, where the hub's
# cells gather toward the middle channel. It is held there through global placement.
# Placed after global placement instead, it strands the gates that followed it, and an
# incremental placement that starts below its overflow target does not move them.
set fill_target [list [pin_centre l2_fill_data*] 0]
set hub_target [lmap value [list [expr {([lindex $hub_box 0] + [lindex $hub_box 2]) / 2}] \
    [lindex $hub_box 1]] {expr {round($value * $dbu)}}]

# Spine 3's stages on the hub side stand on the hub's west edge, three quarters of the
# way up the top row. Its requests, results and configuration then reach their pins in
# the upper half of spine 3 along the north strip, and leave the middle channel to
# spine 0. Both spines' buses crossed the channel above slice 1 before, about 540 wires
# where its three horizontal layers hold some 500. Held at the hub's north-west corner
# instead, these stages pulled the hub's registers that feed them 200 um away from their
# logic (-165 ps at placement).
set strip_target [lmap value [list $hub_west [expr {$top_row_y + 0.75 * $slice_height}]] \
    {expr {round($value * $dbu)}}]

# Spine 1 ends under the hub, so its stages on the hub side stand in the hub just
# above it, inside the hub's fence, in a band 60 um long and 3 um high at the hub's
# foot. Held at the head of spine 1, they left no room there for the wires that pass
# it. Stacked in spine 1's width above it, they brought all of spine 1's buses into
# the hub through 12 um, which overflowed by about 870 after the clock tree; in the
# band the buses spread before they enter (record "Top channels, clock tree and
# route").
set spine1_head [lmap value [list [expr {([lindex $spine_boxes 1 0] + [lindex $spine_boxes 1 2]) / 2}] \
    $top_row_y] {expr {round($value * $dbu)}}]
set far_count 0
set spine3_fill {}
set spine3_hub {}
foreach stage $stages {
    lassign $stage name pair
    if {![dict exists $far_stages $name]} continue
    set fill 0
    foreach iterm [data_iterms [$block findInst $name] in] {
        foreach source [registers_beside $iterm 3] {
            if {[string match u_fill_router/* [$source getName]]} {
                set fill 1
            }
        }
    }
    if {$fill && $pair == 3} {
        lappend spine3_fill $name
        continue
    }
    if {$fill} {
        place_stage $name $pair {*}$fill_target
    } elseif {$pair == 3} {
        place_stage $name $hub_column {*}$strip_target
        lappend spine3_hub $name
    } elseif {$pair == 1} {
        place_stage $name $hub_east {*}$spine1_head
        [$block findGroup hub] addInst [$block findInst $name]
    } else {
        place_stage $name $pair {*}$hub_target
    }
    [$block findInst $name] setPlacementStatus FIRM
    incr far_count
}

# A buffer in front of one input pin, on a net of its own
proc buffer_before {iterm master name} {
    global block
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block $name]
    $iterm disconnect
    $iterm connect $out
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    return $inst
}

# Spine 3's near stages
set spine3_near [dict create]
foreach stage $stages {
    lassign $stage name pair
    if {$pair == 3 && ![dict exists $far_stages $name]} {
        dict set spine3_near $name 1
    }
}

proc spine3_near_beside {iterm} {
    lmap inst [registers_beside $iterm] {
        expr {[dict exists $::spine3_near [$inst getName]] ? $inst : [continue]}
    }
}

# Spine 3's fill stages
# Spine 3 has a first stage only for its slices' fill valids. Those stand at spine 0's
# foot beside the shared stages, since the fill router's valid logic reaches them at
# the end of its cycle; at spine 3's foot they missed setup by 23 ps after the clock
# tree. Their wires climb spine 0. Its second stage takes the fill fields from spine 0's
# first stage (RTL), which stands at spine 0's foot. Climbing spine 0 beside spine 0's
# own buses, all 264 wires would fill about 510 of the spine's 570 vertical tracks
# between slice 0's fill and request pins. The half of them whose pins in spine 3 lie
# lower goes round slice 0 instead, which keeps the longest paths short: west along the
# south channel, up the west strip,
# which carries only the ring's wires, and east along the middle channel's west end to
# spine 3's foot. Each such wire gets a buffer at each corner of that path, so that
# each part has a route inside its bounding box and a repair buffer on it stays off
# the slices. Brought from spine 1 along the middle channel or the north strip instead,
# these bits overflowed those channels and the hub's corner above spine 1
# (record "Top channels, clock tree and route").
set route_buffers {}
foreach name $spine3_fill {
    place_stage $name 0 {*}$fill_target
    [$block findInst $name] setPlacementStatus FIRM
    incr far_count
}
set shared_wires {}
dict for {name flag} $shared_fill {
    foreach iterm [data_iterms [$block findInst $name] out] {
        foreach near [spine3_near_beside $iterm] {
            lappend shared_wires [list [lindex [data_iterms $near in] 0] \
                [lindex [center_of $near] 1]]
        }
    }
}
set shared_wires [lsort -integer -index 1 $shared_wires]
set round_wires [lrange $shared_wires 0 [expr {[llength $shared_wires] / 2 - 1}]]
set middle_y [expr {round(($bottom_row_y + $slice_height + $top_row_y) / 2 * $dbu)}]
set corners [list \
    [list [expr {round(($west_strip + 6.0) * $dbu)}] [expr {round($bottom_row_y / 2 * $dbu)}]] \
    [list [expr {round($west_strip / 2 * $dbu)}] $middle_y] \
    [list [expr {round(([lindex $spine_boxes 0 0] + [lindex $spine_boxes 0 2]) / 2 * $dbu)}] $middle_y]]
set round_count 0
foreach wire $round_wires {
    set data [lindex $wire 0]
    set buffers {}
    foreach corner [lreverse $corners] label {foot knee head} {
        set buffer [buffer_before $data BUFx4_ASAP7_75t_L spine3_fill_${label}$round_count]
        place_stage [$buffer getName] $west_column {*}$corner
        $buffer setPlacementStatus FIRM
        lappend route_buffers $buffer
        set data [$buffer findITerm A]
    }
    incr round_count
}
puts "place: $near_count near and $far_count far spine stage registers,\
    [dict size $shared_fill] of them first fill stages shared with spine 3,\
    $round_count of their wires to spine 3 round slice 0"

# Spine 3's hub-side wires
# A wire between the hub's west edge and spine 3 at the same height has no route
# inside its own bounding box, since slice 7 lies between, and the router took the
# detour by the north strip for few of them. Each such wire gets a buffer in the
# north strip above slice 7, so that both of its parts route as an L.
set strip_x [expr {round(([column_x 1] + $hub_west) / 2 * $dbu)}]
set strip_y [expr {round(($top_row_y + $slice_height + $die_height) / 2 * $dbu)}]
set strip_count 0
foreach name $spine3_hub {
    set inst [$block findInst $name]
    set iterms {}
    foreach iterm [data_iterms $inst out] {
        foreach near [spine3_near_beside $iterm] {
            lappend iterms {*}[data_iterms $near in]
        }
    }
    foreach iterm [data_iterms $inst in] {
        if {[llength [spine3_near_beside $iterm]]} {
            lappend iterms $iterm
        }
    }
    foreach iterm $iterms {
        set buffer [buffer_before $iterm BUFx4_ASAP7_75t_L spine3_strip$strip_count]
        place_stage [$buffer getName] $north_strip $strip_x $strip_y
        $buffer setPlacementStatus FIRM
        lappend route_buffers $buffer
        incr strip_count
    }
}
puts "place: $strip_count buffers in the north strip on spine 3's hub-side wires"

# Global placement
# The placer charges every placement blockage in full to each region, overlapping or
# not, which leaves the hub fence no room. The notch blockage is lifted while it runs
# and put back after. The notch has no rows, so no cell is placed there either way.
set notch_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend notch_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
global_placement -density 0.60
foreach box $notch_boxes {
    odb::dbBlockage_create $block {*}$box
}

# Scan chains
# Chains 32 to 34 take the top's clk flops and chain 35 its ring_clk flops.
set chain_ports {}
for {set chain 32} {$chain < 35} {incr chain} {
    lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
stitch_scan_chains $chain_ports clk $report_dir/scan_chains_clk.txt

# The stitch sweeps each chain row by row across its share of the die, which joins
# stages in spines 1 and 2 at the same height by wires straight over the slices, where
# the top has no horizontal layer. Each chain is stitched again in columns 24 um wide,
# up one column and down the next, so that a hop crosses a slice only along M7. The
# last flop stays last.
proc restitch_by_columns {in_port out_port width} {
    set old [chain_flops $in_port]
    set head [[[lindex $old 0] findITerm SI] getNet]
    set last [lindex $old end]
    set tail_net [[$last findITerm QN] getNet]
    set out_loads [scan_out_loads $tail_net $out_port]
    if {[llength $out_loads] == 0} {
        error "place: $out_port is not reached from the last stage of its chain"
    }
    set entries {}
    foreach inst [lrange $old 0 end-1] {
        lassign [center_of $inst] x y
        set column [expr {int($x / ($width * 1000))}]
        lappend entries [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {lindex $entry 2}]
    lappend order $last

    set previous $head
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    if {$previous ne $tail_net} {
        foreach load $out_loads {
            $load disconnect
            $load connect $previous
        }
    }
    if {[llength [chain_flops $in_port]] != [llength $old]} {
        error "place: chain $in_port lost flops in the new order"
    }
    puts "place: chain $in_port stitched again in columns, [llength $order] flops"
}

source $flow_dir/scan_reorder.tcl
foreach ports $chain_ports {
    restitch_by_columns {*}$ports 24
}

# stitch_scan_chains names its inverters and nets by the chain's place in the call,
# so the clk chains' objects are renamed before the ring_clk call makes its own.
foreach inst [$block getInsts] {
    if {[string match scan_out_inverter_* [$inst getName]]} {
        $inst rename clk_[$inst getName]
    }
}
foreach net [$block getNets] {
    if {[regexp {^scan_(in|out)_net_} [$net getName]]} {
        $net rename clk_[$net getName]
    }
}
stitch_scan_chains {{scan_in[35] scan_out[35]}} ring_clk $report_dir/scan_chains_ring_clk.txt

# Chain hops around the slices
# A hop between registers on either side of a slice, at heights where neither L route
# stays off the slice, crossed slice 7 straight (the global router gives the top no
# track there), and repair buffered it there. Such a hop gets a buffer at each end of a
# run along the channel or strip that serves it. A register that global placement left
# on a slice is judged only once legalized, at the end, and a hop that only a route
# through two channels serves is left to the router.
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice_master} continue
    set box [$inst getBBox]
    lappend slice_boxes [list [expr {[$box xMin] + $dbu}] [expr {[$box yMin] + $dbu}] \
        [expr {[$box xMax] - $dbu}] [expr {[$box yMax] - $dbu}]]
}

proc crosses_slice {x0 y0 x1 y1} {
    foreach box $::slice_boxes {
        lassign $box a b c d
        if {max($x0, $x1) > $a && min($x0, $x1) < $c && max($y0, $y1) > $b && min($y0, $y1) < $d} {
            return 1
        }
    }
    return 0
}

proc has_l_route {x0 y0 x1 y1} {
    expr {!([crosses_slice $x0 $y0 $x1 $y0] || [crosses_slice $x1 $y0 $x1 $y1])
          || !([crosses_slice $x0 $y0 $x0 $y1] || [crosses_slice $x0 $y1 $x1 $y1])}
}

set channel_ys [lmap y [list [expr {$bottom_row_y / 2}] \
    [expr {($bottom_row_y + $slice_height + $top_row_y) / 2}] \
    [expr {($top_row_y + $slice_height + $die_height) / 2}]] {expr {round($y * $dbu)}}]
# The channel or strip height from which a run straight from the driver at (x0, y0),
# along it to x1, and an L route from (x1, height) to each load stay off the slices;
# the shortest such, or nothing
proc serving_channel {x0 y0 x1 loads} {
    set mean_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
    set best {}
    foreach y $::channel_ys {
        if {[crosses_slice $x0 $y0 $x0 $y] || [crosses_slice $x0 $y $x1 $y]} continue
        set served 1
        foreach load $loads {
            if {![has_l_route $x1 $y {*}$load]} {
                set served 0
            }
        }
        if {!$served} continue
        set length [expr {abs($y - $y0) + abs($y - $mean_y)}]
        if {![llength $best] || $length < [lindex $best 0]} {
            set best [list $length $y]
        }
    }
    return [lindex $best 1]
}

set detour_count 0
set detour_missed 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    set driver [[$si getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] - x0 y0
    lassign [$si getAvgXY] - x1 y1
    if {[crosses_slice $x0 $y0 $x0 $y0] || [crosses_slice $x1 $y1 $x1 $y1] || [has_l_route $x0 $y0 $x1 $y1]} {
        continue
    }
    set y [serving_channel $x0 $y0 $x1 [list [list $x1 $y1]]]
    if {$y eq ""} {
        incr detour_missed
        continue
    }
    set data $si
    foreach x [list $x1 $x0] {
        set buffer [buffer_before $data BUFx2_ASAP7_75t_L scan_detour$detour_count]
        $buffer setLocation [expr {$x - $x % $site_width}] [expr {$y - $y % $row_height}]
        $buffer setPlacementStatus PLACED
        set data [$buffer findITerm A]
        incr detour_count
    }
}
puts "place: $detour_count buffers on chain hops round the slices, $detour_missed hops\
    that no single channel serves left to the router"

# Setup checks
# rst_n and ring_rst_n are asynchronous and carry no input delay, so that one check is
# left out.
utl::teeStringBegin
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
    -loops -generated_clocks
set setup_messages [string trim [utl::teeStringEnd]]
if {$setup_messages ne ""} {
    error "place: check_setup found problems"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
write_db [file rootname $::env(FLOW_OUT)]_global.odb

# Repair
# repair_design leaves a net alone while case analysis holds it constant, and scan_en
# reaches every flop. The test controls are freed for each repair and held again after it.
# The slice views set no slew limit on their pins, so a scan input ran 900 um into a
# slice unbuffered, at 3.5 ns of slew. Wires are therefore also held to 200 um, about the
# repeater spacing that the slew limit gives elsewhere.
proc repair_slew {} {
    estimate_parasitics -placement
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -max_wire_length 200
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# The request ports' buffers in the hub
# The port buffers belong to no group, and the legalizer keeps a cell of no group out
# of every fence. The request ports' input buffers, on the notch's west edge beside the
# hub, were moved out of the hub's fence to the channel row under the notch (x = 446
# um), so each request wire ran from its pin round the notch's corner to its buffer and
# back up into the hub: 198 request nets had global-route guides where spine 1's
# channel opens under that corner (layout of 1c098ef). These buffers join the hub's
# group. Letting every repair buffer that stands in a fence join its group as well
# piled them up in the hub's foot and cost 189 ps of setup at placement (-216.4 ps,
# through the distributor's order FIFO).
foreach bterm [$block getBTerms] {
    if {![string match req_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        [$block findGroup hub] addInst [$iterm getInst]
    }
}

repair_slew

# Legal placement
foreach stage $stages {
    [$block findInst [lindex $stage 0]] setPlacementStatus PLACED
}
foreach inst $route_buffers {
    $inst setPlacementStatus PLACED
}
# A repair buffer can land on a slice, up to 70 um from the nearest row across and
# 105 um along it, so legalize moves such cells off the slice first. The nets of the
# buffers it moves are repaired once more on the legal placement.
legalize
repair_slew
legalize

# repair_design buffers the long nets for slew alone. repair_timing rebuilds them on the
# legal placement, so that placed timing at the slow corner means something. It works
# to a margin of 30 ps, which the clock tree and routing will take. Its changes are
# legalized, and the nets that moved buffers break are repaired once more.
estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -max_passes 10
legalize

# Loads that no L route from their driver reaches, on any net (a branch of the scan
# enable's tree crossed slice 7 so), get a pair of buffers that carries them along the
# channel or strip that serves them, like the chain hops above.
proc mend_routes {} {
    global block site_width row_height
    set mended 0
    set missed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
        lassign [$driver getAvgXY] - x0 y0
        set stranded {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] - x1 y1
            if {![has_l_route $x0 $y0 $x1 $y1]} {
                lappend stranded [list $iterm $x1 $y1]
            }
        }
        if {![llength $stranded]} continue
        set x1 [expr {round([tcl::mathop::+ {*}[lmap s $stranded {lindex $s 1}]] / double([llength $stranded]))}]
        set y [serving_channel $x0 $y0 $x1 [lmap s $stranded {lrange $s 1 2}]]
        if {$y eq ""} {
            incr missed
            continue
        }
        set name mend_route$mended
        set far [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_far]
        set near [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_near]
        set far_net [odb::dbNet_create $block ${name}_far]
        set near_net [odb::dbNet_create $block ${name}_near]
        [$near findITerm A] connect $net
        [$near findITerm Y] connect $near_net
        [$far findITerm A] connect $near_net
        [$far findITerm Y] connect $far_net
        foreach s $stranded {
            set iterm [lindex $s 0]
            $iterm disconnect
            $iterm connect $far_net
        }
        foreach {inst x} [list $near $x0 $far $x1] {
            $inst setLocation [expr {$x - $x % $site_width}] [expr {$y - $y % $row_height}]
            $inst setPlacementStatus PLACED
        }
        incr mended
    }
    puts "place: $mended nets carried round the slices by buffer pairs, $missed that no single\
        channel serves"
}
mend_routes
legalize
repair_slew
legalize
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Reports at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/place_wns.txt
report_tns -digits 1 >> $report_dir/place_wns.txt
report_worst_slack -min -digits 1 >> $report_dir/place_wns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.txt
utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
set channel [open $report_dir/place_area.txt w]
puts -nonewline $channel $area
close $channel
puts [exec cat $report_dir/place_wns.txt]

# Wires with no L route: driver and load pairs that each L route takes over a slice
set unroutable 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    lassign [$driver getAvgXY] - x0 y0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] - x1 y1
        if {![has_l_route $x0 $y0 $x1 $y1]} {
            puts "place: no L route from [[$driver getInst] getName] to [[$iterm getInst] getName]"
            incr unroutable
        }
    }
}
puts "place: $unroutable wires with no L route"

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
