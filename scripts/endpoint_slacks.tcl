# Endpoint slacks of a routed layout

if {![info exists ::env(THREADS)] || $::env(THREADS) eq ""} {
  set ::env(THREADS) 2
}
source flow/settings.tcl

set mode [env_or MODE ""]
set corner [env_or CORNER ""]
if {$mode ni {func shift} || $corner ni {ss ff}} {
  error "endpoint_slacks: MODE must be func or shift and CORNER ss or ff, not '$mode' '$corner'"
}
foreach name {DESIGN_IN SPEF_IN SLACKS_OUT} {
  if {[env_or $name ""] eq ""} {
    error "endpoint_slacks: $name is not set"
  }
}

# Read the layout and its parasitics
read_libraries $corner
read_def $::env(DESIGN_IN)
read_routed_timing [expr {$mode eq "func" ? $sdc_func : $sdc_shift}] $::env(SPEF_IN)

# Setup at the slow corner, hold at the fast one
set delay [expr {$corner eq "ss" ? "max" : "min"}]
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set endpoints {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
  if {![dict exists $clock_pins [get_full_name $pin]]} {
    lappend endpoints $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend endpoints {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}

# Write one line an endpoint that has a path: the slack of each register or macro pin
set out [open $::env(SLACKS_OUT).new w]
set timed 0
foreach pin $endpoints {
  set slack [get_property $pin slack_$delay]
  if {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e20} continue
  puts $out [format "%s\tslack\t%.3f" [get_full_name $pin] $slack]
  incr timed
}

# Write the data arrival of each output port
# A port's required time counts from the reference register that the constraints take nearest
# the mean clock arrival, and a shift of that mean by a fraction of a ps can pick another one.
foreach port [all_outputs] {
  tee -variable text -quiet [list report_checks -to $port -path_delay $delay -digits 3]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $text -> arrival]} continue
  puts $out [format "%s\tarrival\t%.3f" [get_full_name $port] $arrival]
  incr timed
}
close $out
file rename -force $::env(SLACKS_OUT).new $::env(SLACKS_OUT)
puts "endpoint_slacks: $mode $corner $delay, $timed of [expr {[llength $endpoints] + [llength [all_outputs]]}] endpoints timed, wrote $::env(SLACKS_OUT)"
