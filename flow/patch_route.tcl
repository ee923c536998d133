# Route of the patch's touched nets, in rounds, and the patch report (run by tclsh)
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set patch_dir $::env(PATCH_DIR)
set stage_in $::env(FLOW_IN)
set stage_out $::env(FLOW_OUT)
set report_dir [env_or FLOW_REPORTS [file dirname $stage_out]/reports]
file mkdir $report_dir
set report [open $report_dir/patch.txt w]

# Edit session's figures
set edit [read_file $patch_dir/edit.txt]
set touched [split [string trim [read_file $patch_dir/touched.txt]] \n]
puts $report "Patch of [file tail $stage_in], hold margin [dict get $edit hold_margin] ps"
puts $report ""
set swapped [expr {[dict exists $edit swapped] ? [dict get $edit swapped] : 0}]
puts $report "Edit: [dict get $edit added] cells added, [dict get $edit resized] resized, $swapped swapped,\
    [dict get $edit moved] moved, [llength $touched] nets to route."
puts $report ""
puts $report [format "%-26s %16s %16s %14s" "edit session" "setup WNS (ps)" "setup TNS (ps)" "hold WNS (ps)"]
foreach {label key} {"before the edit" before "after, new nets estimated" after} {
    set figures [dict get $edit $key]
    puts $report [format "%-26s %16s %16s %14s" $label [dict get $figures setup] \
        [dict get $figures tns] [dict get $figures hold]]
}
puts $report ""

# Nothing to route
# An edit that only swapped threshold flavours writes edited.odb and touches no net.
if {[llength $touched] == 0} {
    set source $stage_in
    if {[file exists $patch_dir/edited.odb]} {
        set source $patch_dir/edited.odb
    }
    file copy -force $source $stage_out
    puts $report "Nothing to route: [file tail $source] copied to [file tail $stage_out]."
    close $report
    puts [read_file $report_dir/patch.txt]
    exit 0
}

# Held shapes of the first round
proc held_shapes {routed_def route_list outlines held_file route_file} {
    exec [env_or PYTHON_EXE python3] $::repo_dir/scripts/held_shapes.py \
        $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $routed_def $route_list \
        $outlines $held_file $route_file >@ stdout 2>@ stderr
}
held_shapes $patch_dir/held.def $patch_dir/touched.txt $patch_dir/changed.txt $patch_dir/held.txt \
    $patch_dir/route.txt
set nets [split [string trim [read_file $patch_dir/route.txt]] \n]
set inside [expr {[llength $nets] - [llength $touched]}]

proc net_key {name} {
    return [string map {\\ {}} $name]
}

# Check of a round's result, in a session of its own
# The router's checker took 20 GB over the whole slice at once and 9 GB over a quarter
# of it, so it runs on tiles of about 60 um. A tile reaches a micron into its
# neighbours, and an item found twice is counted once. The first round checks every
# tile, which also records the items that were there before the patch. Later rounds
# check only the tiles under the guides and pins of their nets, because nothing else
# has changed since the last check.
set check_session {
    set_thread_count THREADS
    read_db ROUND_ODB
    set_routing_layers -signal M2-TOP_LAYER -clock M4-TOP_LAYER
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    set tile_columns [expr {int(ceil([$die dx] / (60.0 * $units)))}]
    set tile_rows [expr {int(ceil([$die dy] / (60.0 * $units)))}]
    set width [expr {int(ceil([$die dx] / double($tile_columns)))}]
    set height [expr {int(ceil([$die dy] / double($tile_rows)))}]

    set tiles [dict create]
    for {set row 0} {EVERY_TILE && $row < $tile_rows} {incr row} {
        for {set column 0} {$column < $tile_columns} {incr column} {
            dict set tiles [list $row $column] 1
        }
    }
    set channel [open NETS]
    foreach name [split [read $channel] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$name eq "" || $net eq "NULL"} {
            continue
        }
        set boxes [list [$net getTermBBox]]
        foreach guide [$net getGuides] {
            lappend boxes [$guide getBox]
        }
        foreach box $boxes {
            set row_first [expr {max(0, ([$box yMin] - [$die yMin] - 2 * $units) / $height)}]
            set row_last [expr {min($tile_rows - 1, ([$box yMax] - [$die yMin] + 2 * $units) / $height)}]
            set column_first [expr {max(0, ([$box xMin] - [$die xMin] - 2 * $units) / $width)}]
            set column_last [expr {min($tile_columns - 1, ([$box xMax] - [$die xMin] + 2 * $units) / $width)}]
            for {set row $row_first} {$row <= $row_last} {incr row} {
                for {set column $column_first} {$column <= $column_last} {incr column} {
                    dict set tiles [list $row $column] 1
                }
            }
        }
    }
    close $channel
    puts "patch_check: [dict size $tiles] of [expr {$tile_rows * $tile_columns}] tiles"

    set report [open REPORT w]
    foreach tile [lsort -dictionary [dict keys $tiles]] {
        lassign $tile row column
        set x1 [expr {max([$die xMin], [$die xMin] + $column * $width - $units)}]
        set y1 [expr {max([$die yMin], [$die yMin] + $row * $height - $units)}]
        set x2 [expr {min([$die xMax], [$die xMin] + ($column + 1) * $width + $units)}]
        set y2 [expr {min([$die yMax], [$die yMin] + ($row + 1) * $height + $units)}]
        drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file REPORT.tile
        set channel [open REPORT.tile]
        puts -nonewline $report [read $channel]
        close $channel
    }
    close $report
    file delete REPORT.tile
}

# Rounds
# The first round routes the touched nets on the edited database. Every later round
# starts from the result of the one before and holds every net that came out clean,
# so wires of earlier rounds stay where they are. Only the nets that the router's
# violations and its checker's items name are routed again, both sides of each item.
# Supply nets are never routed.
set rounds [env_or PATCH_ROUNDS 10]
set top_layer [env_or FLOW_TOP_LAYER M6]
set empty_outlines $patch_dir/no_outlines.txt
close [open $empty_outlines w]
set patched [dict create]
set unpatched_items [dict create]
set round_in $patch_dir/edited.odb
set held_file $patch_dir/held.txt
set rows {}
for {set round 1} {$round <= $rounds} {incr round} {
    set nets_file $patch_dir/round$round.nets.txt
    set channel [open $nets_file w]
    puts $channel [join $nets \n]
    close $channel

    set ::env(FLOW_IN) $round_in
    set ::env(FLOW_OUT) $patch_dir/round$round.odb
    set ::env(PATCH_NETS) $nets_file
    set ::env(PATCH_HELD) $held_file
    set ::env(PATCH_DRC) $patch_dir/round$round.drc.rpt
    set ::env(PATCH_RESULT) $patch_dir/round$round.result.txt
    set ::env(PATCH_DEF) $patch_dir/round$round.def
    set start [clock seconds]
    exec openroad -no_splash -exit $flow_dir/patch_round.tcl >@ stdout 2>@ stderr
    set route_violations [dict get [read_file $patch_dir/round$round.result.txt] violations]

    # Check against the held wires
    # The router keeps the corner spacing rule among its own wires but not against held
    # special wires, and reports nothing there. Its checker therefore runs again on the
    # round's result, where every wire is an ordinary one.
    set check_report $patch_dir/round$round.check.rpt
    file delete $check_report
    exec openroad -no_splash -exit << [string map [list THREADS [env_or FLOW_THREADS 6] TOP_LAYER $top_layer \
        EVERY_TILE [expr {$round == 1}] ROUND_ODB $patch_dir/round$round.odb NETS $nets_file \
        REPORT $check_report] $check_session] \
        >@ stdout 2>@ stderr

    # Signal nets with wires: this round's own and its held ones
    set signal [dict create]
    foreach name $nets {
        dict set signal [net_key $name] $name
        dict set patched [net_key $name] $name
    }
    foreach line [split [read_file $held_file] \n] {
        if {[string index $line 0] eq "n"} {
            set name [lindex [split $line] 1]
            dict set signal [net_key $name] $name
        }
    }

    # Nets for the next round
    # An item among nets that the patch has not routed was there before it, and is left
    # alone when it comes back unchanged after one of its nets was routed. Some of them
    # (a minimum width at a pin, for one) come back in exactly the same place.
    set next [dict create]
    if {[file exists $patch_dir/round$round.drc.rpt]} {
        foreach {- name} [regexp -all -inline {net:(\S+)} [read_file $patch_dir/round$round.drc.rpt]] {
            if {[dict exists $signal [net_key $name]]} {
                dict set next [net_key $name] [dict get $signal [net_key $name]]
            }
        }
    }
    set items [dict create]
    foreach item [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} [read_file $check_report]] {
        dict set items $item 1
    }
    set check_items 0
    set unchanged_items 0
    foreach item [dict keys $items] {
        regexp {srcs:([^\n]*)} $item - sources
        set names {}
        set ours 0
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            lappend names [net_key $name]
            incr ours [dict exists $patched [net_key $name]]
        }
        if {$ours == 0} {
            dict set unpatched_items $item 1
            continue
        }
        if {[dict exists $unpatched_items $item]} {
            incr unchanged_items
            continue
        }
        incr check_items
        foreach key $names {
            if {[dict exists $signal $key]} {
                dict set next $key [dict get $signal $key]
            }
        }
    }
    set seconds [expr {[clock seconds] - $start}]
    lappend rows [list $round [llength $nets] $route_violations $check_items $unchanged_items [dict size $next] $seconds]
    puts "patch_route: round $round, [llength $nets] nets, $route_violations routing violations,\
        $check_items checker items ($unchanged_items more as before the patch), [dict size $next] nets for\
        the next round, $seconds s"
    set last $round
    if {($route_violations == 0 && $check_items == 0) || [dict size $next] == 0 || $round == $rounds} {
        break
    }

    # Held shapes of the next round, from this round's wires
    set nets [dict values $next]
    set channel [open $patch_dir/round[expr {$round + 1}].nets.txt w]
    puts $channel [join $nets \n]
    close $channel
    set held_file $patch_dir/round[expr {$round + 1}].held.txt
    held_shapes $patch_dir/round$round.def $patch_dir/round[expr {$round + 1}].nets.txt $empty_outlines \
        $held_file $patch_dir/round[expr {$round + 1}].route.txt
    set round_in $patch_dir/round$round.odb
}

puts $report "$inside nets with wires inside the changed cells were routed with the touched nets,\
    [dict size $patched] nets in all."
puts $report ""
puts $report "The router's violations are its own. The checker's items are those that name a net\
    routed by the patch, found on the round's result with every wire an ordinary one. Items that\
    were there before the patch and came back unchanged are counted apart and left alone."
puts $report ""
puts $report [format "%-6s %12s %8s %14s %14s %16s %9s" round "nets routed" router "checker items" \
    "as before" "nets routed next" "time (s)"]
foreach row $rows {
    puts $report [format "%-6s %12s %8s %14s %14s %16s %9s" {*}$row]
}
puts $report ""
lassign [lindex $rows end] - - route_violations check_items
if {$route_violations != 0 || $check_items != 0} {
    puts $report "Failed: $route_violations router violations and $check_items checker items left after round $last\
        (round$last.drc.rpt and round$last.check.rpt in [file tail $patch_dir])."
    close $report
    puts [read_file $report_dir/patch.txt]
    puts stderr "patch_route: $route_violations router violations and $check_items checker items left after round $last"
    exit 1
}
file copy -force $patch_dir/round$last.odb $stage_out
puts $report "Clean after round $last: [file tail $stage_out] written with the wires of every round."
close $report
puts [read_file $report_dir/patch.txt]
