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

# Leave the RVT implant layers out of the obstructions
# The power recovery of release 1.3 places RVT cells, whose implants the writer would block over
# the die as well. A top places nothing over the block and an implant joins nothing, so the
# abstract keeps the layers of release 1.1 and stays the view that integration already holds.
set handle [open $out_dir/$top.lef]
set text [read $handle]
close $handle
set removed [regsub -all {\n    LAYER RVT[NP] ;(\n     RECT [^\n]*;)+} $text "" text]
set handle [open $out_dir/$top.lef w]
puts -nonewline $handle $text
close $handle
puts "write_views: wrote $out_dir/$top.lef, $removed RVT implant obstructions left out"

# Write the netlist without the physical-only cells
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/$top.v
puts "write_views: wrote $out_dir/$top.v"
