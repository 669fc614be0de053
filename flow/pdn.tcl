# Power grid

source flow/settings.tcl
load_stage 1_floorplan.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $dbu}]
set core_y [expr {[$core yMin] / $dbu}]

# Connect supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the bump table
set bumps {}
set table [open $bump_table]
gets $table
while {[gets $table line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] x y net pad
  lappend bumps [list $x $y $net $pad]
}
close $table
puts "pdn: [llength $bumps] bumps in $bump_table"

# Check the table against the bump lattice of this die
set expected {}
for {set row 0} {$bump_pitch / 2.0 + $row * $bump_pitch < $die_height} {incr row} {
  for {set column 0} {$bump_pitch / 2.0 + $column * $bump_pitch < $die_width} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    lappend expected [format "%.1f,%.1f,%s" [expr {$bump_pitch / 2.0 + $column * $bump_pitch}] \
      [expr {$bump_pitch / 2.0 + $row * $bump_pitch}] $net]
  }
}
set listed [lmap bump $bumps {format "%.1f,%.1f,%s" {*}[lrange $bump 0 2]}]
if {[lsort $listed] ne [lsort $expected]} {
  error "pdn: $bump_table does not match the die; expected x,y,net: [join $expected { }]"
}

# Phase the top straps so that each pad covers two straps of its own net
# The offset places a strap's centre line, counted from the core corner.
set quarter [expr {$top_pitch / 4.0}]
set first_bump [expr {$bump_pitch / 2.0}]
set m9_offset [expr {fmod($first_bump + $quarter - $core_x + 10.0 * $top_pitch, $top_pitch)}]
set m8_offset [expr {fmod($first_bump + $quarter - $core_y + 10.0 * $top_pitch, $top_pitch)}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $top_pitch -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch -offset $m9_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Macro grid: M5 straps over the M4 supply pins
# Keep its halo inside the row cut, or the rails beside a macro lose their vias.
define_pdn_grid -name macros -macro -cells [list $hold_master $staging_master] -halo $macro_grid_halo -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -dont_add_pins

# Collect the M9 straps of each net
set m9_straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend m9_straps $name [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
          [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
}

# Make a supply pin on each own-net strap under each pad, and IR sources along it
set terms [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  dict set terms $name $bterm
}
set m9 [[ord::get_db_tech] findLayer M9]
set sources [dict create VDD {} VSS {}]
foreach bump $bumps {
  lassign $bump x y net pad
  set px1 [expr {$x - $pad / 2.0}]
  set px2 [expr {$x + $pad / 2.0}]
  set py1 [expr {max(0.0, $y - $pad / 2.0)}]
  set py2 [expr {min($die_height, $y + $pad / 2.0)}]
  set covered 0
  foreach strap [dict get $m9_straps $net] {
    lassign $strap sx1 sy1 sx2 sy2
    if {$sx1 < $px1 || $sx2 > $px2 || $sy1 > $py1 || $sy2 < $py2} {
      continue
    }
    set bpin [odb::dbBPin_create [dict get $terms $net]]
    odb::dbBox_create $bpin $m9 [expr {round($sx1 * $dbu)}] [expr {round($py1 * $dbu)}] \
      [expr {round($sx2 * $dbu)}] [expr {round($py2 * $dbu)}]
    $bpin setPlacementStatus FIRM
    set centre [expr {($sx1 + $sx2) / 2.0}]
    for {set along [expr {$py1 + 1.0}]} {$along < $py2} {set along [expr {$along + 2.0}]} {
      dict lappend sources $net [list $centre $along]
    }
    incr covered
  }
  puts [format "pdn: bump %6.1f %6.1f %s covers %d straps" $x $y $net $covered]
  if {$covered < 2} {
    error "pdn: the pad at $x $y covers fewer than two $net straps"
  }
}

# Write the IR sources for signoff, and as voltage sources for the IR estimate
set out [open $layout_dir/power_sources.toml w]
puts $out "# Generated by flow/pdn.tcl from $bump_table and the grid"
puts $out "\[power\]"
foreach name {VDD VSS} {
  set points [lmap point [dict get $sources $name] {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $out "sources.$name = \[[join $points {, }]\]"
  set csv [open $layout_dir/ir_sources_$name.csv w]
  foreach point [dict get $sources $name] {
    puts $csv [format "%.3f,%.3f,%.3f,%.3f" {*}$point $top_width [expr {$name eq "VDD" ? $supply_voltage : 0.0}]]
  }
  close $csv
}
close $out
puts "pdn: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS sources in $layout_dir/power_sources.toml"

# Check both nets and every macro supply pin
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name -error_file $report_dir/pdn_$name.rpt} message]} {
    error "pdn: check_power_grid failed on $name: $message"
  }
}
set missing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
      lappend missing "[$inst getName]/$name (net)"
      continue
    }
    set vias 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach via [$swire getWires] {
        if {![$via isVia] || [$via xMin] < [$box xMin] || [$via xMax] > [$box xMax]
            || [$via yMin] < [$box yMin] || [$via yMax] > [$box yMax]} {
          continue
        }
        set definition [$via getBlockVia]
        if {$definition eq "NULL"} {
          set definition [$via getTechVia]
        }
        if {[[$definition getBottomLayer] getName] eq "M4"} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend missing "[$inst getName]/$name (no via)"
    }
  }
}
if {[llength $missing]} {
  error "pdn: macro supply pins not on the grid: $missing"
}
puts "pdn: VDD and VSS pass check_power_grid, every macro supply pin has vias"

save_stage 2_pdn.odb
