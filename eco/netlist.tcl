# Counter clear patch netlist

source flow/settings.tcl
source eco/patch.tcl
load_stage 9_eco.odb

# Patch the frozen routed netlist and write it out, without placing anything
lassign [apply_counter_patch [env_or PATCH_TABLE eco/counter_clear.tsv]] placed tapped rewired
puts "patch: [llength $placed] cells added, [llength $tapped] nets tapped, [llength $rewired] nets rewired or new"
write_verilog $::env(NETLIST_OUT)
puts "patch: wrote $::env(NETLIST_OUT)"
