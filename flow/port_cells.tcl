# Port cells at their pins

# The clock ports get their first cell from the tree builder, which places it at the pin.
set port_cell_skip {clk pclk VDD VSS}

# Find the edge that a port's pin lies on
proc pin_edge {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  error "port_cells: [$bterm getName] is not on the die edge"
}

# List the cells on a port's net: the loads of an input, the driver of an output
proc port_net_cells {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set cells {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($input && [$iterm isInputSignal]) || (!$input && [$iterm isOutputSignal])} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# Give an input that drives several cells a buffer of its own
# buffer_ports leaves out the inputs that case analysis holds, and the scan_en tree hangs its
# first level straight on the port. The new net takes the port's loads and stays open to repair,
# which must buffer it for slew. The buffer and the port's own net are kept from repair, which
# takes buffers off nets that case analysis holds.
proc buffer_port_input {bterm master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set name [$bterm getName]
  set bare [regsub -all {[^A-Za-z0-9_]} $name _]
  set buffer [odb::dbInst_create $block $master "port_buf_$bare"]
  set fresh [odb::dbNet_create $block "port_buf_${bare}_net"]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set inst [$iterm getInst]
      set inst_kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $fresh
      $inst setDoNotTouch $inst_kept
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $fresh
  $net setDoNotTouch 1
  $buffer setDoNotTouch 1
  return $buffer
}

# Collect the occupied stretches of each row from fixed cells and macros
proc row_occupancy {} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set occupied [dict create]
  foreach row $rows {
    dict set occupied $row {}
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach row $rows {
    set rbox [$row getBBox]
    set stretches {}
    foreach box $boxes {
      if {[$box yMin] < [$rbox yMax] && [$box yMax] > [$rbox yMin] && [$box xMin] < [$rbox xMax] && [$box xMax] > [$rbox xMin]} {
        lappend stretches [list [$box xMin] [$box xMax]]
      }
    }
    dict set occupied $row $stretches
  }
  return $occupied
}

# Find the free site of a row nearest to a point along the row, for a cell of a width
proc free_site {row stretches width along} {
  set rbox [$row getBBox]
  set origin [lindex [$row getOrigin] 0]
  set step [[$row getSite] getWidth]
  set low [$rbox xMin]
  set high [expr {[$rbox xMax] - $width}]
  set candidates [list $along]
  foreach stretch $stretches {
    lassign $stretch x1 x2
    lappend candidates $x2 [expr {$x1 - $width}]
  }
  set best ""
  foreach x $candidates {
    foreach snapped [list [expr {$origin + int(floor(double($x - $origin) / $step)) * $step}] \
                          [expr {$origin + int(ceil(double($x - $origin) / $step)) * $step}]] {
      if {$snapped < $low || $snapped > $high} {
        continue
      }
      set clear 1
      foreach stretch $stretches {
        lassign $stretch x1 x2
        if {$snapped < $x2 && $snapped + $width > $x1} {
          set clear 0
          break
        }
      }
      if {$clear && ($best eq "" || abs($snapped - $along) < abs($best - $along))} {
        set best $snapped
      }
    }
  }
  return $best
}

# Distance from a point to a box, in database units
proc box_distance {x y x1 y1 x2 y2} {
  expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}
}

# Find the free site nearest a point for a cell, among the rows within reach of the point
# Returns the distance, the row and the site's x, or nothing.
proc nearest_free_site {x y cell rows occupied reach} {
  set width [[$cell getMaster] getWidth]
  set height [[$cell getMaster] getHeight]
  set best ""
  foreach row $rows {
    set rbox [$row getBBox]
    if {[box_distance $x $y [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax]] > $reach} {
      continue
    }
    set along [expr {$x - $width / 2}]
    set site [free_site $row [dict get $occupied $row] $width $along]
    if {$site eq ""} {
      continue
    }
    set distance [box_distance $x $y $site [$rbox yMin] [expr {$site + $width}] [expr {[$rbox yMin] + $height}]]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $site]
    }
  }
  return $best
}

# Move the root buffer of each clock port that the tree builder left beyond the port cell bound
# to the free site nearest its pin, and fix it there. The builder puts the root at the pin where
# the sites there are free; a root within the bound stays where the builder put it.
proc place_clock_roots {reach clocks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set occupied [row_occupancy]
  set rows [$block getRows]
  set moved 0
  foreach name $clocks {
    set bterm [$block findBTerm $name]
    set cells [port_net_cells $bterm]
    if {[llength $cells] != 1} {
      error "port_cells: clock port $name has [llength $cells] cells on its net, not its root buffer alone"
    }
    set cell [lindex $cells 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set cbox [$cell getBBox]
    set distance [box_distance $x $y [$cbox xMin] [$cbox yMin] [$cbox xMax] [$cbox yMax]]
    if {$distance <= $reach} {
      puts [format "port_cells: %s's root %s is %.3f um from its pin" $name [$cell getName] [expr {$distance / double($dbu)}]]
      continue
    }
    set best [nearest_free_site $x $y $cell $rows $occupied $reach]
    if {$best eq "" || [lindex $best 0] > $reach} {
      error "port_cells: no free site within [expr {$reach / double($dbu)}] um of clock port $name"
    }
    lassign $best to row site
    $cell setOrient [$row getOrient]
    $cell setLocation $site [[$row getBBox] yMin]
    $cell setPlacementStatus FIRM
    dict lappend occupied $row [list $site [expr {$site + [[$cell getMaster] getWidth]}]]
    puts [format "port_cells: %s's root %s moved from %.3f to %.3f um from its pin" $name [$cell getName] \
      [expr {$distance / double($dbu)}] [expr {$to / double($dbu)}]]
    incr moved
  }
  return $moved
}

# Place each port's cell on the free site nearest its pin, and fix it there
# Every port cell is placed again from scratch, in order along each edge, so the result does not
# depend on where an earlier stage left them. Rows within the reach of the pin are tried, the
# nearest first. A cell that finds no site stops the flow.
proc place_port_cells {reach {skip_patterns {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set skipped [expr {$name in $::port_cell_skip}]
    foreach pattern $skip_patterns {
      set skipped [expr {$skipped || [string match $pattern $name]}]
    }
    if {$skipped} {
      continue
    }
    set cells [port_net_cells $bterm]
    if {[llength $cells] == 0} {
      continue
    }
    if {[llength $cells] > 1} {
      error "port_cells: [$bterm getName] has [llength $cells] cells on its net"
    }
    set cell [lindex $cells 0]
    $cell setPlacementStatus PLACED
    lappend ports [list $bterm $cell]
  }

  set occupied [row_occupancy]
  set rows [$block getRows]
  set count 0
  set worst 0
  foreach edge {west east south north} {
    set along_edge {}
    foreach entry $ports {
      lassign $entry bterm cell
      if {[pin_edge $bterm] eq $edge} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend along_edge [list [expr {$edge in {west east} ? $y : $x}] $x $y $bterm $cell]
      }
    }
    foreach entry [lsort -integer -index 0 $along_edge] {
      lassign $entry - x y bterm cell
      set width [[$cell getMaster] getWidth]
      set best [nearest_free_site $x $y $cell $rows $occupied $reach]
      if {$best eq "" || [lindex $best 0] > $reach} {
        error "port_cells: no free site within [expr {$reach / double($dbu)}] um of [$bterm getName]"
      }
      lassign $best distance row site
      $cell setOrient [$row getOrient]
      $cell setLocation $site [[$row getBBox] yMin]
      $cell setPlacementStatus FIRM
      $cell setDoNotTouch 1
      dict lappend occupied $row [list $site [expr {$site + $width}]]
      set worst [expr {max($worst, $distance)}]
      incr count
    }
  }
  puts [format "port_cells: %d port cells fixed at their pins, the farthest %.3f um from its pin" \
    $count [expr {$worst / double($dbu)}]]
}
