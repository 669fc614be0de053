# Power of each instance in a sign-off power run, with the register clock pin share

foreach name {SIGNOFF_RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_groups: $name is not set"
  }
}
set run $::env(SIGNOFF_RUN)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [string toupper [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]]
if {$corner ni {SS TT FF}} {
  error "power_groups: CORNER must be ss, tt or ff"
}

# Read the corner's libraries, and the run's layout, parasitics, loads and workload activity
# The SRAM views are the run's own, of one corner.
foreach flavor {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavor $corner]
  }
}
foreach lib [lsort [glob $run/power/macro*.lib]] {
  read_liberty $lib
}
read_db $run/layout/final.odb
set spef $run/parasitics/SS.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
puts "power_groups: reading the workload activity of $run"
namespace eval ::so {}
source $run/activity/activity.tcl

# Power of every instance as the run computes it
set scene [sta::cmd_scene]
set registers {}
foreach register [all_registers -cells] {
  if {![string match fakeram* [get_property $register ref_name]]} {
    lappend registers $register
  }
}
set power [dict create]
foreach inst [sta::network_leaf_instances] {
  dict set power [get_full_name $inst] [sta::instance_power $inst $scene]
}

# Macros by master, for their fixed figures
set macros [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[string match fakeram* $cell]} {
    dict incr macros $cell
  }
}
dict for {cell count} $macros {
  puts "power_groups: macro $cell $count"
}

# Totals of the corner
set totals {0.0 0.0 0.0}
dict for {name values} $power {
  set totals [lmap sum $totals value [lrange $values 0 2] {expr {$sum + $value}}]
}
lassign $totals internal switching leakage
puts [format "power_groups: corner %s internal %.4f switching %.4f leakage %.4f mW" $corner \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
if {![info exists ::env(POWER_OUT)] || $::env(POWER_OUT) eq ""} {
  exit
}

# Register power with the data pins still, which leaves the share that the clock pin draws
set stilled 0
foreach register $registers {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      sta::set_power_pin_activity $pin 0 0
      incr stilled
    }
  }
}
puts "power_groups: $stilled register data pins stilled"
set clock_share [dict create]
foreach register $registers {
  dict set clock_share [get_full_name $register] [lindex [sta::instance_power $register $scene] 0]
}

# Write one line an instance
set out [open $::env(POWER_OUT).new w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
set total 0.0
dict for {name values} $power {
  set cell [get_property [get_cells $name] ref_name]
  lassign $values internal switching leakage sum
  set share [expr {[dict exists $clock_share $name] ? [dict get $clock_share $name] : 0.0}]
  puts $out [join [list [string map {\\ {}} $name] $cell $internal $switching $leakage $share] \t]
  set total [expr {$total + $sum}]
}
close $out
file rename -force $::env(POWER_OUT).new $::env(POWER_OUT)
puts [format "power_groups: %d instances, %.3f mW without the macros' fixed figures, wrote %s" \
  [dict size $power] [expr {$total * 1e3}] $::env(POWER_OUT)]
