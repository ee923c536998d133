# The top's detailed route: the flow's stage (flow/detail_route.tcl), with the router
# stopped after its iteration 12
#
# Reason, measured on the global route of the mended RTL (record "Reset crossings
# mended, top rebuilt on them", section "Detailed route"): iterations 0 to 12 took
# about three hours at 11 threads and left 75 violations, 79 already after iteration 8.
# The router's stubborn-tiles iterations that follow from iteration 13 ran for more
# than the rest of a working session without ending, on this route and on that of
# 6344ab2. The database is written with the violations left; sign-off's DRC check
# judges them and the count stands in the pending list until it is zero.
set top_route_end_iteration 12

rename detailed_route detailed_route_all
proc detailed_route {args} {
    set i [lsearch -exact $args -droute_end_iter]
    if {$i < 0} {
        error "top detailed route: the flow's stage no longer gives -droute_end_iter"
    }
    lset args [expr {$i + 1}] $::top_route_end_iteration
    detailed_route_all {*}$args
}
source [file join [file dirname [info script]] .. detail_route.tcl]
