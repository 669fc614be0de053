# Worst paths of chosen endpoints, marked where they pass a patch net

if {![info exists ::env(THREADS)] || $::env(THREADS) eq ""} {
  set ::env(THREADS) 2
}
source flow/settings.tcl

set mode [env_or MODE ""]
set corner [env_or CORNER ""]
if {$mode ni {func shift} || $corner ni {ss ff}} {
  error "patch_paths: MODE must be func or shift and CORNER ss or ff, not '$mode' '$corner'"
}
foreach name {DESIGN_IN SPEF_IN ENDPOINTS_IN PATHS_OUT PATCH_CELLS} {
  if {[env_or $name ""] eq ""} {
    error "patch_paths: $name is not set"
  }
}

# Read the layout and its parasitics
read_libraries $corner
read_def $::env(DESIGN_IN)
read_routed_timing [expr {$mode eq "func" ? $sdc_func : $sdc_shift}] $::env(SPEF_IN)
set delay [expr {$corner eq "ss" ? "max" : "min"}]

# Collect the nets of the patch cells
set patch_nets [dict create]
set cells [get_cells $::env(PATCH_CELLS)]
if {[llength $cells] == 0} {
  error "patch_paths: no cell matches $::env(PATCH_CELLS)"
}
foreach pin [get_pins -of_objects $cells] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set patch_nets [get_full_name $net] 1
  }
}
puts "patch_paths: [llength $cells] patch cells on [dict size $patch_nets] nets"

# Report each endpoint's worst path and the patch nets on it
set in [open $::env(ENDPOINTS_IN)]
set endpoints [lsearch -all -inline -not [split [read $in] \n] {}]
close $in
set out [open $::env(PATHS_OUT).new w]
foreach endpoint $endpoints {
  set target [expr {[string first / $endpoint] >= 0 ? [get_pins $endpoint] : [get_ports $endpoint]}]
  tee -variable text -quiet [list report_checks -to $target -path_delay $delay -fields {net} -digits 3]
  if {![regexp -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)} $text]} {
    close $out
    error "patch_paths: no path to $endpoint"
  }
  set found {}
  foreach line [split $text \n] {
    if {[regexp {\(net\)\s*$} $line]} {
      set net [lindex $line 0]
      if {[dict exists $patch_nets $net]} {
        lappend found $net
      }
    }
  }
  puts $out [format "%s\t%s\t%s" $endpoint [expr {[llength $found] ? "patch" : "outside"}] [join $found ,]]
}
close $out
file rename -force $::env(PATHS_OUT).new $::env(PATHS_OUT)
puts "patch_paths: $mode $corner, [llength $endpoints] endpoints, wrote $::env(PATHS_OUT)"
