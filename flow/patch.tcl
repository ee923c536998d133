# Patch on the routed database: hold buffers and setup resizing, routed by
# flow/patch_route.tcl
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
set_propagated_clock [all_clocks]

set patch_dir $::env(PATCH_DIR)
set block [ord::get_db_block]
file delete $patch_dir/touched.txt $patch_dir/changed.txt $patch_dir/edit.txt $::env(FLOW_OUT)

# Parasitics
# The SPEF comes from flow/patch_extract.tcl. Extracting here would rewrite every wire
# and drop the router's patches from the database that this session writes.
foreach name [string tolower $corners] {
    read_spef -corner $name $patch_dir/routed.spef
}

# A level's own edits come first, since they can move clock arrivals that the repairs
# then see.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set level_script [env_or PATCH_SCRIPT {}]
if {$level_script ne ""} {
    source $level_script
}

proc worst_slacks {} {
    set figures {}
    foreach {key command} {setup {report_worst_slack -max} tns {report_tns -max} hold {report_worst_slack -min}} {
        utl::teeStringBegin
        {*}$command -digits 1
        regexp {(-?[0-9.]+)\s*$} [string trim [utl::teeStringEnd]] -> value
        lappend figures $key $value
    }
    return $figures
}
set before [worst_slacks]

# Cells and nets before the repairs
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
set pins [dict create]
set wired [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set wired [$net getName] 1
    }
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $terms]
}

# Repair
# Setup misses get larger cells only. A threshold swap needs no new wire and is left
# to the swap ECO that follows (flow/eco.tcl), since repair_timing's own swap crashes
# in the global router's callback on a routed database.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}]
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-$top_routing_layer 0.25
global_route -start_incremental

# PATCH_REPAIRS=0 leaves the repairs out, so that only the level's own edits are made.
set hold_margin [env_or PATCH_HOLD_MARGIN 10]
if {[env_or PATCH_REPAIRS 1]} {
    repair_timing -setup -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin
}

# New and resized cells
# A threshold flavour keeps the cell's footprint and pin shapes, so a cell that only
# changed flavour keeps its wires.
set changed [dict create]
set added 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        dict set changed $name 1
        incr added
    } elseif {[dict get $masters $name] ne $master} {
        set flavour_pattern {_ASAP7_75t_(R|L|SL)$}
        if {[regsub $flavour_pattern [dict get $masters $name] {} old_cell] && [regsub $flavour_pattern $master {} new_cell]
            && $old_cell eq $new_cell} {
            incr swapped
        } else {
            dict set changed $name 1
        }
    }
}
set resized [expr {[dict size $changed] - $added}]

# Legalize the changed cells only
# Every other placed cell is LOCKED while the legalizer runs, so that no routed cell
# moves under its wires.
set displacement [env_or FLOW_DPL_DISPLACEMENT {}]
set legalize_args [expr {$displacement eq "" ? {} : [list -max_displacement [list $displacement $displacement]]}]
if {[dict size $changed] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement {*}$legalize_args
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $changed $name] && [dict get $places $name] ne [$inst getLocation]} {
        dict set changed $name 1
        incr moved
    }
}

# Outlines of the changed cells
# A resized cell can bring metal where a held wire runs (an upsized flop's M2 shorted
# a neighbour's wire in a test), so scripts/held_shapes.py routes again every net with
# a wire inside such an outline on a layer where the cell has metal.
proc metal_layers {master} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set layers {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $layers} {
            lappend layers [$layer getName]
        }
    }
    return $layers
}

set channel [open $patch_dir/changed.txt w]
foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    foreach layer [metal_layers [$inst getMaster]] {
        puts $channel "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $channel

# Nets whose pins changed or moved
# The repair can also leave a net without its wire while its pins stay as they were
# (one net of the slice in a test at 12 ps), so such a net is routed as well.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set terms {}
    set hit 0
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        lappend terms $inst_name/[[$iterm getMTerm] getName]
        if {[dict exists $changed $inst_name]} {
            set hit 1
        }
    }
    set lost [expr {[dict exists $wired $name] && [$net getWire] eq "NULL"}]
    if {!$hit && !$lost && [dict exists $pins $name] && [dict get $pins $name] eq [lsort $terms]} {
        continue
    }
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set after [worst_slacks]
set channel [open $patch_dir/edit.txt w]
puts $channel [list hold_margin $hold_margin added $added resized $resized swapped $swapped moved $moved \
    touched [llength $touched] before $before after $after]
close $channel
set channel [open $patch_dir/touched.txt w]
foreach name $touched {
    puts $channel $name
}
close $channel
puts "patch: $added cells added, $resized resized, $swapped swapped, $moved moved, [llength $touched] nets to route"
puts "patch: before the repairs $before"
puts "patch: after the repairs $after (new wires on the estimate)"
if {[llength $touched] == 0} {
    if {$swapped > 0} {
        write_db $::env(FLOW_OUT)
    }
    exit
}

# Guides and pin access of the touched nets
# The DEF holds every wire that stays, which flow/patch_route.tcl keeps in place while
# the touched nets are routed. The access points of the new pins are stored in the
# database, so the router can skip its own pin access pass.
global_route -end_incremental -congestion_report_file $patch_dir/congestion.rpt
write_def $patch_dir/held.def
pin_access
write_db $::env(FLOW_OUT)
