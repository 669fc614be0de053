# Port timing of the routed block

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set top kelvin_aru

# Read one corner's libraries
set flavor_files {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach flavor {LVT SLVT RVT} {
  foreach group $flavor_files {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavor [string toupper $corner]]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# Read the hand-off netlist and parasitics
read_verilog $::env(NETLIST_IN)
link_design $top
read_spef $::env(SPEF_IN)

# Read the constraints of the built tree
set ::clock_tree_built 1
puts "port_timing: reading $::env(SDC_IN)"
read_sdc $::env(SDC_IN)

# Clock arrival at the reference register of each budgeted clock
# The budgets of the block's constraints count from this register. Its late arrival launches the
# -max input delays and its early arrival the -min ones; outputs take the other edge of each.
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.e+-\]+):(\[0-9.e+-\]+)" $text -> early late]} {
    error "port_timing: no rising arrival of $clock at [get_full_name $pin]:\n$text"
  }
  return [list $early $late]
}

if {[info exists ::env(ARRIVAL_OUT)]} {
  set out [open $::env(ARRIVAL_OUT) w]
  puts $out "clock\treference_pin\tearly_ps\tlate_ps"
  foreach clock $::env(BUDGET_CLOCKS) {
    set words [at_mean_arrival $clock]
    set at [lsearch $words -reference_pin]
    if {$at < 0} {
      error "port_timing: $clock has no reference pin; is the tree propagated?"
    }
    set pin [lindex $words $at+1]
    lassign [clock_arrival $pin $clock] early late
    puts $out "$clock\t[get_full_name $pin]\t$early\t$late"
    puts "port_timing: $clock reference [get_full_name $pin] early $early late $late"
  }
  close $out
}

# Write the worst setup and hold slack of each port
# An output takes its worst path to the port. An input takes the slack of its pin, which costs no
# path search. A pin slack of zero or less is checked against a search from the port, because
# an unread input reads minus its arrival and one held constant reads zero. A port with no timed
# path gets a dash.
proc path_slack {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
}

proc port_slack {port side} {
  if {[get_property $port direction] ne "input"} {
    return [path_slack $port $side]
  }
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || $slack > 1e20} {
    return "-"
  }
  if {$slack <= 0} {
    incr ::searched
    return [path_slack $port $side]
  }
  return [format %.3f $slack]
}
set ::searched 0

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set names {}
foreach object [concat [all_inputs] [all_outputs]] {
  lappend names [get_full_name $object]
}
set out [open $::env(PORTS_OUT) w]
puts $out "port\tsetup_ps\thold_ps"
set count 0
foreach name [lsort -dictionary -unique $names] {
  if {$name in $clock_ports} {
    continue
  }
  set port [get_ports $name]
  puts $out "$name\t[port_slack $port max]\t[port_slack $port min]"
  incr count
}
close $out
puts "port_timing: wrote $count ports to $::env(PORTS_OUT), $::searched input slacks searched"
