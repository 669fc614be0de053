# Path reports of chosen pairs

# Keep to two threads unless the caller set a count
if {![info exists ::env(THREADS)] || $::env(THREADS) eq ""} {
  set ::env(THREADS) 2
}
source flow/settings.tcl

set mode [env_or MODE ""]
set corner [env_or CORNER ""]
if {$mode ni {func shift} || $corner ni {ss ff}} {
  error "report_paths: MODE must be func or shift and CORNER ss or ff, not '$mode' '$corner'"
}
foreach name {SPEF_IN PAIRS_IN REPORT_OUT} {
  if {[env_or $name ""] eq ""} {
    error "report_paths: $name is not set"
  }
}
set design_in [file normalize [env_or DESIGN_IN $build_dir/layout/final.def]]
set spef_in [file normalize $::env(SPEF_IN)]
set pairs_in $::env(PAIRS_IN)
set report_out $::env(REPORT_OUT)

# Take this session's pairs
set pairs {}
set handle [open $pairs_in]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set fields [split $line "\t"]
  if {[llength $fields] != 5 || [lindex $fields 2] ni {max min}} {
    close $handle
    error "report_paths: $pairs_in:$number: unparsed line"
  }
  lassign $fields pair_mode pair_corner delay start end
  if {$pair_mode eq $mode && $pair_corner eq $corner} {
    lappend pairs [list $delay $start $end]
  }
}
close $handle
if {[llength $pairs] == 0} {
  error "report_paths: $pairs_in holds no pair for $mode $corner"
}
puts "report_paths: [llength $pairs] pairs for $mode $corner"

# Read the layout and its parasitics
read_libraries $corner
puts "report_paths: reading $design_in"
read_def $design_in
read_routed_timing [expr {$mode eq "func" ? $sdc_func : $sdc_shift}] $spef_in

# Report each pair
# A pair that gives no path is written as such and fails the session at the end, after the others.
file mkdir [file dirname $report_out]
set out [open $report_out w]
puts $out "session mode $mode"
puts $out "session corner $corner"
puts $out "session design $design_in"
puts $out "session spef $spef_in"
set missing 0
foreach pair $pairs {
  lassign $pair delay start end
  puts $out "path $mode $corner $delay $start $end"
  tee -variable text -quiet [list report_checks -from $start -to $end -path_delay $delay -fields {slew cap fanout} -digits 1]
  puts $out $text
  if {![regexp -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)} $text]} {
    incr missing
    puts "report_paths: no path from $start to $end"
  }
}
puts $out "end [llength $pairs] paths"
close $out
puts "report_paths: wrote [llength $pairs] paths to $report_out"
if {$missing} {
  error "report_paths: $missing of [llength $pairs] pairs gave no path"
}
