# The top's own edits in the patch stage (flow/patch.tcl)
# The power via stacks and strap ends that the router's supply violations name are
# taken out first (flow/top/pin_vias.tcl); then the rails get their feeds at row ends
# and the rails that lost a stack get M3 joins, each shape kept only where the
# router's checker finds no violation at it (flow/top/rail_feeds.tcl).
# The constraints are read again on the SPEF, so that the port budgets count from the
# register that sign-off picks (flow/top/sdc_reread.tcl), the clock groups are met on
# the routed parasitics, and the legalizer moves repair buffers off the slices first.
source [file join [file dirname [info script]] pin_vias.tcl]
set join_specs [pin_vias::remove $::env(PATCH_ROUTE_REPORT) $patch_dir/pin_vias.txt]
source [file join [file dirname [info script]] rail_feeds.tcl]
rail_feeds::run $join_specs $patch_dir/rail_feeds.txt $patch_dir

source [file join [file dirname [info script]] sdc_reread.tcl]
top_sdc::reread

source [file join [file dirname [info script]] legalize.tcl]
rename detailed_placement detailed_placement_kit
proc detailed_placement {args} {
    move_off_slices
    detailed_placement_kit {*}$args
}

source [file join [file dirname [info script]] patch_clock.tcl]
