# Pin access top

set tech_lef $::env(TECH_LEF)
set abstract $::env(ABSTRACT_LEF)
set out_dir $::env(ACCESS_DIR)
set routed_def $out_dir/access_top.def
set top kelvin_aru_access
set instance u_block
set started [clock milliseconds]

proc elapsed {} {
  format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# Read the technology LEF and the abstract alone, as the top level will
read_lef $tech_lef
read_lef $abstract

# Draw a corner of the routed top and stop, in a session that can draw
# Only the pin layers are shown, since the obstruction of every layer covers the whole block.
if {[info exists ::env(PICTURE)]} {
  read_def $routed_def
  foreach layer {M1 M2 M3 M6 M7 M8 M9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  add_label -position {1 1} -anchor "bottom left" -color white -size 12 $::env(PICTURE_TITLE)
  save_image -area [list 0 0 $::env(PICTURE_SIZE) $::env(PICTURE_SIZE)] -width 700 $::env(PICTURE)
  puts "access_top: wrote $::env(PICTURE)"
  return
}

# Link the top
read_verilog $::env(TOP_NETLIST)
link_design $top
file mkdir $out_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst $instance]
set master [$inst getMaster]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]

# Size the die around the block
# The margin is a whole number of M4 and M5 pitches (0.048 um), so that the top's tracks on
# both pin layers run through the centres of the block's pins.
set margin 24.0
set die_width [expr {$block_width + 2.0 * $margin}]
set die_height [expr {$block_height + 2.0 * $margin}]
$block setDieArea [odb::new_Rect 0 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
puts [format "access_top: die %.3f x %.3f um, block %.3f x %.3f um at (%.3f, %.3f)" \
  $die_width $die_height $block_width $block_height $margin $margin]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Fix the block in place
# The top has no rows, so the block is placed in the database and not by the macro placer.
# The database calls the DEF's FIXED status FIRM.
$inst setOrient R0
$inst setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus "FIRM"

# Put each port on the die edge that its block pin faces, on the pin's layer and track
set counts [dict create west 0 east 0 south 0 north 0]
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    error "access_top: block pin $name has no net to one port"
  }
  set shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {[llength $shapes] != 1} {
    error "access_top: block pin $name has [llength $shapes] shapes, expected one"
  }
  set shape [lindex $shapes 0]
  set layer [[$shape getTechLayer] getName]
  set x1 [expr {[$shape xMin] / double($dbu)}]
  set y1 [expr {[$shape yMin] / double($dbu)}]
  set x2 [expr {[$shape xMax] / double($dbu)}]
  set y2 [expr {[$shape yMax] / double($dbu)}]
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]

  # Take the nearest edge, so that a pin set back from the edge is still routed to and judged
  set gaps [dict create west $x1 east [expr {$block_width - $x2}] south $y1 north [expr {$block_height - $y2}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  if {[dict get $gaps $edge] > 0.0005} {
    puts [format "access_top: pin %s lies %.3f um inside the %s edge" $name [dict get $gaps $edge] $edge]
  }
  switch $edge {
    west  {set location [list [expr {$width / 2.0}] [expr {$margin + ($y1 + $y2) / 2.0}]]}
    east  {set location [list [expr {$die_width - $width / 2.0}] [expr {$margin + ($y1 + $y2) / 2.0}]]}
    south {set location [list [expr {$margin + ($x1 + $x2) / 2.0}] [expr {$height / 2.0}]]}
    north {set location [list [expr {$margin + ($x1 + $x2) / 2.0}] [expr {$die_height - $height / 2.0}]]}
  }
  place_pin -pin_name [[lindex [$net getBTerms] 0] getName] -layer $layer -location $location \
    -pin_size [list $width $height]
  dict incr counts $edge
}
puts "access_top: ports placed, [join [lmap {edge count} $counts {format "%s %d" $edge $count}] {, }]"
puts "access_top: floorplan done at [elapsed] s"

# Route on the block's signal layers
set_routing_layers -signal M2-M7
global_route -verbose
puts "access_top: global route done at [elapsed] s"

set drc_report $out_dir/access_drc.rpt
file delete -force $drc_report
tee -variable route_log [list detailed_route -output_drc $drc_report -verbose 1]
puts "access_top: detailed route done at [elapsed] s"
write_def $routed_def

# Count the router's violations, from its log and its report
set totals [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {![llength $totals] || ![file exists $drc_report]} {
  error "access_top: the router gave no violation count or no report"
}
set violations [lindex $totals end]
set reported [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
puts "access_top: $violations violations after detailed routing, $reported in $drc_report"

# Count the nets without wire
set nets [$block getNets]
set unrouted {}
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "access_top: [llength $nets] nets, [expr {[llength $nets] - [llength $unrouted]}] routed"
foreach name [lrange $unrouted 0 19] {
  puts "access_top: unrouted $name"
}

# Check that each wire joins its port to its block pin
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set joined [catch {
  exec $python [file join [file dirname [info script]] access_top.py] check --lef $abstract --tech-lef $tech_lef \
    --def $routed_def --instance $instance 2>@1
} check_log]
puts $check_log

puts "access_top: run time [elapsed] s"
if {$violations || $reported || [llength $unrouted] || $joined} {
  error "access_top: FAIL"
}
puts "access_top: PASS"
