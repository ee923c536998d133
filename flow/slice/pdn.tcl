# falconet_slice power grid
source [file join [file dirname [info script]] .. common.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The slice ends at M6, where the top's M7 straps land on its power pins. M5 and M6
# straps keep the kit's 5.4 um pitch, since every extra strap takes tracks from the
# tag and bank buses.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Rail ends
# Rails that end at a macro halo are fed from one side only, and the clock buffers and
# delay cells that stand at those ends dropped 0.81% on VDD in the first sign-off run.
# A strap pair goes just outside each halo edge, and one at the east end of the rows,
# unless a regular pair is already within a micron.
set core [ord::get_db_core]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set strap_pitch 5.4
set strap_offset 0.3
set pair_width 0.312
set edge_gap 0.25
set macro_halo 2.0

set pair_starts [list [expr {$core_right - $edge_gap - $pair_width}]]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set west_edge [expr {[$box xMin] / 1000.0 - $macro_halo}]
    set east_edge [expr {[$box xMax] / 1000.0 + $macro_halo}]
    if {$west_edge > $core_left + 1.0} {
        lappend pair_starts [expr {$west_edge - $edge_gap - $pair_width}]
    }
    lappend pair_starts [expr {$east_edge + $edge_gap}]
}

set regular_offsets {}
for {set offset $strap_offset} {$offset + $pair_width <= $core_right - $core_left} \
        {set offset [expr {$offset + $strap_pitch}]} {
    lappend regular_offsets $offset
}

set extra_offsets {}
foreach start [lsort -real $pair_starts] {
    set offset [format %.3f [expr {$start - $core_left}]]
    set distance [tcl::mathfunc::min {*}[lmap regular $regular_offsets {expr {abs($regular - $offset)}}]]
    if {$distance < 1.0 || $offset in $extra_offsets} {
        continue
    }
    lappend extra_offsets $offset
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
        -offset $offset -number_of_straps 1
}
puts "pdn: [llength $extra_offsets] strap pairs at rail ends, offsets $extra_offsets um"

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# The SRAMs have their supply stripes on M4 and block M1 to M4, so the core's M5 straps
# cross them and drop vias onto the stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "pdn: $net has unconnected shapes or instances"
    }
}

write_db $::env(FLOW_OUT)
