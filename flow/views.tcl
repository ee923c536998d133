# Abstract and timing model of a placed block, one corner a session
#
# write_timing_model would count the clock port's driving cell into every arc, so the
# constraints are read without it. With several corners loaded, every view would take
# the slow clock to output, so each corner gets its own session.
set ::writing_views 1
set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]
if {$spef ne ""} {
    set ::clock_tree_built 1
}
source [file join [file dirname [info script]] common.tcl]

set view_dir $::env(VIEW_DIR)
set design $::env(FLOW_DESIGN)
file mkdir $view_dir
set corner_name [string tolower $corner]

# A routed block carries its clock tree into the arcs, from its extracted parasitics.
if {$spef ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    estimate_parasitics -placement
}
# Register clock latency
# A level above balances its own registers to this file's mean, each register taken
# midway between its early and late arrival as flat timing takes it.
if {$spef ne ""} {
    set latencies {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]
            || abs($early) > 1e9 || abs($late) > 1e9} {
            error "views: no clock arrival at [get_full_name $pin]"
        }
        lappend latencies [expr {($early + $late) / 2.0}]
    }
    if {![llength $latencies]} {
        error "views: clk reaches no register"
    }
    set channel [open $view_dir/${design}_${corner_name}_clock.txt w]
    puts $channel [format "registers %d min_ps %.1f mean_ps %.1f max_ps %.1f" [llength $latencies] \
        [tcl::mathfunc::min {*}$latencies] \
        [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
        [tcl::mathfunc::max {*}$latencies]]
    close $channel
}

write_timing_model -library_name ${design}_$corner_name -cell_name $design \
    $view_dir/${design}_$corner_name.lib

# The clk pin's clock-tree paths are rewritten to the registers' earliest and latest
# rising arrivals, each midway between its early and late arrival, so that a level
# above sees the insertion delay of the registers and not of SRAMs or a slice's clock
# pin. The falling edge takes the same values, since every register is rising-edge.
if {$spef ne ""} {
    set name $view_dir/${design}_$corner_name.lib
    set channel [open $name]
    set text [read $channel]
    close $channel
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "views: no clk pin in $name"
    }
    set head [string range $text 0 [expr {$start - 1}]]
    set text [string range $text $start end]
    foreach kind {min max} {
        foreach edge {rise fall} {
            set value [format %.5f [tcl::mathfunc::$kind {*}$latencies]]
            set pattern [string map [list KIND $kind EDGE $edge] {(timing_type : KIND_clock_tree_path;\s*(?:\S+\(scalar\)\s*\{\s*values\("[^"]*"\);\s*\}\s*)*cell_EDGE\(scalar\)\s*\{\s*values\(")[^"]*}]
            if {![regsub $pattern $text "\\1$value" text]} {
                error "views: no ${kind}_clock_tree_path cell_$edge in $name"
            }
        }
    }
    set channel [open $name w]
    puts -nonewline $channel $head$text
    close $channel
}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

    # An L-shaped level keeps its notch free in the abstract, where the abstract writer
    # covers the whole die on every layer.
    set die [[ord::get_db_block] getDieArea]
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > 0 && [$box yMin] > 0
                && 4 * ([$box xMax] - [$box xMin]) > [$die xMax] && 4 * ([$box yMax] - [$box yMin]) > [$die yMax]} {
            set notch [list [$box xMin] [$box yMin]]
            break
        }
    }
    if {[info exists notch]} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        lassign [lmap value [list {*}$notch [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] \
            notch_x notch_y width height
        set name $view_dir/$design.lef
        set channel [open $name]
        set text [read $channel]
        close $channel
        set whole [format {RECT  0 0 %s %s ;} [format %g $width] [format %g $height]]
        set split [format "RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;" $width $notch_y $notch_y $notch_x $height]
        set count [regsub -all -- [string map {. \\.} $whole] $text $split text]
        if {$count == 0} {
            error "views: no whole-die obstruction ($whole) in $name"
        }
        set channel [open $name w]
        puts -nonewline $channel $text
        close $channel
    }
}
