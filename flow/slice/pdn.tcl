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
