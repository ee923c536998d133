# falconet_tex timing constraints, in ps and fF

# Mode: func or shift, from sign-off, else functional for the flow
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "falconet_tex.sdc: unknown mode $sdc_mode"
}

# Clocks
if {$sdc_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 943
}
set ring_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
if {$sdc_mode eq "shift"} {
    # Shift mode: chains enabled, synchronized resets held inactive
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional mode: scan and the reset bypass off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so their cells take 10% in place of 5%.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Budgets are the time taken outside the block, counted from the mean clock arrival
# at the registers. In shift mode every port gets half its clock period.
source /opt/signoff/sdc.tcl
# A flat run through the slices' netlists names, in port_reference_pins, the registers
# that the top's own sign-off picked, since the mean over the slices' flops as well
# would pick another one.
if {[info exists ::port_reference_pins]} {
    set core_clock [list -clock clk -reference_pin [get_pins [dict get $::port_reference_pins clk]]]
    set ring_clock [list -clock ring_clk -reference_pin [get_pins [dict get $::port_reference_pins ring_clk]]]
} else {
    set core_clock [at_mean_arrival clk]
    set ring_clock [at_mean_arrival ring_clk]
}

proc port_budget {clock budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $budget [get_ports $inputs]
        set_input_delay {*}$clock -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget [get_ports $outputs]
        set_output_delay {*}$clock -min 0 [get_ports $outputs]
    }
}

if {$sdc_mode eq "func"} {
    set request_budget 425
    set result_budget 375
    set l2_budget 500
} else {
    set request_budget [expr {$clk_period / 2.0}]
    set result_budget [expr {$clk_period / 2.0}]
    set l2_budget [expr {$clk_period / 2.0}]
}

# Requests and results, toward the L1 cache in the notch
port_budget $core_clock $request_budget {req_valid req_data[*]} {req_ready}
port_budget $core_clock $result_budget {res_ready} {res_valid res_data[*]}

# L2 requests and fills, across the die
port_budget $core_clock $l2_budget \
    {l2_req_ready l2_fill_valid l2_fill_tag[*] l2_fill_data[*]} \
    {l2_req_valid l2_req_addr[*] l2_req_tag[*] l2_fill_ready}

# Register ring
port_budget $ring_clock [expr {$ring_period / 2.0}] \
    {ring_in_valid ring_in_data[*] ring_out_ready} \
    {ring_in_ready ring_out_valid ring_out_data[*]}

# Test ports
# Chains 0 to 34 shift on clk and chain 35 on ring_clk.
set clk_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend clk_chains $chain
}
port_budget $core_clock [expr {$clk_period / 2.0}] \
    [concat {scan_en test_mode} [lmap chain $clk_chains { string cat "scan_in\[$chain\]" }]] \
    [lmap chain $clk_chains { string cat "scan_out\[$chain\]" }]
port_budget $ring_clock [expr {$ring_period / 2.0}] {scan_in[35]} {scan_out[35]}

# In functional mode a scan input that arrives half a period late cannot also meet the
# 450 ps that a slice leaves outside its pins, and the same holds for scan outputs.
# scan_en is low in that mode, so no flop takes scan_in, and nothing outside samples
# scan_out, which then shows the last flop of its chain. Their paths get two cycles
# instead, and are timed at the shift period in shift mode. Sign-off's equivalence
# check holds scan_en at 0 and proves the netlist equal to the RTL, where scan_in is
# unread and scan_out is tied low. The testbench drives random scan_in in every run
# with scan_en low and checks every result.
if {$sdc_mode eq "func"} {
    # scan inputs: no data while scan_en is low, two cycles
    set_multicycle_path 2 -setup -from [get_ports {scan_in[*]}]
    # scan inputs: hold stays on the launch edge
    set_multicycle_path 1 -hold -from [get_ports {scan_in[*]}]
    # scan outputs: not sampled while scan_en is low, two cycles
    set_multicycle_path 2 -setup -to [get_ports {scan_out[*]}]
    # scan outputs: hold stays on the launch edge
    set_multicycle_path 1 -hold -to [get_ports {scan_out[*]}]
}

# Resets
# rst_n and ring_rst_n are asserted asynchronously and only reach the clear pins of their
# reset synchronizers. Their paths are bounded to one core period instead of timed
# against a clock.
set reset_bound [expr {min($clk_period, $ring_period)}]
# rst_n: asynchronous assertion, bounded
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# rst_n: no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n: asynchronous assertion, bounded
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n: no hold relation to any clock
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The ring node passes each access through a request and acknowledge handshake with
# two-flop synchronizers, and holds the access fields still until the synchronized
# request is seen. Bounding every crossing path to one core period keeps the fields
# settled before the request can be sampled. The clocks are asynchronous, so a hold
# check between them has no meaning.
set crossing_bound [expr {min($clk_period, $ring_period)}]
# clk to ring_clk: handshake data and acknowledge, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk: handshake data and request, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# clk to ring_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
