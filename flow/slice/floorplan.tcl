# falconet_slice floorplan
source [file join [file dirname [info script]] .. common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# Area to place
# Every DFFHQN becomes the SDFH of the same drive before placement, so the outline is
# sized for the scan flops. Placement removes the synthesis buffers and repair adds
# its own, which leaves about 1% less cell area than synthesis gave.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set repair_growth 0.99
set tap_allowance 0.012
set utilization 0.54

# Outline
# The slice is 210 um tall along the spine. The width follows from the area at 54%
# utilization, on a 0.432 um grid that suits both the sites and the M4 and M5 tracks.
set margin 1.08
set die_height 210.0
set core_height [expr {$die_height - 2 * $margin}]
set core_area [expr {($cell_area * $repair_growth * (1 + $tap_allowance) + $macro_area) / $utilization}]
set core_width [snap [expr {$core_area / $core_height}] 0.432]
set die_width [expr {$core_width + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
    $die_width $die_height $core_width $core_height]

# Pins
# Every signal pin is on the east edge, which faces the spine, in the order of the
# top's spine from south to north. The L2 fill bus, L2 requests and configuration come
# from the south channel, and requests, results and scan from the middle channel.
# The clock pin is in the middle of the edge.
set pin_groups {
    l2_fill_data l2_fill_beat l2_fill_slot l2_fill_valid
    l2_req_pending l2_req_grant l2_req_addr l2_req_slot
    cfg_valid cfg_addr cfg_data
    rst_n
    req_valid req_data req_credit
    res_avail res_grant res_data
    scan_en scan_in scan_out
}

proc bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return 0
}

set ordered {}
foreach group $pin_groups {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $group || [string match "$group\\\[*\\\]" $name]} {
            lappend bits [list [bit_index $name] $name]
        }
    }
    if {[llength $bits] == 0} {
        error "floorplan: no port matches $group"
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ordered [lindex $bit 1]
    }
}
set ordered [linsert $ordered [expr {[llength $ordered] / 2}] clk]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $ordered} {
        error "floorplan: port [$bterm getName] has no place in the pin order"
    }
}

# Pins sit on M4 tracks at an even pitch, clear of the corners by the core margin.
set track_pitch 0.048
set track_offset 0.012
set first_track [expr {int(ceil(($margin - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($die_height - $margin - $track_offset) / $track_pitch))}]
set step [expr {($last_track - $first_track) / [llength $ordered]}]
set slack_tracks [expr {($last_track - $first_track) - $step * ([llength $ordered] - 1)}]
set track [expr {$first_track + $slack_tracks / 2}]
foreach name $ordered {
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - 0.12}] $y] \
        -pin_size {0.24 0.024} -force_to_die_boundary
    incr track $step
}
puts [format "floorplan: %d pins at a pitch of %.3f um" [llength $ordered] [expr {$step * $track_pitch}]]

# Unit areas
proc unit_area {prefix} {
    if {$prefix ne ""} {
        append prefix /
    }
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[string match "$prefix*" [$inst getName]] && ![$master isBlock]} {
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    return $area
}

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            if {![regexp {bank(\d+)} [$inst getName] -> index]} {
                error "floorplan: no bank number in [$inst getName]"
            }
            lappend found [list $index $inst]
        }
    }
    return [lsort -integer -index 0 $found]
}

# Macro columns
# Macros go on a 0.432 um grid in x and a 2.16 um grid in y, so that their M4 pins
# land on M4 tracks. Each column is centred on the slice, with channels of at least
# 4.32 um between its macros.
set x_grid 0.432
set y_grid 2.16
set channel 4.32
set halo 2.0
set channel_halo 3.0
set core_left $margin
set core_bottom $margin

proc place_column {macros x orientation} {
    set first [lindex $macros 0 1]
    set height [um [[$first getMaster] getHeight]]
    set count [llength $macros]
    set column_height [expr {$count * $height + ($count - 1) * $::channel}]
    set y [snap [expr {$::core_bottom + ($::core_height - $column_height) / 2}] $::y_grid]
    set bottoms {}
    foreach entry $macros {
        set inst [lindex $entry 1]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        lappend bottoms $y
        set y [snap [expr {$y + $height + $::channel}] $::y_grid]
    }
    return $bottoms
}

proc block_channels {macros bottoms x} {
    set master [[lindex $macros 0 1] getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    foreach lower [lrange $bottoms 0 end-1] upper [lrange $bottoms 1 end] {
        set box [list [expr {max($x - $::halo, $::core_left)}] [expr {$lower + $height}] \
                     [expr {$x + $width + $::halo}] $upper]
        odb::dbBlockage_create $::block {*}[lmap value $box {expr {round($value * $::dbu)}}]
        puts [format "floorplan: channel blockage %.2f %.2f %.2f %.2f" {*}$box]
    }
}

# Compressed blocks stand along the west edge, mirrored so that their pins face the
# logic. The latent banks follow in two columns by mip parity (banks 0 to 3 and 4 to
# 7) with the MAC array between them, each facing it. The gaps between the columns
# are sized from the cell area of the units that sit there.
set block_macros [macros_of fakeram_256x64]
set bank_macros [macros_of fakeregfile_64x64]
if {[llength $block_macros] != 4 || [llength $bank_macros] != 8} {
    error "floorplan: expected 4 fakeram_256x64 and 8 fakeregfile_64x64"
}
set block_width [um [[[lindex $block_macros 0 1] getMaster] getWidth]]
set bank_width [um [[[lindex $bank_macros 0 1] getMaster] getWidth]]

# Logic columns share the width left by the macros in proportion to cell area. The
# west column holds the decompressor and the macro wrappers, the middle one the MAC
# array and its weights, and the east one the rest, next to the ports.
set logic_width [expr {$core_width - $block_width - 2 * $bank_width}]
set total_logic [unit_area ""]
set west_logic [expr {[unit_area u_decompress] + [unit_area u_block_store] + [unit_area u_latent_banks]}]
set mac_logic [expr {[unit_area u_mac_array] + [unit_area u_weights]}]
set west_gap [snap [expr {max(6.0, $logic_width * $west_logic / $total_logic)}] $x_grid]
set mac_gap [snap [expr {max(12.0, $logic_width * $mac_logic / $total_logic)}] $x_grid]
puts [format "floorplan: logic %.1f um wide, west gap %.1f um, MAC gap %.1f um" \
    $logic_width $west_gap $mac_gap]

set block_x [snap $core_left $x_grid]
set even_x [snap [expr {$block_x + $block_width + $west_gap}] $x_grid]
set odd_x [snap [expr {$even_x + $bank_width + $mac_gap}] $x_grid]
if {$odd_x + $bank_width > $die_width - $margin} {
    error "floorplan: bank columns leave no room for the port logic"
}

set bottoms [place_column $block_macros $block_x MY]
block_channels $block_macros $bottoms $block_x
set bottoms [place_column [lrange $bank_macros 0 3] $even_x MY]
block_channels [lrange $bank_macros 0 3] $bottoms $even_x
set bottoms [place_column [lrange $bank_macros 4 7] $odd_x R0]
block_channels [lrange $bank_macros 4 7] $bottoms $odd_x
puts [format "floorplan: macro columns at x = %.3f, %.3f and %.3f um" $block_x $even_x $odd_x]

# Taps and endcaps
# The vertical halo is half a channel or more, so no row is left inside a channel.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $channel_halo

write_db $::env(FLOW_OUT)
