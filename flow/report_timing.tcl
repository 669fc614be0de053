# Placed timing

source flow/settings.tcl

# Time each mode in a session of its own, so that no constraint of one mode stays in the other
set mode [env_or MODE ""]
if {$mode eq ""} {
  foreach mode {func shift} {
    puts "report_timing: starting the $mode session"
    exec env MODE=$mode [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr
  }
  exit
}
if {$mode ni {func shift}} {
  error "report_timing: MODE must be func or shift, not $mode"
}
load_stage 6_dplace.odb
read_sdc_strict [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]

# Estimate wires from placement
set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Report slack and worst paths
set prefix $report_dir/timing_$mode
tee -file $prefix.paths.rpt {report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1}
tee -file $prefix.paths.rpt -append {report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1}
tee -file $prefix.checks.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $prefix.checks.rpt -append {check_setup -verbose -unconstrained_endpoints}

# Write the figures, in ps as the SDC's time unit is
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set whs [worst_slack -min]
set summary [open $prefix.summary w]
puts $summary [format "mode %s worst_slack_ps %.1f wns_ps %.1f tns_ps %.1f worst_hold_ps %.1f" $mode \
  $wns [expr {min(0.0, $wns)}] $tns $whs]
close $summary
puts "report_timing: [exec cat $prefix.summary]"
puts "report_timing: paths in $prefix.paths.rpt, limits in $prefix.checks.rpt"
