# Global routing

source flow/settings.tcl
load_stage 7_cts.odb {ss ff}
set ::clock_tree_built 1
read_sdc_strict $sdc_func
set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Route on the gcell grid, failing on overflow
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Time on the routes
estimate_parasitics -global_routing
foreach corner {ss ff} {
  puts [format "global_route: before repair %s setup WNS %.1f, hold WNS %.1f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair what the routes changed, then route the touched nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental

# ASAP7 has no antenna rules, so this finds nothing, and stays for a kit that has them.
repair_antennas -jumper_only
global_connect

# Report slack and the tree on the routes
estimate_parasitics -global_routing
tee -file $report_dir/groute_timing.rpt {report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1}
tee -file $report_dir/groute_timing.rpt -append {report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1}
tee -file $report_dir/groute_timing.rpt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_clock_arrivals $report_dir/groute_arrivals.rpt {ss ff}
foreach corner {ss ff} {
  puts [format "global_route: %s setup WNS %.1f TNS %.1f, hold WNS %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_design_area

save_stage 8_groute.odb
