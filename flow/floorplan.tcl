# Floorplan

source flow/settings.tcl

read_libraries
read_verilog $netlist
link_design $top
read_sdc_strict $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core from the target utilization
set needed [expr {$cell_area * $scan_and_tap_allowance + $macro_area}]
set core_target [expr {$needed / $utilization}]
set m $core_margin
set height [expr {(5.0 * $m + sqrt(25.0 * $m * $m - 6.0 * (4.0 * $m * $m - $core_target))) / 3.0}]

# Round the die up to whole row pairs so that both sides stay on the site grid
set pairs [expr {int(ceil(($height - 2.0 * $m) / (2.0 * $row_height)))}]

# Keep the outline frozen at RTL freeze, and stop if the cells no longer fit at the target
if {[info exists frozen_row_pairs]} {
  puts "floorplan: outline frozen at $frozen_row_pairs row pairs, the netlist alone asks for $pairs"
  if {$pairs > $frozen_row_pairs + $frozen_pairs_over} {
    error "floorplan: the netlist needs $pairs row pairs at [expr {$utilization * 100}]%, over the frozen $frozen_row_pairs"
  }
  set pairs $frozen_row_pairs
}
set die_height [expr {2.0 * $m + $pairs * 2.0 * $row_height}]
set die_width [expr {$die_aspect * $die_height}]
set core_width [expr {$die_width - 2.0 * $m}]
set core_height [expr {$die_height - 2.0 * $m}]
set core_area [expr {$core_width * $core_height}]

puts "floorplan: standard cells [format %.1f $cell_area] um2 x $scan_and_tap_allowance = [format %.1f [expr {$cell_area * $scan_and_tap_allowance}]] um2"
puts "floorplan: macros [format %.1f $macro_area] um2, together [format %.1f $needed] um2"
puts "floorplan: core at [expr {$utilization * 100}]% needs [format %.1f $core_target] um2"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um (3:2), core [format %.3f $core_width] x [format %.3f $core_height] um"
puts "floorplan: core [format %.1f $core_area] um2, planned utilization [format %.2f [expr {100.0 * $needed / $core_area}]]%"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform/openRoad/make_tracks.tcl

# Collect macros by role
proc macros_of {master pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}
}

set hold [macros_of $hold_master *]
set signature [macros_of $signature_master $signature_pattern]
set staging {}
foreach inst [macros_of $staging_master $staging_pattern] {
  if {$inst ni $signature} {
    lappend staging $inst
  }
}
puts "floorplan: [llength $hold] hold, [llength $staging] staging, [llength $signature] signature macros"
if {[llength $hold] != 4 || [llength $staging] != 8 || [llength $signature] != 2} {
  error "floorplan: expected 4 hold, 8 staging and 2 signature macros"
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 14} {
  error "floorplan: $macro_count macros in the netlist, 14 expected"
}

# Split staging into its two banks by their chip-enable nets
proc bank_rows {macros} {
  set banks [dict create]
  foreach inst $macros {
    set net [[$inst findITerm ce_in] getNet]
    dict lappend banks [expr {$net eq "NULL" ? "none" : [$net getName]}] $inst
  }
  if {[dict size $banks] == 2 && [llength [lindex [dict values $banks] 0]] == 4} {
    return [dict values $banks]
  }
  puts "floorplan: staging banks not told apart by ce_in, rows follow name order"
  return [list [lrange $macros 0 3] [lrange $macros 4 7]]
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# Place a row of mirrored pairs, pins facing each pair's channel
# Pairs stand back to back with a gap, since the macros' M4 pins and obstructions reach their
# edges and break the spacing rule where two macros abut.
proc place_pairs {macros x y channel} {
  set width [expr {[[[lindex $macros 0] getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set placed {}
  foreach {left right} $macros {
    set x [snap_up $x $::site_width]
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
    set x [snap_up [expr {$x + $width + $channel}] $::site_width]
    place_macro -macro_name [$right getName] -location [list $x $y] -orientation R0 -exact
    set east [expr {$x + $width}]
    set x [expr {$east + $::macro_back_gap}]
    lappend placed $left $right
  }
  foreach inst $placed {
    $inst setPlacementStatus FIRM
  }
  return $east
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]
}

set core_left $m
set core_right [expr {$die_width - $m}]
set core_bottom $m
set core_top [expr {$die_height - $m}]

# Place hold macros northwest, flush with the north edge
lassign [macro_size [lindex $hold 0]] hold_width hold_height
set hold_y [snap_down [expr {$core_top - $hold_height}] $macro_y_grid]
set hold_east [place_pairs $hold [expr {$core_left + $hold_west_gap}] $hold_y $hold_channel]

# Place signature macros northeast, flush with the north edge
lassign [macro_size [lindex $signature 0]] signature_width signature_height
set signature_y [snap_down [expr {$core_top - $signature_height}] $macro_y_grid]
set signature_west [snap_down [expr {$core_right - $signature_east_gap - 2.0 * $signature_width - $signature_channel}] $site_width]
place_pairs $signature $signature_west $signature_y $signature_channel

# Place staging south-centre in two rows above the DMA band
lassign [macro_size [lindex $staging 0]] staging_width staging_height
set staging_span [expr {4.0 * $staging_width + 2.0 * $staging_channel + $macro_back_gap}]
set staging_west [snap_down [expr {($core_left + $core_right - $staging_span) / 2.0}] $site_width]
set staging_y [snap_up [expr {$core_bottom + $dma_band}] $macro_y_grid]
set row_y $staging_y
foreach row [bank_rows $staging] {
  place_pairs $row $staging_west $row_y $staging_channel
  set row_y [expr {$row_y + $staging_height + $macro_row_gap}]
}

# Report macro placement
foreach inst [concat $hold $staging $signature] {
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-16s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Add soft blockages over each channel and its mouths, one per channel over stacked rows
proc block_channels {macros} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set channels [dict create]
  foreach {left right} $macros {
    set a [$left getBBox]
    set b [$right getBBox]
    set key [list [$a xMax] [$b xMin]]
    if {[dict exists $channels $key]} {
      lassign [dict get $channels $key] low high
      dict set channels $key [list [expr {min($low, [$a yMin])}] [expr {max($high, [$a yMax])}]]
    } else {
      dict set channels $key [list [$a yMin] [$a yMax]]
    }
  }
  dict for {key span} $channels {
    lassign $key x1 x2
    lassign $span y1 y2
    set region [list [expr {$x1 / $dbu}] [expr {max($::core_bottom, $y1 / $dbu - $::channel_mouth)}] \
      [expr {$x2 / $dbu}] [expr {min($::core_top, $y2 / $dbu + $::channel_mouth)}]]
    create_blockage -region $region -soft
    puts [format "floorplan: soft blockage %.3f %.3f %.3f %.3f" {*}$region]
  }
}
block_channels [concat $hold $signature [concat {*}[bank_rows $staging]]]

# Place one pin on an edge, centred on a track of the edge's layer
# M4 and M5 tracks lie 12 nm off the die corner on a 48 nm pitch.
proc place_edge_pin {port edge along} {
  set track [expr {[snap_down [expr {$along - 0.012}] 0.048] + 0.012}]
  set inset [expr {$::pin_length / 2.0}]
  switch $edge {
    west  { set layer $::horizontal_pin_layer; set location [list $inset $track]; set size [list $::pin_length $::pin_width] }
    east  { set layer $::horizontal_pin_layer; set location [list [expr {$::die_width - $inset}] $track]; set size [list $::pin_length $::pin_width] }
    south { set layer $::vertical_pin_layer; set location [list $track $inset]; set size [list $::pin_width $::pin_length] }
    north { set layer $::vertical_pin_layer; set location [list $track [expr {$::die_height - $inset}]]; set size [list $::pin_width $::pin_length] }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size
}

# Spread a list of ports evenly along one edge, in the given order
proc spread_pins {ports edge from to} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    place_edge_pin $port $edge $along
    incr index
  }
}

# List the ports that match each pattern in turn, buses in bit order
proc ports_like {patterns} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
  set found {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lsearch -all -inline -glob $names $pattern]] {
      if {$name ni $found && $name ni {VDD VSS}} {
        lappend found $name
      }
    }
  }
  return $found
}

# Place the clock and reset at the southwest corner
foreach port $corner_pins x $corner_pin_x {
  place_edge_pin $port south $x
}

# Place upstream pins on the west edge, bit 0 at the south
set span_low [expr {$core_bottom + 0.1 * $core_height}]
set span_high [expr {$core_top - 0.1 * $core_height}]
spread_pins [ports_like {up_data* up_chunk* up_last up_valid up_*}] west $span_low $span_high

# Place downstream pins on the east edge in the same order
spread_pins [ports_like {dn_data* dn_chunk* dn_last dn_valid dn_*}] east $span_low $span_high

# Place DMA pins under the staging macros
set staging_box [list 1e9 -1e9]
foreach inst $staging {
  set box [$inst getBBox]
  lset staging_box 0 [expr {min([lindex $staging_box 0], [$box xMin] / double($dbu))}]
  lset staging_box 1 [expr {max([lindex $staging_box 1], [$box xMax] / double($dbu))}]
}
spread_pins [ports_like {dma_data* dma_*}] south {*}$staging_box

# Place scan, APB and event pins on the north edge between hold and signature macros
set north_ports [ports_like {scan_en test_mode scan_in* scan_out* pclk presetn apb_* evt_*}]
spread_pins $north_ports north [expr {$hold_east + 1.0}] [expr {$signature_west - 1.0}]

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: [lrange $unplaced 0 20]"
}
puts "floorplan: [llength [$block getBTerms]] pins placed"

# Insert taps, with rows cut around the macros by the halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan.odb
