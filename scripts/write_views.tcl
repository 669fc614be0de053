# Abstract, netlist and parasitics

source flow/settings.tcl

set design_in $::env(DESIGN_IN)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

read_libraries
puts "write_views: reading $design_in"
if {[file extension $design_in] eq ".odb"} {
  read_db $design_in
} else {
  read_def $design_in
}

# Set the layer and via resistances that the flow keeps in its databases. A DEF carries none,
# and extraction would otherwise guess the via resistances from their sizes.
set_parasitic_estimates

# Write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
puts "write_views: wrote $out_dir/$top.lef"

# Write the netlist without fill and decap, which carry no logic
write_verilog -remove_cells {FILLER* DECAP*} $out_dir/$top.v
puts "write_views: wrote $out_dir/$top.v"

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$top.spef
puts "write_views: wrote $out_dir/$top.spef"
