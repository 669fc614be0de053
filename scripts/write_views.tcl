# Abstract and netlist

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

# Write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
puts "write_views: wrote $out_dir/$top.lef"

# Write the netlist without the physical-only cells
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/$top.v
puts "write_views: wrote $out_dir/$top.v"
