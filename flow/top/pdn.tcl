# falconet_tex power grid

source flow/common.tcl
set_thread_count 8

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster falconet_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
source flow/top/geometry.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# M1 and M2 rails and M5 and M6 straps feed the top's own cells in the channels,
# spines and hub. pdngen cuts those layers at the slices, whose abstracts block M1 to M6.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps cross every slice and drop onto its M6 power pins. At a 5.4 um pitch they
# take a fifth of the M7 tracks, the only signal tracks the top has over a slice, and
# they halve the drop of a 10.8 um pitch, which was the largest part of the top's share.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0

# M8 and M9 carry no signals, so they take the widest straps the kit allows (2 um).
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.0

# M9 runs in columns under the bumps, five straps a pad, each column on the rail of
# its bumps. Columns alternate between VDD and VSS every half pitch.
set bumps [bump_sites]
foreach net {VDD VSS} {
    set columns [lsort -unique -real [lmap site $bumps {
        if {[lindex $site 0] ne $net} continue
        lindex $site 1
    }]]
    set first [lindex $columns 0]
    foreach shift $bump_straps {
        add_pdn_stripe -grid top -layer M9 -nets $net -width $bump_strap_width -pitch $bump_pitch \
            -offset [expr {$first + $shift - $bump_strap_width / 2}]
    }
}

# Vias
# The cut pitches keep the V6 and V8 arrays of pdngen inside the deck's spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices
define_pdn_grid -macro -name slices -cells falconet_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# Bump pads
# Each bump lands on the five straps of its column. A solid 16 um square of M9 over
# them broke the kit's 2 um maximum width (M9.W.5, 218 markers in the sign-off run of
# 6d14c36), so none is drawn; sign-off's feed points lie on the straps themselves.

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "pdn: $net has unconnected shapes or instances"
    }
}

write_db $::env(FLOW_OUT)
