# Functional timing model of one corner

source flow/settings.tcl

set design_in $::env(DESIGN_IN)
set corner $::env(CORNER)
set model $::env(MODEL)

# Load one corner alone, since with several loaded every view takes the slow clock-to-output.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [lmap lib $slow_libs {string map [list _SS_ _[string toupper $corner]_] $lib}] {
  read_liberty $lib
}
puts "write_timing_model: reading $design_in at $corner"
if {[file extension $design_in] eq ".odb"} {
  read_db $design_in
} else {
  read_def $design_in
}

# Take the timer settings that the models are written with
if {[info exists ::env(MODEL_TIMER_SETUP)] && $::env(MODEL_TIMER_SETUP) ne ""} {
  source $::env(MODEL_TIMER_SETUP)
  puts "write_timing_model: timer settings from $::env(MODEL_TIMER_SETUP)"
}

# Time the built tree from constraints without a driving cell
# A driver on the clock port would add its delay to every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
read_spef $::env(SPEF_IN)

# Name each mode's library apart, so that a top can load the functional and shift views together
set library [env_or MODEL_LIBRARY ${top}_$corner]
write_timing_model -library_name $library -cell_name $top $model
puts "write_timing_model: wrote $model"
