# Halt cause ECO

source flow/settings.tcl
source eco/spare_patch.tcl
load_stage 9_eco.odb ff
set block [ord::get_db_block]
read_routed_timing $sdc_func $::env(SPEF_IN)
set margin [env_or HOLD_WINDOW_MARGIN 10]
set out_dir [file dirname [env_or ODB_OUT $layout_dir/10_halt.odb]]
file mkdir $out_dir/reports

# Record the start: every cell with its place and master, and the clock nets
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
puts "halt_cause: [dict size $start] cells and [llength $clock_nets] clock nets in the start layout"

# Find the spares and the nets that the patch reads
set group_roles {tie inv0 inv1 nand0 nand1 nor0 nor1 mux0 mux1 buf0 ff0 ff1}
set groups [spare_groups $group_roles]
set terms [read_terms $::env(TERMS_IN)]
puts "halt_cause: [dict size $groups] whole spare groups"
proc register_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "halt_cause: $pattern matches [llength $found] cells"
  }
  return [lindex $found 0]
}
set halted [register_named {sequencer.halted$*}]
set status_halted_sink [register_named {regfile.acc_rdata\\\[0\\\]$*}]
set sinks [list [register_named {regfile.acc_rdata\\\[5\\\]$*}] [register_named {regfile.acc_rdata\\\[6\\\]$*}]]

# Hold window of the cause registers at FF
# The new registers copy halted's place in the logic: they capture from its sources through two
# gates and launch into the read data register as STATUS.HALTED does. Their leaf arrival may
# therefore differ from halted's by what halted's own hold slack on each side leaves above the
# margin, with the sinks' difference from bit 0's read register taken in.
lassign [clock_arrival $halted] halted_early halted_late
set set_slack [get_property [get_pins "$halted/D"] slack_min]
set read_slack [hold_slack $halted "$status_halted_sink/D"]
lassign [clock_arrival $status_halted_sink] - bit0_late
set sink_late $bit0_late
foreach sink $sinks {
  set sink_late [expr {max($sink_late, [lindex [clock_arrival $sink] 1])}]
}
set window_low [expr {$halted_early - ($read_slack - $margin) + ($sink_late - $bit0_late)}]
set window_high [expr {$halted_late + ($set_slack - $margin)}]
puts [format "halt_cause: halted at %.1f/%.1f ps, hold slack %.1f ps at D and %.1f ps into STATUS bit 0" \
  $halted_early $halted_late $set_slack $read_slack]
puts [format "halt_cause: hold window of a cause register: early arrival >= %.1f ps, late arrival <= %.1f ps (margin %.0f ps)" \
  $window_low $window_high $margin]

# Choose the storage group: the nearest group whose two flops lie in the window
set halted_point [inst_centre [patch_inst $halted]]
set storage ""
puts "halt_cause: group  flop  early  late  distance_um  in_window"
foreach group [lrange [groups_near $groups $halted_point] 0 7] {
  set inside 1
  foreach role {ff0 ff1} {
    set name [[dict get $groups $group cells $role] getName]
    lassign [clock_arrival $name] early late
    set in [expr {$early >= $window_low && $late <= $window_high}]
    set inside [expr {$inside && $in}]
    puts [format "halt_cause: %s  %s  %.1f  %.1f  %.1f  %s" $group $role $early $late \
      [expr {[distance [dict get $groups $group centre] $halted_point] / 1000.0}] [expr {$in ? "yes" : "no"}]]
  }
  if {$inside && $storage eq ""} {
    set storage $group
  }
}
if {$storage eq ""} {
  error "halt_cause: no group among the eight nearest to halted has both flops in the window"
}

# Choose the term and read groups nearest the nets they join
proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_centre $inst] px py
    incr x $px
    incr y $py
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
proc first_free {ranked used} {
  foreach group $ranked {
    if {$group ni $used} {
      return $group
    }
  }
  error "halt_cause: no free spare group left"
}
set term_drivers {}
foreach role {result_flagged result_at_limit parity_event parity_at_limit} {
  lappend term_drivers [net_driver [patch_net [lindex [dict get $terms $role] 0]]]
}
set term [first_free [groups_near $groups [centre_of $term_drivers]] [list $storage]]
set read_cells {}
foreach bit {5 6} {
  lappend read_cells [patch_inst [lindex [split [lindex [dict get $terms read_select_$bit] 0] /] 0]]
}
set read [first_free [groups_near $groups [centre_of $read_cells]] [list $storage $term]]
puts "halt_cause: storage group $storage, term group $term, read group $read"

# Pick among equal nets the one whose driver is nearest the group that reads it
proc nearest_net {terms role group_point} {
  set best ""
  foreach name [dict get $terms $role] {
    set d [distance [inst_centre [net_driver [patch_net $name]]] $group_point]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $name]
    }
  }
  return [lindex $best 1]
}

# The patch: group, cell, pin and the net it takes. A net is a term role, the QN of a cause
# register (failed or parity), or a new net.
set failed_qn [[[dict get $groups $storage cells ff0] findITerm QN] getNet]
set parity_qn [[[dict get $groups $storage cells ff1] findITerm QN] getNet]
set patch [list \
  $storage inv0  A  term:halted_n \
  $storage inv0  Y  new:halt_halted \
  $storage nand0 A  term:core_reset_n \
  $storage nand0 B  term:restart_n \
  $storage nand0 Y  new:halt_clear \
  $storage mux0  A1 new:halt_halted \
  $storage mux0  A2 qn:failed \
  $storage mux0  B1 term:halted_n \
  $storage mux0  B2 new:halt_failed_term_n \
  $storage mux0  Y  new:halt_failed_keep_n \
  $storage nor0  A  new:halt_clear \
  $storage nor0  B  new:halt_failed_keep_n \
  $storage nor0  Y  new:halt_failed_next \
  $storage ff0   D  new:halt_failed_next \
  $storage mux1  A1 new:halt_halted \
  $storage mux1  A2 qn:parity \
  $storage mux1  B1 term:halted_n \
  $storage mux1  B2 new:halt_parity_term_n \
  $storage mux1  Y  new:halt_parity_keep_n \
  $storage nor1  A  new:halt_clear \
  $storage nor1  B  new:halt_parity_keep_n \
  $storage nor1  Y  new:halt_parity_next \
  $storage ff1   D  new:halt_parity_next \
  $term    nand0 A  term:result_flagged \
  $term    nand0 B  term:result_at_limit \
  $term    nand0 Y  new:halt_failed_partial_n \
  $term    nor0  A  new:halt_failed_partial_n \
  $term    nor0  B  term:result_valid_n \
  $term    nor0  Y  new:halt_failed_term \
  $term    inv0  A  new:halt_failed_term \
  $term    inv0  Y  new:halt_failed_term_n \
  $term    nand1 A  term:parity_event \
  $term    nand1 B  term:parity_at_limit \
  $term    nand1 Y  new:halt_parity_term_n \
  $read    nor0  A  term:status_select_n \
  $read    nor0  B  qn:failed \
  $read    nor0  Y  new:halt_failed_read \
  $read    mux0  A1 new:halt_failed_read \
  $read    mux0  A2 new:halt_failed_read \
  $read    mux0  B1 term:read_value_5 \
  $read    mux0  B2 term:read_value_5 \
  $read    mux0  Y  new:halt_read_value_5 \
  $read    nor1  A  term:status_select_n \
  $read    nor1  B  qn:parity \
  $read    nor1  Y  new:halt_parity_read \
  $read    mux1  A1 new:halt_parity_read \
  $read    mux1  A2 new:halt_parity_read \
  $read    mux1  B1 term:read_value_6 \
  $read    mux1  B2 term:read_value_6 \
  $read    mux1  Y  new:halt_read_value_6]

# Print the hold window of each used flop before any change
foreach role {ff0 ff1} {
  set name [[dict get $groups $storage cells $role] getName]
  lassign [clock_arrival $name] early late
  puts [format "halt_cause: %s (%s) clk %.1f/%.1f ps in window %.1f to %.1f ps" $name \
    [expr {$role eq "ff0" ? "HALT_FAILED" : "HALT_PARITY"}] $early $late $window_low $window_high]
}

# Route on the layout's own layers
# A lower top layer for the patch alone leaves every held wire above it as a violation
# (runs/halt-1.rst).
set_routing_layers -signal $signal_layers -clock $clock_layers

# Connect the patch
# Nets that only gain a pin keep their wires and get a branch, so that the delay of their old
# paths moves as little as possible. Nets that lose a pin (the used groups' tie nets and the
# read values) are routed again.
global_route -start_incremental
set tapped [dict create]
set lost [dict create]
set new_nets [dict create]
set used {}
foreach {group role pin target} $patch {
  set inst [dict get $groups $group cells $role]
  $inst setDoNotTouch 0
  if {[$inst getName] ni $used} {
    lappend used [$inst getName]
  }
  lassign [split $target :] kind name
  switch $kind {
    term {
      set net [patch_net [nearest_net $terms $name [dict get $groups $group centre]]]
      dict set tapped [$net getName] $net
    }
    qn {
      set net [expr {$name eq "failed" ? $failed_qn : $parity_qn}]
      dict set tapped [$net getName] $net
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      dict set new_nets $name $net
    }
  }
  set old [spare_connect $inst $pin $net]
  if {$old ne "NULL" && $old ne $net} {
    $old setDoNotTouch 0
    dict set lost [$old getName] $old
  }
}

# Move each read data register's value input onto the patched value
foreach bit {5 6} {
  lassign [split [lindex [dict get $terms read_select_$bit] 0] /] cell pin
  set old [spare_connect [patch_inst $cell] $pin [dict get $new_nets halt_read_value_$bit]]
  dict set lost [$old getName] $old
  puts "halt_cause: $cell/$pin from [$old getName] to halt_read_value_$bit"
}
foreach name [dict keys $lost] {
  dict unset tapped $name
}
global_connect
puts "halt_cause: [llength $used] spare cells used: [join [lsort $used] { }]"
puts "halt_cause: [dict size $new_nets] new nets, [dict size $tapped] nets tapped: [join [lsort [dict keys $tapped]] { }]"

# Remove the wires of the nets that lost a pin
dict for {name net} $lost {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "halt_cause: wires removed from [dict size $lost] nets that lost a pin: [join [lsort [dict keys $lost]] { }]"
global_route -end_incremental

# Time the new paths on the global routes
estimate_parasitics -global_routing
set worst_new ""
foreach role {ff0 ff1} {
  set name [[dict get $groups $storage cells $role] getName]
  set slack [get_property [get_pins "$name/D"] slack_min]
  puts [format "halt_cause: global route, FF hold at %s/D %.1f ps" $name $slack]
  set worst_new [expr {$worst_new eq "" ? $slack : min($worst_new, $slack)}]
  foreach sink [lindex $sinks [expr {$role eq "ff0" ? 0 : 1}]] {
    set slack [hold_slack $name "$sink/D"]
    puts [format "halt_cause: global route, FF hold %s to %s/D %.1f ps" $name $sink $slack]
    set worst_new [expr {min($worst_new, $slack)}]
  }
}
if {$worst_new < [env_or ROUTE_HOLD_FLOOR 9]} {
  error [format "halt_cause: a new path has %.1f ps of hold at FF on the global routes; not routed" $worst_new]
}

# Route the touched and new nets with every other routed net held
if {[env_or ECO_ROUTE_SETUP ""] ne ""} {
  source $::env(ECO_ROUTE_SETUP)
} else {
  proc held_route_options {nets} {
    return {}
  }
}
set patch_nets [concat [dict keys $tapped] [dict keys $lost] [dict keys $new_nets]]
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $patch_nets} {
    lappend held [$net getName]
  }
}
puts "halt_cause: [llength $held] routed nets held"
set drc_report $out_dir/reports/halt_cause_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 \
  {*}[held_route_options $held]
global_connect

# Stop if a cell was added, removed, moved or changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    puts "halt_cause: cell $name added"
    incr changed
  } elseif {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start $name]} {
    puts "halt_cause: cell $name moved or changed"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $start]} {
  puts "halt_cause: [expr {[dict size $start] - [llength [$block getInsts]]}] cells removed"
  incr changed
}
if {$changed} {
  error "halt_cause: $changed cells added, removed, moved or changed"
}
puts "halt_cause: 0 cells added, removed, moved or resized"

# Count what the router left
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
puts "halt_cause: $violations router violations left, listed in $drc_report"

# List the used spares for the tables
set out [open $out_dir/used_spares.tsv w]
puts $out "# cell\tmaster\tgroup\tuse"
foreach name [lsort $used] {
  set inst [patch_inst $name]
  puts $out "$name\t[[$inst getMaster] getName]\t[lindex [split $name _] 0]_[lindex [split $name _] 1]\thalt cause"
}
close $out

# List the patch's endpoints for the timing comparison
set out [open $out_dir/patch_registers.tsv w]
puts $out "# field\tregister\tsource\tuse"
puts $out "HALT_FAILED\t[[dict get $groups $storage cells ff0] getName]\thalt terms\tcause register"
puts $out "HALT_PARITY\t[[dict get $groups $storage cells ff1] getName]\thalt terms\tcause register"
foreach bit {5 6} sink $sinks {
  puts $out "STATUS\[$bit\]\t[string map {\\ {}} $sink]\tcause register\tread data"
}
close $out

save_stage 10_halt.odb
