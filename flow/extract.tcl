# Parasitic extraction

source flow/settings.tcl
load_stage 9_eco.odb
set spef [env_or SPEF_OUT [file rootname [env_or ODB_IN $layout_dir/9_eco.odb]].spef]

# Extract in a session of its own, since extraction drops the router's patches from the database
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
puts "extract: wrote $spef"
