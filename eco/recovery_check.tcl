# Power recovery floors, one mode and corner

source flow/settings.tcl

set mode [env_or MODE ""]
set corner [env_or CORNER ""]
if {$mode ni {func shift} || $corner ni {ss ff}} {
  error "recovery_check: MODE must be func or shift and CORNER ss or ff, not '$mode' '$corner'"
}
foreach name {ODB_IN SPEF_IN BEFORE SWAPS FLOOR ODB_OUT REVERTS_OUT} {
  if {[env_or $name ""] eq ""} {
    error "recovery_check: $name is not set"
  }
}
set floor $::env(FLOOR)

# The start slacks are written to 1 fs, so a slack that equals one reads up to half of that lower.
set resolution 0.001
set delay [expr {$corner eq "ss" ? "max" : "min"}]

# Read the layout at one corner
read_libraries $corner
read_db $::env(ODB_IN)
read_routed_timing [expr {$mode eq "func" ? $sdc_func : $sdc_shift}] $::env(SPEF_IN)
sta::set_delay_calc_incremental_tolerance 0.0

# Read the start slacks and the swaps
set before [dict create]
set handle [open $::env(BEFORE)]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name kind value
  if {$kind eq "slack"} {
    dict set before $name $value
  }
}
close $handle
set original [dict create]
set handle [open $::env(SWAPS)]
while {[gets $handle line] >= 0} {
  if {[string match #* $line]} continue
  lassign [split $line \t] name from to
  dict set original $name $from
}
close $handle
puts "recovery_check: $mode $corner: [dict size $before] endpoints of the start, [dict size $original] swaps, floor $floor ps"

# Endpoints under their bound
proc failing {} {
  set found {}
  dict for {name old} $::before {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "recovery_check: endpoint $name is not in the layout"
    }
    set slack [get_property $pin slack_$::delay]
    if {$slack eq "" || [string is alpha $slack]} continue
    if {$slack < min($::floor, $old) - $::resolution} {
      lappend found [list $pin $slack $old]
    }
  }
  return $found
}

# Swapped cells that drive a pin over the slew guard
proc slew_drivers {} {
  tee -variable text -quiet {report_check_types -max_slew -violators -digits 3}
  set drivers {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq "" || ![string is double -strict [lindex $line 2]]} {
      error "recovery_check: unparsed slew line: $line"
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[dict exists $::original $name] && [get_property $cell ref_name] ne [dict get $::original $name]} {
        lappend drivers [list $cell [lindex $line 0] [lindex $line 2]]
      }
    }
  }
  return $drivers
}

# Undo the swaps that drive a pin over the slew guard
# A higher threshold drives more slowly, so a swapped cell on a long net can break the limit of
# 320 ps that sign-off holds every pin to. The guard stands 20 ps under it, for the difference
# between the timers. Pins over the guard behind an unswapped driver are the start's own.
set_max_transition 300 [current_design]
set reverted {}
for {set round 1} {$round <= 20} {incr round} {
  set found [slew_drivers]
  puts "recovery_check: $mode $corner slew round $round: [llength $found] pins over the slew guard behind a swapped cell"
  if {![llength $found]} break
  foreach entry $found {
    lassign $entry cell pin slew
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] eq [dict get $original $name]} continue
    replace_cell $cell [dict get $original $name]
    lappend reverted [list $name [dict get $original $name] slew $pin $slew]
  }
}
if {[llength [slew_drivers]]} {
  error "recovery_check: $mode $corner: swapped cells still drive pins over the slew guard after 20 rounds"
}

# Undo the swaps on the worst path of each failing endpoint
# Every register and macro endpoint must keep min(FLOOR, its start slack). Where one falls under,
# each swapped cell on its worst path goes back to its start flavour, and the endpoints are timed
# again, until none falls under.
for {set round 1} {$round <= 20} {incr round} {
  set found [failing]
  puts "recovery_check: $mode $corner round $round: [llength $found] endpoints under their bound"
  if {![llength $found]} break
  set undone 0
  foreach entry $found {
    lassign $entry pin slack old
    set path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {![dict exists $original $name] || [get_property $cell ref_name] eq [dict get $original $name]} continue
      replace_cell $cell [dict get $original $name]
      lappend reverted [list $name [dict get $original $name] slack [get_full_name $pin] $slack]
      incr undone
    }
  }
  if {!$undone} {
    error "recovery_check: $mode $corner: [llength $found] endpoints under their bound with no swapped cell on their worst path, such as [get_full_name [lindex $found 0 0]] at [lindex $found 0 1] ps"
  }
}
if {[llength [failing]]} {
  error "recovery_check: $mode $corner: endpoints still under their bound after 20 rounds"
}

# Record the reverted cells
set out [open $::env(REVERTS_OUT) a]
foreach entry $reverted {
  lassign $entry name master reason pin value
  puts $out [format "%s\t%s\t%s\t%s\t%s\t%.3f" $name $master ${mode}_$corner $reason $pin $value]
}
close $out
puts "recovery_check: $mode $corner: [llength $reverted] cells back to their start flavour"
puts [format "recovery_check: $mode $corner: worst %s slack %.3f ps" $delay [expr {[sta::worst_slack_cmd $delay] * 1e12}]]
write_db $::env(ODB_OUT)
write_def [file rootname $::env(ODB_OUT)].def
puts "recovery_check: wrote $::env(ODB_OUT)"
