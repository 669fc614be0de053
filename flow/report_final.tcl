# Routed timing

source flow/settings.tcl

# Time each mode and corner in a session of its own, as sign-off does
# With both corners loaded in one session, hold at FF read 0.5 ps better on the routed layout.
set mode [env_or MODE ""]
set corner [env_or CORNER ""]
if {$mode eq ""} {
  foreach mode {func shift} {
    foreach corner {ss ff} {
      puts "report_final: starting the $mode $corner session"
      exec env MODE=$mode CORNER=$corner [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr
    }
  }
  exit
}
if {$mode ni {func shift} || $corner ni {ss ff}} {
  error "report_final: MODE must be func or shift and CORNER ss or ff, not $mode $corner"
}
load_stage 9_eco.odb $corner
set spef [env_or SPEF_IN [file rootname [env_or ODB_IN $layout_dir/9_eco.odb]].spef]
read_routed_timing [expr {$mode eq "func" ? $sdc_func : $sdc_shift}] $spef

# Report slack, worst paths and limits
set prefix $report_dir/final_${mode}_$corner
tee -file $prefix.paths.rpt {report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1}
tee -file $prefix.paths.rpt -append {report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1}
tee -file $prefix.ends.rpt {report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -digits 2}
tee -file $prefix.ends.rpt -append {report_checks -path_delay min -group_path_count 400 -endpoint_path_count 1 -format end -digits 2}
tee -file $prefix.checks.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $prefix.checks.rpt -append {check_setup -verbose -unconstrained_endpoints}
tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limit_misses [regexp -all -line {VIOLATED} $limits]

# Report the core clock at this corner
if {$mode eq "func"} {
  report_clock_arrivals $prefix.clock.rpt $corner
}

# Write the figures, in ps as the SDC's time unit is
set summary [open $prefix.summary w]
puts $summary [format "mode %s corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f limit_violations %d" \
  $mode $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] $limit_misses]
close $summary
puts "report_final: [exec cat $prefix.summary]"
