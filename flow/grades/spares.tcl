# Spare cells for metal-only fixes

# Cells of one group, in the order in which they stand in the row
set spare_group_cells {
  tie  TIELOx1_ASAP7_75t_L
  inv0 INVx2_ASAP7_75t_L
  inv1 INVx2_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L
  nand1 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L
  nor1 NOR2x1_ASAP7_75t_L
  mux0 AO22x1_ASAP7_75t_L
  mux1 AO22x1_ASAP7_75t_L
  buf0 BUFx2_ASAP7_75t_L
  ff0  SDFHx1_ASAP7_75t_L
  ff1  SDFHx1_ASAP7_75t_L
}

# Lay the groups out on the lattice, keep clear of these, in um
set spare_macro_clearance 4.0
set spare_edge_clearance 8.0
set spare_lane_percentile 0.1

# The lane array's box: its registers between the given percentiles in x and in y
proc spare_lane_box {percentile} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(lane_array|lane_gate|lane_history)\.} [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 100} {
    error "spares: [llength $xs] lane array registers found, too few to place the spares beside them"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {int($percentile * [llength $xs])}]
  set high [expr {int((1.0 - $percentile) * [llength $xs]) - 1}]
  list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

# Is a point inside a box given as {x1 y1 x2 y2}, grown by a margin?
proc spare_inside {x y box margin} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 - $margin && $x <= $x2 + $margin && $y >= $y1 - $margin && $y <= $y2 + $margin}
}

# Add and place the spare groups
proc add_spare_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # What the groups keep clear of: macros, soft blockages over the channels, the lane array
  set keep_out {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set lane_box [spare_lane_box $::spare_lane_percentile]
  puts [format "spares: lane array box %.1f %.1f %.1f %.1f um" {*}[lmap v $lane_box {expr {$v / double($dbu)}}]]

  # Count the groups: a share of the cells, rounded to whole groups
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  set group_size [expr {[llength $::spare_group_cells] / 2}]
  set groups [expr {max(1, int(round($::spare_share * $cells / $group_size)))}]
  puts "spares: $cells cells, $groups groups of $group_size for about [expr {$::spare_share * 100}]%"

  # Candidate points on a lattice over the core, clear of what is kept out
  set edge [expr {round($::spare_edge_clearance * $dbu)}]
  set clear [expr {round($::spare_macro_clearance * $dbu)}]
  set x_low [expr {[$core xMin] + $edge}]
  set x_high [expr {[$core xMax] - $edge}]
  set y_low [expr {[$core yMin] + $edge}]
  set y_high [expr {[$core yMax] - $edge}]
  set step [expr {round($::spare_lattice * $dbu)}]
  set candidates {}
  set row 0
  for {set y $y_low} {$y <= $y_high} {incr y $step} {
    set points {}
    for {set x $x_low} {$x <= $x_high} {incr x $step} {
      set free 1
      foreach box $keep_out {
        if {[spare_inside $x $y $box $clear]} {
          set free 0
          break
        }
      }
      if {$free && ![spare_inside $x $y $lane_box 0]} {
        lappend points [list $x $y]
      }
    }
    # serpentine, so that taking every k-th point spreads the groups
    if {$row % 2} {
      set points [lreverse $points]
    }
    lappend candidates {*}$points
    incr row
  }
  if {[llength $candidates] < $groups} {
    error "spares: [llength $candidates] free lattice points for $groups groups; make the lattice finer"
  }
  set chosen {}
  for {set k 0} {$k < $groups} {incr k} {
    lappend chosen [lindex $candidates [expr {int(($k + 0.5) * [llength $candidates] / $groups)}]]
  }

  # Build each group in a row from its point
  set clk_net [[$block findBTerm clk] getNet]
  set scan_en [[$block findBTerm scan_en] getNet]
  set added 0
  set k 0
  foreach point $chosen {
    lassign $point x y
    set prefix [format "spare_%02d" $k]
    set tie_net ""
    foreach {role master_name} $::spare_group_cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master "${prefix}_$role"]
      # Connect the cell, with every gate input and flop D on the tie net
      if {$role eq "tie"} {
        set tie_net [odb::dbNet_create $block "${prefix}_tie_lo"]
        [$inst findITerm L] connect $tie_net
      } elseif {[string match SDFH* $master_name]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clk_net
        [$inst findITerm SE] connect $scan_en
        # SI loops from the flop's own QN until the chains are stitched, as the swapped flops' do
        set qn [odb::dbNet_create $block "${prefix}_${role}_qn"]
        [$inst findITerm QN] connect $qn
        [$inst findITerm SI] connect $qn
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      # Keep gates and tie cells from repair but leave the flops free, since a kept flop stops
      # the tree builder.
      if {![string match SDFH* $master_name]} {
        $inst setDoNotTouch 1
      }
      set x [expr {$x + [$master getWidth]}]
      incr added
    }
    [$block findNet "${prefix}_tie_lo"] setDoNotTouch 1
    puts [format "spares: group %s at %.2f %.2f um" $prefix [expr {[lindex $point 0] / double($dbu)}] \
      [expr {[lindex $point 1] / double($dbu)}]]
    incr k
  }
  global_connect
  puts "spares: $added spare cells in $groups groups"
}
