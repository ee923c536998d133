# Detailed route probe: the flow's detailed route stage (flow/detail_route.tcl), ended
# after the router's iteration PROBE_ITERATIONS (its -droute_end_iter; iterations count
# from 0, so 2 runs three), so that a route too long for one sitting still writes where
# its violations lie. A stopped route writes nothing.
#
#   <level's flow environment> FLOW_THREADS=11 PROBE_ITERATIONS=3 \
#     FLOW_IN=build/falconet_tex/5_global.odb FLOW_OUT=<scratch>/probe.odb \
#     openroad -no_splash -exit scripts/route_probe.tcl
#
# The level's flow environment is that of its route stage (make -n <level>-route
# prints it). Writes the router's violation report beside FLOW_OUT (route_drc.rpt)
# and the database, for scripts/congestion_map.tcl and the layout picture. Its
# database is not a flow stage's and goes to no later stage.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow common.tcl]
set_propagated_clock [all_clocks]

if {![info exists ::env(PROBE_ITERATIONS)] || ![string is integer -strict $::env(PROBE_ITERATIONS)]
        || $::env(PROBE_ITERATIONS) < 1} {
    error "route_probe: set PROBE_ITERATIONS to the last iteration to run, at least 1"
}
set report [file join [file dirname $::env(FLOW_OUT)] route_drc.rpt]
detailed_route -output_drc $report -droute_end_iter $::env(PROBE_ITERATIONS) -verbose 1
puts "route_probe: [detailed_route_num_drvs] violations left after iteration\
    $::env(PROBE_ITERATIONS), written to $report"
write_db $::env(FLOW_OUT)
