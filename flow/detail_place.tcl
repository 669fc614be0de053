# Detailed placement

source flow/settings.tcl
load_stage 5_stitch.odb
read_sdc_strict $sdc_func
set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Fix every port cell at its pin, the scan ports' too, before repair
source flow/port_cells.tcl
buffer_port_input [[ord::get_db_block] findBTerm scan_en] [[ord::get_db] findMaster $scan_en_buffer]
place_port_cells $port_cell_reach

# Repair slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report slack after legalization
estimate_parasitics -placement
report_worst_slack -max
report_tns

report_design_area
save_stage 6_dplace.odb
write_verilog [file rootname [env_or ODB_OUT $layout_dir/6_dplace.odb]].v
