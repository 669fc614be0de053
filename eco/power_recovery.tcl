# Power recovery by threshold swap

source flow/settings.tcl

# Floors in ps: release 1.2's sign-off figures (setup +33.4, hold +8.8) and a guard of 2 ps for the
# difference between this timer and sign-off's (doc/power_recovery.rst)
set setup_floor [env_or SETUP_FLOOR 35.4]
set hold_floor [env_or HOLD_FLOOR 10.8]
foreach name {ODB_IN SPEF_IN ODB_OUT SWAPS_OUT} {
  if {[env_or $name ""] eq ""} {
    error "power_recovery: $name is not set"
  }
}
if {"RVT" ni $cell_flavors} {
  error "power_recovery: CELL_FLAVORS must name RVT"
}

# Both corners in one session: setup reads the worst of them, and so does hold.
read_libraries {ss ff}
read_db $::env(ODB_IN)
set db_libs [lmap lib [[ord::get_db] getLibs] {$lib getName}]
foreach lef $cell_lefs {
  if {[file rootname [file tail $lef]] ni $db_libs} {
    read_lef -library $lef
  }
}
# The twins were read before their LEF and so came in as dont_use; a swap only takes the twin of a
# cell already placed.
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]
read_routed_timing $sdc_func $::env(SPEF_IN)
set block [ord::get_db_block]

# Recompute every delay that a swap touches, however small the change, so that small losses
# cannot add up unseen over thousands of swaps.
sta::set_delay_calc_incremental_tolerance 0.0

# Slack in ps of a pin, for setup (max) or hold (min); an untimed pin reads as none
proc pin_slack {pin delay} {
  set slack [get_property $pin slack_$delay]
  if {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# The flavour of a master and its twin in another flavour, if the libraries hold one
proc flavor_of {master} {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> suffix]} {
    return [dict get {L LVT SL SLVT R RVT} $suffix]
  }
  return ""
}
proc twin_of {master flavor} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master _ASAP7_75t_[dict get $::flavor_suffix $flavor] twin
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# The clock network: cells met walking back from every clock pin through buffers, inverters and
# clock gates, up to a port
set clock_cells [dict create]
set queue {}
foreach pin [all_registers -clock_pins] {
  lappend queue $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
        lappend queue [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
while {[llength $queue]} {
  set queue [lassign $queue pin]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $clock_cells $name]} continue
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV|HB|ICG|CKINV)} $master]} continue
    dict set clock_cells $name 1
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      # A clock gate passes the clock from CLK only; its enables are data.
      if {[string match ICG* $master] && [get_property $input lib_pin_name] ne "CLK"} continue
      lappend queue $input
    }
  }
}
puts "power_recovery: [dict size $clock_cells] cells in the clock network"
if {[env_or CLOCK_CELLS_OUT ""] ne ""} {
  set out [open $::env(CLOCK_CELLS_OUT) w]
  puts $out [join [lsort [dict keys $clock_cells]] \n]
  close $out
}

# Registers by clock net, for the clock pin load of a swapped register
set clock_net_registers [dict create]
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict lappend clock_net_registers [get_full_name $net] [get_cells -of_objects $pin]
  }
}

# The pins that a swap of this cell can move
proc watched_pins {cell} {
  set pins [get_pins -of_objects $cell]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} continue
    set full [get_full_name $net]
    if {[dict exists $::clock_net_registers $full]} {
      foreach register [dict get $::clock_net_registers $full] {
        lappend pins {*}[get_pins -of_objects $register]
      }
    } else {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  return $pins
}

proc slacks_of {pins} {
  return [lmap pin $pins {list [pin_slack $pin max] [pin_slack $pin min]}]
}

# Whether the pins keep their floors against the slacks before the swap
proc keeps_floors {pins before} {
  foreach pin $pins old $before {
    lassign $old setup hold
    set new_setup [pin_slack $pin max]
    set new_hold [pin_slack $pin min]
    if {$setup ne "" && ($new_setup eq "" || $new_setup < min($::setup_floor, $setup))} {
      return 0
    }
    if {$hold ne "" && ($new_hold eq "" || $new_hold < min($::hold_floor, $hold))} {
      return 0
    }
  }
  return 1
}

# The swap rule
# Every standard cell is offered a swap except the clock network (the buffers, inverters and clock
# gates between a clock port and the register, gate and SRAM clock pins), the synchronizer stages,
# whose resolution time falls as the threshold rises, and the port cells that the flow marks
# dont_touch, whose delays are the hand-off models' port arcs. Cells go in order of setup slack
# through them at SS, most first, then by name. Each is offered RVT, and an SLVT cell that can't
# take RVT is offered LVT. A swap stands only if each pin that it can move keeps setup slack at
# least min(SETUP_FLOOR, its slack before the swap) and hold slack at least min(HOLD_FLOOR, its
# slack before). Those pins are every pin of the cell, the driver of each input net, whose load
# changes, and for a register every pin of each register on the same clock net, whose clock
# arrival moves with the clock pin's load. A swap keeps the cell's place, outline and pins, so no
# wire changes.
# A pin's slack is that of the worst path through it, so a path can fall under a floor while a
# worse path through the same pin hides it. The scan shift mode and the FF arcs that this
# two-corner session cannot link are not seen here either. eco/recovery_check.tcl then times every
# endpoint, one mode and corner a session, and undoes swaps where one falls under.

# Candidates, most setup slack first
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  # The database escapes brackets in names, and the timer does not.
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst isDoNotTouch] || [dict exists $clock_cells $name] || [string match $sync_pattern $name]} continue
  set flavor [flavor_of [$master getName]]
  if {$flavor eq "" || $flavor eq "RVT"} continue
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [pin_slack $pin max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set worst 1e6
  }
  lappend candidates [list $worst $name]
}
set candidates [lsort -index 1 $candidates]
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "power_recovery: [llength $candidates] cells offered, setup floor $setup_floor ps, hold floor $hold_floor ps"
puts [format "power_recovery: before, worst setup %.3f ps, worst hold %.3f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Offer each cell its swaps
set swaps {}
set kept [dict create]
set t0 [clock seconds]
set count 0
foreach entry $candidates {
  lassign $entry through name
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set offers [list RVT]
  if {[flavor_of $master] eq "SLVT"} {
    lappend offers LVT
  }
  set pins [watched_pins $cell]
  set before [slacks_of $pins]
  foreach flavor $offers {
    set twin [twin_of $master $flavor]
    if {$twin eq ""} continue
    replace_cell $cell $twin
    if {[keeps_floors $pins $before]} {
      lappend swaps [list $name $master $twin $through]
      dict incr kept $flavor
      break
    }
    replace_cell $cell $master
  }
  if {[incr count] % 5000 == 0} {
    puts "power_recovery: $count offered, [llength $swaps] swapped, [expr {[clock seconds] - $t0}] s"
  }
}
puts "power_recovery: [llength $swaps] of [llength $candidates] cells swapped ([dict get $kept RVT] to RVT,\
  [expr {[dict exists $kept LVT] ? [dict get $kept LVT] : 0}] to LVT) in [expr {[clock seconds] - $t0}] s"
puts [format "power_recovery: after, worst setup %.3f ps, worst hold %.3f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# The swap table
set out [open $::env(SWAPS_OUT).new w]
puts $out "# instance\tfrom\tto\tsetup slack through the cell before any swap (ps)"
foreach swap $swaps {
  lassign $swap name from to through
  puts $out [format "%s\t%s\t%s\t%.3f" $name $from $to $through]
}
close $out
file rename -force $::env(SWAPS_OUT).new $::env(SWAPS_OUT)

# Nothing may have moved
check_placement
write_db $::env(ODB_OUT)
write_def [file rootname $::env(ODB_OUT)].def
puts "power_recovery: wrote $::env(ODB_OUT)"
