# Static IR estimate

source flow/settings.tcl
load_stage 6_dplace.odb
read_sdc_strict $sdc_func
set_parasitic_estimates
estimate_parasitics -placement

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Price the macros at the peak workload's figures
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# Estimate cell power without a workload
# Activity spreads from the inputs without any test, so hot spots are rough; signoff uses the workload.
set_power_activity -input -activity $input_activity
report_power

# Feed each net at the points under its bumps
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  analyze_power_grid -net $net -vsrc $layout_dir/ir_sources_$net.csv -voltage_file $report_dir/ir_$net.csv
}
