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
write_timing_model -library_name ${design}_$corner_name -cell_name $design \
    $view_dir/${design}_$corner_name.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
