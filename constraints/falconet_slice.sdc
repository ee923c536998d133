# falconet_slice constraints, in ps and fF

# Sign-off names the mode. The flow leaves it unset and gets the functional clock with
# scan_en free, so that repair buffers the scan enable tree and sees the shift paths.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "falconet_slice.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 943 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views at SS and FF are the kit's typical view scaled by corner ratios of
# its own cells, so they are estimates and keep the 10% derate of a typical view.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Test mode
# scan_en is low for the whole of functional operation and high for the whole of a
# shift, so each mode holds it at its own value.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    # In the flow scan_en stays free, but it only ever changes at the shift clock of
    # 10 ns, so its paths get ten functional cycles and keep their hold check.
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Drive and load
# A spine_stage flop of the top drives or captures every pin through the spine wire.
# Views for the top are written without the driving cell, because the model would
# otherwise count it into every arc.
set data_inputs [get_ports {rst_n scan_en scan_in* req_* res_grant l2_req_grant l2_fill_* cfg_*}]
set data_outputs [all_outputs]
if {!([info exists ::writing_views] && $::writing_views)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $data_inputs [get_ports clk]]
}
set_load 6 $data_outputs

# Port budgets
# Every pin meets a spine_stage flop of the top, with the top's clock skew of up to
# 100 ps to the slice, about 85 ps of clock to output and about 100 ps of spine wire
# and buffers outside. 450 ps outside covers that with room for detours in the
# spine and leaves the slice 463 ps after the 30 ps of uncertainty. The top balances
# its spine flops against the slice's clock pin, so no hold budget is taken outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
    set port_budget 5000
} else {
    set port_budget 450
}

# Requests
set_input_delay {*}$outside -max $port_budget [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$outside -max $port_budget [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# Results
set_input_delay {*}$outside -max $port_budget [get_ports res_grant]
set_input_delay {*}$outside -min 0 [get_ports res_grant]
set_output_delay {*}$outside -max $port_budget [get_ports {res_avail res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_avail res_data*}]

# L2 requests
set_input_delay {*}$outside -max $port_budget [get_ports l2_req_grant]
set_input_delay {*}$outside -min 0 [get_ports l2_req_grant]
set_output_delay {*}$outside -max $port_budget [get_ports {l2_req_pending l2_req_addr* l2_req_slot*}]
set_output_delay {*}$outside -min 0 [get_ports {l2_req_pending l2_req_addr* l2_req_slot*}]

# L2 fill
set_input_delay {*}$outside -max $port_budget [get_ports l2_fill_*]
set_input_delay {*}$outside -min 0 [get_ports l2_fill_*]

# Configuration
set_input_delay {*}$outside -max $port_budget [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]

# Reset
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
# The chains run through the top's scan wiring at the shift clock. In the functional
# mode they get the same budget as the other pins.
set_input_delay {*}$outside -max $port_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
