# Port budgets against the parasitics in use
#
# The SDC counts the port budgets from the register whose clock arrival is nearest the
# mean (at_mean_arrival), and picks that register when it is read. The flow's stages
# read it before any parasitics are loaded, so the register was picked on a tree
# without wires, and the routed top was then timed from a register 54 ps early at SS.
# On the layout of 6d14c36 the flow's final report read -0.5 ps of setup at SS and
# -35.5 ps of hold at FF; with the SDC read again after the SPEF, the same session read
# -60.6 ps and -23.1 ps, as sign-off did.
#
# Sourced by the top's stage scripts ahead of the flow's: once the tree is built, the
# SDC is read again after each parasitics estimate and each SPEF.

namespace eval top_sdc {
    variable reads 0
}

proc top_sdc::reread {} {
    variable reads
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return
    }
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    incr reads
    puts "sdc_reread: constraints read again on the parasitics in use ($reads)"
}

if {[info commands top_sdc::estimate_parasitics] eq ""} {
    rename estimate_parasitics top_sdc::estimate_parasitics
    rename read_spef top_sdc::read_spef
}

proc estimate_parasitics {args} {
    top_sdc::estimate_parasitics {*}$args
    top_sdc::reread
}

proc read_spef {args} {
    top_sdc::read_spef {*}$args
    top_sdc::reread
}
