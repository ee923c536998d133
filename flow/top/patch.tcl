# The top's own edits in the patch stage (flow/patch.tcl)
# The power via stacks that the router's supply violations on M3 and M4 name are taken
# out first (flow/top/pin_vias.tcl).
# The constraints are read again on the SPEF, so that the port budgets count from the
# register that sign-off picks (flow/top/sdc_reread.tcl), the clock groups are met on
# the routed parasitics, and the legalizer moves repair buffers off the slices first.
source [file join [file dirname [info script]] pin_vias.tcl]
pin_vias::remove $::env(PATCH_ROUTE_REPORT) $patch_dir/pin_vias.txt

source [file join [file dirname [info script]] sdc_reread.tcl]
top_sdc::reread

source [file join [file dirname [info script]] legalize.tcl]
rename detailed_placement detailed_placement_kit
proc detailed_placement {args} {
    move_off_slices
    detailed_placement_kit {*}$args
}

source [file join [file dirname [info script]] patch_clock.tcl]
