# Clock tree

source flow/settings.tcl
load_stage 6_dplace.odb {ss ff}
read_sdc_strict $sdc_func
set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set clock_net [[$block findBTerm clk] getNet]

# Take the SRAM clock pins off clk
# The tree builder would put them on a macro tree of their own, whose arrivals spread wider than
# the skew limit, so they are hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "cts: [$inst getName]/clk is not on [$clock_net getName]"
  }
  $pin disconnect
  lappend sram_pins $pin
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off [$clock_net getName]"

# Estimate clock wires on M5
set_wire_rc -clock -layer $clock_wire_layer

# Build the trees of clk and pclk
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew

# Find the buffers that drive registers on clk with no clock gate between
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ungated {inst root} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq $root} {
      return 1
    }
    set inst [driver_of $net]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
    continue
  }
  set drives_register 0
  foreach iterm [$out getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_register 1
      break
    }
  }
  if {$drives_register && [ungated $inst $clock_net]} {
    lappend leaves $inst
  }
}
puts "cts: [llength $leaves] ungated leaf buffers on [$clock_net getName]"
if {![llength $leaves]} {
  error "cts: no ungated leaf buffer found for the SRAM clock pins"
}

# Hang each SRAM clock pin on a buffer of its own, fed from the net that drives the parent of the
# nearest ungated leaf buffer
# The SRAM is then clocked one stage ahead of the registers around it. That gives its inputs room
# for their 50 ps hold time, and its read data, which leaves 218 ps after the clock, time to spare.
set index 0
set sram_feeds {}
foreach pin $sram_pins {
  set inst [$pin getInst]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set leaf_feed [[$nearest findITerm A] getNet]
  set feed $leaf_feed
  set parent [driver_of $leaf_feed]
  if {$parent ne "" && [string match BUF* [[$parent getMaster] getName]]} {
    set feed [[$parent findITerm A] getNet]
  }

  # Place the buffer in the channel beside the pin, on the side away from the macro
  set macro_box [$inst getBBox]
  set side [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -1 : 1}]
  set master [$nearest getMaster]
  set x [expr {round($pin_x + $side * ($sram_clock_offset * $dbu + ($side < 0 ? [$master getWidth] : 0)))}]
  set y [expr {round($pin_y - [$master getHeight] / 2)}]

  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clk_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set sram_feeds [$buffer getName] [list $leaf_feed [get_full_name [get_pins "[$inst getName]/clk"]]]
  puts [format "cts: %s/clk on clkbuf_sram_%d beside %s (%.1f um away), fed by %s" [$inst getName] $index \
    [$nearest getName] [expr {$best / $dbu}] [$feed getName]]
  incr index
}
global_connect

# Keep each clock's root buffer within the port cell bound of its pin
source flow/port_cells.tcl
place_clock_roots $port_cell_reach {clk pclk}

# Legalize the tree and the SRAM clock buffers
detailed_placement
check_placement

# Time with the tree, and move the port budgets with it
set ::clock_tree_built 1
read_sdc_strict $sdc_func
estimate_parasitics -placement

# Move an SRAM that leads the earliest register by too much down to its leaf's input net
# Branches of the tree differ in depth, so a parent's net can come a whole stage earlier than the rest.
set arrivals [clock_arrivals ss]
set first_register [lindex [lsearch -exact -inline -index 2 $arrivals 0] 0]
set moved 0
dict for {name entry} $sram_feeds {
  lassign $entry leaf_feed pin_name
  set arrival [lindex [lsearch -exact -inline -index 1 $arrivals $pin_name] 0]
  if {$arrival < $first_register - $sram_clock_lead} {
    set pin [[$block findInst $name] findITerm A]
    $pin disconnect
    $pin connect $leaf_feed
    puts [format "cts: %s at %.1f ps, over %d ps ahead of the first register at %.1f ps, moved to %s" \
      $pin_name $arrival $sram_clock_lead $first_register [$leaf_feed getName]]
    incr moved
  }
}
puts "cts: $moved SRAM clock buffers moved to their leaf's input net"
estimate_parasitics -placement

save_stage 7_tree.odb
