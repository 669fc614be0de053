# Scan chain order by clock leaf

source flow/settings.tcl
source flow/scan_common.tcl
load_stage 7_tree.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sort flops by clock domain and find the synchronizers
set domains [scan_domains]
set first_stages [sync_first_stages [concat {*}[dict values $domains]]]

# Group flops by the cell that drives their clock pin
# Neighbours on one leaf see almost the same clock arrival, so their shift paths need no hold
# delay. Stitched by location before the tree existed, about 3,400 scan inputs needed it.
proc leaf_groups {flops} {
  set groups [dict create]
  foreach inst $flops {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL"} {
      error "scan_order: [$inst getName] has an undriven clock pin"
    }
    set leaf [expr {[string match *dbBTerm* $driver] ? [$driver getName] : [[$driver getInst] getName]}]
    dict lappend groups $leaf $inst
  }
  return $groups
}

# Order flops by nearest neighbour from a starting point
proc nearest_path {flops x y} {
  set left [lmap inst $flops {list $inst {*}[centre $inst]}]
  set path {}
  while {[llength $left]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach entry $left {
      lassign $entry inst fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend path $inst
    set left [lreplace $left $best $best]
  }
  return $path
}

# Order the leaf groups in a serpentine by their centres, and the flops in each group from the
# end of the previous group
proc leaf_order {flops strip} {
  set groups [leaf_groups $flops]
  set keyed {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set band [expr {int($y / $strip)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $leaf]
  }
  set order {}
  set x 0
  set y 0
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set path [nearest_path [dict get $groups [lindex $entry 2]] $x $y]
    lassign [centre [lindex $path end]] x y
    lappend order {*}$path
  }
  puts "scan_order: [llength $flops] flops on [dict size $groups] clock leaves"
  return $order
}

# Count neighbours on a chain that hang on different leaves
proc leaf_changes {chains} {
  set changes 0
  dict for {k flops} $chains {
    set previous ""
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr changes
      }
      set previous $leaf
    }
  }
  return $changes
}

# Count flops whose scan input comes from a flop on another leaf
proc stitched_leaf_changes {flops} {
  set changes 0
  foreach inst $flops {
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
        break
      }
      set source [$driver getInst]
      if {[is_scan_flop $source]} {
        if {[[[$source findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} {
          incr changes
        }
        break
      }
      if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
        break
      }
      set net [[$source findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
  }
  return $changes
}
puts "scan_order: [stitched_leaf_changes [concat {*}[dict values $domains]]] leaf changes along the chains as stitched"

# Split the core flops in leaf order evenly over the first chains, and order the pclk chain alone
set strip [expr {$scan_leaf_strip * $dbu}]
set core_flops [leaf_order [dict get $domains clk] $strip]
set core_chains [expr {$scan_chain_count - 1}]
set chains [dict create]
set total [llength $core_flops]
for {set k 0} {$k < $core_chains} {incr k} {
  set first [expr {$k * $total / $core_chains}]
  set last [expr {($k + 1) * $total / $core_chains - 1}]
  dict set chains $k [lrange $core_flops $first $last]
}
dict set chains $scan_pclk_chain [leaf_order [dict get $domains pclk] $strip]
dict for {k flops} $chains {
  dict set chains $k [away_from_end $k $flops $first_stages]
}
puts "scan_order: [leaf_changes $chains] leaf changes along the chains in leaf order"

# Release the kept scan cells and nets while the chains change
set kept_names {}
foreach object [concat [$block getNets] [$block getInsts]] {
  if {[$object isDoNotTouch]} {
    lappend kept_names [$object getName]
    $object setDoNotTouch 0
  }
}

# Take out the old chain repeaters
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^scan_(in|out)_rep_} [$inst getName]]} {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    incr removed
  }
}
puts "scan_order: $removed chain repeaters removed"

# Free every scan input
foreach inst [concat {*}[dict values $domains]] {
  [$inst findITerm SI] disconnect
}

# Remove buffers that drove scan inputs alone
set dropped 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getSigType] eq "CLOCK" || [$inst getName] in $kept_names} {
      continue
    }
    if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr dropped
      set again 1
    }
  }
}
puts "scan_order: $dropped buffers left without loads removed"

# Stitch each chain again between the scan_in buffer and the scan_out gate
set kept {}
dict for {k flops} [lsort -stride 2 -integer -index 0 $chains] {
  set in_port "scan_in\[$k\]"
  set out_port "scan_out\[$k\]"
  set in_net [[[$block findInst "scan_in_buf_$k"] findITerm Y] getNet]
  set gate_pin [[$block findInst "scan_out_gate_$k"] findITerm B]
  link_chain $k $flops $in_net [pin_point $in_port] [pin_point $out_port] $gate_pin
}
write_chains $layout_dir/scan_chains_ordered.txt $chains
foreach name $kept_names {
  foreach object [list [$block findNet $name] [$block findInst $name]] {
    if {$object ne "NULL"} {
      lappend kept $object
    }
  }
}
foreach object $kept {
  $object setDoNotTouch 1
}
puts "scan_order: [llength $kept] scan cells and nets kept from repair"

# Legalize the new repeaters
global_connect
detailed_placement
check_placement
save_stage 7_order.odb
