# Kelvin-ARU functional mode

# clk
# The core clock's period in ps comes from CLK_PERIOD_PS, which a speed grade sets (doc/plan.rst,
# Speed grades). The specification's 1000 ps stands where it is unset.
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
} else {
    set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]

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

# Hold the test controls at their functional values.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Hold scan_in as well. Its only loads are scan data pins, which scan_en = 0 deselects, but the
# scan flops' checks on those pins ignore that condition.
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# clk: upstream, west edge
set upstream_in [get_ports {up_valid up_data[*] up_chunk[*] up_last}]
set_input_delay {*}$outside -max 500 $upstream_in
set_input_delay {*}$outside -min 0 $upstream_in
set_output_delay {*}$outside -max 500 [get_ports up_ready]
set_output_delay {*}$outside -min 0 [get_ports up_ready]

# clk: downstream, east edge
set downstream_out [get_ports {dn_valid dn_data[*] dn_chunk[*] dn_last}]
set_input_delay {*}$outside -max 550 [get_ports dn_ready]
set_input_delay {*}$outside -min 0 [get_ports dn_ready]
set_output_delay {*}$outside -max 550 $downstream_out
set_output_delay {*}$outside -min 0 $downstream_out

# clk: DMA, south edge
set dma_in [get_ports {dma_valid dma_data[*]}]
set_input_delay {*}$outside -max 400 $dma_in
set_input_delay {*}$outside -min 0 $dma_in
set_output_delay {*}$outside -max 400 [get_ports dma_ready]
set_output_delay {*}$outside -min 0 [get_ports dma_ready]

# clk: events, north edge
set event_out [get_ports {evt_valid evt_code[*] evt_error[*] evt_chunk[*]}]
set_output_delay {*}$outside -max 450 $event_out
set_output_delay {*}$outside -min 0 $event_out

# clk: scan outputs, which scan_en = 0 holds low in this mode
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# pclk: APB, north edge
set apb_outside [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# resets
# Both resets are asynchronous and enter 3-flop synchronizers, so they get a bound of one core
# period instead of a setup check, and no hold check. The bound follows the period: a release
# must reach every first stage within one cycle of clk. The zero input delays only give the
# ports a clock for the timer.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# The clocks are asynchronous. The APB request, acknowledge and held data cross through 2-flop
# synchronizers or are held stable while sampled, so each path is bounded to one core period
# and has no hold check. The bound follows the period: held data must settle within the first
# cycle of clk, before the synchronized request that qualifies it can rise.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
