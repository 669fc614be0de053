# Layout picture

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set def_in [env_or DEF_IN $layout_dir/6_dplace.def]
set image [env_or IMAGE_OUT doc/layout.png]
puts "picture: reading $def_in"
read_def $def_in

# Hide the grid so that cells and macros show
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -width 900 $image
puts "picture: wrote $image"
