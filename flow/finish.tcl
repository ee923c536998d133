# Fill, final database, netlist, DEF and extracted parasitics
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
set_propagated_clock [all_clocks]

set report_dir [env_or FLOW_REPORTS [file dirname $::env(FLOW_OUT)]/reports]
file mkdir $report_dir
set block [ord::get_db_block]
set out [file rootname $::env(FLOW_OUT)]

# Fill
# Decaps go first, so the gaps near the switching logic hold capacitance, and plain
# fillers close what is left. Each threshold flavour needs its own fillers, since
# the filler next to a cell continues its implant layer.
set fill_masters {}
foreach flavor {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Antennas
# The kit's technology LEF has no antenna rules, so this reports only what the
# router's view of the rules finds.
check_antennas -report_file $report_dir/antennas.txt

# Outputs
write_db $::env(FLOW_OUT)
write_def $out.def
write_verilog -remove_cells [concat $fill_masters TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL] $out.v
write_sdc -no_timestamp $out.sdc

# Parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out.spef
