# Parasitic extraction

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set def_in [env_or DEF_IN $layout_dir/9_eco.def]
set spef [env_or SPEF_OUT [file rootname $def_in].spef]
puts "extract: reading $def_in"
read_def $def_in

# Give each cut layer its resistance
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's one model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
puts "extract: wrote $spef"
