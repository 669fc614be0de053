# Counter clear patch

# Bit 0 of each counter takes an increment that meets its clearing write:
#   next = old_next | (!(keep | increment_n) & !reset)
# keep is !(reset | clear) and increment_n is the increment register's QN, both taken from the
# frozen netlist. The reused nets are tapped by one small input each, next to their own loads,
# because the register's QN and the reset tree slow every path they feed when loaded or lengthened.
set patch_tap_master OR2x2_ASAP7_75t_L
set patch_hit_master NOR2x1_ASAP7_75t_L
set patch_next_master OR2x2_ASAP7_75t_L
set patch_reset_master BUFx2_ASAP7_75t_L

# Read the patch table: the shared reset net, then one row a counter
proc read_patch_table {file} {
  set reset ""
  set rows {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reset" && [llength $fields] == 2} {
      set reset [lindex $fields 1]
    } elseif {[llength $fields] == 4} {
      lappend rows $fields
    } else {
      error "patch: $file: unparsed line '$line'"
    }
  }
  close $in
  if {$reset eq "" || [llength $rows] == 0} {
    error "patch: $file needs a reset line and at least one counter"
  }
  return [list $reset $rows]
}

# Find an instance or net of the frozen netlist, failing on a missing name
proc patch_find {kind name} {
  set block [ord::get_db_block]
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "patch: no $kind $name in the frozen netlist"
  }
  return $object
}

# Mean place of a net's input pins, leaving out scan inputs and the given instances
proc load_centre {net skip} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || [$inst getName] in $skip} continue
    lassign [$inst getLocation] px py
    incr x $px
    incr y $py
    incr count
  }
  if {$count == 0} {
    error "patch: net [$net getName] has no load to stand beside"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Create a cell and connect its pins, given as pin net pairs
proc patch_cell {name master connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Add the patch cells and rewire each bit 0 register. Returns the new cells, each with the point
# that it is placed beside, the frozen nets that only gain an input, and the nets that lose a
# pin or are new.
proc apply_counter_patch {file} {
  set block [ord::get_db_block]
  lassign [read_patch_table $file] reset rows
  set placed {}
  set tapped [dict create]
  set rewired [dict create]

  # Copy the reset for the patch alone, beside the reset net's load nearest the counters
  set reset_net [patch_find net $reset]
  set flops [lmap row $rows {patch_find inst [lindex $row 1]}]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex [$flop getLocation] 0}]] / [llength $flops]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex [$flop getLocation] 1}]] / [llength $flops]}]
  set nearest ""
  foreach iterm [$reset_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {abs($px - $mean_x) + abs($py - $mean_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $px $py]
    }
  }
  set reset_copy [odb::dbNet_create $block eco_reset]
  set buffer [patch_cell eco_clear_reset $::patch_reset_master [list A $reset_net Y $reset_copy]]
  lappend placed [list $buffer {*}[lrange $nearest 1 2]]
  dict set tapped [$reset_net getName] $reset_net
  dict set rewired [$reset_copy getName] $reset_copy

  foreach row $rows flop $flops {
    lassign $row counter register increment keep
    set source [patch_find inst $increment]
    set keep_net [patch_find net $keep]
    set increment_net [[$source findITerm QN] getNet]
    set data_pin [$flop findITerm D]
    set old_next [$data_pin getNet]
    set tap_point [load_centre $increment_net {}]

    # Tap keep and the increment beside the increment's loads
    set miss [odb::dbNet_create $block eco_miss_$counter]
    set tap [patch_cell eco_clear_miss_$counter $::patch_tap_master [list A $keep_net B $increment_net Y $miss]]

    # Mask the reset and merge into the register's next state
    set hit [odb::dbNet_create $block eco_hit_$counter]
    set gate [patch_cell eco_clear_hit_$counter $::patch_hit_master [list A $miss B $reset_copy Y $hit]]
    set next [odb::dbNet_create $block eco_next_$counter]
    $data_pin disconnect
    set merge [patch_cell eco_clear_next_$counter $::patch_next_master [list A $old_next B $hit Y $next]]
    $data_pin connect $next

    lassign [$flop getLocation] fx fy
    lappend placed [list $tap {*}$tap_point] [list $gate $fx $fy] [list $merge $fx $fy]
    foreach net [list $keep_net $increment_net] {
      dict set tapped [$net getName] $net
    }
    foreach net [list $old_next $miss $hit $next] {
      dict set rewired [$net getName] $net
    }
    puts "patch: counter $counter, [$flop getName]/D from [$old_next getName] to [$next getName]"
  }
  global_connect
  return [list $placed [dict values $tapped] [dict values $rewired]]
}
