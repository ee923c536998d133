# falconet_tex floorplan

source flow/common.tcl
set_thread_count 4

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * $::dbu)} }

# Slots from the slice abstract
set slice_master [[ord::get_db] findMaster falconet_slice]
if {$slice_master eq "NULL"} {
    error "falconet_slice has no LEF: set EXTRA_LEFS to the slice abstract"
}
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
source flow/top/geometry.tcl
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um, notch from (%.3f, %.3f)" \
    $slice_width $slice_height $die_width $die_height $notch_x $notch_y]

# Every signal pin of the abstract must lie on its east edge, which faces the spine in R0.
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    if {[$box xMax] != [$slice_master getWidth]} {
        error "slice pin [$mterm getName] is not on the east edge of the abstract"
    }
}

# Synthesis buffers
# The netlist buffers every port of a unit, which costs a cell on each bit of every
# spine stage. Placement repair buffers where the layout needs it.
remove_buffers

# Outline
# The die is the bounding box of the L. The notch is cut out below by rows,
# blockages and obstructions.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0.27 $die_width [expr {$die_height - 0.27}]]
source $platform_dir/openRoad/make_tracks.tcl

# Rows stop at the notch
# The row just below the notch stops too, since its upper rail would lie on the
# notch edge. So does a row whose upper rail lies within 0.2 um of the edge: the
# notch's obstructions and the result pins keep pdngen's M5 straps off that rail, and
# the cells east of the notch corner were fed along the rail alone (13.1% of VDD drop
# at the notch edge, sign-off run of 6d14c36).
foreach row [$block getRows] {
    set origin [$row getOrigin]
    set site [$row getSite]
    if {[lindex $origin 1] + [$site getHeight] + [dbu 0.2] < [dbu $notch_y]} continue
    set name [$row getName]
    set orient [$row getOrient]
    set sites [expr {([dbu $notch_x] - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Notch keep-out
set notch [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer \
        [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]
}

# Slices
set slices [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "falconet_slice"} continue
    $inst getName
}]]
if {[llength $slices] != [llength $slice_slots]} {
    error "found [llength $slices] falconet_slice instances, the floorplan has [llength $slice_slots] slots"
}
foreach name $slices slot $slice_slots {
    lassign $slot column y orient
    place_macro -macro_name $name -location [list [column_x $column] $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Ports
# Pins sit four tracks apart, and those on the notch edges eight. Request pins climb
# the notch's west edge and result pins run east along its south edge, both from the
# inner corner. Pins on the notch edges lie outside it and touch it.
set pin_length 0.4
set pin_step 0.192
set m4_offset 0.012
set m5_offset 0.012

proc port_names {args} {
    set names {}
    foreach pattern $args {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Pins along a vertical edge on M4 (side west or east of the pin's own box), or
# along a horizontal edge on M5 (side south or north), starting at an offset along it.
proc place_pin_run {names layer side edge start {step ""}} {
    global pin_length pin_step
    if {$step eq ""} {
        set step $pin_step
    }
    set half [expr {$pin_length / 2}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $step}]
        switch $side {
            west  { place_pin -pin_name $name -layer $layer -location [list [expr {$edge + $half}] $along] -pin_size [list $pin_length 0.024] }
            east  { place_pin -pin_name $name -layer $layer -location [list [expr {$edge - $half}] $along] -pin_size [list $pin_length 0.024] }
            south { place_pin -pin_name $name -layer $layer -location [list $along [expr {$edge + $half}]] -pin_size [list 0.024 $pin_length] }
            north { place_pin -pin_name $name -layer $layer -location [list $along [expr {$edge - $half}]] -pin_size [list 0.024 $pin_length] }
        }
        incr index
    }
}

proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# South edge: L2 ports centred on spine 1, clock and reset between them. They stand
# eight tracks apart, since the fill port's registers and input buffers sit right
# behind its pins, and at four tracks the channel there overflowed in global routing.
# The fill pins start 24 um east of the others, so that the fill port and its hold
# buffers stand apart from the L2 request port, under the fill bus to spines 0 and 3.
# Adjoining, their cells shared the channel under that bus, which overflowed there by
# about 1,000 after the clock tree (record "Top channels, clock tree and route").
set port_pins [port_names l2_req_valid l2_req_ready l2_req_addr* l2_req_tag* clk rst_n]
set fill_pins [port_names l2_fill_valid l2_fill_ready l2_fill_tag* l2_fill_data*]
set south_step [expr {2 * $pin_step}]
set fill_gap 24.0
set spine1_centre [expr {([lindex $spine_boxes 1 0] + [lindex $spine_boxes 1 2]) / 2}]
set south_length [expr {([llength $port_pins] + [llength $fill_pins]) * $south_step + $fill_gap}]
set start [on_track [expr {$spine1_centre - $south_length / 2}] $m5_offset 0.048]
place_pin_run $port_pins M5 south 0 $start $south_step
set fill_start [on_track [expr {$start + [llength $port_pins] * $south_step + $fill_gap}] \
    $m5_offset 0.048]
place_pin_run $fill_pins M5 south 0 $fill_start $south_step

# The first row stops under the south pins, 2 um either side. Their M5 shapes keep
# pdngen's M5 straps off that row's VSS rail, and the cells there were fed along the
# rail alone (2.23% of VSS drop at the L2 port's input buffers, sign-off run of
# 6d14c36).
set south_x0 [expr {$start - 2.0}]
set south_x1 [expr {$fill_start + [llength $fill_pins] * $south_step + 2.0}]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 1] != [dbu 0.27]} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set end [expr {[lindex $origin 0] + [$row getSiteCount] * $step}]
    set cut0 [expr {[dbu $south_x0] / $step * $step}]
    set cut1 [expr {([dbu $south_x1] + $step - 1) / $step * $step}]
    if {$cut1 <= [lindex $origin 0] || $cut0 >= $end} continue
    odb::dbRow_destroy $row
    if {$cut0 > [lindex $origin 0]} {
        odb::dbRow_create $block ${name}_west $site {*}$origin $orient HORIZONTAL \
            [expr {($cut0 - [lindex $origin 0]) / $step}] $step
    }
    if {$cut1 < $end} {
        odb::dbRow_create $block ${name}_east $site $cut1 [lindex $origin 1] $orient HORIZONTAL \
            [expr {($end - $cut1) / $step}] $step
    }
}

# West edge: ring from the south channel up, test ports across the middle channel
set ring_pins [port_names ring_clk ring_rst_n ring_in_valid ring_in_ready ring_in_data* \
    ring_out_valid ring_out_ready ring_out_data*]
place_pin_run $ring_pins M4 west 0 [on_track 1.0 $m4_offset 0.048]

set test_pins [port_names scan_en test_mode scan_in* scan_out*]
set middle_centre [expr {($bottom_row_y + $slice_height + $top_row_y) / 2}]
set start [on_track [expr {$middle_centre - [llength $test_pins] * $pin_step / 2}] $m4_offset 0.048]
place_pin_run $test_pins M4 west 0 $start

# Notch edges: requests and results
# Request pins stand sixteen tracks apart. At eight, the request intake's cells
# crowded the notch's inner corner with the hub's other units, where global route
# overflowed by 151 (layout of 4452c79).
set request_pins [port_names req_valid req_ready req_data*]
place_pin_run $request_pins M4 east $notch_x [on_track [expr {$notch_y + 1.0}] $m4_offset 0.048] \
    [expr {4 * $pin_step}]

set result_pins [port_names res_valid res_ready res_data*]
place_pin_run $result_pins M5 north $notch_y [on_track [expr {$notch_x + 1.0}] $m5_offset 0.048] \
    [expr {2 * $pin_step}]

# Routing halo along the notch
# The router left two wires closer to the notch's obstruction than the layer spacing
# beside the request pins (M2 and M4, layout of 4452c79). A strip 0.05 um wide inside
# the die keeps every wire off the notch, with a gap around each pin on its own layer.
set halo 0.05
set pin_gap 0.036
proc halo_pieces {low high holes} {
    set pieces {}
    foreach hole [lsort -real -index 0 $holes] {
        lassign $hole hole_low hole_high
        if {$hole_low > $low} {
            lappend pieces [list $low $hole_low]
        }
        set low [expr {max($low, $hole_high)}]
    }
    if {$high > $low} {
        lappend pieces [list $low $high]
    }
    return $pieces
}
set request_holes {}
foreach name $request_pins {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend request_holes [list [expr {[$box yMin] / double($::dbu) - $pin_gap}] [expr {[$box yMax] / double($::dbu) + $pin_gap}]]
}
set result_holes {}
foreach name $result_pins {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend result_holes [list [expr {[$box xMin] / double($::dbu) - $pin_gap}] [expr {[$box xMax] / double($::dbu) + $pin_gap}]]
}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[$tech findLayer $top_routing_layer] getRoutingLevel]} continue
    set name [$layer getName]
    set west_holes [expr {$name eq "M4" ? $request_holes : {}}]
    foreach piece [halo_pieces [expr {$notch_y - $halo}] $die_height $west_holes] {
        lassign $piece low high
        odb::dbObstruction_create $block $layer [dbu [expr {$notch_x - $halo}]] [dbu $low] [dbu $notch_x] [dbu $high]
    }
    set south_holes [expr {$name eq "M5" ? $result_holes : {}}]
    foreach piece [halo_pieces $notch_x $die_width $south_holes] {
        lassign $piece low high
        odb::dbObstruction_create $block $layer [dbu $low] [dbu [expr {$notch_y - $halo}]] [dbu $high] [dbu $notch_y]
    }
}

foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the floorplan"
    }
}

# Taps
# Rows are cut one site row and 20 sites around each slice, which leaves the pins on
# the spine side room for access.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 0.27

write_db $::env(FLOW_OUT)
