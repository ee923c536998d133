# The top's detailed route: the flow's stage (flow/detail_route.tcl), with the
# violation report written after every iteration
#
# The router writes its report only at its end, and the top's route runs for hours.
# A route of 6344ab2 stopped four hours in, at 63 violations, left no trace of where
# they lay. With a report per iteration, a stopped route shows where its last
# violations are.
rename detailed_route detailed_route_whole
proc detailed_route {args} {
    detailed_route_whole {*}$args -drc_report_iter_step 1
}

source [file join [file dirname [info script]] .. detail_route.tcl]
