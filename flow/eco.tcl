# Timing ECO

source flow/settings.tcl

# Repair each mode in a session of its own, on parasitics extracted from the layout it starts from
set mode [env_or MODE ""]
if {$mode eq ""} {
  set step [env_or ODB_IN $layout_dir/8_route.odb]
  set odb_out [env_or ODB_OUT $layout_dir/9_eco.odb]
  set last [expr {[llength $eco_modes] - 1}]
  set used {}
  foreach mode $eco_modes index [lsearch -all $eco_modes *] {
    set next [file rootname $odb_out]_$mode.odb
    if {$next in $used} {
      set next [file rootname $odb_out]_${mode}_$index.odb
    }
    if {$index == $last} {
      set next $odb_out
    }
    lappend used $next
    puts "eco: extracting $step"
    exec env DEF_IN=[file rootname $step].def SPEF_OUT=[file rootname $step].spef {*}$::env(EXTRACT_RUN) \
      flow/extract.tcl >@ stdout 2>@ stderr
    puts "eco: starting the $mode session on $step"
    exec env MODE=$mode ODB_IN=$step ODB_OUT=$next [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr
    set step $next
  }
  exit
}
if {$mode ni {func shift}} {
  error "eco: MODE must be func or shift, not $mode"
}
load_stage 8_route.odb {ss ff}
set spef [file rootname [env_or ODB_IN $layout_dir/8_route.odb]].spef
read_routed_timing [expr {$mode eq "func" ? $sdc_func : $sdc_shift}] $spef
set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Find what is violated
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limit_misses [regexp -all -line {VIOLATED} $limits]
puts [format "eco: %s before the ECO: setup WNS %.1f ps, hold WNS %.1f ps, %d limit violations" \
  $mode $setup_wns $hold_wns $limit_misses]
if {$setup_wns >= 0 && $hold_wns >= $eco_hold_margin && $limit_misses == 0} {
  puts "eco: nothing is violated in $mode and hold keeps its margin, the layout is written unchanged"
  save_stage 9_eco.odb
  exit
}
tee -file $report_dir/eco_${mode}_before.rpt {report_checks -path_delay min_max -group_path_count 10 -sort_by_slack -digits 1}

# Record each cell's master, place and nets
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

remove_fillers
set before [snapshot]
global_route -start_incremental

# Let hold repair reach the scan input paths in shift mode
# Their cells and nets are kept from repair because functional mode holds scan_in constant. The
# port nets stay kept, so that no hold buffer comes between a pin and its port cell.
set released {}
if {$mode eq "shift"} {
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [string match scan_in* [$net getName]] && [llength [$net getBTerms]] == 0} {
      $net setDoNotTouch 0
      lappend released $net
    }
  }
  puts "eco: [llength $released] scan input nets opened to hold repair"
}

# Repair with few changes
repair_design
if {$setup_wns < 0} {
  repair_timing -setup -setup_margin 0 -few_cells -skip_pin_swap
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set_dont_use $hold_cells
foreach net $released {
  $net setDoNotTouch 1
}

# Legalize the new and resized cells, holding the rest in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Remove the wires of every net that gained, lost or moved a pin
set after [snapshot]
set touched [dict create]
dict for {name cell} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
    foreach {pin net} [lindex $cell 3] {
      dict set touched $net 1
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 3] {
        dict set touched $net 1
      }
    }
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    foreach {pin net} [lindex $cell 3] {
      dict set touched $net 1
    }
  }
}
set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets touched, $cleared wires removed"
global_route -end_incremental

# Route the touched nets and fill again
set drc_report $report_dir/eco_${mode}_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
filler_placement $filler_cells
global_connect
check_placement
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
puts "eco: $violations router violations left after the $mode round"

report_design_area
save_stage 9_eco.odb
