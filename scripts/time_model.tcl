# Port timing of the block's model at the top level

set corner [string tolower $::env(CORNER)]
if {$corner ni {ss tt ff}} {
  error "time_model: CORNER must be ss, tt or ff, not '$corner'"
}
foreach name {MODEL_LIB TOP_NETLIST SDC_IN PORTS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "time_model: $name is not set"
  }
}
foreach name {MODEL_LIB TOP_NETLIST SDC_IN} {
  if {![file readable $::env($name)]} {
    error "time_model: cannot read $name $::env($name)"
  }
}
set top kelvin_aru_top
set instance aru

# Read the kit's standard cells of this corner, for the driving cell
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_corner [string toupper $corner]
foreach flavor {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavor $kit_corner]
  }
}

# Read the model and link the top
puts "time_model: reading $::env(MODEL_LIB)"
read_liberty $::env(MODEL_LIB)
read_verilog $::env(TOP_NETLIST)
link_design $top
if {[get_property [get_cells $instance] ref_name] ne "kelvin_aru"} {
  error "time_model: $instance is not an instance of kelvin_aru"
}

# Read the hand-off constraints
# The SRAM derate lines of the block's constraints find no SRAM at this level and only warn.
puts "time_model: reading $::env(SDC_IN)"
read_sdc $::env(SDC_IN)

# Propagate the clocks
# The model's arcs count from its clock pins, so the clock tree above them (here the driving cell
# of each clock port) must be propagated. The model's own tree is inside its arcs. Its clock tree
# path arcs only feed report_clock_latency, and the timer adds them to no path.
set_propagated_clock [all_clocks]

# Derate the model's delays as the block's constraints derate the block
# The model's setup and hold arcs already carry the block's derate, and a cell delay derate
# leaves checks alone, so they are not derated twice. Its clock-to-output arcs are written without
# the derate, so they take the block's own 0.95 and 1.05 whatever derate the top uses elsewhere.
# No arc carries the clock uncertainty, which comes from the constraints alone.
set_timing_derate -early -cell_delay 0.95 [get_cells $instance]
set_timing_derate -late -cell_delay 1.05 [get_cells $instance]
puts "time_model: cell delay derate 0.95 and 1.05 on $instance, clocks propagated"

# Show the insertion that the model gives each clock pin
report_clock_latency -include_internal_latency -digits 3

# Write the worst setup and hold slack of each port
# A port that the constraints hold constant gets no slack, where the timer would give it zero. The
# clock ports are left out, as in the flat block's table.
proc slack_text {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e29} {
    return "-"
  }
  return [format %.3f $value]
}

file mkdir [file dirname $::env(PORTS_OUT)]
set out [open $::env(PORTS_OUT) w]
puts $out "port\tsetup_ps\thold_ps"
set count 0
set timed 0
set constant 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]
foreach port [lsort -dictionary $ports] {
  if {$port in $clock_ports} {
    continue
  }
  set object [get_ports $port]
  if {[sta::pin_sim_logic_value [get_pins $instance/$port]] in {0 1}} {
    set setup -
    set hold -
    incr constant
  } else {
    set setup [slack_text [get_property $object slack_max]]
    set hold [slack_text [get_property $object slack_min]]
  }
  puts $out "$port\t$setup\t$hold"
  incr count
  if {$setup ne "-" || $hold ne "-"} {
    incr timed
  }
}
close $out
puts "time_model: wrote $count ports to $::env(PORTS_OUT), $timed timed, $constant held constant"
if {$timed == 0} {
  error "time_model: no port is timed"
}

# Report the worst setup and hold path of each clock
foreach clock {clk pclk} {
  report_checks -path_group $clock -digits 3 -format full_clock_expanded
  report_checks -path_group $clock -path_delay min -digits 3 -format full_clock_expanded
}
# Read back the power that the model carries, with the clocks at their constrained periods
set power [sta::instance_power [get_cells $instance] [sta::cmd_scene]]
puts [format "time_model: power of %s internal %.4f leakage %.4f mW" $instance \
  [expr {[lindex $power 0] * 1e3}] [expr {[lindex $power 2] * 1e3}]]
puts "time_model: done"
