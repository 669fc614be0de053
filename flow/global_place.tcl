# Global placement

source flow/settings.tcl
load_stage 3_scan.odb
read_sdc_strict $sdc_func
set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Buffer every switching port, so that each port has a cell of its own at the pin
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Keep the nets between the ports and their buffers from repair
# Timing repair in placement folded the dma_valid buffer into its own rebuffering and later
# removed it, which left the port driving logic directly. The clock nets stay free for the tree,
# the scan nets for stitching and the supplies for their own connections.
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk pclk scan_en VDD VSS} || [string match scan_* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net ne ""} {
    set_dont_touch $net
  }
}

# Fix the port buffers at their pins before the placer places the logic behind them
# The scan ports get their cells at stitching, and test_mode, which case analysis keeps from
# buffer_ports, gets a buffer here.
source flow/port_cells.tcl
buffer_port_input [$block findBTerm test_mode] [[ord::get_db] findMaster $port_buffer]
place_port_cells $port_cell_reach {scan_en scan_in* scan_out*}

# Place cells
global_placement -timing_driven -routability_driven -density $place_density

# Join the supply pins of the port buffers and the placer's repairs
global_connect

# Check for unconstrained endpoints
tee -variable text { check_setup -verbose -unconstrained_endpoints }
if {[regexp -nocase {unconstrained endpoints} $text]} {
  error "global_place: unconstrained endpoints"
}
puts "global_place: no unconstrained endpoints"

# Check macros: inside the die, on the grids, apart, R0 or MY
set die [$block getDieArea]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set m4_pitch [expr {round(0.048 * $dbu)}]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "$name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {[$box yMin] % $m4_pitch} {
    lappend problems "$name has its pins off the M4 tracks"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name is oriented [$inst getOrient]"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "$name is not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $problems]} {
  error "global_place: illegal macros: [join $problems {; }]"
}
puts "global_place: [llength $macros] macros legal"

# Check that every supply pin is on its net
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "global_place: [llength $open] supply pins off their net, such as [lrange $open 0 9]"
}
puts "global_place: every supply pin is on VDD or VSS"

save_stage 4_gplace.odb
