# One routing round of the patch: the touched nets, with every other wire held
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set_thread_count [env_or FLOW_THREADS 6]
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_layer [env_or FLOW_TOP_LAYER M6]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $name]]
    }
    return $net
}

# Nets to route
set routed [dict create]
set channel [open $::env(PATCH_NETS)]
foreach name [split [read $channel] \n] {
    if {$name eq ""} {
        continue
    }
    set net [find_net $name]
    if {$net eq "NULL"} {
        error "patch_round: no net $name"
    }
    dict set routed [$net getName] 1
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $channel

# Held nets
# A held net's wire is detached and its shapes stand in as special wires, which the
# router treats as fixed. Its guides are cleared too, because the router assigns
# tracks to every net that has one and would route the whole block again. A net that
# is only marked special keeps its wire, which the router then ignores, routes
# through and deletes on write-back. The guides are put back before the database is
# written, since a later round can route any of these nets.
set parked {}
set guides {}
set special_wires {}
set channel [open $::env(PATCH_HELD)]
set swire NULL
while {[gets $channel line] >= 0} {
    set fields [split $line]
    switch -- [lindex $fields 0] {
        n {
            set swire NULL
            set net [find_net [lindex $fields 1]]
            if {$net eq "NULL" || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} {
                continue
            }
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                lappend guides $net [$guide getLayer] [$guide getViaLayer] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                    [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]
            }
            $net clearGuides
            set wire [$net getWire]
            $wire detach
            lappend parked $net $wire
            $net setSpecial
            set swire [odb::dbSWire_create $net ROUTED]
            lappend special_wires $swire
        }
        r {
            if {$swire ne "NULL"} {
                lassign $fields - layer x1 y1 x2 y2
                odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
            }
        }
        v {
            if {$swire ne "NULL"} {
                lassign $fields - name x y
                set via [$tech findVia $name]
                if {$via eq "NULL"} {
                    set via [$block findVia $name]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            }
        }
    }
}
close $channel
puts "patch_round: [dict size $routed] nets to route, [expr {[llength $parked] / 2}] nets held"

# Detailed route
# The access points come from the edit session's pin_access. A held wire never moves,
# so a violation against one cannot be mended in this round. The round stops after a
# few iterations, and the next round routes that held net as well.
set drc_report $::env(PATCH_DRC)
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter [env_or PATCH_ROUTE_ITERATIONS 4] \
    -no_pin_access -verbose 1
set violations [detailed_route_num_drvs]

puts "patch_round: $violations violations left"

# Held wires and guides back
foreach swire $special_wires {
    odb::dbSWire_destroy $swire
}
foreach {net wire} $parked {
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
}
set box [odb::new_Rect 0 0 0 0]
foreach {net layer via_layer corners congested to_term jumper} $guides {
    odb::Rect_init $box {*}$corners
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
}

set channel [open $::env(PATCH_RESULT) w]
puts $channel [list violations $violations]
close $channel
write_db $::env(FLOW_OUT)

# The next round holds this round's wires, taken from the DEF.
write_def $::env(PATCH_DEF)
