# Scan chain procedures

# Tell scan flops from other cells
proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Find the port or pin that drives a net
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Find flops that feed a pin within a few levels of logic
proc flops_feeding {iterm depth} {
  set found {}
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
    return $found
  }
  set inst [$driver getInst]
  if {[is_scan_flop $inst]} {
    return [list [$inst getName]]
  }
  if {$depth == 0} {
    return $found
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      lappend found {*}[flops_feeding $pin [expr {$depth - 1}]]
    }
  }
  return $found
}

# Find the centre of a cell
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order instances in a serpentine over horizontal strips
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set band [expr {int($y / $strip)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Sort scan flops by the clock port that they trace to
proc scan_domains {} {
  set domains [dict create]
  set untraced {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      lappend untraced [$inst getName]
    } else {
      dict lappend domains $port $inst
    }
  }
  if {[llength $untraced]} {
    error "scan: [llength $untraced] flops whose clock does not trace to a port, such as [lrange $untraced 0 4]"
  }
  dict for {port flops} $domains {
    puts "scan: [llength $flops] flops on $port"
  }
  if {[lsort [dict keys $domains]] ne {clk pclk}} {
    error "scan: clock domains [dict keys $domains], expected clk and pclk"
  }
  return $domains
}

# Find the first stage of every synchronizer
# Its D sees no other flop of the same synchronizer within four levels of logic.
proc sync_first_stages {flops} {
  set groups [dict create]
  foreach inst $flops {
    set levels [split [$inst getName] .]
    for {set level [expr {[llength $levels] - 2}]} {$level >= 0} {incr level -1} {
      if {[string match $::sync_pattern [lindex $levels $level]]} {
        dict lappend groups [join [lrange $levels 0 $level] .] $inst
        break
      }
    }
  }
  set first_stages {}
  dict for {prefix members} $groups {
    set names [lmap inst $members {$inst getName}]
    set heads {}
    foreach inst $members {
      set fed_inside 0
      foreach name [flops_feeding [$inst findITerm D] 4] {
        if {$name in $names} {
          set fed_inside 1
        }
      }
      if {!$fed_inside} {
        lappend heads [$inst getName]
      }
    }
    if {[llength $heads] != 1} {
      error "scan: synchronizer $prefix has [llength $heads] first stages: $heads"
    }
    lappend first_stages {*}$heads
  }
  puts "scan: [llength $first_stages] synchronizer first stages: $first_stages"
  return $first_stages
}

# Move a synchronizer's first stage away from the end of a chain
proc away_from_end {k flops first_stages} {
  set end [expr {[llength $flops] - 1}]
  while {$end > 0 && [[lindex $flops $end] getName] in $first_stages} {
    incr end -1
  }
  if {$end < 0 || [[lindex $flops $end] getName] in $first_stages} {
    error "scan: chain $k holds only synchronizer first stages"
  }
  set tail [lindex $flops $end]
  concat [lreplace $flops $end $end] [list $tail]
}

# Give a port a net of its own, removing a tie cell that drove it
proc own_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1} {
    return $net
  }
  if {$net ne "NULL"} {
    $bterm disconnect
    if {[llength [$net getBTerms]] == 0} {
      set loads 0
      set tie ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0 && $tie ne ""} {
        odb::dbInst_destroy $tie
      }
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  set fresh [odb::dbNet_create $block $port_name]
  $bterm connect $fresh
  return $fresh
}

# Find the point in the core next to a port's pin
proc pin_point {port_name} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]
  list [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 300)}]
}

# Add a buffer at a point, driven by a net, and return the net it drives
proc add_buffer {net point name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  lappend ::kept $buffer $out
  return $out
}

# Repeat a net along the L-shaped way from one point to another, a buffer every spacing
# The chain ends lie anywhere in the core while the scan pins are on the north edge, and a flop
# alone cannot drive that far within the slew limit.
proc repeat_along {net from to spacing prefix} {
  lassign $from x1 y1
  lassign $to x2 y2
  set run_x [expr {abs($x2 - $x1)}]
  set length [expr {$run_x + abs($y2 - $y1)}]
  set step [expr {round($spacing * $::dbu)}]
  set index 0
  for {set along $step} {$along < $length} {incr along $step} {
    if {$along <= $run_x} {
      set point [list [expr {$x1 + ($x2 > $x1 ? $along : -$along)}] $y1]
    } else {
      set rest [expr {$along - $run_x}]
      set point [list $x2 [expr {$y1 + ($y2 > $y1 ? $rest : -$rest)}]]
    }
    set net [add_buffer $net $point "${prefix}_$index"]
    incr index
  }
  return $net
}

# Chain flops from a driving net to the B pin of the scan_out gate, QN to SI
# Repeaters carry the chain's ends between the pins on the north edge and the flops.
proc link_chain {k flops in_net in_point out_point gate_pin} {
  set head [centre [lindex $flops 0]]
  set previous [repeat_along $in_net $in_point $head $::scan_repeater_spacing "scan_in_rep_$k"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set tail [centre [lindex $flops end]]
  set previous [add_buffer $previous $tail "scan_out_rep_${k}_tail"]
  set previous [repeat_along $previous $tail $out_point $::scan_repeater_spacing "scan_out_rep_$k"]
  $gate_pin disconnect
  $gate_pin connect $previous
}

# Write the chains, flops from scan_in to scan_out
proc write_chains {path chains} {
  set report [open $path w]
  puts $report "# chain clock length scan_in scan_out, then the flops from scan_in to scan_out"
  puts $report "# names are the netlist's, without DEF escapes; every flop passes QN to the next SI, so each stage inverts"
  dict for {k flops} [lsort -stride 2 -integer -index 0 $chains] {
    set clock [expr {$k == $::scan_pclk_chain ? "pclk" : "clk"}]
    puts $report "chain $k $clock [llength $flops] scan_in\[$k\] scan_out\[$k\]"
    foreach inst $flops {
      puts $report "  [string map {\\ {}} [$inst getName]]"
    }
    puts "scan: chain $k on $clock, [llength $flops] flops, ends on [[lindex $flops end] getName]"
  }
  close $report
  puts "scan: wrote $path"
}
