# Kelvin-ARU scan shift mode

# clk
create_clock -name clk -period 10000 [get_ports clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate the clocks once the tree is built, so that the port budgets below follow it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views have one corner only, so they take the wider derate of a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]

# Hold the test controls for shifting. This opens every clock gate and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold both resets inactive, as the tester does while it shifts. With scan_en high no flop
# captures its functional input, and the bypassed synchronizers would otherwise time the raw
# resets straight to the ready outputs.
set_case_analysis 1 [get_ports {rst_n presetn}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# clk: functional ports
set core_in [get_ports {up_valid up_data[*] up_chunk[*] up_last dn_ready dma_valid dma_data[*]}]
set core_out [get_ports {up_ready dn_valid dn_data[*] dn_chunk[*] dn_last dma_ready evt_valid evt_code[*] evt_error[*] evt_chunk[*]}]
set_input_delay {*}$outside -max 4000 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 4000 $core_out
set_output_delay {*}$outside -min 0 $core_out

# clk: scan chains 0 to 14
set chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 4000 $chain_in
set_input_delay {*}$outside -min 0 $chain_in
set_output_delay {*}$outside -max 4000 $chain_out
set_output_delay {*}$outside -min 0 $chain_out

# pclk: APB and scan chain 15, which holds the APB-side flops
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[15]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# clk and pclk crossings
# The clocks stay asynchronous in this mode. Chains never mix them, and the functional crossings
# keep the bound of one functional core period, with no hold check. CLK_PERIOD_PS is that period
# for a speed grade (doc/plan.rst, Speed grades), and the specification's 1000 ps where it is unset.
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set core_period $::env(CLK_PERIOD_PS)
} else {
    set core_period 1000
}
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
