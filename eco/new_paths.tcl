# Slack of the revision's new paths

source flow/settings.tcl
set mode [env_or MODE func]
set corner [env_or CORNER ss]
foreach name {DESIGN_IN SPEF_IN PATCH_TABLE PATHS_OUT} {
  if {[env_or $name ""] eq ""} {
    error "new_paths: $name is not set"
  }
}
read_libraries $corner
read_def $::env(DESIGN_IN)
read_routed_timing [expr {$mode eq "func" ? $sdc_func : $sdc_shift}] $::env(SPEF_IN)
set delay [expr {$corner eq "ss" ? "max" : "min"}]

# Read the cause registers and the read data registers that they feed
set registers {}
set sinks {}
set in [open $::env(PATCH_TABLE)]
foreach line [split [read $in] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] field register
  if {[string match HALT_* $field]} {
    lappend registers $register
  } else {
    lappend sinks $register
  }
}
close $in
if {[llength $registers] != 2 || [llength $sinks] != 2} {
  error "new_paths: $::env(PATCH_TABLE) needs two cause registers and two read data registers"
}

# Time the worst path into each cause register and from it to its read data register
proc worst {args} {
  set paths [find_timing_paths -path_delay $::delay {*}$args]
  if {[llength $paths] == 0} {
    error "new_paths: no path $args"
  }
  return [get_property [lindex $paths 0] slack]
}
set out [open $::env(PATHS_OUT) w]
foreach register $registers sink $sinks {
  set into [worst -to [get_pins "$register/D"]]
  set from [worst -from [get_pins "$register/CLK"] -to [get_pins "[string map {[ \\[ ] \\]} $sink]/D"]]
  puts $out [format "%s_%s\t%s/D\t%.3f" $mode $corner $register $into]
  puts $out [format "%s_%s\t%s to %s/D\t%.3f" $mode $corner $register $sink $from]
  puts [format "new_paths: %s %s: into %s/D %.1f ps, %s to %s/D %.1f ps" $mode $corner $register $into \
    $register $sink $from]
}
close $out
