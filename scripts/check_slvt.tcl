# SLVT share of one level, counted on its database

set database $::env(CHECK_DB)
set limit [expr {[info exists ::env(SLVT_MAX_PCT)] ? $::env(SLVT_MAX_PCT) : 35.0}]
if {![file readable $database]} {
    puts "check_slvt: FAIL no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Count every standard cell that has a signal pin, ties included. Taps, fill and
# decaps are physical only, and counting them would dilute the share by however many
# the rows happen to need. Macros and hardened slices have no flavor.
set counts {}
set physical 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        incr physical
        continue
    }
    if {![regexp {_(SL|L|R)$} [$master getName] -> flavor]} {
        set flavor other
    }
    dict incr counts $flavor
}

set total [tcl::mathop::+ 0 {*}[dict values $counts]]
foreach flavor {SL L R other} {
    if {![dict exists $counts $flavor]} {
        dict set counts $flavor 0
    }
}
puts [format "check_slvt: %s, %d cells counted (%d SLVT, %d LVT, %d RVT, %d other), %d physical-only cells and %d macros or blocks left out" \
    [$block getName] $total [dict get $counts SL] [dict get $counts L] [dict get $counts R] [dict get $counts other] \
    $physical $macros]
if {!$total} {
    puts "check_slvt: FAIL no standard cell in $database"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "check_slvt: FAIL %s SLVT share %.1f%%, limit %s%%" [$block getName] $share $limit]
    exit 1
}
puts [format "check_slvt: PASS %s SLVT share %.1f%%, limit %s%%" [$block getName] $share $limit]
