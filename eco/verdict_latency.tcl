# Verdict latency ECO

source flow/settings.tcl
load_stage 12_checked.odb [env_or TIMING_CORNERS ""]
set block [ord::get_db_block]
set out_dir [file dirname [env_or ODB_OUT $layout_dir/10_latency.odb]]
file mkdir $out_dir/reports
set netlist_only [expr {[env_or NETLIST_OUT ""] ne ""}]

# Find an instance or net of the start, failing on a missing name
proc start_object {kind name} {
  set block [ord::get_db_block]
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "verdict_latency: no $kind $name in the start"
  }
  return $object
}

# Find a register by its RTL name, whatever the flop's suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first {$} $name] >= 0} {
    regsub {\$.*$} [string map {\\ {}} $name] {} clean
    dict lappend registers $clean $inst
  }
}
proc register_cell {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "verdict_latency: register $name matches no single cell"
  }
  return [lindex [dict get $::registers $name] 0]
}

# Net that a cell pin drives or reads
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "verdict_latency: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Record the start: every cell but the fillers with its place and master, and the fillers
set start [dict create]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
puts "verdict_latency: [dict size $start] cells and [llength $fillers] fillers in the start"

# Registers and ports that the patch reads, as port bit, RTL register, its width and first bit
set register_ports {
  up_ready_n up_input.ready 1
  context_valid_n up_input.context_valid 1
  beat_n up_input.beat 7
  context_final_beat_n up_input.context_final_beat 7
  dma_ready_n dma_input.ready 1
  stage_valid_n dma_input.stage_valid 1
  head_valid_n dma_input.head_valid 1
  head_origin_n dma_input.head_entry[265] 1
  left_valid_n out_buffer.left_valid 1
  credit_count_n sequencer.credit_count 4
  up_partner_n sequencer.up_partner 4
  local_admitted_n sequencer.local_admitted 4
  local_received_n sequencer.local_received 3
  dma_active_n sequencer.dma_active 1
  dma_slot_n sequencer.dma_slot 1
  dma_beat_n sequencer.dma_beat 7
  dma_final_beat_n sequencer.dma_final_beat 7
  origin_n sequencer.origin 2
  fresh_n sequencer.fresh 1
  step_n sequencer.step 4
  open_size_n sequencer.open_size 8
  up_queue_count_n sequencer.up_queue_count 2
  up_queue_slot_n sequencer.up_queue_slot[0] 1
  midchunk_n sequencer.midchunk 1
  replay_queue_count_n sequencer.replay_queue_count 2
  final_beat_n sequencer.final_beat 14
  chunk_size_n regfile.chunk_size 8
  ring_size_n regfile.ring_size 4
}
set sources [dict create]
foreach {port register width} $register_ports {
  if {$width == 1} {
    dict set sources $port [pin_net [register_cell $register] QN]
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      dict set sources "$port\[$bit\]" [pin_net [register_cell "$register\[$bit\]"] QN]
    }
  }
}

# up_valid as the logic reads it, behind its input buffer
set up_valid_net [start_object net up_valid]
set port_loads [lmap iterm [$up_valid_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
if {[llength $port_loads] != 1} {
  error "verdict_latency: up_valid has [llength $port_loads] loads, not its input buffer alone"
}
set buffer [[lindex $port_loads 0] getInst]
set buffered [lindex [lmap iterm [$buffer getITerms] {if {[$iterm isOutputSignal]} {$iterm getNet} else continue}] 0]
dict set sources up_valid $buffered
puts "verdict_latency: up_valid read from [$buffered getName] behind [$buffer getName]"

# Downstream transfer of this cycle, as the register of the returned entry reads it
dict set sources out_pop [pin_net [register_cell out_buffer.left_valid] D]

# Admission term that the patch's term replaces, found by its function in the start
set terms [open [env_or TERMS_IN $build_dir/eco3/terms.tsv]]
set admit_net ""
foreach line [split [read $terms] \n] {
  if {[lindex $line 0] eq "admit_or_idle"} {
    set admit_net [start_object net [lindex $line 1]]
  }
}
close $terms
if {$admit_net eq ""} {
  error "verdict_latency: the terms file names no admit_or_idle net"
}

if {!$netlist_only} {
  global_route -start_incremental
}

# Tap each net that the gates read through a buffer beside its driver
# The registers and gates that the patch reads sit on paths of the start with little slack, and a
# wire to the patch cells would slow them, so each net gains only a buffer's input next to its
# driver. The admission term's cells read their registers directly, since their delay joins the
# admission of every beat.
set added {}
set new_nets [dict create]
set tapped [dict create]
set taps [dict create]
proc tap_net {signal} {
  if {[dict exists $::taps $signal]} {
    return [dict get $::taps $signal]
  }
  set block [ord::get_db_block]
  set net [dict get $::sources $signal]
  set name [string map {[ _ ] {}} "eco_latency_tap_$signal"]
  set tap [odb::dbNet_create $block ${name}_y]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] $name]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $tap
  lappend ::added $inst
  dict set ::taps $signal $tap
  dict set ::new_nets ${name}_y $tap
  dict set ::tapped [$net getName] $net
  return $tap
}

# Create the patch cells of the table, with a new net for each internal signal
set table [open [env_or PATCH_CELLS $build_dir/eco3/patch/cells.tsv]]
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] name master pins
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    error "verdict_latency: no master $master"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  foreach connection $pins {
    lassign [split $connection =] pin signal
    if {[dict exists $sources $signal] && [string match eco_admit_* $name]} {
      set net [dict get $sources $signal]
      dict set tapped [$net getName] $net
    } elseif {[dict exists $sources $signal]} {
      set net [tap_net $signal]
    } elseif {[string match eco_latency_* $signal] || [string match eco_admit_* $signal] || $signal in {up_gate dma_gate admit_allowed admit_full}} {
      if {![dict exists $new_nets $signal]} {
        dict set new_nets $signal [odb::dbNet_create $block $signal]
      }
      set net [dict get $new_nets $signal]
    } else {
      error "verdict_latency: patch signal $signal has no source"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "verdict_latency: $master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend added $inst
}
close $table
foreach output {up_gate dma_gate admit_allowed admit_full} {
  if {![dict exists $new_nets $output]} {
    error "verdict_latency: the patch cells drive no $output"
  }
}

# Gate the ready registers and move the admission term's loads to the patch's term
proc insert_gate {name master first second sink_iterms} {
  set block [ord::get_db_block]
  set out [odb::dbNet_create $block ${name}_y]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $first
  [$inst findITerm B] connect $second
  foreach iterm $sink_iterms {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm Y] connect $out
  return [list $inst $out]
}
set rewired [dict create]
foreach {flop gate} {up_input.ready up_gate dma_input.ready dma_gate} {
  set cell [register_cell $flop]
  set data [$cell findITerm D]
  set old [$data getNet]
  set label [lindex [split $flop .] 0]
  lassign [insert_gate eco_latency_${label}_gate AND2x2_ASAP7_75t_SL $old [dict get $new_nets $gate] [list $data]] inst out
  lappend added $inst
  dict set rewired [$old getName] $old
  dict set new_nets [$out getName] $out
  puts "verdict_latency: [$cell getName]/D from [$old getName] to [$out getName]"
}
# The admission gate of a normal beat, an AND that reads head_valid as well, takes the term
# without head_valid, and the replay start takes the whole term.
set admit_loads [lmap iterm [$admit_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
foreach iterm $admit_loads {
  set master [[$iterm getInst] getMaster]
  set term [expr {[string match AND* [$master getName]] ? "admit_allowed" : "admit_full"}]
  $iterm disconnect
  $iterm connect [dict get $new_nets $term]
  puts "verdict_latency: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$admit_net getName] to $term"
}
dict set rewired [$admit_net getName] $admit_net
foreach name [dict keys $rewired] {
  dict unset tapped $name
}
global_connect
puts "verdict_latency: [llength $added] cells added, [dict size $new_nets] new nets, [dict size $tapped] nets tapped, [dict size $rewired] nets rewired"

# Write the patched netlist alone, for the equivalence proof
if {$netlist_only} {
  write_verilog $::env(NETLIST_OUT)
  puts "verdict_latency: wrote $::env(NETLIST_OUT)"
  exit
}

# Start each new cell at the mean place of the start cells that it joins, or else of its new
# neighbours, so that the legalizer puts it in free sites next to its logic
set points [dict create]
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {[dict exists $start $name] && [$other isInputSignal] == [$iterm isOutputSignal] && [[$other getMTerm] getName] ne "SI"} {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    dict set points [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
set anchored [dict keys $points]
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    if {[$inst getName] in $anchored} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![dict exists $new_nets [$net getName]]} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name ne [$inst getName] && [dict exists $points $name]} {
          lassign [dict get $points $name] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      dict set points [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $points [$inst getName]]} {
    error "verdict_latency: no place found for [$inst getName]"
  }
  $inst setLocation {*}[dict get $points [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone, with every start cell locked and the fillers out of the way
foreach entry $fillers {
  odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Put back every filler that no new cell covers, and fill what is left beside the new cells
set boxes [lmap inst $added {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set restored 0
set removed {}
foreach entry $fillers {
  lassign $entry name master x y orient
  set master_object [[ord::get_db] findMaster $master]
  set right [expr {$x + [$master_object getWidth]}]
  set top [expr {$y + [$master_object getHeight]}]
  set covered 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $right > $x0 && $y < $y1 && $top > $y0} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master_object $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
set filler_masters [lsort -unique [concat [lmap entry $fillers {lindex $entry 1}] FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R]]
filler_placement -prefix ECO_FILLER_ $filler_masters
global_connect
check_placement
set new_fillers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ECO_FILLER_*]]
puts "verdict_latency: [llength $removed] fillers removed under the new cells, $restored put back, $new_fillers new fillers in the gaps"

# Stop if a start cell moved, changed or left
set moved 0
dict for {name cell} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $cell} {
    puts "verdict_latency: start cell $name moved or changed"
    incr moved
  }
}
if {$moved} {
  error "verdict_latency: $moved start cells moved or changed"
}
set out [open $out_dir/patch_cells.tsv w]
puts $out "# cell\tmaster\tx_um\ty_um\tfrom_um"
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $points [$inst getName]] px py
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] [expr {(abs($x - $px) + abs($y - $py)) / 1000.0}]]
}
close $out
puts "verdict_latency: cells and places in $out_dir/patch_cells.tsv"

# Remove the wires of the nets that lost a pin, and route the patch globally
dict for {name net} $rewired {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Time the patch on the global routes
if {[env_or TIMING_CORNERS ""] ne ""} {
  # The RVT views at FF pass some XOR arcs by when both corners are loaded, which the strict reader
  # counts as SDC warnings, so the constraints are read plainly here.
  set ::clock_tree_built 1
  read_sdc $sdc_func
  estimate_parasitics -global_routing
  foreach pin {up_input.ready dma_input.ready} {
    set data "[[register_cell $pin] getName]/D"
    set setup [get_property [get_pins $data] slack_max]
    set hold [get_property [get_pins $data] slack_min]
    puts [format "verdict_latency: global route, setup %.1f ps and hold %.1f ps at %s" $setup $hold $data]
  }
  report_checks -path_delay min -through [get_nets admit_allowed] -format full > $out_dir/reports/admit_hold.rpt
  report_checks -path_delay max -through [get_nets admit_allowed] -format full > $out_dir/reports/admit_setup.rpt
  report_worst_slack -min
  report_worst_slack -max
}

# Route the patch nets with every other routed net held
if {[env_or ECO_ROUTE_SETUP ""] ne ""} {
  source $::env(ECO_ROUTE_SETUP)
} else {
  proc held_route_options {nets} {
    return {}
  }
}
set patch_nets [concat [dict keys $tapped] [dict keys $rewired] [dict keys $new_nets]]
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $patch_nets} {
    lappend held [$net getName]
  }
}
puts "verdict_latency: [llength $patch_nets] patch nets, [llength $held] routed nets held"
set drc_report $out_dir/reports/verdict_latency_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 \
  {*}[held_route_options $held]
global_connect

# Count what the router left
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
puts "verdict_latency: $violations router violations left, listed in $drc_report"

save_stage 10_latency.odb
