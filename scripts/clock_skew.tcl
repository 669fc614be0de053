# Clock insertion and skew

source flow/settings.tcl

set design_in $::env(DESIGN_IN)
set report $::env(REPORT)
file mkdir [file dirname $report]

read_libraries
puts "clock_skew: reading $design_in"
if {[file extension $design_in] eq ".odb"} {
  read_db $design_in
} else {
  read_def $design_in
}

# Set the layer and via resistances that the flow keeps in its databases. A DEF carries none,
# and extraction would otherwise guess the via resistances from their sizes.
set_parasitic_estimates

# Time the built tree at the slow corner
set ::clock_tree_built 1
read_sdc $sdc_func

# Take the derates off, since the limits hold for the tree's own delay and not for timing margins.
unset_timing_derate

# Extract the routed wires, or read the given parasitics
if {[env_or SPEF_IN ""] ne ""} {
  set parasitics "spef $::env(SPEF_IN)"
  read_spef $::env(SPEF_IN)
} else {
  set spef [file rootname $report].spef
  set parasitics "extracted from $design_in"
  puts "clock_skew: extracting parasitics"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Collect every SRAM and register clock pin of clk
set block [ord::get_db_block]
set sinks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins "[$inst getName]/clk"]
    dict set sinks [get_full_name $pin] [list $pin sram]
  }
}
set srams [dict size $sinks]
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
  set name [get_full_name $pin]
  if {![dict exists $sinks $name] && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks $name [list $pin register]
  }
}
puts "clock_skew: [expr {[dict size $sinks] - $srams}] register and $srams SRAM clock pins"

# Write the rising arrival of clk at each pin
set out [open $report w]
puts $out "clock clk"
puts $out "corner ss"
puts $out "parasitics $parasitics"
dict for {name entry} $sinks {
  lassign $entry pin kind
  tee -variable text -quiet [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts $out "sink $kind $late $name"
  } else {
    puts $out "sink $kind none $name"
  }
}
puts $out "end [dict size $sinks] sinks"
close $out
puts "clock_skew: wrote $report"
