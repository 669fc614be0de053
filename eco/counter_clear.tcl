# Counter clear ECO

source flow/settings.tcl
source eco/patch.tcl
load_stage 9_eco.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Record the frozen layout's cells
set start [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
puts "eco1: [dict size $start] cells in the frozen layout, fillers aside"

# Add the patch
remove_fillers
global_route -start_incremental
lassign [apply_counter_patch [env_or PATCH_TABLE eco/counter_clear.tsv]] placed tapped rewired
set added [lmap entry $placed {lindex $entry 0}]

# Start each new cell on its point, so that legalization puts it on the nearest free site
foreach entry $placed {
  lassign $entry inst x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone, with every frozen cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Stop if a frozen cell moved, changed or left
set moved 0
dict for {name cell} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $cell} {
    puts "eco1: frozen cell $name moved or changed"
    incr moved
  }
}
if {$moved} {
  error "eco1: $moved frozen cells moved or changed"
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco1: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Remove the wires of the nets that lost a pin, and route them again
# A net that only gains an input keeps its wires and gets a branch to the new pin, since routing
# it again would move its whole tree and the delay of every path through it.
set cleared 0
foreach net $rewired {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco1: [llength $added] cells added, [llength $tapped] nets tapped, [llength $rewired] nets rewired or new, $cleared wires removed"
global_route -end_incremental

# Route with every other net held
# The router may move routed nets to make way for new wires. Without a hold it shifted a
# neighbour's pin access and ran a new wire beside a scan net behind a weak register output,
# which then lost 3.4 ps (runs/clear-1.rst). The router's own hold comes from ECO_ROUTE_SETUP.
proc held_route_options {nets} {
  return {}
}
if {[env_or ECO_ROUTE_SETUP ""] ne ""} {
  source $::env(ECO_ROUTE_SETUP)
}
set rewired_names [lmap net $rewired {$net getName}]
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $rewired_names} {
    lappend held [$net getName]
  }
}
puts "eco1: [llength $held] routed nets held"
set drc_report $report_dir/eco1_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 \
  {*}[held_route_options $held]

# Fill and connect the supply again
filler_placement $filler_cells
global_connect
check_placement

# Count what the router left
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
puts "eco1: $violations router violations left, listed in $drc_report"

report_design_area
save_stage 10_eco1.odb
