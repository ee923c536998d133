# The top's global route: the flow's stage (flow/global_route.tcl), with congestion
# allowed and four rip-up rounds in place of 50
#
# Reasons, measured on the clock-tree database of 8f01516 (record "Top channels, clock
# tree and route"):
# - The router's rip-up rounds do not converge in the hub's corner, where spine 1's
#   buses, the scan wires and the clock trunk meet. After 100 rounds (3,031 s) the
#   overflow was 328 and the worst setup slack on its parasitics -1,314.4 ps; after
#   four rounds it was 133 and -136.6 ps. Each further round moved wires onto longer
#   detours without clearing the corner.
# - Without -allow_congestion the stage stops with GRT-0116 and writes no database,
#   so nothing downstream can be measured. Detailed routing takes the overflow on; its
#   violation count is what sign-off judges, and the overflow printed here stands in
#   the pending list until it is zero.
set top_congestion_iterations 4

rename global_route global_route_strict
proc global_route {args} {
    set i [lsearch -exact $args -congestion_iterations]
    if {$i >= 0} {
        lset args [expr {$i + 1}] $::top_congestion_iterations
    }
    global_route_strict -allow_congestion {*}$args
}
# Repair keeps a quarter of the slew limit in hand. Routed, the spines' long nets came
# out slower than their global-route estimate, and 147 pins missed the 320 ps limit at
# SS, by up to 73 ps (sign-off run of 6d14c36).
rename repair_design repair_design_plain
proc repair_design {args} {
    repair_design_plain -slew_margin 25 {*}$args
}

# Hold is repaired with 20 ps in hand. The routed top's hold at FF came out 35 ps worse
# than global route had estimated it (+7.7 ps there, -27.3 ps after the ECO, layout of
# 4452c79), on the hub's paths into spine 1's first stage, most of it from groups that
# met at SS and spread over 66 ps at FF. With 30 ps in hand, 9,906 endpoints came under
# the margin and the repair had not ended after 30 minutes.
#
# Shift paths keep the tree stage's 10 ps. They run between neighbours in a chain,
# mostly on one clock leaf (flow/top/scan_hops.tcl), whose clocks share their path to
# the leaf, so the groups' spread at FF does not reach them. With 20 ps on them too,
# 3,775 endpoints came under the margin at global route (layout of 2540a92), most of
# them shift paths in the hub (at the tree stage, 3,198 shift paths and 924 data paths
# had 10 to 20 ps of hold at FF), and the hold buffers crowded the hub's corner. The
# shift paths' hold checks (CLK to SI) are therefore left out of the first repair and
# repaired alone after it.
set top_hold_margin 20
set top_shift_hold_margin 10
rename repair_timing repair_timing_plain
proc repair_timing {args} {
    set i [lsearch -exact $args -hold_margin]
    if {$i < 0} {
        return [repair_timing_plain {*}$args]
    }
    set flops [get_cells -of_objects [get_pins -of_objects [all_registers] -filter "name == SI"]]
    set_disable_timing -from CLK -to SI $flops
    lset args [expr {$i + 1}] $::top_hold_margin
    repair_timing_plain {*}$args
    foreach flop $flops {
        sta::unset_disable_timing_instance $flop CLK SI
    }
    lset args [expr {$i + 1}] $::top_shift_hold_margin
    repair_timing_plain {*}$args
}

# Once the wires are estimated, the constraints are read again, so that the port budgets
# count from the register that sign-off picks (flow/top/sdc_reread.tcl).
source [file join [file dirname [info script]] sdc_reread.tcl]
source [file join [file dirname [info script]] .. global_route.tcl]
