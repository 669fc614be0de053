# Spare cell patch procedures

# Read the nets that eco/find_terms.py found, as a dict of role to candidate nets or pins
proc read_terms {file} {
  set terms [dict create]
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 3} {
      error "spare_patch: $file: unparsed line '$line'"
    }
    dict lappend terms [lindex $fields 0] [lindex $fields 1]
  }
  close $in
  return $terms
}

proc patch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "spare_patch: no net $name"
  }
  return $net
}

proc patch_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare_patch: no cell $name"
  }
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "spare_patch: net [$net getName] has no driving cell"
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Find the spare groups: each a dict of role to cell, with the group's tie net and centre
proc spare_groups {roles} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_([a-z]+[0-9]*)$} [$inst getName] -> group role]} {
      dict set groups $group $role $inst
    }
  }
  set whole [dict create]
  dict for {group cells} $groups {
    if {[lsort [dict keys $cells]] ne [lsort $roles]} {
      puts "spare_patch: group $group is not whole ([lsort [dict keys $cells]]), left out"
      continue
    }
    set tie_net [[[dict get $cells tie] findITerm L] getNet]
    set tied 1
    dict for {role inst} $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
          if {[$iterm getNet] ne $tie_net} {
            set tied 0
          }
        }
      }
    }
    if {!$tied} {
      puts "spare_patch: group $group has an input off its tie cell, so it is in use; left out"
      continue
    }
    dict set whole $group [dict create cells $cells tie_net $tie_net centre [inst_centre [dict get $cells tie]]]
  }
  return $whole
}

# Groups by distance from a point, nearest first
proc groups_near {groups point} {
  set ranked {}
  dict for {group entry} $groups {
    lappend ranked [list [distance [dict get $entry centre] $point] $group]
  }
  lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}
}

# Early and late arrival of clk at a register's clock pin, in ps
proc clock_arrival {inst_name} {
  tee -variable text -quiet [list report_arrival -digits 3 [get_pins "$inst_name/CLK"]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "spare_patch: no arrival of clk at $inst_name/CLK"
  }
  list $early $late
}

# Worst hold slack of the paths from one register to a pin, in ps
proc hold_slack {from_inst to_pin} {
  set paths [find_timing_paths -path_delay min -from [get_pins "$from_inst/CLK"] -to [get_pins $to_pin]]
  if {[llength $paths] == 0} {
    error "spare_patch: no hold path from $from_inst to $to_pin"
  }
  return [get_property [lindex $paths 0] slack]
}

# Move a spare cell's pin off its tie net onto another net
proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare_patch: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  return $old
}
