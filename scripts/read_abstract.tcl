# Abstract read-back

set abstract $::env(ABSTRACT_LEF)
if {[info exists ::env(TECH_LEF)]} {
  set tech_lef $::env(TECH_LEF)
} else {
  set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
}

# Read the technology LEF and the abstract alone, without the cell views, as the router of the
# top level will. Stop on any warning or error, which the top level would see too.
foreach lef [list $tech_lef $abstract] {
  puts "read_abstract: reading $lef"
  tee -variable text [list read_lef $lef]
  set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
  if {[llength $problems]} {
    error "read_abstract: $lef gave [llength $problems] warnings or errors"
  }
}

# Find the one macro
set db [ord::get_db]
set microns [[$db getTech] getDbUnitsPerMicron]
set masters {}
foreach library [$db getLibs] {
  lappend masters {*}[$library getMasters]
}
if {[llength $masters] != 1} {
  error "read_abstract: the abstract holds [llength $masters] macros, expected one"
}
set master [lindex $masters 0]
set width [expr {[$master getWidth] / double($microns)}]
set height [expr {[$master getHeight] / double($microns)}]
puts [format "read_abstract: macro %s, class %s, size %.3f x %.3f um" \
  [$master getName] [$master getType] $width $height]

# Count the pins by type
set signals 0
set supplies {}
foreach terminal [$master getMTerms] {
  set type [$terminal getSigType]
  if {$type ni {POWER GROUND}} {
    incr signals
    continue
  }
  set shapes 0
  set layers {}
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  lappend supplies [$terminal getName]
  puts [format "read_abstract: supply pin %s, %s, %d shapes on %s" \
    [$terminal getName] $type $shapes [join $layers ,]]
}
puts "read_abstract: [llength [$master getMTerms]] pins, $signals signal and [llength $supplies] supply"
puts "read_abstract: [llength [$master getObstructions]] obstruction shapes"

# Hold the macro to the hand-off form
set problems {}
if {[$master getType] ne "BLOCK"} {
  lappend problems "class [$master getType], expected BLOCK"
}
if {[lsort $supplies] ne {VDD VSS}} {
  lappend problems "supply pins [lsort $supplies], expected VDD and VSS"
}
if {$signals == 0} {
  lappend problems "no signal pins"
}
foreach problem $problems {
  puts "read_abstract: $problem"
}
if {[llength $problems]} {
  error "read_abstract: FAIL"
}
puts "read_abstract: PASS"
