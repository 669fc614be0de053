# Detailed routing

source flow/settings.tcl
load_stage 8_groute.odb {ss ff}
set ::clock_tree_built 1
read_sdc_strict $sdc_func
set_parasitic_estimates

# Route on the tracks
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Fill every row
# The fillers hold no metal but their rails, so they go in after routing. Decap cells are left
# out, since their M1 shapes could meet the routes and no target asks for them.
filler_placement $filler_cells
global_connect
check_placement

# Count what the router left
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
puts "route: $violations router violations left, listed in $drc_report"

report_design_area
save_stage 8_route.odb
