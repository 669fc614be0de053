# Timing repair after the tree

source flow/settings.tcl
load_stage 7_order.odb {ss ff}
set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# Time with the tree, and move the port budgets with it
set ::clock_tree_built 1
read_sdc_strict $sdc_func
estimate_parasitics -placement

# Report the tree before repair
foreach corner {ss ff} {
  tee -file $report_dir/cts_latency_$corner.rpt [list report_clock_latency -corner $corner -digits 1]
  puts [format "cts: before repair %s setup WNS %.1f, hold WNS %.1f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair setup, then hold with the hold cells freed
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report slack, tree and SRAM clock arrivals
estimate_parasitics -placement
tee -file $report_dir/cts_timing.rpt {report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1}
tee -file $report_dir/cts_timing.rpt -append {report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1}
tee -file $report_dir/cts_timing.rpt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_clock_arrivals $report_dir/cts_arrivals.rpt {ss ff}
foreach corner {ss ff} {
  puts [format "cts: %s setup WNS %.1f TNS %.1f, hold WNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_design_area

save_stage 7_cts.odb
